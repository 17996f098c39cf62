-- One rule is one clk cycle. Two port contexts, each reduced to a 2-bit
-- version that every checked frame increments.

const
  PORTS: 2;
  VERSIONS: 4;

type
  port_t: 0..PORTS-1;
  input_t: 0..PORTS;
  version_t: 0..VERSIONS-1;

  stage_t: record
    valid: boolean;
    port: port_t;
    value: version_t;
  end;

var
  memory: array [port_t] of version_t;
  latest: array [port_t] of version_t;

  c3: stage_t;
  c4: stage_t;
  c5: stage_t;
  c6: stage_t;
  c7: stage_t;
  c8: stage_t;

  header_last_cycle: boolean;
  clearing: boolean;
  clear_port: port_t;

procedure empty(var s: stage_t);
begin
  s.valid := false;
  undefine s.port;
  undefine s.value;
end;

procedure start_clear();
begin
  for p: port_t do
    latest[p] := 0;
  endfor;
  empty(c3);
  empty(c4);
  empty(c5);
  empty(c6);
  empty(c7);
  empty(c8);
  header_last_cycle := false;
  clearing := true;
  clear_port := 0;
end;

function checked_value(): version_t;
begin
  if c7.valid then
    if c7.port = c5.port then
      return c7.value;
    endif;
  endif;
  if c8.valid then
    if c8.port = c5.port then
      return c8.value;
    endif;
  endif;
  return c5.value;
end;

ruleset first: version_t; second: version_t do
  startstate "power-up"
  begin
    memory[0] := first;
    memory[1] := second;
    start_clear();
  end;
endruleset;

ruleset input: input_t do
  rule "clock"
    input = PORTS | (!clearing & !header_last_cycle)
  ==>
  var
    read_data: version_t;
    value: version_t;
    next3: stage_t;
    next4: stage_t;
    next6: stage_t;
  begin

    -- c2 to c3
    if input = PORTS then
      empty(next3);
    else
      next3.valid := true;
      next3.port := input;
      undefine next3.value;
    endif;

    -- c3: port A read sees the memory before this cycle's write
    if c3.valid then
      read_data := memory[c3.port];
      next4.valid := true;
      next4.port := c3.port;
      next4.value := read_data;
    else
      empty(next4);
    endif;

    -- c5: check with forwarding from the frames 2 and 3 cycles ahead
    if c5.valid then
      value := checked_value();
      assert value = latest[c5.port] "check missed an earlier update";
      latest[c5.port] := (value + 1) % VERSIONS;
      next6.valid := true;
      next6.port := c5.port;
      next6.value := (value + 1) % VERSIONS;
    else
      empty(next6);
    endif;

    -- c6: port B write-back, or the clear walk after reset
    if c6.valid then
      memory[c6.port] := c6.value;
    elsif clearing then
      memory[clear_port] := 0;
      if clear_port = PORTS - 1 then
        clearing := false;
        undefine clear_port;
      else
        clear_port := clear_port + 1;
      endif;
    endif;

    c8 := c7;
    c7 := c6;
    c6 := next6;
    c5 := c4;
    c4 := next4;
    c3 := next3;
    header_last_cycle := input != PORTS;
  end;
endruleset;

rule "rst_n"
  true
==>
begin
  start_clear();
end;

invariant "headers at least two cycles apart"
  !(c3.valid & c4.valid) & !(c4.valid & c5.valid) & !(c5.valid & c6.valid)
  & !(c7.valid & c8.valid);

invariant "no write-back during the clear walk"
  clearing -> !(c3.valid | c4.valid | c5.valid | c6.valid);
