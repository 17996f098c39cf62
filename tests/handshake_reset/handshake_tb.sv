`timescale 1ns/1ps
`include "skew.svh"

// clock gate cell, with the registers' clock insertion
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic clock;
  logic gate = 1'b0;
  logic enabled;

  assign #(`SKEW_BASE) clock = CLK;

  // transport delay of the enable path
  always @(GATE) gate <= #(`SKEW_GATE) GATE;

  always_latch if (!clock) enabled = gate | SCE;

  assign GCLK = clock & enabled;

endmodule

module handshake_tb;

  localparam real CLK_PERIOD = 8.037;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_NS = 150.0;
  localparam int TIMEOUT = 100;
  localparam int WALK = 20;

  // outcomes
  localparam int REPEATED = 0;
  localparam int HUNG = 1;
  localparam int NO_ERROR = 2;
  localparam int OTHER = 3;

  function automatic string kind_name(int kind);
    case (kind)
      REPEATED: return "transfer repeated";
      HUNG: return "bus hung";
      NO_ERROR: return "waiting read answered without apb_pslverr";
      default: return "other";
    endcase
  endfunction

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial forever begin
    #4.018 clk = 1'b1;
    #4.019 clk = 1'b0;
  end

  initial forever #(PCLK_PERIOD / 2) pclk = ~pclk;

  // edges as the registers see them
  logic clk_late;
  logic pclk_late;

  assign #(`SKEW_BASE) clk_late = clk;
  assign #(`SKEW_BASE) pclk_late = pclk;

  // resets as in ubd_top
  logic clk_rst_n;
  logic pclk_rst_n;

  ubd_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (clk_rst_n)
  );

  ubd_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (1'b0),
    .rst_n_out (pclk_rst_n)
  );

  // apb slave and handshake
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_done;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done = 1'b0;
  logic [31:0] bus_rdata = '0;
  logic        bus_error = 1'b0;

  logic        init_done;

  ubd_apb u_apb (
    .pclk        (pclk),
    .rst_n       (pclk_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_done   (xfer_done),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error)
  );

  ubd_cdc_handshake u_cdc (
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .clk         (clk),
    .clk_rst_n   (clk_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .clk_ready   (init_done),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_done   (xfer_done),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error)
  );

  // register file, counting transfers by the low address byte
  // Writes take write_latency more cycles. Reads at 0x80 and above are not answered before a reset.
  int performed [256];
  int pending = -1;
  int write_latency = 0;
  int overlaps = 0;
  int unknown = 0;

  always @(posedge clk_late or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bus_done <= #0.1 1'b0;
      pending = -1;
    end else begin
      bus_done <= #0.1 1'b0;
      if (bus_req === 1'b1) begin
        if (pending >= 0) overlaps++;
        if ((^{bus_addr, bus_write}) === 1'bx) begin
          unknown++;
        end else begin
          performed[bus_addr[7:0]]++;
          pending = bus_addr[7] ? 100000 : bus_write ? write_latency : 0;
        end
        bus_rdata <= #0.1 {24'h5a5a5a, bus_addr[7:0]};
      end else if (pending > 0) begin
        pending--;
      end
      if (pending == 0) begin
        bus_done <= #0.1 1'b1;
        pending = -1;
      end
    end
  end

  // context clear after rst_n
  int walk = 0;

  always @(posedge clk_late or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      init_done <= #0.1 1'b0;
      walk = 0;
    end else if (walk < WALK) begin
      walk++;
    end else begin
      init_done <= #0.1 1'b1;
    end
  end

  // apb master; result 0: answered, 1: aborted by presetn, 2: no answer
  task automatic apb(input bit write, input logic [7:0] tag, output int result, output logic error);
    int waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {8'h00, tag};
    apb_pwdata = {24'h0, tag};
    @(negedge pclk);
    apb_penable = 1'b1;
    result = 2;
    error = 1'bx;
    while (result == 2 && waited < TIMEOUT) begin
      @(negedge pclk);
      if (!presetn) begin
        result = 1;
      end else if (apb_pready === 1'b1) begin
        result = 0;
        error = apb_pslverr;
      end
      waited++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // bookkeeping
  string corner = `SKEW_CORNER;
  string scenario;
  string where;
  int trials = 0;
  int failed_trials = 0;
  int scenario_trials = 0;
  int scenario_failed = 0;
  int counts [4];
  int shown [4];
  bit trial_failed;

  task automatic start_scenario(string name);
    scenario = name;
    scenario_trials = 0;
    scenario_failed = 0;
    for (int i = 0; i < 4; i++) begin
      counts[i] = 0;
      shown[i] = 0;
    end
  endtask

  task automatic end_scenario();
    string line;
    line = $sformatf("handshake_reset: %s: %s: %0d trials, %0d failed", corner, scenario, scenario_trials,
                     scenario_failed);
    for (int i = 0; i < 4; i++)
      if (counts[i]) line = {line, $sformatf(", %0d %s", counts[i], kind_name(i))};
    $display("%s", line);
  endtask

  task automatic fault(int kind, string detail);
    if (!trial_failed) begin
      trial_failed = 1'b1;
      counts[kind]++;
    end
    if (shown[kind] < 2) begin
      shown[kind]++;
      $display("handshake_reset: %s: %s, %s: %s: %s", corner, scenario, where, kind_name(kind), detail);
    end
  endtask

  function automatic string offset_text(string reset, real offset, string clock);
    if (offset < 0) return $sformatf("%s %.2f ns before a %s edge", reset, -offset, clock);
    return $sformatf("%s %.2f ns after a %s edge", reset, offset, clock);
  endfunction

  task automatic begin_trial();
    rst_n = 1'b0;
    presetn = 1'b0;
    trial_failed = 1'b0;
    write_latency = 0;
    repeat (20) @(negedge clk);
    for (int i = 0; i < 256; i++) performed[i] = 0;
    overlaps = 0;
    unknown = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (WALK + 40) @(negedge clk);
  endtask

  task automatic end_trial();
    repeat (20) @(negedge clk);
    for (int i = 0; i < 256; i++)
      if (performed[i] > 1) fault(REPEATED, $sformatf("transfer %02x reached the register file %0d times",
                                                      i[7:0], performed[i]));
    if (overlaps) fault(OTHER, "bus_req while a transfer was in the register file");
    if (unknown) fault(OTHER, "bus_req with an unknown address");
    trials++;
    scenario_trials++;
    if (trial_failed) begin
      failed_trials++;
      scenario_failed++;
    end
  endtask

  task automatic expect_answer(string what, int result, logic error);
    if (result == 2) fault(HUNG, $sformatf("%s unanswered after %0d pclk cycles", what, TIMEOUT));
    else if (result == 1) fault(OTHER, $sformatf("%s aborted", what));
    else if (error !== 1'b0) fault(OTHER, $sformatf("%s completed with apb_pslverr %b", what, error));
  endtask

  task automatic warm_up(int count);
    int result;
    logic error;
    logic [7:0] tag = 8'h10;
    for (int i = 0; i < count; i++) begin
      apb(1'b1, tag, result, error);
      tag++;
      expect_answer("transfer before the reset", result, error);
    end
  endtask

  // one write completes, the bus stays idle, presetn falls near a clk edge
  task automatic presetn_idle(real offset);
    int result;
    logic error;
    where = offset_text("presetn", offset, "clk");
    begin_trial();
    warm_up(1);
    repeat (5) @(negedge pclk);
    @(posedge clk_late);
    #(CLK_PERIOD + offset) presetn = 1'b0;
    #(RESET_NS) presetn = 1'b1;
    repeat (10) @(negedge pclk);
    apb(1'b1, 8'h20, result, error);
    expect_answer("the first transfer after presetn", result, error);
    end_trial();
  endtask

  // a write is on its way through the handshake when presetn falls
  task automatic presetn_busy(int cycles, real offset);
    int result;
    logic error;
    where = {offset_text("presetn", offset, "clk"), $sformatf(", clk edge %0d of a write", cycles)};
    begin_trial();
    write_latency = 6;
    fork
      apb(1'b1, 8'h21, result, error);
      begin
        wait (apb_penable);
        repeat (cycles) @(posedge clk_late);
        #(CLK_PERIOD + offset) presetn = 1'b0;
        #(RESET_NS) presetn = 1'b1;
      end
    join
    repeat (10) @(negedge pclk);
    apb(1'b1, 8'h22, result, error);
    expect_answer("the first transfer after presetn", result, error);
    end_trial();
  endtask

  // rst_n falls near a pclk edge while the bus is idle
  task automatic rst_idle(real offset);
    int result;
    logic error;
    where = offset_text("rst_n", offset, "pclk");
    begin_trial();
    warm_up(1);
    repeat (5) @(negedge pclk);
    @(posedge pclk_late);
    #(PCLK_PERIOD + offset) rst_n = 1'b0;
    #(RESET_NS) rst_n = 1'b1;
    repeat (WALK + 40) @(negedge clk);
    apb(1'b1, 8'h30, result, error);
    expect_answer("the first transfer after rst_n", result, error);
    end_trial();
  endtask

  // a read waits for its answer when rst_n falls; it must end with apb_pslverr
  task automatic rst_waiting(int writes, int cycles, real offset);
    int result;
    logic error;
    where = {offset_text("rst_n", offset, "pclk"), $sformatf(", pclk edge %0d of a read after %0d writes",
                                                             cycles, writes)};
    begin_trial();
    warm_up(writes);
    fork
      apb(1'b0, 8'hb1, result, error);
      begin
        wait (apb_penable);
        @(posedge pclk_late);
        repeat (cycles) @(posedge pclk_late);
        #(PCLK_PERIOD + offset) rst_n = 1'b0;
        #(RESET_NS) rst_n = 1'b1;
      end
    join
    if (result == 2) fault(HUNG, "the read was never answered");
    else if (result == 0 && error !== 1'b1)
      fault(NO_ERROR, $sformatf("apb_pslverr %b, read data %08x", error, apb_prdata));
    repeat (WALK + 40) @(negedge clk);
    apb(1'b1, 8'h32, result, error);
    expect_answer("the first transfer after rst_n", result, error);
    end_trial();
  endtask

  localparam real FIRST = -1.5;
  localparam real LAST = 0.3;

  initial begin
    int steps;
    start_scenario("presetn with the bus idle");
    steps = int'((LAST - FIRST) / 0.01);
    for (int i = 0; i <= steps; i++) presetn_idle(FIRST + i * 0.01);
    end_scenario();

    start_scenario("presetn during a write");
    steps = int'((LAST - FIRST) / 0.02);
    for (int cycles = 0; cycles < 16; cycles++)
      for (int i = 0; i <= steps; i++) presetn_busy(cycles, FIRST + i * 0.02);
    end_scenario();

    start_scenario("rst_n with the bus idle");
    steps = int'((LAST - FIRST) / 0.01);
    for (int i = 0; i <= steps; i++) rst_idle(FIRST + i * 0.01);
    end_scenario();

    start_scenario("rst_n during a read");
    steps = int'((LAST - FIRST) / 0.02);
    for (int writes = 0; writes < 2; writes++)
      for (int cycles = 0; cycles < 4; cycles++)
        for (int i = 0; i <= steps; i++) rst_waiting(writes, cycles, FIRST + i * 0.02);
    end_scenario();

    $display("handshake_reset: %s: done, %0d trials, %0d failed", corner, trials, failed_trials);
    $finish;
  end

endmodule
