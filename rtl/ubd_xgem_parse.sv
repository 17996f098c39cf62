module ubd_xgem_parse
  import ubd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        track_valid,
  input  logic [31:0] track_data,
  input  logic        track_burst_start,
  input  logic        track_alloc,
  input  logic        track_open,
  input  logic        track_end,
  input  logic [15:0] track_offset,
  input  logic [15:0] track_size,
  input  logic [15:0] track_start_time,
  input  logic [6:0]  track_onu,
  input  logic        track_dbru,
  input  logic        track_ploam,
  input  logic [50:0] track_sfc,

  output entry_t      entry_c3,
  output frame_req_t  frame_req_c3,
  input  logic        frame_req_ready,
  output frag_req_t   frag_req_c3,
  output logic        hec_corrected,
  output logic        hec_uncorrectable
);

  // allocation and frame state
  logic [2:0]  alloc_tag;
  logic [3:0]  data_start;
  logic        discard;
  logic        head_pending;
  logic [31:0] head_word;
  logic        in_frame;
  logic        frame_sent;
  logic        frame_crypt;
  logic        frame_slot;
  logic        frame_drop;
  logic        frame_cut;
  logic        first_pending;
  logic        first_last;
  logic [16:0] frame_last;
  logic        measure;
  logic        late_request;
  logic [15:0] header_offset;
  logic [13:0] header_pli;
  logic [11:0] request_last;
  logic [1:0]  first_word;
  logic        rest_room;
  logic        slot_parity;
  logic        in_allocation;
  logic        lost_pending;

  // the state restarts with every allocation
  logic        fresh;
  logic        word;
  logic        silent;
  logic [15:0] size_last;

  assign fresh = track_open | track_end;
  assign word = track_valid & track_alloc;
  assign size_last = track_size - 16'd1;

  // a slot of the open allocation that ends without a word, found by bit 0 of the offset, which
  // toggles with every slot because phy_time moves one slot at a time
  assign silent = ~track_valid & (track_offset[0] != slot_parity) & in_allocation & ~track_end;

  logic discard_now;
  logic head_now;
  logic frame_now;
  logic measure_now;
  logic late_now;
  logic lost_now;

  assign discard_now = discard & ~fresh;
  assign head_now = head_pending & ~fresh;
  assign frame_now = in_frame & ~fresh;
  assign measure_now = measure & ~fresh;
  assign late_now = late_request & ~fresh;
  assign lost_now = lost_pending & ~fresh;

  // word kind
  logic overhead;
  logic skip;
  logic is_head1;
  logic lost_head1;
  logic in_payload;
  logic is_payload;
  logic header_slot;
  logic lost_head0;
  logic lost_found;
  logic padding;
  logic is_head0;
  logic truncate;

  assign overhead = track_open ? (track_burst_start | track_ploam | track_dbru)
                               : (track_offset < 16'(data_start));
  // every slot of the allocation takes its place in the frames, with a word or silent
  assign skip = ~(word | silent) | discard_now | overhead;
  assign is_head1 = ~skip & head_now & word;
  assign lost_head1 = ~skip & head_now & silent;
  assign in_payload = ~skip & ~head_now & frame_now;
  assign is_payload = in_payload & word & ~frame_cut;
  assign header_slot = ~skip & ~head_now & ~frame_now;
  assign padding = header_slot & (track_offset >= size_last);
  assign is_head0 = header_slot & ~padding & word;
  assign lost_head0 = header_slot & ~padding & silent;

  // A silent H0 slot counts as an uncorrectable header only once a later word of the allocation
  // shows a frame there, because an ONU that stops sending early leaves the last slots silent.
  assign lost_found = word & lost_now;

  // a silent slot inside a frame that is being sent ends its packet
  assign truncate = in_payload & silent & frame_sent & ~frame_cut;

  // header check, H0's share registered with H0
  // syndrome of a single error in h[position], zero for the parity bit
  function automatic logic [11:0] hec_column(input int position);
    logic [11:0] remainder;
    remainder = (position == 0) ? 12'h000 : 12'h001;
    for (int step = 1; step < position; step++) begin
      remainder = {remainder[10:0], 1'b0} ^ (remainder[11] ? 12'h539 : 12'h000);
    end
    return remainder;
  endfunction

  function automatic logic [11:0] hec_syndrome(input logic [31:0] half, input int first);
    logic [11:0] syndrome;
    syndrome = '0;
    for (int index = 0; index < 32; index++) begin
      if (half[index]) begin
        syndrome = syndrome ^ hec_column(first + index);
      end
    end
    return syndrome;
  endfunction

  logic [11:0] head_syndrome;
  logic        head_parity;
  logic [11:0] syndrome;
  logic        parity;
  logic [63:0] hit;
  logic        any_hit;
  logic [63:0] flip;
  logic        fixed;
  logic        broken;
  logic [5:0]  error_bit;

  assign syndrome = head_syndrome ^ hec_syndrome(track_data, 0);
  assign parity = head_parity ^ (^track_data);

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      hit[position] = syndrome == hec_column(position);
    end
  end

  assign any_hit = |hit;
  assign fixed = parity & any_hit;
  assign broken = parity ? ~any_hit : |syndrome;
  assign flip = parity ? hit : 64'd0;

  always_comb begin
    error_bit = '0;
    for (int position = 1; position < 64; position++) begin
      if (hit[position]) begin
        error_bit = error_bit | 6'(position);
      end
    end
  end

  // H0 verdicts for each single-bit correction
  // Each verdict is formed from the raw H0 for every error position ahead of the
  // syndrome, and the syndrome only picks one. This keeps the field compares and the
  // HEC decode out of series, which the H1 paths cannot afford.
  logic [31:0] head_trial;
  logic [31:0] idle_if;
  logic [31:0] crypt_if;
  logic [31:0] empty_if;
  logic        idle_raw;
  logic        crypt_raw;
  logic        empty_raw;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      head_trial = head_word ^ (32'd1 << index);
      idle_if[index] = head_trial[15:0] == 16'hFFFF;
      crypt_if[index] = head_trial[17] ^ head_trial[16];
      empty_if[index] = head_trial[31:18] == 14'd0;
    end
  end

  assign idle_raw = head_word[15:0] == 16'hFFFF;
  assign crypt_raw = head_word[17] ^ head_word[16];
  assign empty_raw = head_word[31:18] == 14'd0;

  logic [31:0] sent_if;
  logic [31:0] opened_if;
  logic [31:0] request_if;
  logic        sent_raw;
  logic        opened_raw;
  logic        request_raw;

  assign sent_if = ~idle_if;
  assign opened_if = ~empty_if;
  assign request_if = sent_if & crypt_if & opened_if;
  assign sent_raw = ~idle_raw;
  assign opened_raw = ~empty_raw;
  assign request_raw = sent_raw & crypt_raw & opened_raw;

  // sent, opened and requested, with broken headers left out
  logic [31:0] head_hit;
  logic        tail_hit;
  logic        clean;
  logic        sent;
  logic        opened;
  logic        request;
  logic        need_request;
  logic        late_start;

  assign head_hit = hit[63:32];
  assign tail_hit = |hit[31:0];
  assign clean = ~|syndrome;
  assign sent = parity ? ((tail_hit & sent_raw) | |(head_hit & sent_if)) : (clean & sent_raw);
  assign opened = parity ? ((tail_hit & opened_raw) | |(head_hit & opened_if)) : (clean & opened_raw);
  assign request = parity ? ((tail_hit & request_raw) | |(head_hit & request_if)) : (clean & request_raw);
  assign need_request = request & room;
  assign late_start = parity & |(head_hit[31:18] & request_if[31:18]) & room;

  // corrected fields
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] pli;
  logic        slot;
  logic        crypt;
  logic        room;
  logic        pli_fixed;
  logic [11:0] first_block;

  assign header = {head_word, track_data} ^ flip;
  assign pli = header[63:50];
  assign slot = header[49];
  assign crypt = header[49] ^ header[48];
  assign room = track_offset < size_last;
  assign pli_fixed = |flip[63:50];
  assign first_block = 12'((track_offset + 16'd1) >> 2);

  // last payload word of a frame, from the raw PLI on H0
  logic [13:0] early_pli;
  logic [16:0] early_last;
  logic [11:0] early_block;

  assign early_pli = track_data[31:18];
  assign early_last = 17'(track_offset) + 17'(early_pli[13:2]) + ((early_pli[1:0] != 2'd0) ? 17'd2 : 17'd1);
  assign early_block = (early_last < 17'(track_size)) ? early_last[13:2] : size_last[13:2];

  // and again from the corrected PLI in the cycle after H1
  logic [16:0] length_last;
  logic [11:0] length_block;

  assign length_last = 17'(header_offset) + 17'(header_pli[13:2]) + 17'(header_pli[1:0] != 2'd0);
  assign length_block = (length_last < 17'(track_size)) ? length_last[13:2] : size_last[13:2];

  // payload word
  logic        payload_last;
  logic [13:0] rest_limit;
  logic        late_rest;
  logic        drop_now;

  assign payload_last = first_pending ? first_last : (17'(track_offset) == frame_last);

  // the rest of the frame needs a second request when its payload runs past the first block
  assign rest_limit = {9'd0, 3'd4 - {1'b0, first_word}, 2'b00};
  assign late_rest = late_now & rest_room & (header_pli > rest_limit);
  assign drop_now = late_rest ? ~frame_req_ready : frame_drop;

  // allocation end with a frame open
  logic closing;
  logic aborting;

  assign closing = track_end & in_frame & frame_sent & ~frame_cut;
  assign aborting = track_end & head_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_tag     <= '0;
      data_start    <= '0;
      discard       <= 1'b0;
      head_pending  <= 1'b0;
      in_frame      <= 1'b0;
      frame_drop    <= 1'b0;
      frame_cut     <= 1'b0;
      first_pending <= 1'b0;
      measure       <= 1'b0;
      late_request  <= 1'b0;
      slot_parity   <= 1'b0;
      in_allocation <= 1'b0;
      lost_pending  <= 1'b0;
    end else begin
      measure      <= 1'b0;
      late_request <= 1'b0;
      slot_parity  <= track_offset[0];

      if (track_open) begin
        in_allocation <= 1'b1;
      end else if (track_end) begin
        in_allocation <= 1'b0;
      end

      if (fresh | lost_found) begin
        lost_pending <= 1'b0;
      end

      if (fresh) begin
        discard      <= 1'b0;
        head_pending <= 1'b0;
        in_frame     <= 1'b0;
      end

      if (track_open) begin
        alloc_tag  <= alloc_tag + 3'd1;
        data_start <= 4'(track_burst_start) + (track_ploam ? 4'd12 : 4'd0) + 4'(track_dbru);
      end

      if (padding | lost_head0 | lost_head1) begin
        discard <= 1'b1;
      end

      if (lost_head0) begin
        lost_pending <= 1'b1;
      end

      if (lost_head1) begin
        head_pending <= 1'b0;
      end

      if (is_head0) begin
        head_pending <= 1'b1;
      end

      if (is_head1) begin
        head_pending  <= 1'b0;
        discard       <= broken;
        in_frame      <= opened;
        frame_drop    <= need_request & ~frame_req_ready;
        frame_cut     <= 1'b0;
        first_pending <= 1'b1;
        measure       <= opened;
        late_request  <= late_start & frame_req_ready;
      end

      if (in_payload) begin
        first_pending <= 1'b0;
        if (payload_last) begin
          in_frame <= 1'b0;
        end
        if (silent) begin
          frame_cut <= 1'b1;
        end
      end

      if (late_rest) begin
        frame_drop <= ~frame_req_ready;
      end
    end
  end

  // H0 fields
  logic head0_clk;

  ubd_clock_gate u_head0_gate (
    .clk       (clk),
    .enable    (is_head0),
    .scan_en   (scan_en),
    .gated_clk (head0_clk)
  );

  always_ff @(posedge head0_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_word     <= '0;
      head_syndrome <= '0;
      head_parity   <= 1'b0;
      request_last  <= '0;
    end else begin
      head_word     <= track_data;
      head_syndrome <= hec_syndrome(track_data, 32);
      head_parity   <= ^track_data;
      request_last  <= early_block;
    end
  end

  // H1 fields
  logic head1_clk;

  ubd_clock_gate u_head1_gate (
    .clk       (clk),
    .enable    (is_head1),
    .scan_en   (scan_en),
    .gated_clk (head1_clk)
  );

  always_ff @(posedge head1_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent    <= 1'b0;
      frame_crypt   <= 1'b0;
      frame_slot    <= 1'b0;
      first_last    <= 1'b0;
      header_offset <= '0;
      header_pli    <= '0;
      first_word    <= '0;
      rest_room     <= 1'b0;
    end else begin
      frame_sent    <= sent;
      frame_crypt   <= crypt;
      frame_slot    <= slot;
      first_last    <= pli <= 14'd4;
      header_offset <= track_offset;
      header_pli    <= pli;
      first_word    <= 2'(track_offset + 16'd1);
      rest_room     <= size_last[13:2] != first_block;
    end
  end

  // last payload word
  logic length_clk;

  ubd_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (measure_now),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last <= '0;
    end else begin
      frame_last <= length_last;
    end
  end

  // entry to the delay line
  entry_t entry;

  always_comb begin
    entry = '0;
    entry.alloc_tag = alloc_tag;
    entry.data = track_data;
    entry.block = track_offset[13:2];
    entry.word = track_offset[1:0];

    if (is_head0) begin
      entry.valid = 1'b1;
      entry.kind = ENTRY_HEAD0;
    end

    if (lost_head1) begin
      entry.valid = 1'b1;
      entry.kind = ENTRY_ABORT;
    end

    // the data and fix fields do not wait for the idle and HEC verdicts, an ABORT ignores them
    if (is_head1) begin
      entry.valid = 1'b1;
      entry.kind = sent ? ENTRY_HEAD1 : ENTRY_ABORT;
      entry.slot = slot;
      entry.data = header[31:0];
      entry.fix_head0 = error_bit[5];
      entry.fix_bit = error_bit[4:0];
    end

    if (is_payload && frame_sent) begin
      entry.valid = 1'b1;
      entry.kind = ENTRY_PAYLOAD;
      entry.crypt = frame_crypt;
      entry.slot = frame_slot;
      entry.drop = drop_now;
    end

    // a frame cut by the end of its allocation or by a silent slot is closed, on the word entry if there is one
    if (closing || aborting || truncate) begin
      if (entry.valid) begin
        entry.close = 1'b1;
      end else begin
        entry.valid = 1'b1;
        entry.kind = aborting ? ENTRY_ABORT : ENTRY_CLOSE;
        entry.close = ~aborting;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_c3          <= '0;
      frag_req_c3.valid <= 1'b0;
      hec_corrected     <= 1'b0;
      hec_uncorrectable <= 1'b0;
    end else begin
      entry_c3          <= entry;
      frag_req_c3.valid <= is_head1 & sent;
      hec_corrected     <= is_head1 & fixed;
      hec_uncorrectable <= (is_head1 & broken) | lost_head1 | lost_found;
    end
  end

  // fragment check request, taken on H1 because frag_req_c3.valid qualifies it
  always_ff @(posedge head1_clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_req_c3.port      <= '0;
      frag_req_c3.onu       <= '0;
      frag_req_c3.seq       <= '0;
      frag_req_c3.last_frag <= 1'b0;
      frag_req_c3.pli       <= '0;
      frag_req_c3.sfc       <= '0;
    end else begin
      frag_req_c3.port      <= header[40:32];
      frag_req_c3.onu       <= track_onu;
      frag_req_c3.seq       <= header[17:14];
      frag_req_c3.last_frag <= header[13];
      frag_req_c3.pli       <= pli;
      frag_req_c3.sfc       <= track_sfc[31:0];
    end
  end

  // keystream request
  // a corrected PLI is known too late for the last block, so such a frame asks for its
  // first block at once and for the rest in a second request one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_req_c3.valid <= 1'b0;
    end else begin
      frame_req_c3.valid <= 1'b0;
      if (is_head1) begin
        frame_req_c3.valid <= need_request & frame_req_ready;
      end
      if (late_rest) begin
        frame_req_c3.valid <= frame_req_ready;
      end
    end
  end

  // request fields, taken on H1
  always_ff @(posedge head1_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_req_c3.alloc_tag  <= '0;
      frame_req_c3.onu        <= '0;
      frame_req_c3.slot       <= 1'b0;
      frame_req_c3.sfc        <= '0;
      frame_req_c3.start_time <= '0;
    end else begin
      frame_req_c3.alloc_tag  <= alloc_tag;
      frame_req_c3.onu        <= track_onu;
      frame_req_c3.slot       <= slot;
      frame_req_c3.sfc        <= track_sfc;
      frame_req_c3.start_time <= track_start_time;
    end
  end

  // block range, taken again for the second request
  logic block_clk;

  ubd_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (is_head1 | late_rest),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_req_c3.first_block <= '0;
      frame_req_c3.last_block  <= '0;
    end else if (late_rest) begin
      frame_req_c3.first_block <= frame_req_c3.first_block + 12'd1;
      frame_req_c3.last_block  <= length_block;
    end else begin
      frame_req_c3.first_block <= first_block;
      frame_req_c3.last_block  <= pli_fixed ? first_block : request_last;
    end
  end

endmodule
