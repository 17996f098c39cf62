`timescale 1ns/1ps

module ubd_trace;

  ubd_tb bench ();

  int file = 0;
  string path;
  longint unsigned clk_cycles = 0;
  longint unsigned pclk_cycles = 0;
  logic [98:0] clk_last;
  logic [33:0] apb_last;
  logic ready_last;

  initial begin
    if (!$value$plusargs("trace_file=%s", path)) begin
      $display("trace: no +trace_file given");
      $finish;
    end
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("trace: cannot open %s", path);
      $finish;
    end
    $fwrite(file, "ports clk grant_ready:1 m_axis_tvalid:1 m_axis_tdata:64 m_axis_tkeep:8 m_axis_tlast:1 ",
            "m_axis_tuser:16 scan_out:8\n");
    $fwrite(file, "ports pclk apb_prdata:32 apb_pready:1 apb_pslverr:1\n");
  end

  // Sample on the bench's own edges, so the values are those before the edge, as the bench reads them.
  // A line is written only when a domain's ports change.
  always @(posedge bench.clk) begin
    logic [98:0] ports;
    ports = {bench.grant_ready, bench.m_axis_tvalid, bench.m_axis_tdata, bench.m_axis_tkeep,
             bench.m_axis_tlast, bench.m_axis_tuser, bench.scan_out};
    clk_cycles++;
    if (file != 0 && (clk_cycles == 1 || ports != clk_last)) $fwrite(file, "c %0d %h\n", clk_cycles, ports);
    clk_last = ports;

    // m_axis_tready is the bench's and is not compared, but a beat needs it under backpressure
    if (file != 0 && (clk_cycles == 1 || bench.m_axis_tready != ready_last))
      $fwrite(file, "r %0d %0d\n", clk_cycles, bench.m_axis_tready);
    ready_last = bench.m_axis_tready;
  end

  always @(posedge bench.pclk) begin
    logic [33:0] ports;
    ports = {bench.apb_prdata, bench.apb_pready, bench.apb_pslverr};
    pclk_cycles++;
    if (file != 0 && (pclk_cycles == 1 || ports != apb_last)) $fwrite(file, "p %0d %h\n", pclk_cycles, ports);
    apb_last = ports;
  end

  final begin
    if (file != 0) begin
      $fwrite(file, "end %0d %0d\n", clk_cycles, pclk_cycles);
      $fclose(file);
    end
  end

endmodule
