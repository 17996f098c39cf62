-- Scaled down: 2-bit sequence numbers (4 bits in the design), MAX_SDU of 5
-- one-unit fragments, two frames between the check and the egress FIFO, and
-- at most four faults a run.

const
  SEQ_MOD: 4;
  MAX_SDU: 5;
  QUEUE: 2;
  FAULTS: 4;

  -- false gives the earlier rules: sequence modulo SEQ_MOD, owner check on
  -- every frame of an open context
  WRAP_SKIPS_ZERO: true;
  FIRST_TAKES_OVER: true;

type
  onu_t: scalarset(2);
  seq_t: 0..SEQ_MOD-1;
  pos_t: 0..MAX_SDU+1;
  faults_t: 0..FAULTS;

  line_fate_t: enum { SENT, LOST, CUT_ON_LINE, OVERLONG, RESTART, LEAVE };
  egress_fate_t: enum { PASSED, DROPPED, CUT_AT_FIFO };
  mode_t: enum { IDLE, ASSEMBLING, DISCARDING };

  packet_t: record
    onu: onu_t;
    seq: seq_t;
    last: boolean;
    owner_error: boolean;
    order_error: boolean;
    length_error: boolean;
    truncated: boolean;
    sdu: boolean;
    pos: pos_t;
  end;

  sender_t: record
    gone: boolean;
    restarted: boolean;
    pos: pos_t;
    sdu: boolean;
  end;

  context_t: record
    open: boolean;
    owner: onu_t;
    next: seq_t;
    length: pos_t;
  end;

  receiver_t: record
    mode: mode_t;
    owner: onu_t;
    sdu: boolean;
    pos: pos_t;
    length: pos_t;
  end;

var
  sender: array [onu_t] of sender_t;
  context: context_t;
  queue: array [0..QUEUE-1] of packet_t;
  queued: 0..QUEUE;
  drop_bit: boolean;
  receiver: receiver_t;
  faults: faults_t;
  lost: boolean;
  completed: array [onu_t] of boolean;

function sequence(pos: pos_t): seq_t;
begin
  if WRAP_SKIPS_ZERO then
    if pos = 0 then
      return 0;
    else
      return (pos - 1) % (SEQ_MOD - 1) + 1;
    endif;
  else
    return pos % SEQ_MOD;
  endif;
end;

function next_sequence(seq: seq_t): seq_t;
begin
  if WRAP_SKIPS_ZERO & seq = SEQ_MOD - 1 then
    return 1;
  else
    return (seq + 1) % SEQ_MOD;
  endif;
end;

procedure close_context();
begin
  context.open := false;
  undefine context.owner;
  undefine context.next;
  undefine context.length;
end;

procedure open_context(onu: onu_t; seq: seq_t; length: pos_t);
begin
  context.open := true;
  context.owner := onu;
  context.next := next_sequence(seq);
  context.length := length;
end;

-- ubd_frag at c5
procedure check(var p: packet_t);
var
  expected: seq_t;
  length: pos_t;
  foreign: boolean;
begin
  foreign := false;
  if context.open then
    if context.owner != p.onu then
      foreign := true;
    endif;
  endif;
  if foreign & !(FIRST_TAKES_OVER & p.seq = 0) then
    p.owner_error := true;
    return;
  endif;

  if context.open then
    expected := context.next;
  else
    expected := 0;
  endif;
  if p.seq = 0 | !context.open then
    length := 0;
  else
    length := context.length;
  endif;

  if p.seq != expected then
    p.order_error := true;
    if p.seq = 0 & !p.last then
      open_context(p.onu, p.seq, 1);
    else
      close_context();
    endif;
  elsif length + 1 > MAX_SDU then
    p.length_error := true;
    close_context();
  elsif p.last then
    close_context();
  else
    open_context(p.onu, p.seq, length + 1);
  endif;
end;

procedure idle_receiver(mode: mode_t);
begin
  receiver.mode := mode;
  undefine receiver.owner;
  undefine receiver.sdu;
  undefine receiver.pos;
  undefine receiver.length;
end;

procedure complete_if_last(p: packet_t);
begin
  if p.last then
    assert receiver.length <= MAX_SDU "delivered SDU longer than MAX_SDU";
    completed[p.onu] := true;
    idle_receiver(IDLE);
  endif;
end;

procedure start_sdu(p: packet_t);
begin
  assert p.pos = 0 "first-fragment flag on a frame that does not start an SDU";
  receiver.mode := ASSEMBLING;
  receiver.owner := p.onu;
  receiver.sdu := p.sdu;
  receiver.pos := 1;
  receiver.length := 1;
  complete_if_last(p);
end;

-- reassembly behind m_axis
procedure deliver(p: packet_t);
begin
  if p.order_error then
    idle_receiver(DISCARDING);
    if p.seq = 0 & !p.owner_error & !p.length_error & !p.truncated then
      start_sdu(p);
    endif;

  elsif p.owner_error then

  elsif p.length_error | p.truncated then
    idle_receiver(DISCARDING);

  elsif p.seq = 0 then
    if receiver.mode = ASSEMBLING then
      error "clean first fragment while an SDU is open: the open SDU lost its end without a flag";
    endif;
    start_sdu(p);

  else
    switch receiver.mode
    case IDLE:
      error "clean continuation with no SDU open and no error seen";
    case DISCARDING:
    case ASSEMBLING:
      assert receiver.owner = p.onu "fragment of another ONU joined the SDU";
      assert receiver.sdu = p.sdu & receiver.pos = p.pos "fragment missing or out of order without a flag";
      receiver.pos := receiver.pos + 1;
      receiver.length := receiver.length + 1;
      complete_if_last(p);
    endswitch;
  endif;
end;

procedure clear_completed();
begin
  for o: onu_t do
    completed[o] := false;
  endfor;
end;

startstate
begin
  for o: onu_t do
    sender[o].gone := false;
    sender[o].restarted := false;
    sender[o].pos := 0;
    sender[o].sdu := false;
  endfor;
  close_context();
  for i: 0..QUEUE-1 do
    undefine queue[i];
  endfor;
  queued := 0;
  drop_bit := false;
  idle_receiver(IDLE);
  faults := 0;
  lost := false;
  clear_completed();
end;

-- An ONU sends its next fragment, and the line may lose or cut it.
-- At most one frame is lost a run, and never the first after a restart.
-- Two frames of one port lost in a row (the end of one SDU and the start of
-- the next), or a restart and its first fragment, leave the next fragment
-- with the sequence number that the old SDU expects, so no sequence check
-- can see the join.
ruleset o: onu_t; last: boolean; fate: line_fate_t do
  rule "send"
    !sender[o].gone & queued < QUEUE
    & (fate = SENT | faults < FAULTS)
    & (fate != OVERLONG | (!last & sender[o].pos + 1 = MAX_SDU))
    & (fate = OVERLONG | last | sender[o].pos + 1 < MAX_SDU)
    & (fate != RESTART | sender[o].pos != 0)
    & (fate != LOST | (!lost & !sender[o].restarted))
    & (fate != LEAVE | forall other: onu_t do !sender[other].gone endforall)
  ==>
  var
    p: packet_t;
  begin
    clear_completed();
    if fate != SENT then
      faults := faults + 1;
    endif;

    if fate = RESTART then
      sender[o].restarted := true;
      sender[o].pos := 0;
      sender[o].sdu := !sender[o].sdu;
    elsif fate = LEAVE then
      sender[o].gone := true;
    else
      sender[o].restarted := false;
      p.onu := o;
      p.seq := sequence(sender[o].pos);
      p.last := last;
      p.owner_error := false;
      p.order_error := false;
      p.length_error := false;
      p.truncated := fate = CUT_ON_LINE;
      p.sdu := sender[o].sdu;
      p.pos := sender[o].pos;

      if last then
        sender[o].pos := 0;
        sender[o].sdu := !sender[o].sdu;
      else
        sender[o].pos := sender[o].pos + 1;
      endif;

      if fate = LOST then
        lost := true;
      else
        check(p);
        queue[queued] := p;
        queued := queued + 1;
      endif;
    endif;
  end;
endruleset;

-- egress FIFO: the head frame is sent, dropped whole or cut
ruleset fate: egress_fate_t do
  rule "egress"
    queued > 0 & (fate = PASSED | faults < FAULTS)
  ==>
  var
    p: packet_t;
  begin
    clear_completed();
    p := queue[0];
    for i: 0..QUEUE-2 do
      queue[i] := queue[i+1];
    endfor;
    undefine queue[QUEUE-1];
    queued := queued - 1;

    if fate != PASSED then
      faults := faults + 1;
    endif;

    if fate = DROPPED then
      drop_bit := true;
    else
      if drop_bit then
        p.order_error := true;
        drop_bit := false;
      endif;
      if fate = CUT_AT_FIFO then
        p.truncated := true;
        drop_bit := true;
      endif;
      deliver(p);
    endif;
  end;
endruleset;

invariant "length within MAX_SDU while open"
  context.open -> context.length <= MAX_SDU;

liveness "an ONU still on the port can complete an SDU"
  exists o: onu_t do !sender[o].gone & completed[o] endexists;
