`timescale 1ns/1ps
module scan_shift_tb;
  localparam integer CHAINS = 8;
  localparam integer MARGIN = 64;
  localparam integer DEPTH = 16384;

  `include "ubd_ports.vh"

  always #4 clk = ~clk;
  always #10.5 pclk = ~pclk;

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer finished = 0;
  integer failed = 0;
  integer limit_ns = 0;

  // chain lengths from the trace
  initial begin : setup
    integer i;
    integer value;
    reg [8*16-1:0] name;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (i = 0; i < CHAINS; i = i + 1) begin
      $sformat(name, "length%0d=%%d", i);
      if (!$value$plusargs(name, value)) begin
        $display("netsim: error: no length for chain %0d", i);
        $finish;
      end
      length[i] = value;
      $sformat(name, "inverted%0d=%%d", i);
      value = 0;
      if ($value$plusargs(name, value)) inverted[i] = value;
      else inverted[i] = 0;
      if (2 * length[i] + MARGIN > DEPTH) begin
        $display("netsim: error: chain %0d is longer than the bench holds", i);
        $finish;
      end
    end
  end

  // the pclk chain runs on its own clock
  genvar c;
  generate
    for (c = 0; c < CHAINS; c = c + 1) begin : chain
      reg sent [0:DEPTH-1];
      integer seed;
      integer n;
      integer bits;
      integer mismatches;
      integer unknown;
      integer first_error;
      reg expected;

      initial begin
        seed = 7919 * (c + 1);
        mismatches = 0;
        unknown = 0;
        first_error = -1;
        #1;
        bits = length[c] + MARGIN;
        for (n = 0; n < length[c] + bits; n = n + 1) begin
          if (n > 0) begin
            if (c == CHAINS - 1) @(negedge pclk);
            else @(negedge clk);
          end

          // after n shift edges scan_out holds bit n - length
          if (n >= length[c]) begin
            expected = sent[n - length[c]] ^ (inverted[c] != 0);
            if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
              unknown = unknown + 1;
              if (first_error < 0) first_error = n;
            end else if (scan_out[c] !== expected) begin
              mismatches = mismatches + 1;
              if (first_error < 0) first_error = n;
            end
          end

          if (n < bits) begin
            sent[n] = $random(seed);
            scan_in[c] = sent[n];
          end else begin
            scan_in[c] = 1'b0;
          end
        end

        if (mismatches == 0 && unknown == 0) begin
          $display("netsim: chain %0d length %0d: pass, %0d bits out as shifted in", c, length[c], bits);
        end else begin
          failed = failed + 1;
          $display("netsim: chain %0d length %0d: FAIL, %0d of %0d bits wrong, %0d X or Z, first at shift %0d",
                   c, length[c], mismatches, bits, unknown, first_error);
        end
        finished = finished + 1;
      end
    end
  endgenerate

  // verdict and time-out
  initial begin
    wait (finished == CHAINS);
    $display("netsim: done, %0d chains failed", failed);
    $finish;
  end

  initial begin
    if (!$value$plusargs("limit_ns=%d", limit_ns)) limit_ns = 1000000;
    #(limit_ns);
    $display("netsim: error: %0d of %0d chains finished in %0d ns", finished, CHAINS, limit_ns);
    $finish;
  end
endmodule
