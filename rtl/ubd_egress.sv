module ubd_egress
  import ubd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t           in_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [63:0]      m_axis_tdata,
  output logic [7:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [15:0]      m_axis_tuser,
  output logic [1:0]       fifo_wr_en,
  output logic [8:0]       fifo_wr_addr,
  output logic [63:0]      fifo_wr_data,
  output logic [1:0]       fifo_rd_en,
  output logic [8:0]       fifo_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0] fifo_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             frames_sent,
  output logic             frames_dropped,
  output logic             frames_cut,
  output logic             frag_errors
);

  // sideband of one beat, and a descriptor as stored in the FIFO
  typedef struct packed {
    logic [7:0]  keep;
    logic        last;
    logic [15:0] user;
  } side_t;

  typedef struct packed {
    logic [2:0] beats;
    side_t      side;
  } descriptor_t;

  typedef struct packed {
    logic [9:0]  addr;
    descriptor_t descriptor;
  } closed_group_t;

  localparam int OUT_DEPTH = 3;

  function automatic logic [31:0] swap_bytes(logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // packing, c16

  logic        packet_open;
  logic        held;
  logic [31:0] held_word;
  logic [11:0] full_words;
  logic [2:0]  tail_bytes;
  logic [10:0] packet_user;
  logic [3:0]  packet_flags;
  logic [511:0] drop_bits;

  logic        entry_valid;
  logic        close_now;
  logic [31:0] fix_mask;
  logic [31:0] head0;
  logic [13:0] pli;
  logic [10:0] head_user;
  logic [3:0]  head_flags;
  logic        last_word;
  logic [7:0]  tail_keep;

  assign entry_valid = in_entry.valid & ready;
  assign close_now   = entry_valid & (in_entry.close | in_entry.kind == ENTRY_CLOSE);

  // corrected header, flags ordered length, order, owner, key error
  assign fix_mask  = in_entry.fix_head0 ? 32'd1 << in_entry.fix_bit : 32'd0;
  assign head0     = held_word ^ fix_mask;
  assign pli       = head0[31:18];
  assign head_user = {in_entry.data[13], in_entry.data[17:14] == 4'd0, head0[8:0]};

  // the drop bits are read without forwarding: the beat at c17 in the cycle
  // of a HEAD1 comes from its HEAD0, a closing beat that never writes them
  assign head_flags = {in_entry.length_error,
                       in_entry.order_error | drop_bits[head0[8:0]],
                       in_entry.owner_error,
                       head0[17:16] == 2'b11};

  assign last_word = full_words == 12'd0 || (full_words == 12'd1 && tail_bytes[1:0] == 2'd0);
  assign tail_keep = tail_bytes == 3'd0 ? 8'hFF : ~(8'hFF << tail_bytes);

  logic        open_next;
  logic        held_next;
  logic        held_load;
  logic [11:0] full_words_next;
  logic [2:0]  tail_bytes_next;
  logic [10:0] packet_user_next;
  logic [3:0]  packet_flags_next;

  logic        pack_valid;
  logic        pack_head;
  logic [31:0] pack_first;
  logic [31:0] pack_second;
  logic [7:0]  pack_keep;
  logic        pack_last;
  logic        pack_truncated;
  logic [10:0] pack_user;
  logic [3:0]  pack_flags;

  always_comb begin
    open_next         = packet_open;
    held_next         = held;
    held_load         = 1'b0;
    full_words_next   = full_words;
    tail_bytes_next   = tail_bytes;
    packet_user_next  = packet_user;
    packet_flags_next = packet_flags;

    pack_valid     = 1'b0;
    pack_head      = 1'b0;
    pack_first     = held_word;
    pack_second    = 32'd0;
    pack_keep      = 8'hFF;
    pack_last      = 1'b0;
    pack_truncated = 1'b0;
    pack_user      = packet_user;
    pack_flags     = packet_flags;

    // a close ends the open packet with the half beat or an empty beat
    if (close_now) begin
      pack_valid     = packet_open;
      pack_first     = held ? held_word : 32'd0;
      pack_keep      = held ? 8'h0F : 8'h00;
      pack_last      = 1'b1;
      pack_truncated = 1'b1;
      open_next      = 1'b0;
      held_next      = 1'b0;
    end

    if (entry_valid) begin
      unique case (in_entry.kind)
        ENTRY_HEAD0: begin
          held_next = 1'b1;
          held_load = 1'b1;
        end

        ENTRY_HEAD1: begin
          if (held_next && !open_next) begin
            pack_valid        = 1'b1;
            pack_head         = 1'b1;
            pack_first        = head0;
            pack_second       = in_entry.data;
            pack_last         = pli == 14'd0;
            pack_user         = head_user;
            pack_flags        = head_flags;
            open_next         = pli != 14'd0;
            held_next         = 1'b0;
            full_words_next   = pli[13:2];
            tail_bytes_next   = pli[2:0];
            packet_user_next  = head_user;
            packet_flags_next = head_flags;
          end
        end

        ENTRY_PAYLOAD: begin
          if (open_next) begin
            if (last_word) begin
              pack_valid  = 1'b1;
              pack_first  = held ? held_word : in_entry.data;
              pack_second = held ? in_entry.data : 32'd0;
              pack_keep   = tail_keep;
              pack_last   = 1'b1;
              open_next   = 1'b0;
              held_next   = 1'b0;
            end else begin
              full_words_next = full_words - 12'd1;
              if (held) begin
                pack_valid  = 1'b1;
                pack_second = in_entry.data;
                held_next   = 1'b0;
              end else begin
                held_next = 1'b1;
                held_load = 1'b1;
              end
            end
          end
        end

        ENTRY_ABORT: begin
          held_next = 1'b0;
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open  <= 1'b0;
      held         <= 1'b0;
      full_words   <= '0;
      tail_bytes   <= '0;
      packet_user  <= '0;
      packet_flags <= '0;
    end else begin
      packet_open  <= open_next;
      held         <= held_next;
      full_words   <= full_words_next;
      tail_bytes   <= tail_bytes_next;
      packet_user  <= packet_user_next;
      packet_flags <= packet_flags_next;
    end
  end

  // held_word and beat_data are not reset, they are read only behind held
  // and beat_valid
  logic held_clk;

  ubd_clock_gate u_held_clock_gate (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= in_entry.data;
  end

  // beat register, c17

  logic        beat_valid;
  logic        beat_head;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        beat_truncated;
  logic [10:0] beat_user;
  logic [3:0]  beat_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_head      <= 1'b0;
      beat_keep      <= '0;
      beat_last      <= 1'b0;
      beat_truncated <= 1'b0;
      beat_user      <= '0;
      beat_flags     <= '0;
    end else begin
      beat_valid     <= pack_valid;
      beat_head      <= pack_head;
      beat_keep      <= pack_keep;
      beat_last      <= pack_last;
      beat_truncated <= pack_truncated;
      beat_user      <= pack_user;
      beat_flags     <= pack_flags;
    end
  end

  logic beat_clk;

  ubd_clock_gate u_beat_clock_gate (
    .clk       (clk),
    .enable    (pack_valid),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= {swap_bytes(pack_second), swap_bytes(pack_first)};
  end

  // bypass or FIFO, c17

  logic        dead;
  logic        group_open;
  logic [2:0]  group_beats;
  logic [9:0]  group_addr;
  logic [9:0]  write_ptr;
  logic [10:0] free;
  logic        fifo_empty;
  logic [OUT_DEPTH-1:0] out_valid;

  logic        accept;
  logic        has_data;
  logic        bypass;
  logic        new_group;
  logic [1:0]  need;
  logic [2:0]  group_size;
  logic        group_full;
  logic        fits;
  logic        room_after;
  logic        reject;
  logic        store;
  logic        cut;
  logic        last_out;
  side_t       side_out;

  // beats of a dropped or cut frame are discarded until the next header
  assign accept    = beat_valid & (beat_head | !dead);
  assign has_data  = beat_keep != 8'h00;
  assign bypass    = fifo_empty & !out_valid[OUT_DEPTH-1];
  assign new_group = !group_open;
  assign need      = {1'b0, has_data} + {1'b0, new_group};

  assign group_size = new_group ? 3'd1 : group_beats + 3'd1;
  assign group_full = group_size == 3'd7;

  // a stored beat must leave room for the next beat of its frame (one entry,
  // or two when that beat opens a group). if it does not, it is cut here and
  // carries TLAST, so a later beat of a frame never finds the FIFO full.
  assign fits       = free >= {9'd0, need};
  assign room_after = free >= {8'd0, {1'b0, need} + 3'd1 + {2'd0, group_full}};

  assign reject   = !bypass & !fits;
  assign store    = accept & !bypass & fits;
  assign cut      = store & !beat_last & !room_after;
  assign last_out = beat_last | cut;

  assign side_out.keep = beat_keep;
  assign side_out.last = last_out;
  assign side_out.user = {last_out ? {beat_truncated | cut, beat_flags} : 5'd0, beat_user};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead        <= 1'b0;
      group_open  <= 1'b0;
      group_beats <= '0;
      group_addr  <= '0;
      write_ptr   <= '0;
    end else begin
      if (accept) begin
        dead <= reject | cut;
      end
      if (store) begin
        group_open  <= !(last_out | group_full);
        group_beats <= group_size;
        write_ptr   <= write_ptr + {8'd0, need};
        if (new_group) begin
          group_addr <= write_ptr;
        end
      end
    end
  end

  // drop bits, set by a drop or cut and cleared by the next accepted header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_bits <= '0;
    end else if (accept & (beat_head | cut)) begin
      drop_bits[beat_user[8:0]] <= reject | cut;
    end
  end

  // descriptors of closed groups wait for a cycle without a data write. two
  // entries cover the worst case, a flush followed by a header-only frame or
  // a seventh beat followed by a lone last word.
  closed_group_t closed [2];
  logic [1:0]    closed_count;
  logic          closed_push;
  logic          closed_pop;
  closed_group_t closed_new;
  logic          closed_slot;

  assign closed_push = store & (last_out | group_full);
  assign closed_pop  = !(store & has_data) & closed_count != 2'd0;

  assign closed_slot = closed_count[1] | (closed_count[0] & !closed_pop);

  assign closed_new.addr             = new_group ? write_ptr : group_addr;
  assign closed_new.descriptor.beats = group_size;
  assign closed_new.descriptor.side  = side_out;

  logic closed_first;
  logic closed_second;
  logic closed_first_clk;
  logic closed_second_clk;

  assign closed_first  = closed_push & !closed_slot;
  assign closed_second = closed_push & closed_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_count <= '0;
    end else begin
      closed_count <= closed_count + {1'b0, closed_push} - {1'b0, closed_pop};
    end
  end

  ubd_clock_gate u_closed_first_clock_gate (
    .clk       (clk),
    .enable    (closed_pop | closed_first),
    .scan_en   (scan_en),
    .gated_clk (closed_first_clk)
  );

  ubd_clock_gate u_closed_second_clock_gate (
    .clk       (clk),
    .enable    (closed_second),
    .scan_en   (scan_en),
    .gated_clk (closed_second_clk)
  );

  always_ff @(posedge closed_first_clk or negedge rst_n) begin
    if (!rst_n) begin
      closed[0] <= '0;
    end else begin
      closed[0] <= closed_first ? closed_new : closed[1];
    end
  end

  always_ff @(posedge closed_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      closed[1] <= '0;
    end else begin
      closed[1] <= closed_new;
    end
  end

  // FIFO write port, registered
  logic [9:0] data_addr;
  logic       commit;

  assign data_addr = write_ptr + {9'd0, new_group};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en   <= '0;
      fifo_wr_addr <= '0;
      commit       <= 1'b0;
    end else if (store & has_data) begin
      fifo_wr_en   <= {data_addr[0], !data_addr[0]};
      fifo_wr_addr <= data_addr[9:1];
      commit       <= 1'b0;
    end else if (closed_pop) begin
      fifo_wr_en   <= {closed[0].addr[0], !closed[0].addr[0]};
      fifo_wr_addr <= closed[0].addr[9:1];
      commit       <= 1'b1;
    end else begin
      fifo_wr_en <= '0;
      commit     <= 1'b0;
    end
  end

  // fifo_wr_data is not reset, the macro takes it only with fifo_wr_en
  logic write_clk;

  ubd_clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    ((store & has_data) | closed_pop),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (store & has_data) begin
      fifo_wr_data <= beat_data;
    end else begin
      fifo_wr_data <= {{(64 - $bits(descriptor_t)){1'b0}}, closed[0].descriptor};
    end
  end

  // FIFO read side

  logic [9:0]  read_ptr;
  logic [10:0] groups_ready;
  logic        descriptor_wait;
  logic [2:0]  read_left;
  side_t       read_side;

  // read pipeline: the macro access, then the capture register in the wrapper
  logic        access_beat;
  logic        access_descriptor;
  logic        access_final;
  logic        access_empty;
  logic        access_bank;
  logic        capture_beat;
  logic        capture_descriptor;
  logic        capture_final;
  logic        capture_empty;
  logic        capture_bank;

  logic [63:0] read_word;
  descriptor_t read_descriptor;
  logic [2:0]  left_now;
  logic [7:0]  keep_now;
  logic [1:0]  out_count;
  logic        credit;
  logic        issue_beat;
  logic        issue_descriptor;
  logic        final_beat;
  logic        empty_beat;
  logic        read_issue;

  assign read_word       = fifo_rd_data[capture_bank];
  assign read_descriptor = read_word[$bits(descriptor_t)-1:0];

  // a descriptor starts its group in the cycle it arrives
  assign left_now = capture_descriptor ? read_descriptor.beats : read_left;
  assign keep_now = capture_descriptor ? read_descriptor.side.keep : read_side.keep;

  always_comb begin
    out_count = '0;
    for (int i = 0; i < OUT_DEPTH; i++) begin
      out_count = out_count + {1'b0, out_valid[i]};
    end
  end

  assign credit    = {1'b0, out_count} + {2'd0, access_beat} + {2'd0, capture_beat} < 3'(OUT_DEPTH);

  assign issue_beat       = left_now != 3'd0 && credit;
  assign final_beat       = left_now == 3'd1;
  assign empty_beat       = final_beat && keep_now == 8'h00;
  assign issue_descriptor = left_now == 3'd0 && !descriptor_wait && groups_ready != 11'd0;
  assign read_issue       = (issue_beat & !empty_beat) | issue_descriptor;

  assign fifo_rd_en   = read_issue ? {read_ptr[0], !read_ptr[0]} : 2'b00;
  assign fifo_rd_addr = read_ptr[9:1];

  assign fifo_empty = free[10] & read_left == 3'd0 & !descriptor_wait & !access_beat & !capture_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr        <= '0;
      groups_ready    <= '0;
      descriptor_wait <= 1'b0;
      read_left       <= '0;
      free            <= 11'd1024;
      access_beat         <= 1'b0;
      access_descriptor   <= 1'b0;
      access_final        <= 1'b0;
      access_empty        <= 1'b0;
      access_bank         <= 1'b0;
      capture_beat         <= 1'b0;
      capture_descriptor   <= 1'b0;
      capture_final        <= 1'b0;
      capture_empty        <= 1'b0;
      capture_bank         <= 1'b0;
    end else begin
      read_ptr        <= read_ptr + {9'd0, read_issue};
      groups_ready    <= groups_ready + {10'd0, commit} - {10'd0, issue_descriptor};
      descriptor_wait <= (descriptor_wait & !capture_descriptor) | issue_descriptor;
      read_left       <= left_now - {2'd0, issue_beat};
      free            <= free - (store ? {9'd0, need} : 11'd0) + {10'd0, read_issue};
      access_beat       <= issue_beat;
      access_descriptor <= issue_descriptor;
      access_final      <= final_beat;
      access_empty      <= empty_beat;
      access_bank       <= read_ptr[0];
      capture_beat       <= access_beat;
      capture_descriptor <= access_descriptor;
      capture_final      <= access_final;
      capture_empty      <= access_empty;
      capture_bank       <= access_bank;
    end
  end

  logic read_side_clk;

  ubd_clock_gate u_read_side_clock_gate (
    .clk       (clk),
    .enable    (capture_descriptor),
    .scan_en   (scan_en),
    .gated_clk (read_side_clk)
  );

  always_ff @(posedge read_side_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_side <= '0;
    end else begin
      read_side <= read_descriptor.side;
    end
  end

  // output queue, c18; entry 0 is the AXI4-Stream register

  // packed, so that synthesis keeps a register per gated entry rather than a memory
  logic [OUT_DEPTH-1:0][63:0] out_data;
  side_t       out_side [OUT_DEPTH];

  logic        pop;
  logic        insert;
  logic [63:0] insert_data;
  side_t       insert_side;
  logic [OUT_DEPTH-1:0] kept;
  logic [OUT_DEPTH-1:0] slot_pop;
  logic [OUT_DEPTH-1:0] slot_hold;

  assign pop    = out_valid[0] & m_axis_tready;
  assign insert = (accept & bypass) | capture_beat;

  always_comb begin
    if (capture_beat) begin
      insert_data      = capture_empty ? 64'd0 : read_word;
      insert_side.keep = capture_final ? read_side.keep : 8'hFF;
      insert_side.last = capture_final & read_side.last;
      insert_side.user = capture_final ? read_side.user : {5'd0, read_side.user[10:0]};
    end else begin
      insert_data = beat_data;
      insert_side = side_out;
    end
  end

  // m_axis_tready arrives late, so the next state is formed with and without
  // a pop and tready selects at the end
  assign kept      = {1'b0, out_valid[OUT_DEPTH-1:1]};
  assign slot_pop  = ~kept & {kept[OUT_DEPTH-2:0], 1'b1};
  assign slot_hold = ~out_valid & {out_valid[OUT_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (pop) begin
      out_valid <= kept | (insert ? slot_pop : '0);
    end else begin
      out_valid <= out_valid | (insert ? slot_hold : '0);
    end
  end

  // queue data is not reset, it is read only behind its valid bit. the side
  // fields are reset because they drive tkeep, tlast and tuser directly.
  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
    logic load_insert;
    logic load_shift;
    logic slot_clk;

    assign load_insert = insert & (pop ? slot_pop[i] : slot_hold[i]);

    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load_insert | load_shift),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    if (i < OUT_DEPTH - 1) begin : g_shift
      assign load_shift = pop & !(insert & slot_pop[i]);

      always_ff @(posedge slot_clk) begin
        out_data[i] <= load_insert ? insert_data : out_data[i + 1];
      end

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_side[i] <= '0;
        end else begin
          out_side[i] <= load_insert ? insert_side : out_side[i + 1];
        end
      end
    end else begin : g_tail
      assign load_shift = 1'b0;

      always_ff @(posedge slot_clk) begin
        out_data[i] <= insert_data;
      end

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          out_side[i] <= '0;
        end else begin
          out_side[i] <= insert_side;
        end
      end
    end
  end

  assign m_axis_tvalid = out_valid[0];
  assign m_axis_tdata  = out_data[0];
  assign m_axis_tkeep  = out_side[0].keep;
  assign m_axis_tlast  = out_side[0].last;
  assign m_axis_tuser  = out_side[0].user;

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent    <= 1'b0;
      frag_errors    <= 1'b0;
      frames_dropped <= 1'b0;
      frames_cut     <= 1'b0;
    end else begin
      frames_sent    <= pop & out_side[0].last;
      frag_errors    <= pop & out_side[0].last & (out_side[0].user[14:12] != 3'd0);
      frames_dropped <= accept & reject;
      frames_cut     <= accept & (cut | beat_truncated);
    end
  end

endmodule
