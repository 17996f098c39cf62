module ubd_ks_sched
  import ubd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  frame_req_t   frame_req_c3,
  output logic         frame_req_ready,
  // only the kind, close, crypt and block fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t       entry_c3,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         key_mem_en,
  output logic         key_mem_we,
  output logic [7:0]   key_mem_addr,
  output logic [127:0] key_mem_wdata,
  input  logic [127:0] key_mem_rdata,

  input  logic         key_wr_req,
  input  logic [7:0]   key_wr_addr,
  input  logic [127:0] key_wr_data,
  output logic         key_wr_ack,

  output ks_block_t    ks_head,
  input  logic         ks_pop,
  input  logic         ks_held,
  output logic         ks_barred
);

  localparam int QUEUE_BITS = $clog2(FRAME_QUEUE_DEPTH);
  localparam int TURN_BITS = $clog2(ENGINES);
  localparam int KS_BITS = $clog2(KS_DEPTH);

  typedef struct packed {
    logic [2:0]  alloc_tag;
    logic        slot;
    logic [11:0] block;
  } tag_t;

  // frame queue, fields written on request and not reset. The arrays whose entries have a gate
  // each are packed, because synthesis takes an unpacked array for a memory and cannot map a
  // memory with a clock per entry.
  tag_t             queue_tag [FRAME_QUEUE_DEPTH];
  logic [11:0]      queue_last [FRAME_QUEUE_DEPTH];
  logic [FRAME_QUEUE_DEPTH-1:0][50:0]  queue_sfc;
  logic [FRAME_QUEUE_DEPTH-1:0][15:0]  queue_start_time;
  logic [FRAME_QUEUE_DEPTH-1:0][127:0] queue_key;
  logic [FRAME_QUEUE_DEPTH-1:0] queue_key_ready;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS:0]   queue_count;
  logic [QUEUE_BITS:0]   queue_count_next;
  logic                  queue_release;

  // request intake
  logic        previous_valid;
  logic [2:0]  previous_tag;
  logic [6:0]  previous_onu;
  logic        previous_slot;
  logic [11:0] previous_last;
  logic [50:0] previous_sfc;
  logic [15:0] previous_start_time;
  logic        previous_clk;
  logic        previous_written;
  logic        request_room;
  logic        request_accept;
  logic        follows;
  logic        shared;
  logic        renewed;
  logic        queue_push;
  logic [11:0] next_block;
  logic [11:0] first_block;

  assign request_room = (queue_count != (QUEUE_BITS + 1)'(FRAME_QUEUE_DEPTH));
  assign request_accept = frame_req_c3.valid & request_room;

  // The ONU and the counter base are compared as well, because the previous request can be
  // from an older allocation with the same tag when the allocations between them asked for
  // no keystream, and two ONUs can share a StartTime.
  assign follows = previous_valid
                 & (previous_tag == frame_req_c3.alloc_tag)
                 & (previous_onu == frame_req_c3.onu)
                 & (previous_sfc == frame_req_c3.sfc)
                 & (previous_start_time == frame_req_c3.start_time)
                 & (previous_slot == frame_req_c3.slot)
                 & (previous_last == frame_req_c3.first_block);

  // a key write between the two requests renews the block
  assign shared = follows & ~previous_written;
  assign renewed = request_accept & follows & previous_written;

  assign next_block = frame_req_c3.first_block + 12'd1;
  assign first_block = shared ? next_block : frame_req_c3.first_block;

  // a frame whose only block is the shared one needs no entry, nor does a request that comes with a close
  assign queue_push = request_accept
                    & ~(shared & (frame_req_c3.first_block == frame_req_c3.last_block))
                    & ~(entry_c3.valid & entry_c3.close);

  // frame cut by a close
  logic                  tail_open;
  logic                  tail_pushed;
  logic                  tail_seen;
  logic [11:0]           tail_block;
  logic [11:0]           tail_first;
  logic [3:0]            tail_tag;
  logic                  payload_word;
  logic                  cut;
  logic                  cancel;
  logic                  cancel_remove;
  logic [QUEUE_BITS-1:0] tail;
  logic                  tail_clk;

  // A close ends an allocation in the middle of its last frame. Blocks of that frame beyond its
  // last word are not made, because a long frame cut early would otherwise hold the queue and the
  // keystream fifo with blocks that only later payload words could pop.
  assign tail = queue_write - 1'b1;
  assign payload_word = entry_c3.valid & (entry_c3.kind == ENTRY_PAYLOAD) & entry_c3.crypt;
  assign cut = entry_c3.valid & entry_c3.close & tail_open & tail_pushed;
  assign cancel = cut & (queue_count != '0);
  assign cancel_remove = ~tail_seen | (queue_tag[tail].block > tail_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_open <= 1'b0;
      tail_pushed <= 1'b0;
      tail_seen <= 1'b0;
      tail_block <= '0;
    end else if (request_accept) begin
      // a request one cycle late comes with the first payload word
      tail_open <= 1'b1;
      tail_pushed <= queue_push;
      tail_seen <= payload_word;
      tail_block <= entry_c3.block;
    end else if (entry_c3.valid) begin
      if ((entry_c3.kind != ENTRY_HEAD1) & (entry_c3.kind != ENTRY_PAYLOAD))
        tail_open <= 1'b0;
      if (payload_word) begin
        tail_seen <= 1'b1;
        tail_block <= entry_c3.block;
      end
    end
  end

  ubd_clock_gate u_tail_clock_gate (
    .clk       (clk),
    .enable    (request_accept),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  // A renewed frame is cut from the block after its first, because the frame before still needs
  // its own copy of that block, which has the same tag.
  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_first <= '0;
      tail_tag <= '0;
    end else begin
      tail_first <= follows ? next_block : frame_req_c3.first_block;
      tail_tag <= {frame_req_c3.alloc_tag, frame_req_c3.slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_valid <= 1'b0;
    else if (cut)
      previous_valid <= 1'b0;
    else if (frame_req_c3.valid)
      previous_valid <= request_room;
  end

  ubd_clock_gate u_previous_clock_gate (
    .clk       (clk),
    .enable    (frame_req_c3.valid & ~cancel),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_tag <= '0;
      previous_onu <= '0;
      previous_slot <= 1'b0;
      previous_last <= '0;
      previous_sfc <= '0;
      previous_start_time <= '0;
    end else begin
      previous_tag <= frame_req_c3.alloc_tag;
      previous_onu <= frame_req_c3.onu;
      previous_slot <= frame_req_c3.slot;
      previous_last <= frame_req_c3.last_block;
      previous_sfc <= frame_req_c3.sfc;
      previous_start_time <= frame_req_c3.start_time;
    end
  end

  // Blocks of a cut frame that were issued before the close are stale. Busy engines with such a
  // block stop at once, and finished ones are dropped at the fifo, so they neither hold an engine
  // nor count against the blocks outstanding when the next allocation asks for keystream.
  logic        cut_valid;
  logic [3:0]  cut_tag;
  logic [11:0] cut_from;
  logic [3:0]  cut_tag_now;
  logic [11:0] cut_from_now;
  logic        stale_left;
  logic        cut_clk;

  assign cut_tag_now = tail_tag;
  assign cut_from_now = tail_seen ? tail_block + 12'd1 : tail_first;

  function automatic logic stale_now(input tag_t tag, input logic [3:0] from_tag, input logic [11:0] from_block);
    return ({tag.alloc_tag, tag.slot} == from_tag) & (tag.block >= from_block);
  endfunction

  function automatic logic stale_kept(input tag_t tag, input logic valid, input logic [3:0] from_tag, input logic [11:0] from_block);
    return valid & ({tag.alloc_tag, tag.slot} == from_tag) & (tag.block >= from_block);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cut_valid <= 1'b0;
    else if (cut)
      cut_valid <= 1'b1;
    else if (!stale_left)
      cut_valid <= 1'b0;
  end

  ubd_clock_gate u_cut_clock_gate (
    .clk       (clk),
    .enable    (cut),
    .scan_en   (scan_en),
    .gated_clk (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_tag <= '0;
      cut_from <= '0;
    end else begin
      cut_tag <= cut_tag_now;
      cut_from <= cut_from_now;
    end
  end

  // key store port, a register write takes a cycle without a request
  logic                  key_write;
  logic [1:0]            key_pending;
  logic [QUEUE_BITS-1:0] key_index [2];
  logic                  key_arriving;
  logic                  bar_pending;

  // A write also waits while a renewed frame's bar is pending, because only one bar is kept.
  assign key_write = key_wr_req & ~frame_req_c3.valid & ~bar_pending;
  assign key_wr_ack = key_write;

  assign key_mem_en = frame_req_c3.valid | key_write;
  assign key_mem_we = key_write;
  assign key_mem_addr = frame_req_c3.valid ? {frame_req_c3.onu, frame_req_c3.slot} : key_wr_addr;
  assign key_mem_wdata = key_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_pending <= '0;
      key_index[0] <= '0;
      key_index[1] <= '0;
    end else begin
      key_pending <= {key_pending[0], queue_push};
      key_index[0] <= queue_write;
      key_index[1] <= key_index[0];
    end
  end

  assign key_arriving = key_pending[1] & (key_index[1] == queue_read);

  // key slot of the previous request written since
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_written <= 1'b0;
    else if (frame_req_c3.valid)
      previous_written <= 1'b0;
    else if (key_write & (key_wr_addr == {previous_onu, previous_slot}))
      previous_written <= 1'b1;
  end

  // issue, one block a cycle into the next engine in turn
  logic [ENGINES-1:0]   engine_busy;
  logic [ENGINES-1:0]   engine_done;
  logic [ENGINES-1:0]   engine_load;
  logic [ENGINES-1:0]   engine_abort;
  logic [1:0]           aborted;
  logic [127:0]         engine_result [ENGINES];
  tag_t                 engine_tag [ENGINES];
  logic [TURN_BITS-1:0] turn;
  logic [KS_BITS:0]     outstanding;
  logic                 queue_ready;
  logic                 issue;
  logic                 queue_pop;
  logic [127:0]         issue_key;
  logic [127:0]         issue_block;
  tag_t                 head_tag;

  assign head_tag = queue_tag[queue_read];
  assign queue_ready = (queue_count != '0) & (queue_key_ready[queue_read] | key_arriving);
  assign issue = queue_ready & ~cancel & ~engine_busy[turn] & (outstanding != (KS_BITS + 1)'(KS_DEPTH));
  assign queue_pop = issue & (head_tag.block == queue_last[queue_read]);

  assign issue_key = key_arriving ? key_mem_rdata : queue_key[queue_read];
  assign issue_block = {queue_sfc[queue_read], queue_start_time[queue_read], 49'h0, head_tag.block};

  always_comb begin
    engine_load = '0;
    engine_load[turn] = issue;
  end

  for (genvar i = 0; i < ENGINES; i++) begin : g_engine
    ubd_aes_engine u_engine (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (engine_load[i]),
      .abort   (engine_abort[i]),
      .key     (issue_key),
      .block   (issue_block),
      .busy    (engine_busy[i]),
      .done    (engine_done[i]),
      .result  (engine_result[i])
    );

    logic tag_clk;

    ubd_clock_gate u_tag_clock_gate (
      .clk       (clk),
      .enable    (engine_load[i]),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n)
        engine_tag[i] <= '0;
      else
        engine_tag[i] <= head_tag;
    end

    // an engine in its last round delivers, and its block is dropped at the fifo
    assign engine_abort[i] = cut & engine_busy[i] & ~engine_done[i] & stale_now(engine_tag[i], cut_tag_now, cut_from_now);
  end

  always_comb begin
    aborted = '0;
    for (int i = 0; i < ENGINES; i++)
      aborted = aborted + 2'(engine_abort[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      turn <= '0;
    else if (issue)
      turn <= (turn == TURN_BITS'(ENGINES - 1)) ? '0 : turn + 1'b1;
  end

  // frame queue
  assign queue_release = queue_pop | (cancel & cancel_remove);
  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(queue_push) - (QUEUE_BITS + 1)'(queue_release);
  assign frame_req_ready = (queue_count_next != (QUEUE_BITS + 1)'(FRAME_QUEUE_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_key_ready <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_push)
        queue_write <= queue_write + 1'b1;
      if (cancel & cancel_remove)
        queue_write <= tail;
      if (queue_pop)
        queue_read <= queue_read + 1'b1;
      if (key_pending[1])
        queue_key_ready[key_index[1]] <= 1'b1;
      if (queue_push)
        queue_key_ready[queue_write] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_tag[queue_write] <= '{frame_req_c3.alloc_tag, frame_req_c3.slot, first_block};
      queue_last[queue_write] <= frame_req_c3.last_block;
    end
    if (issue & ~queue_pop)
      queue_tag[queue_read].block <= head_tag.block + 12'd1;
    if (cancel & ~cancel_remove)
      queue_last[tail] <= tail_block;
  end

  // counter base and key of each entry
  for (genvar e = 0; e < FRAME_QUEUE_DEPTH; e++) begin : g_queue
    logic push_clk;
    logic key_clk;

    ubd_clock_gate u_push_clock_gate (
      .clk       (clk),
      .enable    (queue_push & (queue_write == QUEUE_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (push_clk)
    );

    ubd_clock_gate u_key_clock_gate (
      .clk       (clk),
      .enable    (key_pending[1] & (key_index[1] == QUEUE_BITS'(e))),
      .scan_en   (scan_en),
      .gated_clk (key_clk)
    );

    always_ff @(posedge push_clk) begin
      queue_sfc[e] <= frame_req_c3.sfc;
      queue_start_time[e] <= frame_req_c3.start_time;
    end

    always_ff @(posedge key_clk) begin
      queue_key[e] <= key_mem_rdata;
    end
  end

  // keystream fifo. a block leaves its engine in the last round, is held in
  // finished_q, and is usable from there in the next cycle.
  ks_block_t        finished;
  ks_block_t        finished_q;
  logic             ks_push;
  tag_t [KS_DEPTH-1:0]         ks_tag;
  logic [KS_DEPTH-1:0][127:0]  ks_data;
  logic [KS_BITS-1:0] ks_write;
  logic [KS_BITS-1:0] ks_read;
  logic [KS_BITS:0]   ks_count;

  // engines finish in load order, at most one a cycle
  always_comb begin
    finished = '0;
    for (int i = 0; i < ENGINES; i++) begin
      if (engine_done[i])
        finished = '{1'b1, engine_tag[i].alloc_tag, engine_tag[i].slot, engine_tag[i].block, engine_result[i]};
    end
  end

  logic                         finished_valid_q;
  logic [$bits(ks_block_t)-2:0] finished_body_q;
  logic                         finished_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      finished_valid_q <= 1'b0;
    else
      finished_valid_q <= finished.valid;
  end

  ubd_clock_gate u_finished_clock_gate (
    .clk       (clk),
    .enable    (finished.valid),
    .scan_en   (scan_en),
    .gated_clk (finished_clk)
  );

  // the body is not reset because its valid bit qualifies it
  always_ff @(posedge finished_clk) begin
    finished_body_q <= finished[$bits(ks_block_t)-2:0];
  end

  assign finished_q = ks_block_t'({finished_valid_q, finished_body_q});

  // stale blocks of a cut frame are dropped on their way in and popped here at the head
  function automatic logic stale(input tag_t tag, input logic valid, input logic now, input logic kept,
                                 input logic [3:0] now_tag, input logic [11:0] now_from,
                                 input logic [3:0] kept_tag, input logic [11:0] kept_from);
    return stale_kept(tag, valid & now, now_tag, now_from) | stale_kept(tag, valid & kept, kept_tag, kept_from);
  endfunction

  tag_t               staged_tag;
  tag_t               finishing_tag;
  tag_t               read_tag;
  logic               push_drop;
  logic               head_stale;
  logic               self_pop;
  logic [KS_DEPTH-1:0] kept_stale;

  assign staged_tag = '{finished_q.alloc_tag, finished_q.slot, finished_q.block};
  assign finishing_tag = '{finished.alloc_tag, finished.slot, finished.block};
  assign read_tag = ks_tag[ks_read];

  assign push_drop = stale(staged_tag, finished_q.valid, cut, cut_valid, cut_tag_now, cut_from_now, cut_tag, cut_from);
  assign ks_push = finished_q.valid & ~push_drop;
  // The allocation tag repeats, so a head block that the XOR stage has used and still holds can
  // match a later cut. It is never stale.
  assign head_stale = stale(read_tag, (ks_count != '0) & ~ks_held, cut, cut_valid, cut_tag_now, cut_from_now,
                            cut_tag, cut_from);
  assign self_pop = stale_kept(read_tag, (ks_count != '0) & ~ks_held & cut, cut_tag_now, cut_from_now);

  for (genvar j = 0; j < KS_DEPTH; j++) begin : g_kept
    logic [KS_BITS-1:0] position;

    assign position = KS_BITS'(j) - ks_read;
    assign kept_stale[j] = stale_kept(ks_tag[j], cut_valid & ((KS_BITS + 1)'(position) < ks_count)
                                                 & ~(ks_held & (position == '0)), cut_tag, cut_from);
  end

  assign stale_left = (|kept_stale)
                    | stale_kept(staged_tag, cut_valid & finished_q.valid, cut_tag, cut_from)
                    | stale_kept(finishing_tag, cut_valid & finished.valid, cut_tag, cut_from);

  always_comb begin
    if (ks_count != '0)
      ks_head = '{~head_stale, read_tag.alloc_tag, read_tag.slot, read_tag.block, ks_data[ks_read]};
    else
      ks_head = '{ks_push, finished_q.alloc_tag, finished_q.slot, finished_q.block, finished_q.data};
  end

  // Stale blocks still in the fifo after a cut are its last entries, because the cut frame was the
  // newest request. Their number is taken in the cycle after the cut and registered, and they leave
  // the fifo's tail and the count of blocks in flight together one cycle later, so the next
  // allocation's blocks never wait for the cut frame's close. A stale head popped in the cut's own
  // cycle is gone when they are counted, and a cut in the cycles between names another tag, so no
  // block is counted twice.
  logic [KS_BITS:0] trim_count;
  logic [KS_BITS:0] trim;

  always_comb begin
    trim_count = '0;
    for (int j = 0; j < KS_DEPTH; j++)
      trim_count = trim_count + (KS_BITS + 1)'(kept_stale[j]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trim <= '0;
    else
      trim <= (trim == '0) ? trim_count : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_write <= '0;
      ks_read <= '0;
      ks_count <= '0;
      outstanding <= '0;
    end else begin
      ks_count <= ks_count + (KS_BITS + 1)'(ks_push) - (KS_BITS + 1)'(ks_pop | self_pop) - trim;
      outstanding <= outstanding + (KS_BITS + 1)'(issue) - (KS_BITS + 1)'(ks_pop | self_pop)
                   - (KS_BITS + 1)'(push_drop) - (KS_BITS + 1)'(aborted) - trim;
      ks_write <= ks_write + KS_BITS'(ks_push) - KS_BITS'(trim);
      if (ks_pop | self_pop)
        ks_read <= ks_read + 1'b1;
    end
  end

  // An unshared request with the tag, key slot and block of a held head is from an allocation
  // eight tags later, so the head is barred from serving it and the XOR stage spends it.
  logic barred;
  tag_t request_tag;

  assign request_tag = '{frame_req_c3.alloc_tag, frame_req_c3.slot, frame_req_c3.first_block};

  // A renewed request names the previous frame's last block, which that frame's last word has
  // usually not taken yet. The tag is kept and the block barred once it is held, or forgotten when
  // it leaves the head unheld.
  tag_t bar_tag;
  tag_t served_tag;
  logic bar_reached;
  logic bar_clk;

  assign served_tag = '{ks_head.alloc_tag, ks_head.slot, ks_head.block};
  assign bar_reached = bar_pending & (served_tag == bar_tag) & (ks_held | ks_pop | self_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bar_pending <= 1'b0;
    else
      bar_pending <= renewed | (bar_pending & ~bar_reached);
  end

  ubd_clock_gate u_bar_clock_gate (
    .clk       (clk),
    .enable    (renewed),
    .scan_en   (scan_en),
    .gated_clk (bar_clk)
  );

  always_ff @(posedge bar_clk or negedge rst_n) begin
    if (!rst_n)
      bar_tag <= '0;
    else
      bar_tag <= request_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      barred <= 1'b0;
    else
      barred <= ~(ks_pop | self_pop)
              & (barred | (request_accept & ~shared & ks_held & (ks_count != '0) & (read_tag == request_tag))
                        | (bar_reached & ks_held));
  end

  assign ks_barred = barred;

  // fifo storage is not reset because ks_count qualifies every read
  for (genvar j = 0; j < KS_DEPTH; j++) begin : g_ks_entry
    logic entry_clk;

    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (ks_push & (ks_write == KS_BITS'(j))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ks_tag[j] <= '{finished_q.alloc_tag, finished_q.slot, finished_q.block};
      ks_data[j] <= finished_q.data;
    end
  end

endmodule
