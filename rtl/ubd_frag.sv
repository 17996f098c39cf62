module ubd_frag
  import ubd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [13:0] max_sdu,
  input  logic [15:0] sdu_timeout,
  input  frag_req_t   frag_req_c3,
  output frag_res_t   frag_res_c6,
  output logic        init_done,
  output logic        ctx_wr_en,
  output logic [8:0]  ctx_wr_addr,
  output logic [63:0] ctx_wr_data,
  output logic        ctx_rd_en,
  output logic [8:0]  ctx_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ctx_rd_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // a closed context is all zero, so the init walk writes zero
  typedef struct packed {
    logic [31:0] first_sfc;
    logic        open;
    logic [6:0]  owner;
    logic [3:0]  next;
    logic [13:0] length;
  } context_t;

  frag_req_t          req_c4;
  frag_req_t          req_c5;
  logic [14:0]        headroom_c5;
  logic [31:0]        window_low_c5;
  logic               window_wraps_c5;
  logic [2:0]         forward_c5;

  logic [8:0]         port_c6;
  context_t           ctx_c6;
  logic               valid_c7;
  logic [8:0]         port_c7;
  context_t           ctx_c7;
  context_t           ctx_c8;

  // context read, c3
  assign ctx_rd_en   = frag_req_c3.valid;
  assign ctx_rd_addr = frag_req_c3.port;

  // c4, each stage's fields load only with a request because its valid bit qualifies them
  logic request_c4_clk;

  ubd_clock_gate u_request_c4_gate (
    .clk       (clk),
    .enable    (frag_req_c3.valid),
    .scan_en   (scan_en),
    .gated_clk (request_c4_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_c4.valid <= 1'b0;
    end else begin
      req_c4.valid <= frag_req_c3.valid;
    end
  end

  always_ff @(posedge request_c4_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_c4.port      <= '0;
      req_c4.onu       <= '0;
      req_c4.seq       <= '0;
      req_c4.last_frag <= 1'b0;
      req_c4.pli       <= '0;
      req_c4.sfc       <= '0;
    end else begin
      req_c4.port      <= frag_req_c3.port;
      req_c4.onu       <= frag_req_c3.onu;
      req_c4.seq       <= frag_req_c3.seq;
      req_c4.last_frag <= frag_req_c3.last_frag;
      req_c4.pli       <= frag_req_c3.pli;
      req_c4.sfc       <= frag_req_c3.sfc;
    end
  end

  // the read in c3 misses the write-back of every frame whose c6 is at or
  // after that cycle, so the updates of the frames 1, 2 and 3 cycles ahead
  // are forwarded and the nearest one wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_c5.valid <= 1'b0;
      forward_c5   <= '0;
    end else begin
      req_c5.valid  <= req_c4.valid;
      forward_c5[0] <= req_c5.valid & (req_c5.port == req_c4.port);
      forward_c5[1] <= frag_res_c6.valid & (port_c6 == req_c4.port);
      forward_c5[2] <= valid_c7 & (port_c7 == req_c4.port);
    end
  end

  logic request_c5_clk;

  ubd_clock_gate u_request_c5_gate (
    .clk       (clk),
    .enable    (req_c4.valid),
    .scan_en   (scan_en),
    .gated_clk (request_c5_clk)
  );

  always_ff @(posedge request_c5_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_c5.port      <= '0;
      req_c5.onu       <= '0;
      req_c5.seq       <= '0;
      req_c5.last_frag <= 1'b0;
      req_c5.pli       <= '0;
      req_c5.sfc       <= '0;
      headroom_c5      <= '0;
      window_low_c5    <= '0;
      window_wraps_c5  <= 1'b0;
    end else begin
      req_c5.port      <= req_c4.port;
      req_c5.onu       <= req_c4.onu;
      req_c5.seq       <= req_c4.seq;
      req_c5.last_frag <= req_c4.last_frag;
      req_c5.pli       <= req_c4.pli;
      req_c5.sfc       <= req_c4.sfc;
      headroom_c5      <= {1'b0, max_sdu} - {1'b0, req_c4.pli};
      window_low_c5    <= req_c4.sfc - {16'd0, sdu_timeout};
      window_wraps_c5  <= req_c4.sfc < {16'd0, sdu_timeout};
    end
  end

  // check, c5
  context_t    stored;
  logic        timed_out;
  logic        owner_error;
  logic        order_error;
  logic        length_error;
  context_t    ctx_next;

  always_comb begin
    if (forward_c5[0]) begin
      stored = ctx_c6;
    end else if (forward_c5[1]) begin
      stored = ctx_c7;
    end else if (forward_c5[2]) begin
      stored = ctx_c8;
    end else begin
      stored = ctx_rd_data[$bits(context_t)-1:0];
    end
  end

  // an unfinished SDU older than the timeout counts as closed. a start is in
  // time when it lies in the last SDU_TIMEOUT + 1 counts up to the frame's own,
  // modulo 2^32. the window's low end is formed a cycle early, so the age
  // test is two compares side by side in place of a subtraction and a compare
  // in series.
  function automatic logic too_old(input logic [31:0] start);
    logic after_low;
    logic before_now;
    after_low  = start >= window_low_c5;
    before_now = start <= req_c5.sfc;
    return window_wraps_c5 ? !(after_low | before_now) : !(after_low & before_now);
  endfunction

  always_comb begin
    if (forward_c5[0]) begin
      timed_out = too_old(ctx_c6.first_sfc);
    end else if (forward_c5[1]) begin
      timed_out = too_old(ctx_c7.first_sfc);
    end else if (forward_c5[2]) begin
      timed_out = too_old(ctx_c8.first_sfc);
    end else begin
      timed_out = too_old(ctx_rd_data[$bits(context_t)-1 -: 32]);
    end
  end

  // the check is formed for a live and for an expired context, and the age
  // selects late, so the age compare runs beside the check
  typedef struct packed {
    logic     owner_error;
    logic     order_error;
    logic     length_error;
    context_t next;
  } verdict_t;

  function automatic verdict_t evaluate(input context_t ctx, input logic open, input frag_req_t req, input logic [14:0] headroom);
    verdict_t    verdict;
    logic [3:0]  expected;
    logic        first;
    logic [13:0] base;
    logic        over;
    logic        stay_open;

    expected = open ? ctx.next : 4'd0;
    first    = req.seq == 4'd0;
    base     = first ? 14'd0 : ctx.length;

    // length + pli > max_sdu, with max_sdu - pli formed a cycle early (bit 14
    // is the borrow)
    over = headroom[14] | (base > headroom[13:0]);

    verdict.owner_error  = open & !first & (req.onu != ctx.owner);
    verdict.order_error  = !verdict.owner_error & (req.seq != expected);
    verdict.length_error = !verdict.owner_error & !verdict.order_error & over;

    // a sequence number of 0 out of order restarts the context at this frame
    stay_open = !req.last_frag & (verdict.order_error ? first : !(verdict.owner_error | over));

    if (verdict.owner_error) begin
      verdict.next = ctx;
    end else if (stay_open) begin
      verdict.next.first_sfc = first ? req.sfc : ctx.first_sfc;
      verdict.next.open      = 1'b1;
      verdict.next.owner     = req.onu;
      verdict.next.next      = (req.seq == 4'd15) ? 4'd1 : req.seq + 4'd1;
      verdict.next.length    = base + req.pli;
    end else begin
      verdict.next = '0;
    end
    return verdict;
  endfunction

  verdict_t live;
  verdict_t expired;
  verdict_t verdict;

  assign live    = evaluate(stored, stored.open, req_c5, headroom_c5);
  assign expired = evaluate(stored, 1'b0, req_c5, headroom_c5);
  assign verdict = timed_out ? expired : live;

  assign owner_error  = verdict.owner_error;
  assign order_error  = verdict.order_error;
  assign length_error = verdict.length_error;
  assign ctx_next     = verdict.next;

  // result and write-back, c6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_res_c6 <= '0;
    end else begin
      frag_res_c6.valid        <= req_c5.valid;
      frag_res_c6.owner_error  <= owner_error;
      frag_res_c6.order_error  <= order_error;
      frag_res_c6.length_error <= length_error;
    end
  end

  // the write-back register doubles as the init walk. after reset it steps
  // through all 512 addresses with zero data, then takes the updates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      port_c6   <= '0;
    end else if (!init_done) begin
      init_done <= &port_c6;
      port_c6   <= port_c6 + 9'd1;
    end else if (req_c5.valid) begin
      port_c6 <= req_c5.port;
    end
  end

  logic update_clk;

  ubd_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (init_done & req_c5.valid),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_c6 <= '0;
    end else begin
      ctx_c6 <= ctx_next;
    end
  end

  assign ctx_wr_en   = frag_res_c6.valid | !init_done;
  assign ctx_wr_addr = port_c6;
  assign ctx_wr_data = {{(64 - $bits(context_t)){1'b0}}, ctx_c6};

  // updates kept for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c7 <= 1'b0;
    end else begin
      valid_c7 <= frag_res_c6.valid;
    end
  end

  logic update_c7_clk;
  logic update_c8_clk;

  ubd_clock_gate u_update_c7_gate (
    .clk       (clk),
    .enable    (frag_res_c6.valid),
    .scan_en   (scan_en),
    .gated_clk (update_c7_clk)
  );

  ubd_clock_gate u_update_c8_gate (
    .clk       (clk),
    .enable    (valid_c7),
    .scan_en   (scan_en),
    .gated_clk (update_c8_clk)
  );

  always_ff @(posedge update_c7_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_c7 <= '0;
      ctx_c7  <= '0;
    end else begin
      port_c7 <= port_c6;
      ctx_c7  <= ctx_c6;
    end
  end

  always_ff @(posedge update_c8_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_c8 <= '0;
    end else begin
      ctx_c8 <= ctx_c7;
    end
  end

endmodule
