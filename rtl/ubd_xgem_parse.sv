module ubd_xgem_parse
  import ubd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  // the state restarts with every allocation
  logic        fresh;
  logic        word;
  logic [15:0] size_last;

  assign fresh = track_open | track_end;
  assign word = track_valid & track_alloc;
  assign size_last = track_size - 16'd1;

  logic discard_now;
  logic head_now;
  logic frame_now;
  logic measure_now;
  logic late_now;

  assign discard_now = discard & ~fresh;
  assign head_now = head_pending & ~fresh;
  assign frame_now = in_frame & ~fresh;
  assign measure_now = measure & ~fresh;
  assign late_now = late_request & ~fresh;

  // word kind
  logic overhead;
  logic skip;
  logic is_head1;
  logic is_payload;
  logic header_slot;
  logic padding;
  logic is_head0;

  assign overhead = track_open ? (track_burst_start | track_ploam | track_dbru)
                               : (track_offset < 16'(data_start));
  assign skip = ~word | discard_now | overhead;
  assign is_head1 = ~skip & head_now;
  assign is_payload = ~skip & ~head_now & frame_now;
  assign header_slot = ~skip & ~head_now & ~frame_now;
  assign padding = header_slot & (track_offset >= size_last);
  assign is_head0 = header_slot & ~padding;

  // header check on the second word
  logic [63:0] header;
  logic        fixed;
  logic        broken;
  logic [5:0]  error_bit;

  ubd_hec u_hec (
    .header        ({head_word, track_data}),
    .header_fixed  (header),
    .corrected     (fixed),
    .uncorrectable (broken),
    .error_bit     (error_bit)
  );

  logic [13:0] pli;
  logic [1:0]  key_index;
  logic        idle;
  logic        sent;
  logic        has_payload;
  logic        room;
  logic        crypt;
  logic        pli_fixed;
  logic        need_request;
  logic [11:0] first_block;

  assign pli = header[63:50];
  assign key_index = header[49:48];
  assign idle = header[47:32] == 16'hFFFF;
  assign sent = ~broken & ~idle;
  assign has_payload = pli != 14'd0;
  assign room = track_offset < size_last;
  assign crypt = key_index[1] ^ key_index[0];
  assign pli_fixed = fixed & (error_bit >= 6'd50);
  assign need_request = sent & crypt & has_payload & room;
  assign first_block = 12'((track_offset + 16'd1) >> 2);

  // last payload word of a frame, from the raw PLI on the first header word
  // and again from the corrected PLI in the cycle after the second
  logic [15:0] length_base;
  logic [13:0] length_pli;
  logic [1:0]  length_extra;
  logic [16:0] length_last;
  logic [11:0] length_block;

  assign length_base = measure_now ? header_offset : track_offset;
  assign length_pli = measure_now ? header_pli : track_data[31:18];
  assign length_extra = measure_now ? {1'b0, |length_pli[1:0]} : {|length_pli[1:0], ~|length_pli[1:0]};
  assign length_last = 17'(length_base) + 17'(length_pli[13:2]) + 17'(length_extra);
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

  assign closing = track_end & in_frame & frame_sent;
  assign aborting = track_end & head_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_tag     <= '0;
      data_start    <= '0;
      discard       <= 1'b0;
      head_pending  <= 1'b0;
      head_word     <= '0;
      in_frame      <= 1'b0;
      frame_sent    <= 1'b0;
      frame_crypt   <= 1'b0;
      frame_slot    <= 1'b0;
      frame_drop    <= 1'b0;
      first_pending <= 1'b0;
      first_last    <= 1'b0;
      frame_last    <= '0;
      measure       <= 1'b0;
      late_request  <= 1'b0;
      header_offset <= '0;
      header_pli    <= '0;
      request_last  <= '0;
      first_word    <= '0;
      rest_room     <= 1'b0;
    end else begin
      measure      <= 1'b0;
      late_request <= 1'b0;

      if (fresh) begin
        discard      <= 1'b0;
        head_pending <= 1'b0;
        in_frame     <= 1'b0;
      end

      if (track_open) begin
        alloc_tag  <= alloc_tag + 3'd1;
        data_start <= 4'(track_burst_start) + (track_ploam ? 4'd12 : 4'd0) + 4'(track_dbru);
      end

      if (padding) begin
        discard <= 1'b1;
      end

      if (is_head0) begin
        head_pending <= 1'b1;
        head_word    <= track_data;
        request_last <= length_block;
      end

      if (is_head1) begin
        head_pending  <= 1'b0;
        discard       <= broken;
        in_frame      <= ~broken & has_payload;
        frame_sent    <= sent;
        frame_crypt   <= crypt;
        frame_slot    <= key_index[1];
        frame_drop    <= need_request & ~frame_req_ready;
        first_pending <= 1'b1;
        first_last    <= pli <= 14'd4;
        measure       <= ~broken & has_payload;
        late_request  <= need_request & pli_fixed & frame_req_ready;
        header_offset <= track_offset;
        header_pli    <= pli;
        first_word    <= 2'(track_offset + 16'd1);
        rest_room     <= size_last[13:2] != first_block;
      end

      if (is_payload) begin
        first_pending <= 1'b0;
        if (payload_last) begin
          in_frame <= 1'b0;
        end
      end

      if (measure_now) begin
        frame_last <= length_last;
      end

      if (late_rest) begin
        frame_drop <= ~frame_req_ready;
      end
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

    // the data and fix fields do not wait for the idle and HEC verdicts, an ABORT ignores them
    if (is_head1) begin
      entry.valid = 1'b1;
      entry.kind = sent ? ENTRY_HEAD1 : ENTRY_ABORT;
      entry.slot = key_index[1];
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

    // an allocation that ends with a frame open closes it, on the word entry if there is one
    if (closing || aborting) begin
      if (entry.valid) begin
        entry.close = 1'b1;
      end else begin
        entry.valid = 1'b1;
        entry.kind = closing ? ENTRY_CLOSE : ENTRY_ABORT;
        entry.close = closing;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_c3          <= '0;
      frag_req_c3       <= '0;
      hec_corrected     <= 1'b0;
      hec_uncorrectable <= 1'b0;
    end else begin
      entry_c3                <= entry;
      frag_req_c3.valid       <= is_head1 & sent;
      frag_req_c3.port        <= header[40:32];
      frag_req_c3.onu         <= track_onu;
      frag_req_c3.seq         <= header[17:14];
      frag_req_c3.last_frag   <= header[13];
      frag_req_c3.pli         <= pli;
      frag_req_c3.sfc         <= track_sfc[31:0];
      hec_corrected           <= is_head1 & fixed;
      hec_uncorrectable       <= is_head1 & broken;
    end
  end

  // keystream request
  // a corrected PLI is known too late for the last block, so such a frame asks for its
  // first block at once and for the rest in a second request one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_req_c3 <= '0;
    end else begin
      frame_req_c3.valid <= 1'b0;
      if (is_head1) begin
        frame_req_c3.valid       <= need_request & frame_req_ready;
        frame_req_c3.alloc_tag   <= alloc_tag;
        frame_req_c3.onu         <= track_onu;
        frame_req_c3.slot        <= key_index[1];
        frame_req_c3.first_block <= first_block;
        frame_req_c3.last_block  <= pli_fixed ? first_block : request_last;
        frame_req_c3.sfc         <= track_sfc;
        frame_req_c3.start_time  <= track_start_time;
      end
      if (late_rest) begin
        frame_req_c3.valid       <= frame_req_ready;
        frame_req_c3.first_block <= frame_req_c3.first_block + 12'd1;
        frame_req_c3.last_block  <= length_block;
      end
    end
  end

endmodule
