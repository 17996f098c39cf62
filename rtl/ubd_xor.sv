module ubd_xor
  import ubd_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  input  entry_t    head,
  // only the fields that select a keystream block are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  entry_t    head_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic      head_ready,
  output logic      line_pop,

  input  ks_block_t ks_head,
  output logic      ks_pop,
  output logic      ks_held,
  input  logic      ks_barred,

  output entry_t    out_entry
);

  localparam int BODY_BITS = $bits(entry_t) - 1;

  logic        needs_key;
  logic        next_needs_key;
  logic        tag_match;
  logic        next_tag_match;
  logic        next_reuse;
  logic        stale;
  logic        used;
  logic [1:0]  last_word;
  logic [1:0]  passed;
  logic        headers_only;
  logic        waiting;
  logic        spent;
  logic        reuse;
  logic        usable;
  logic        consume;
  logic [31:0] key_word;
  entry_t      result;

  assign needs_key = head.valid & (head.kind == ENTRY_PAYLOAD) & head.crypt;

  assign next_needs_key = head_next.valid & (head_next.kind == ENTRY_PAYLOAD) & head_next.crypt;

  assign tag_match = ks_head.valid
                   & (ks_head.alloc_tag == head.alloc_tag)
                   & (ks_head.slot == head.slot)
                   & (ks_head.block == head.block);

  assign next_tag_match = ks_head.valid
                        & (ks_head.alloc_tag == head_next.alloc_tag)
                        & (ks_head.slot == head_next.slot)
                        & (ks_head.block == head_next.block);

  // A block that has served a word can still serve the next word of its frame, or, after exactly one
  // header pair, the first payload word of the next frame. Otherwise it is spent and popped, so it can
  // never match a later allocation that reuses its tag.
  assign waiting = ~ks_barred & ((passed == 2'd0) | ((passed != 2'd3) & headers_only & (last_word == 2'd0)));
  assign spent = used & ~waiting;

  assign reuse = ~used
               | ((passed == 2'd0) & (head.word == last_word + 2'd1))
               | ((passed == 2'd2) & headers_only & (last_word == 2'd0) & (head.word == 2'd3));

  assign usable = tag_match & reuse;

  // the same test for the entry behind a head that needs no key, as if the head had left
  assign next_reuse = ~used
                    | ((passed == 2'd1) & headers_only & (head.kind == ENTRY_HEAD1) & (last_word == 2'd0) & (head_next.word == 2'd3));

  // A stale block is popped while the word that finds it is still ageing, or while a header ahead
  // of that word is at the head, so the word does not lose a cycle when it becomes the head.
  assign stale = ks_head.valid
               & ((needs_key & ~usable) | (~needs_key & next_needs_key & ~(next_tag_match & next_reuse)));

  assign line_pop = head_ready & (~needs_key | usable);
  assign consume = line_pop & needs_key;
  assign ks_pop = spent | stale | (consume & (head.word == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= 1'b0;
      last_word <= '0;
      passed <= '0;
      headers_only <= 1'b0;
    end else begin
      if (ks_pop)
        used <= 1'b0;
      else if (consume)
        used <= 1'b1;
      if (consume) begin
        last_word <= head.word;
        passed <= '0;
        headers_only <= 1'b1;
      end else if (line_pop) begin
        passed <= (passed == 2'd3) ? passed : passed + 2'd1;
        headers_only <= headers_only & ((head.kind == ENTRY_HEAD0) | (head.kind == ENTRY_HEAD1));
      end
    end
  end

  // a used head may still serve a word, so the scheduler never drops it as stale
  assign ks_held = used;

  // byte 0 of the word is data[31:24]
  assign key_word = ks_head.data[127 - 32 * head.word -: 32];

  always_comb begin
    result = head;
    result.valid = line_pop;
    if (needs_key)
      result.data = head.data ^ key_word;
  end

  logic              out_valid;
  logic [BODY_BITS-1:0] out_body;
  logic              out_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= result.valid;
  end

  // The body is gated on head_ready, not on line_pop, because line_pop comes late from the
  // keystream compare. It is not reset, because out_valid qualifies it.
  ubd_clock_gate u_out_clock_gate (
    .clk       (clk),
    .enable    (head_ready),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_body <= result[BODY_BITS-1:0];
  end

  assign out_entry = entry_t'({out_valid, out_body});

endmodule
