`timescale 1ns/1ps
module reset_xcheck_tb;
  localparam integer RESET_CYCLES = 24;
  localparam integer SETTLE_CYCLES = 8;

  `include "ubd_ports.vh"

  // pclk at 20.6 ns so that its edges never meet those of clk
  always #4 clk = ~clk;
  always #10.3 pclk = ~pclk;

  integer cycles;
  integer clk_cycle = -1;
  integer pclk_cycle = -1;
  integer failures = 0;
  integer grant_ready_rise = -1;
  integer data_unknown = 0;
  integer side_unknown = 0;
  integer scan_out_unknown = 0;
  integer first_data_unknown = -1;
  integer first_scan_out_unknown = -1;
  integer bad_grant_ready = 0;
  integer bad_tvalid = 0;
  integer bad_tlast = 0;
  integer bad_pready = 0;
  integer bad_pslverr = 0;

  function known(input value);
    known = value === 1'b0 || value === 1'b1;
  endfunction

  task flag(input [8*16-1:0] name, input [8*4-1:0] clock, input integer cycle, input value,
            inout integer count);
    begin
      if (count == 0)
        $display("netsim: %0s is %b at %0s cycle %0d after reset", name, value, clock, cycle);
      count = count + 1;
      failures = failures + 1;
    end
  endtask

  // both resets together, released on a clk falling edge
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1024;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_cycle = 0;
    pclk_cycle = 0;
  end

  always @(negedge clk) if (clk_cycle >= 0) begin
    clk_cycle <= clk_cycle + 1;
    if (clk_cycle >= SETTLE_CYCLES) begin
      if (!known(grant_ready)) flag("grant_ready", "clk", clk_cycle, grant_ready, bad_grant_ready);
      if (!known(m_axis_tvalid)) flag("m_axis_tvalid", "clk", clk_cycle, m_axis_tvalid, bad_tvalid);
      if (!known(m_axis_tlast)) flag("m_axis_tlast", "clk", clk_cycle, m_axis_tlast, bad_tlast);
      if (grant_ready === 1'b1 && grant_ready_rise < 0) grant_ready_rise = clk_cycle;
      if (^m_axis_tdata === 1'bx) begin
        if (first_data_unknown < 0) first_data_unknown = clk_cycle;
        data_unknown = data_unknown + 1;
      end
      if (^{m_axis_tkeep, m_axis_tuser} === 1'bx) side_unknown = side_unknown + 1;
      if (^scan_out[6:0] === 1'bx) begin
        if (first_scan_out_unknown < 0) first_scan_out_unknown = clk_cycle;
        scan_out_unknown = scan_out_unknown + 1;
      end
    end
  end

  always @(negedge pclk) if (pclk_cycle >= 0) begin
    pclk_cycle <= pclk_cycle + 1;
    if (pclk_cycle >= SETTLE_CYCLES) begin
      if (!known(apb_pready)) flag("apb_pready", "pclk", pclk_cycle, apb_pready, bad_pready);
      if (!known(apb_pslverr)) flag("apb_pslverr", "pclk", pclk_cycle, apb_pslverr, bad_pslverr);
    end
  end

  // summary
  initial begin
    wait (clk_cycle == cycles);
    $display("netsim: grant_ready: %0d unknown cycles, first high at clk cycle %0d", bad_grant_ready, grant_ready_rise);
    $display("netsim: m_axis_tvalid: %0d unknown cycles, now %b", bad_tvalid, m_axis_tvalid);
    $display("netsim: m_axis_tlast: %0d unknown cycles, now %b", bad_tlast, m_axis_tlast);
    $display("netsim: apb_pready: %0d unknown pclk cycles, now %b", bad_pready, apb_pready);
    $display("netsim: apb_pslverr: %0d unknown pclk cycles, now %b", bad_pslverr, apb_pslverr);
    $display("netsim: note: m_axis_tdata: %0d cycles with X, first at %0d", data_unknown, first_data_unknown);
    $display("netsim: note: m_axis_tkeep, m_axis_tuser: %0d cycles with X, now %b %h",
             side_unknown, m_axis_tkeep, m_axis_tuser);
    $display("netsim: note: scan_out[6:0]: %0d cycles with X, first at %0d, now %b; scan_out[7] now %b",
             scan_out_unknown, first_scan_out_unknown, scan_out[6:0], scan_out[7]);
    $display("netsim: done, %0d clk and %0d pclk cycles after reset, %0d unknown samples on control outputs",
             clk_cycle, pclk_cycle, failures);
    $finish;
  end
endmodule
