module ubd_delay_line
  import ubd_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  input  entry_t    entry_c3,
  input  frag_res_t frag_res_c6,

  output entry_t    head,
  output entry_t    head_next,
  output logic      head_ready,
  input  logic      pop,

  output logic      words_overflow
);

  localparam int BODY_BITS = $bits(entry_t) - 1;
  localparam int LINE_BITS = $clog2(DELAY_DEPTH);

  // an entry pushed in c6 counts as aged from c15
  localparam int AGE = 8;

  typedef logic [BODY_BITS-1:0] body_t;

  localparam entry_t CLOSE_ENTRY = '{kind: ENTRY_CLOSE, close: 1'b1, default: '0};

  // c4 to c6, bodies not reset and loaded only with an entry because the valid bits qualify them
  logic [2:0]  stage_valid;
  logic [2:0]  stage_load;
  body_t [2:0] stage_body;
  logic [2:0]  stage_clk;

  assign stage_load = {stage_valid[1:0], entry_c3.valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= stage_load;
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage_body[0] <= entry_c3[BODY_BITS-1:0];
  end

  always_ff @(posedge stage_clk[1]) begin
    stage_body[1] <= stage_body[0];
  end

  always_ff @(posedge stage_clk[2]) begin
    stage_body[2] <= stage_body[1];
  end

  // fragment result joins its second header word
  entry_t incoming;
  logic   close_pending;

  always_comb begin
    incoming = entry_t'({stage_valid[2], stage_body[2]});
    incoming.close = incoming.close | close_pending;
    if (frag_res_c6.valid) begin
      incoming.owner_error = incoming.owner_error | frag_res_c6.owner_error;
      incoming.order_error = incoming.order_error | frag_res_c6.order_error;
      incoming.length_error = incoming.length_error | frag_res_c6.length_error;
    end
  end

  // push or discard in c6
  logic           is_word;
  logic           is_token;
  logic           frame_start;
  logic           skip;
  logic           full;
  logic           cut;
  logic           push_incoming;
  logic           push_close;
  logic           push;
  logic           discarding;
  body_t          pushed;
  logic [LINE_BITS:0] count;

  assign frame_start = (incoming.kind == ENTRY_HEAD0);
  assign is_token = (incoming.kind == ENTRY_CLOSE) | (incoming.kind == ENTRY_ABORT);
  assign is_word = ~is_token;

  // the rest of a cut frame, its closing token included, is discarded without being counted as a new cut
  assign skip = discarding & ~frame_start;
  // a pop in the same cycle does not make room, to keep the late pop off the push path
  assign full = (count == (LINE_BITS + 1)'(DELAY_DEPTH));
  assign cut = incoming.valid & ~skip & (incoming.drop | full);
  assign push_incoming = incoming.valid & ~skip & ~cut;

  // A cut frame is closed on the next entry, or by a close entry of its own once there is room. A frame
  // cut at its first header word never reached egress and needs no close, unless that word carried
  // the close of the frame before it.
  assign push_close = close_pending & ~push_incoming & ~full;
  assign push = push_incoming | push_close;

  assign words_overflow = incoming.valid & is_word & (skip | cut);

  assign pushed = push_close ? CLOSE_ENTRY[BODY_BITS-1:0] : incoming[BODY_BITS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= 1'b0;
      discarding <= 1'b0;
    end else begin
      close_pending <= (cut & (~frame_start | incoming.close)) | (close_pending & ~push);
      if (incoming.valid)
        discarding <= ~is_token & (cut | skip);
    end
  end

  // elastic line
  body_t [DELAY_DEPTH-1:0] line;
  logic [LINE_BITS-1:0] line_write;
  logic [LINE_BITS-1:0] line_read;
  logic [AGE-1:0]     pushed_history;
  logic [LINE_BITS:0] aged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write <= '0;
      line_read <= '0;
      count <= '0;
      pushed_history <= '0;
      aged <= '0;
    end else begin
      count <= count + (LINE_BITS + 1)'(push) - (LINE_BITS + 1)'(pop);
      if (push)
        line_write <= line_write + 1'b1;
      if (pop)
        line_read <= line_read + 1'b1;
      pushed_history <= {pushed_history[AGE-2:0], push};
      aged <= aged + (LINE_BITS + 1)'(pushed_history[AGE-1]) - (LINE_BITS + 1)'(pop);
    end
  end

  // line storage is not reset because count qualifies every read
  for (genvar index = 0; index < DELAY_DEPTH; index++) begin : g_line
    logic line_clk;

    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push & (line_write == LINE_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line[index] <= pushed;
    end
  end

  assign head = entry_t'({count != '0, line[line_read]});
  assign head_next = entry_t'({count > (LINE_BITS + 1)'(1), line[line_read + 1'b1]});
  assign head_ready = (aged != '0);

endmodule
