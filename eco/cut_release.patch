--- a/rtl/ubd_ks_sched.sv
+++ b/rtl/ubd_ks_sched.sv
@@ -24,7 +24,9 @@
   output logic         key_wr_ack,
 
   output ks_block_t    ks_head,
-  input  logic         ks_pop
+  input  logic         ks_pop,
+  input  logic         ks_held,
+  output logic         ks_barred
 );
 
   localparam int QUEUE_BITS = $clog2(FRAME_QUEUE_DEPTH);
@@ -387,14 +389,18 @@
 
   assign push_drop = stale(staged_tag, finished_q.valid, cut, cut_valid, cut_tag_now, cut_from_now, cut_tag, cut_from);
   assign ks_push = finished_q.valid & ~push_drop;
-  assign head_stale = stale(read_tag, ks_count != '0, cut, cut_valid, cut_tag_now, cut_from_now, cut_tag, cut_from);
-  assign self_pop = head_stale;
+  // The allocation tag repeats, so a head block that the XOR stage has used and still holds can
+  // match a later cut. It is never stale.
+  assign head_stale = stale(read_tag, (ks_count != '0) & ~ks_held, cut, cut_valid, cut_tag_now, cut_from_now,
+                            cut_tag, cut_from);
+  assign self_pop = stale_kept(read_tag, (ks_count != '0) & ~ks_held & cut, cut_tag_now, cut_from_now);
 
   for (genvar j = 0; j < KS_DEPTH; j++) begin : g_kept
     logic [KS_BITS-1:0] position;
 
     assign position = KS_BITS'(j) - ks_read;
-    assign kept_stale[j] = stale_kept(ks_tag[j], cut_valid & ((KS_BITS + 1)'(position) < ks_count), cut_tag, cut_from);
+    assign kept_stale[j] = stale_kept(ks_tag[j], cut_valid & ((KS_BITS + 1)'(position) < ks_count)
+                                                 & ~(ks_held & (position == '0)), cut_tag, cut_from);
   end
 
   assign stale_left = (|kept_stale)
@@ -408,6 +414,28 @@
       ks_head = '{ks_push, finished_q.alloc_tag, finished_q.slot, finished_q.block, finished_q.data};
   end
 
+  // Stale blocks still in the fifo after a cut are its last entries, because the cut frame was the
+  // newest request. Their number is taken in the cycle after the cut and registered, and they leave
+  // the fifo's tail and the count of blocks in flight together one cycle later, so the next
+  // allocation's blocks never wait for the cut frame's close. A stale head popped in the cut's own
+  // cycle is gone when they are counted, and a cut in the cycles between names another tag, so no
+  // block is counted twice.
+  logic [KS_BITS:0] trim_count;
+  logic [KS_BITS:0] trim;
+
+  always_comb begin
+    trim_count = '0;
+    for (int j = 0; j < KS_DEPTH; j++)
+      trim_count = trim_count + (KS_BITS + 1)'(kept_stale[j]);
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      trim <= '0;
+    else
+      trim <= (trim == '0) ? trim_count : '0;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ks_write <= '0;
@@ -415,16 +443,32 @@
       ks_count <= '0;
       outstanding <= '0;
     end else begin
-      ks_count <= ks_count + (KS_BITS + 1)'(ks_push) - (KS_BITS + 1)'(ks_pop | self_pop);
+      ks_count <= ks_count + (KS_BITS + 1)'(ks_push) - (KS_BITS + 1)'(ks_pop | self_pop) - trim;
       outstanding <= outstanding + (KS_BITS + 1)'(issue) - (KS_BITS + 1)'(ks_pop | self_pop)
-                   - (KS_BITS + 1)'(push_drop) - (KS_BITS + 1)'(aborted);
-      if (ks_push)
-        ks_write <= ks_write + 1'b1;
+                   - (KS_BITS + 1)'(push_drop) - (KS_BITS + 1)'(aborted) - trim;
+      ks_write <= ks_write + KS_BITS'(ks_push) - KS_BITS'(trim);
       if (ks_pop | self_pop)
         ks_read <= ks_read + 1'b1;
     end
   end
 
+  // An unshared request with the tag, key slot and block of a held head is from an allocation
+  // eight tags later, so the head is barred from serving it and the XOR stage spends it.
+  logic barred;
+  tag_t request_tag;
+
+  assign request_tag = '{frame_req_c3.alloc_tag, frame_req_c3.slot, frame_req_c3.first_block};
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      barred <= 1'b0;
+    else
+      barred <= ~(ks_pop | self_pop)
+              & (barred | (request_accept & ~shared & ks_held & (ks_count != '0) & (read_tag == request_tag)));
+  end
+
+  assign ks_barred = barred;
+
   ubd_clock_gate u_ks_clock_gate (
     .clk       (clk),
     .enable    (ks_push),
--- a/rtl/ubd_top.sv
+++ b/rtl/ubd_top.sv
@@ -341,6 +341,8 @@
 
   ks_block_t    ks_head;
   logic         ks_pop;
+  logic         ks_held;
+  logic         ks_barred;
 
   ubd_ks_sched u_ks_sched (
     .clk             (clk),
@@ -359,7 +361,9 @@
     .key_wr_data     (key_wr_data),
     .key_wr_ack      (key_wr_ack),
     .ks_head         (ks_head),
-    .ks_pop          (ks_pop)
+    .ks_pop          (ks_pop),
+    .ks_held         (ks_held),
+    .ks_barred       (ks_barred)
   );
 
   // delay line and XOR, c6 to c15
@@ -390,6 +394,8 @@
     .line_pop   (line_pop),
     .ks_head    (ks_head),
     .ks_pop     (ks_pop),
+    .ks_held    (ks_held),
+    .ks_barred  (ks_barred),
     .out_entry  (out_entry)
   );
 
--- a/rtl/ubd_xor.sv
+++ b/rtl/ubd_xor.sv
@@ -14,6 +14,8 @@
 
   input  ks_block_t ks_head,
   output logic      ks_pop,
+  output logic      ks_held,
+  input  logic      ks_barred,
 
   output entry_t    out_entry
 );
@@ -55,7 +57,7 @@
   // A block that has served a word can still serve the next word of its frame, or, after exactly one
   // header pair, the first payload word of the next frame. Otherwise it is spent and popped, so it can
   // never match a later allocation that reuses its tag.
-  assign waiting = (passed == 2'd0) | ((passed != 2'd3) & headers_only & (last_word == 2'd0));
+  assign waiting = ~ks_barred & ((passed == 2'd0) | ((passed != 2'd3) & headers_only & (last_word == 2'd0)));
   assign spent = used & ~waiting;
 
   assign reuse = ~used
@@ -99,6 +101,9 @@
     end
   end
 
+  // a used head may still serve a word, so the scheduler never drops it as stale
+  assign ks_held = used;
+
   // byte 0 of the word is data[31:24]
   assign key_word = ks_head.data[127 - 32 * head.word -: 32];
 
