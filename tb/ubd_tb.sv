`timescale 1ns/1ps

module ubd_tb;

  localparam int PHY_ROWS = 32768;
  localparam int GRANT_ROWS = 4096;
  localparam int BEAT_ROWS = 16384;
  localparam int CTL_ROWS = 4096;
  localparam int LATENCY_LIMIT = 22;
  localparam int READY_MIN = 512;
  localparam int READY_MAX = 800;
  localparam int APB_TIMEOUT = 400;

  // row opcodes
  localparam logic [3:0] PHY_WORD = 4'h0;
  localparam logic [3:0] PHY_RUN = 4'h1;
  localparam logic [3:0] PHY_START = 4'h4;
  localparam logic [3:0] SEGMENT_END = 4'h5;
  localparam logic [3:0] FILE_END = 4'hF;

  localparam logic [7:0] CTL_WRITE = 8'h01;
  localparam logic [7:0] CTL_READ = 8'h02;
  localparam logic [7:0] CTL_WAIT_CLK = 8'h03;
  localparam logic [7:0] CTL_WAIT_STREAM = 8'h04;
  localparam logic [7:0] CTL_DEADLINE = 8'h05;
  localparam logic [7:0] CTL_START = 8'h06;
  localparam logic [7:0] CTL_WAIT_DONE = 8'h07;
  localparam logic [7:0] CTL_RESET = 8'h08;
  localparam logic [7:0] CTL_WAIT_READY = 8'h09;
  localparam logic [7:0] CTL_TREADY = 8'h0A;
  localparam logic [7:0] CTL_MODE = 8'h0B;
  localparam logic [7:0] CTL_WRITE_RESET = 8'h0C;
  localparam logic [7:0] CTL_FIGURES = 8'h0D;
  localparam logic [7:0] CTL_NOTE = 8'h0E;
  localparam logic [7:0] CTL_END = 8'h0F;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h55BD0A01;

  // dut ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic phy_valid = 1'b0;
  logic [31:0] phy_data = '0;
  logic [15:0] phy_time = '0;
  logic [7:0] phy_sfc = '0;
  logic phy_burst_start = 1'b0;
  logic grant_valid = 1'b0;
  logic grant_ready;
  logic [63:0] grant_data = '0;
  logic [6:0] grant_onu = '0;
  logic [50:0] grant_sfc = '0;
  logic grant_frame_end = 1'b0;
  logic grant_empty = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic [7:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ubd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .phy_valid(phy_valid),
    .phy_data(phy_data),
    .phy_time(phy_time),
    .phy_sfc(phy_sfc),
    .phy_burst_start(phy_burst_start),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .grant_onu(grant_onu),
    .grant_sfc(grant_sfc),
    .grant_frame_end(grant_frame_end),
    .grant_empty(grant_empty),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // vectors
  logic [63:0] phy_rows [PHY_ROWS];
  logic [175:0] grant_rows [GRANT_ROWS];
  logic [119:0] beat_rows [BEAT_ROWS];
  logic [127:0] ctl_rows [CTL_ROWS];

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 8.037;
  real reset_ns;
  int errors = 0;
  bit finished = 1'b0;
  longint unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 20 && !finished) begin
      finished = 1'b1;
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  initial begin
    int phase_ps;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
    void'(next_random());
    phase_ps = int'(next_random() % 20000);
    reset_ns = 16.0 * period_ns;
    if (reset_ns < 100.0) reset_ns = 100.0;
    reset_ns = reset_ns + 0.5;
    $display("test %s seed %0d period %0.3f ns pclk phase %0d ps", test_name, seed, period_ns, phase_ps);
    $readmemh({"tests/cases/", test_name, "/phy.hex"}, phy_rows);
    $readmemh({"tests/cases/", test_name, "/grant.hex"}, grant_rows);
    $readmemh({"tests/cases/", test_name, "/beat.hex"}, beat_rows);
    $readmemh({"tests/cases/", test_name, "/ctl.hex"}, ctl_rows);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(phase_ps * 1ps);
        forever #10 pclk = ~pclk;
      end
    join_none
  end

  // shared state between the sequencer and the cycle process
  longint unsigned cycle_count = 0;
  int unsigned stream_cycle = 0;
  bit stream_run = 1'b0;
  bit start_request = 1'b0;
  bit abort_request = 1'b0;
  bit structural = 1'b0;
  bit structural_overflow = 1'b0;
  bit main_in_reset = 1'b1;
  bit reset_checked = 1'b0;
  longint unsigned release_cycle = 0;
  int tready_mode = 1;
  int tready_percent = 100;

  int phy_index = 0;
  int grant_index = 0;
  int beat_index = 0;
  bit phy_done = 1'b1;
  bit grant_done = 1'b1;
  bit beat_done = 1'b1;

  int run_left = 0;
  logic [7:0] run_mask;
  int run_phase = 0;

  bit offering = 1'b0;

  bit presenting = 1'b0;
  int unsigned present_cycle;
  logic [63:0] held_data;
  logic [7:0] held_keep;
  logic held_last;
  logic [15:0] held_user;

  int packet_beat = 0;
  bit packet_forced = 1'b0;
  int packet_port = 0;
  bit pending_order [512];
  int observed_packets = 0;
  int observed_drops = 0;
  int observed_cuts = 0;
  int observed_missing = 0;
  int overflow_low = 0;
  int overflow_high = 0;
  int packet_start = 0;
  bit reset_quiet = 1'b0;
  logic [31:0] saved_reads [64];
  int forced_checked = 0;
  int idle_cycles = 0;

  int latency_max = -1;
  int strict_max = -1;
  int heavy_count = 0;
  int unsigned heavy_first = 0;
  int unsigned heavy_last = 0;
  int beats_checked = 0;

  int segment = 0;

  // row fields
  function automatic int seek_phy(int count);
    int index = 0;
    for (int passed = 0; passed < count; index++)
      if (phy_rows[index][63:60] == SEGMENT_END) passed++;
    return index;
  endfunction

  function automatic int seek_grant(int count);
    int index = 0;
    for (int passed = 0; passed < count; index++)
      if (grant_rows[index][175:172] == SEGMENT_END) passed++;
    return index;
  endfunction

  function automatic int seek_beat(int count);
    int index = 0;
    for (int passed = 0; passed < count; index++)
      if (beat_rows[index][119:116] == SEGMENT_END) passed++;
    return index;
  endfunction

  function automatic logic [3:0] beat_op(int index);
    return beat_rows[index][119:116];
  endfunction

  function automatic bit header_matches(int index, logic [63:0] data, logic [15:0] user);
    return beat_rows[index][63:0] == data && beat_rows[index][83:73] == user[10:0];
  endfunction

  function automatic int payload_words(int index);
    int words = 0;
    while (!beat_rows[index][72]) begin
      index++;
      words += int'(beat_rows[index][67:64] != 0) + int'(beat_rows[index][71:68] != 0);
    end
    return words;
  endfunction

  task automatic skip_to_marker();
    while (beat_op(beat_index) != SEGMENT_END && beat_op(beat_index) != FILE_END) beat_index++;
    while (grant_rows[grant_index][175:172] != SEGMENT_END && grant_rows[grant_index][175:172] != FILE_END)
      grant_index++;
  endtask

  // one accepted beat
  task automatic accept_beat();
    logic [119:0] row;
    logic [15:0] expected_user;
    int kind;
    int latency;
    int found;
    int lost_words;
    if (packet_beat == 0 && structural) begin
      found = -1;
      for (int probe = beat_index, packets = 0; packets < 400; packets++) begin
        if (beat_op(probe) == SEGMENT_END || beat_op(probe) == FILE_END) break;
        if (header_matches(probe, m_axis_tdata, m_axis_tuser)) begin
          found = probe;
          break;
        end
        while (!beat_rows[probe][72]) probe++;
        probe++;
      end
      if (found < 0) begin
        fail($sformatf("segment beat %0d: header %016x user %04x matches no expected packet",
                       beat_index, m_axis_tdata, m_axis_tuser));
        return;
      end
      while (beat_index < found) begin
        if (structural_overflow) begin
          // a lost frame may have had its first header word accepted
          observed_missing++;
          overflow_low += payload_words(beat_index) + 1;
          overflow_high += payload_words(beat_index) + 2;
        end else begin
          pending_order[beat_rows[beat_index][81:73]] = 1'b1;
          observed_drops++;
        end
        while (!beat_rows[beat_index][72]) beat_index++;
        beat_index++;
      end
    end
    row = beat_rows[beat_index];
    if (row[119:116] != 4'h0) begin
      fail($sformatf("unexpected beat data %016x keep %02x last %0d user %04x",
                     m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser));
      return;
    end
    if (packet_beat == 0) begin
      packet_start = beat_index;
      packet_port = row[81:73];
      packet_forced = structural && pending_order[packet_port];
      pending_order[packet_port] = 1'b0;
    end
    expected_user = row[88:73];
    if (row[72] && packet_forced) begin
      expected_user[13] = 1'b1;
      forced_checked++;
    end
    if (structural && m_axis_tlast && (!row[72] || (structural_overflow && m_axis_tuser[15] && !row[88]))) begin
      // cut at the fifo: the beat keeps its data and closes the packet
      if (m_axis_tuser[10:0] != expected_user[10:0] || !m_axis_tuser[15] ||
          (!structural_overflow && m_axis_tkeep != row[71:64]))
        fail($sformatf("beat %0d: cut beat keep %02x user %04x, expected keep %02x user %04x with bit 15",
                       beat_index, m_axis_tkeep, m_axis_tuser, row[71:64], expected_user));
      // a frame cut at the delay line ends on a half beat or on an empty closing beat
      if (structural_overflow && ((m_axis_tkeep & ~row[71:64]) != 0 ||
          (m_axis_tkeep != 8'h00 && m_axis_tkeep != 8'h0F && m_axis_tkeep != row[71:64])))
        fail($sformatf("beat %0d: cut beat keep %02x, expected keep %02x or a prefix of it",
                       beat_index, m_axis_tkeep, row[71:64]));
      for (int i = 0; i < 8; i++)
        if (m_axis_tkeep[i] && m_axis_tdata[8 * i +: 8] != row[8 * i +: 8])
          fail($sformatf("beat %0d: cut beat data %016x expected %016x", beat_index, m_axis_tdata, row[63:0]));
      if (!structural_overflow) pending_order[packet_port] = 1'b1;
      if (structural_overflow) begin
        lost_words = payload_words(packet_start) - 2 * (packet_beat - 1) - int'(m_axis_tkeep[0]) - int'(m_axis_tkeep[4]);
        if (packet_beat == 0) fail($sformatf("beat %0d: header beat closes a cut packet", beat_index));
        overflow_low += lost_words;
        overflow_high += lost_words;
      end
      observed_cuts++;
      observed_packets++;
      while (!beat_rows[beat_index][72]) beat_index++;
      beat_index++;
      packet_beat = 0;
      return;
    end
    if (m_axis_tkeep != row[71:64] || m_axis_tlast != row[72] || m_axis_tuser != expected_user)
      fail($sformatf("beat %0d in stream cycle %0d: keep %02x last %0d user %04x, expected keep %02x last %0d user %04x",
                     beat_index, present_cycle, m_axis_tkeep, m_axis_tlast, m_axis_tuser, row[71:64], row[72], expected_user));
    for (int i = 0; i < 8; i++)
      if (row[64 + i] && m_axis_tdata[8 * i +: 8] !== row[8 * i +: 8]) begin
        fail($sformatf("beat %0d in stream cycle %0d: data %016x expected %016x keep %02x", beat_index,
                       present_cycle, m_axis_tdata,
                       row[63:0], row[71:64]));
        break;
      end
    kind = int'(row[114:113]);
    latency = int'(present_cycle) - int'(row[112:89]) - 1;
    if (kind == 1 || kind == 2) begin
      if (kind == 1 && latency > latency_max) latency_max = latency;
      if (kind == 2 && latency > strict_max) strict_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("beat %0d: payload latency %0d cycles (word in stream cycle %0d)", beat_index,
                       latency, row[112:89]));
    end
    if (kind == 3) begin
      if (heavy_count == 0) heavy_first = present_cycle;
      heavy_last = present_cycle;
      heavy_count++;
    end
    beats_checked++;
    beat_index++;
    if (m_axis_tlast) begin
      packet_beat = 0;
      observed_packets++;
    end else begin
      packet_beat++;
    end
  endtask

  // cycle process: egress monitor, phy and grant drivers
  always @(posedge clk) begin
    logic [63:0] phy_row;
    logic [175:0] grant_row;
    bit next_valid;
    bit next_burst;
    logic [31:0] next_data;
    bit slot_end;
    bit set_time;
    logic [15:0] next_time;
    logic [7:0] next_sfc;

    cycle_count++;

    // outputs after reset
    if (reset_checked) begin
      if ($isunknown({m_axis_tvalid, grant_ready}))
        fail("unknown value on m_axis_tvalid or grant_ready");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
        fail("unknown value on egress beat");
    end
    if (main_in_reset && reset_checked) begin
      if (m_axis_tvalid === 1'b1) fail("m_axis_tvalid high during reset");
      if (grant_ready === 1'b1 && (!rst_n || cycle_count - release_cycle < READY_MIN))
        fail("grant_ready high during reset");
      presenting = 1'b0;
      packet_beat = 0;
    end

    // beat fields stay zero from a reset until the first beat
    if (!rst_n && cycle_count > 1) reset_quiet = 1'b1;
    if (reset_quiet) begin
      if (rst_n && m_axis_tvalid === 1'b1)
        reset_quiet = 1'b0;
      else if (m_axis_tkeep !== 8'h00 || m_axis_tlast !== 1'b0 || m_axis_tuser !== 16'h0000)
        fail($sformatf("keep %02x last %0d user %04x after reset, before the first beat",
                       m_axis_tkeep, m_axis_tlast, m_axis_tuser));
    end

    // egress monitor
    if (!main_in_reset && m_axis_tvalid === 1'b1) begin
      idle_cycles = 0;
      if (presenting) begin
        if (m_axis_tdata != held_data || m_axis_tkeep != held_keep || m_axis_tlast != held_last ||
            m_axis_tuser != held_user)
          fail("egress beat changed before it was taken");
      end else begin
        presenting = 1'b1;
        present_cycle = stream_cycle;
        held_data = m_axis_tdata;
        held_keep = m_axis_tkeep;
        held_last = m_axis_tlast;
        held_user = m_axis_tuser;
      end
      if (m_axis_tready) begin
        accept_beat();
        presenting = 1'b0;
      end
    end else begin
      idle_cycles++;
      if (presenting && !main_in_reset) fail("m_axis_tvalid fell before the beat was taken");
      presenting = 1'b0;
    end

    // grant handshake of the cycle that ended
    if (offering && grant_ready === 1'b1 && !main_in_reset) begin
      grant_row = grant_rows[grant_index];
      if (grant_row[122] && grant_row[147:124] != 0 && stream_cycle > grant_row[147:124])
        fail($sformatf("BWmap closed in stream cycle %0d, needed by %0d", stream_cycle, grant_row[147:124]));
      grant_index++;
      offering = 1'b0;
    end

    // segment control
    if (abort_request) begin
      abort_request = 1'b0;
      offering = 1'b0;
      skip_to_marker();
      grant_done = 1'b1;
      beat_done = 1'b1;
      packet_beat = 0;
    end
    if (start_request) begin
      start_request = 1'b0;
      phy_index = seek_phy(segment);
      grant_index = seek_grant(segment);
      beat_index = seek_beat(segment);
      segment++;
      offering = 1'b0;
      stream_run = 1'b1;
      stream_cycle = 0;
      phy_done = 1'b0;
      grant_done = 1'b0;
      beat_done = 1'b0;
      run_left = 0;
      observed_packets = 0;
      observed_drops = 0;
      observed_cuts = 0;
      observed_missing = 0;
      overflow_low = 0;
      overflow_high = 0;
      packet_beat = 0;
      forced_checked = 0;
      for (int i = 0; i < 512; i++) pending_order[i] = 1'b0;
    end else begin
      stream_cycle++;
    end

    // phy
    next_valid = 1'b0;
    next_burst = 1'b0;
    next_data = phy_data;
    slot_end = 1'b0;
    set_time = 1'b0;
    next_time = phy_time;
    next_sfc = phy_sfc;
    if (stream_run && !phy_done) begin
      if (run_left == 0) begin
        phy_row = phy_rows[phy_index];
        case (phy_row[63:60])
          PHY_START: begin
            set_time = 1'b1;
            next_time = phy_row[15:0];
            next_sfc = phy_row[23:16];
            phy_index++;
          end
          PHY_WORD: begin
            slot_end = 1'b1;
            next_valid = 1'b1;
            next_data = phy_row[31:0];
            next_burst = phy_row[32];
            phy_index++;
          end
          PHY_RUN: begin
            run_mask = phy_row[7:0];
            run_left = int'(phy_row[31:8]);
            run_phase = 0;
            phy_index++;
          end
          default: begin
            phy_done = 1'b1;
            phy_index++;
          end
        endcase
      end
      if (run_left > 0) begin
        slot_end = run_mask[run_phase];
        run_phase = (run_phase + 1) % 8;
        run_left--;
      end
    end
    if (slot_end) begin
      if (next_time == 16'd9719) begin
        next_time = 16'd0;
        next_sfc = next_sfc + 8'd1;
      end else begin
        next_time = next_time + 16'd1;
      end
    end
    phy_valid <= next_valid;
    phy_data <= next_valid ? next_data : next_random();
    phy_burst_start <= next_burst;
    phy_time <= next_time;
    phy_sfc <= next_sfc;

    // grants
    if (stream_run && !grant_done && !offering) begin
      grant_row = grant_rows[grant_index];
      if (grant_row[175:172] != 4'h0) begin
        grant_done = 1'b1;
      end else if (stream_cycle >= grant_row[171:148] && !main_in_reset) begin
        offering = 1'b1;
        grant_data <= grant_row[63:0];
        grant_sfc <= grant_row[114:64];
        grant_onu <= grant_row[121:115];
        grant_frame_end <= grant_row[122];
        grant_empty <= grant_row[123];
      end
    end
    grant_valid <= offering;

    // beats of the segment all seen
    if (stream_run && !beat_done && !structural && beat_op(beat_index) != 4'h0) beat_done = 1'b1;

    // tready
    case (tready_mode)
      0: m_axis_tready <= 1'b0;
      2: m_axis_tready <= (next_random() % 100) < tready_percent;
      default: m_axis_tready <= 1'b1;
    endcase
  end

  // apb monitor
  always @(posedge pclk) begin
    if (!presetn && apb_pready === 1'b1) fail("apb_pready high while presetn is asserted");
    if (reset_checked && presetn && $isunknown(apb_pready)) fail("unknown value on apb_pready");
    if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr))
      fail("unknown value on apb_pslverr");
  end

  // apb master
  task automatic apb(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : 32'(next_random());
    @(posedge pclk);
    if (!presetn) aborted = 1'b1;
    else apb_penable <= 1'b1;
    waited = 0;
    while (!aborted) begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
      end else if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        if (!write && $isunknown(apb_prdata)) fail($sformatf("unknown read data at %04x", addr));
        break;
      end else if (++waited > APB_TIMEOUT) begin
        fail($sformatf("apb transfer at %04x never completed", addr));
        aborted = 1'b1;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic reset_pulse(bit main, bit apb_side, int extra);
    @(negedge clk);
    if (main) begin
      rst_n = 1'b0;
      main_in_reset = 1'b1;
    end
    if (apb_side) presetn = 1'b0;
    #(reset_ns + extra * period_ns);
    if (main) rst_n = 1'b1;
    if (apb_side) presetn = 1'b1;
    if (main) release_cycle = cycle_count;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int tries = 0; tries < 200; tries++) begin
      @(posedge pclk);
      apb(0, REG_ID, 0, data, error, aborted);
      if (aborted) continue;
      if (!error) begin
        if (data != ID_VALUE) fail($sformatf("ID reads %08x after reset", data));
        if (cycle_count - release_cycle < READY_MIN)
          fail($sformatf("block accepted an access %0d cycles after rst_n release", cycle_count - release_cycle));
        main_in_reset = 1'b0;
        reset_checked = 1'b1;
        return;
      end
      if (cycle_count - release_cycle > READY_MAX)
        fail($sformatf("block still in reset %0d cycles after rst_n release", cycle_count - release_cycle));
    end
    fail("block never left reset");
    main_in_reset = 1'b0;
  endtask

  function automatic int dynamic_count(logic [1:0] select);
    case (select)
      2'd1: return observed_packets;
      2'd2: return observed_drops;
      2'd3: return observed_cuts;
      default: return 0;
    endcase
  endfunction

  task automatic wait_done(int idle, int timeout);
    longint unsigned start = cycle_count;
    while (!(phy_done && grant_done && (beat_done || structural))) begin
      @(posedge clk);
      if (cycle_count - start > timeout) begin
        fail($sformatf("segment did not finish: phy %0d grants %0d beats %0d (beat row %0d, grant row %0d)",
                       phy_done, grant_done, beat_done, beat_index, grant_index));
        abort_request = 1'b1;
        @(posedge clk);
        break;
      end
    end
    if (structural) begin
      idle_cycles = 0;
      while (idle_cycles < idle && cycle_count - start <= timeout) @(posedge clk);
      if (packet_beat != 0) fail("segment ended inside a packet");
      while (beat_op(beat_index) == 4'h0) begin
        if (structural_overflow) begin
          observed_missing++;
          overflow_low += payload_words(beat_index) + 1;
          overflow_high += payload_words(beat_index) + 2;
        end else begin
          observed_drops++;
        end
        while (!beat_rows[beat_index][72]) beat_index++;
        beat_index++;
      end
      beat_done = 1'b1;
      $display("segment %0d: %0d packets, %0d dropped, %0d cut, %0d missing, %0d order errors after a loss",
               segment, observed_packets, observed_drops, observed_cuts, observed_missing, forced_checked);
      if (structural_overflow)
        $display("segment %0d: %0d to %0d words lost at the delay line", segment, overflow_low, overflow_high);
    end else begin
      repeat (idle) @(posedge clk);
    end
  endtask

  // sequencer
  initial begin
    logic [127:0] row;
    logic [7:0] code;
    logic [31:0] data;
    logic [31:0] mask;
    logic [15:0] addr;
    int arg;
    logic [7:0] flags;
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    bit aborted;
    longint unsigned limit;

    #1;
    limit = 0;
    for (int i = 0; i < CTL_ROWS; i++)
      if (ctl_rows[i][127:120] == CTL_END) begin
        limit = ctl_rows[i][103:80];
        break;
      end
    if (limit == 0) begin
      $display("no control rows for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    fork
      begin
        wait (cycle_count > limit);
        if (!finished) begin
          finished = 1'b1;
          $display("watchdog: %0d cycles", cycle_count);
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none

    for (int i = 0; i < CTL_ROWS; i++) begin
      row = ctl_rows[i];
      code = row[127:120];
      data = row[31:0];
      mask = row[63:32];
      addr = row[79:64];
      arg = int'(row[103:80]);
      flags = row[111:104];
      case (code)
        CTL_WRITE: begin
          @(posedge pclk);
          apb(1, addr, data, rdata, error, aborted);
          if (!aborted && flags[0] && error != flags[1])
            fail($sformatf("write %04x: pslverr %0d, expected %0d", addr, error, flags[1]));
        end
        CTL_READ: begin
          @(posedge pclk);
          apb(0, addr, 0, rdata, error, aborted);
          expected = data + dynamic_count(flags[5:4]);
          if (flags[6]) expected = expected + saved_reads[addr[7:2]];
          if (!aborted && flags[0] && error != flags[1])
            fail($sformatf("read %04x: pslverr %0d, expected %0d", addr, error, flags[1]));
          if (flags[7]) begin
            // words lost at the delay line, bounded by the packets that were lost or cut
            if (!aborted && (int'(rdata - data) < overflow_low || int'(rdata - data) > overflow_high))
              fail($sformatf("read %04x: %0d words, expected %0d to %0d", addr, rdata - data,
                             overflow_low, overflow_high));
          end else if (flags[3]) begin
            // recorded for later reads, only required to be non-zero
            saved_reads[addr[7:2]] = rdata;
            if (!aborted && (rdata & mask) == 0) fail($sformatf("read %04x: zero, expected non-zero", addr));
          end else if (!aborted && ((rdata ^ expected) & mask) != 0 &&
                       !(flags[2] && ((rdata ^ 32'(arg)) & mask) == 0)) begin
            fail($sformatf("read %04x: %08x, expected %08x mask %08x", addr, rdata, expected, mask));
          end
        end
        CTL_WAIT_CLK: repeat (arg) @(posedge clk);
        CTL_WAIT_STREAM: while (!stream_run || stream_cycle < arg) @(posedge clk);
        CTL_DEADLINE: if (stream_cycle > arg) fail($sformatf("operation late: stream cycle %0d", stream_cycle));
        CTL_START: begin
          @(posedge clk);
          start_request = 1'b1;
          while (start_request) @(posedge clk);
        end
        CTL_WAIT_DONE: wait_done(arg, int'(mask));
        CTL_RESET: begin
          if (flags[2] && flags[0]) abort_request = 1'b1;
          reset_pulse(flags[0], flags[1], arg & 16'hFFFF);
          if (flags[3]) begin
            @(posedge pclk);
            apb(row[96], addr, data, rdata, error, aborted);
            if (aborted) fail("access after reset was not accepted");
            else if (error != row[97])
              fail($sformatf("access after reset at %04x: pslverr %0d, expected %0d", addr, error, row[97]));
          end
        end
        CTL_WAIT_READY: wait_ready();
        CTL_TREADY: begin
          tready_mode = int'(data);
          tready_percent = arg;
        end
        CTL_MODE: begin
          structural = data[0] | data[1];
          structural_overflow = data[1];
        end
        CTL_WRITE_RESET: begin
          @(posedge pclk);
          fork
            apb(1, addr, data, rdata, error, aborted);
            begin
              repeat (arg) @(posedge clk);
              reset_pulse(flags[0], flags[1], 0);
            end
          join
        end
        CTL_FIGURES: begin
          if (latency_max >= 0) begin
            if (arg != 0) $display("FIGURE payload_latency %0d", latency_max);
            else $display("payload latency %0d cycles at most", latency_max);
          end
          if (strict_max >= 0) $display("directed payload latency %0d cycles at most", strict_max);
          if (heavy_count > 1) begin
            if (arg != 0)
              $display("FIGURE block_cycles %0.3f", real'(heavy_last - heavy_first) / real'(heavy_count - 1));
            else
              $display("block cycles %0.3f", real'(heavy_last - heavy_first) / real'(heavy_count - 1));
          end
          $display("%0d beats checked", beats_checked);
        end
        CTL_NOTE: $display("step %0d at cycle %0d", arg, cycle_count);
        CTL_END: begin
          if (!finished) begin
            finished = 1'b1;
            $display("%0d cycles, %0d errors", cycle_count, errors);
            if (errors == 0) $display("BENCH PASS");
            else $display("BENCH FAIL");
            $finish;
          end
        end
        default: begin
          fail($sformatf("bad control row %0d", i));
          finished = 1'b1;
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
  end

endmodule
