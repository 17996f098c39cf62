// cycle lines of the keystream scheduler and the XOR stage, bound into a bench build
module ubd_ks_monitor
  import ubd_pkg::*;
#(
  parameter int KS_BITS = 3
) (
  input logic            clk,
  input entry_t          entry_c3,
  input frame_req_t      frame_req_c3,
  input logic            cut,
  input logic            cut_valid,
  input logic [11:0]     cut_from,
  input logic            issue,
  input logic [2:0]      engine_busy,
  input logic [KS_BITS:0] outstanding,
  input logic [KS_BITS:0] ks_count,
  input logic            push_drop,
  input logic            self_pop,
  input logic            ks_pop,
  input ks_block_t       ks_head
);

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (entry_c3.valid | frame_req_c3.valid | cut | issue | (|engine_busy) | (ks_count != 0) | (outstanding != 0))
      $display("KS %0d c3 %s%s tag %0d block %0d | request %0d | cut %0d held %0d from %0d | issue %0d busy %b | in flight %0d fifo %0d | drop %0d self pop %0d pop %0d | head %0d tag %0d block %0d",
               cycle, entry_c3.valid ? entry_c3.kind.name() : "-", entry_c3.close ? "+close" : "",
               entry_c3.alloc_tag, entry_c3.block, frame_req_c3.valid, cut, cut_valid, cut_from, issue,
               engine_busy, outstanding, ks_count, push_drop, self_pop, ks_pop, ks_head.valid,
               ks_head.alloc_tag, ks_head.block);
  end

endmodule

module ubd_xor_monitor
  import ubd_pkg::*;
(
  input logic   clk,
  input entry_t head,
  input logic   head_ready,
  input logic   line_pop,
  input logic   ks_pop
);

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (head.valid)
      $display("XOR %0d head %s%s tag %0d block %0d word %0d | aged %0d leaves %0d | pop %0d",
               cycle, head.kind.name(), head.close ? "+close" : "", head.alloc_tag, head.block, head.word,
               head_ready, line_pop, ks_pop);
  end

endmodule

bind ubd_ks_sched ubd_ks_monitor u_monitor (.*);
bind ubd_xor ubd_xor_monitor u_monitor (.*);
