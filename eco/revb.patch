--- a/rtl/ubd_tracker.sv
+++ b/rtl/ubd_tracker.sv
@@ -5,6 +5,7 @@
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             enable,
+  input  logic [1:0]       late_tolerance,
 
   input  logic             in_valid,
   input  logic [31:0]      in_data,
@@ -63,17 +64,44 @@
   assign head_valid = queue_valid[head_slot];
   assign head_window = queue_window[head_slot];
 
+  // open allocation
+  logic        active;
+  logic        alloc_window;
+  grant_t      alloc;
+  logic [16:0] alloc_end;
+  logic [1:0]  alloc_lag;
+  logic        alloc_skipped;
+  logic [15:0] alloc_time;
+  logic        before_end;
+  logic        continuing;
+  logic        over;
+
   // verdict on the head grant
-  logic       word;
-  logic [1:0] at_opening_in;
-  logic [1:0] passed_in;
-  logic       at_opening;
-  logic       passed;
-  logic       current;
-  logic       stale;
-  logic       open;
-  logic       retire;
-  logic       pop;
+  logic        word;
+  logic [1:0]  at_opening_in;
+  logic [1:0]  passed_in;
+  logic        at_opening;
+  logic        passed;
+  logic [15:0] head_time;
+  logic [14:0] time_upper;
+  logic [14:0] opening_upper;
+  logic        borrow;
+  logic        same_upper;
+  logic        next_upper;
+  logic [1:0]  lag;
+  logic        near;
+  logic        in_reach;
+  logic        at_edge;
+  logic        beyond;
+  logic        opening_word;
+  logic [1:0]  threshold;
+  logic [1:0]  follow_lag;
+  logic        current;
+  logic        stale;
+  logic        open;
+  logic        retire;
+  logic        skip;
+  logic        pop;
 
   assign word = in_valid & enable;
 
@@ -90,38 +118,63 @@
   assign current = ~in_relation[head_window][1];
   assign stale = in_relation[head_window] == 2'd2;
 
-  assign open = head_valid & current & at_opening & word;
-  assign retire = head_valid & (stale | (current & (passed | (at_opening & ~word))));
+  // Lag 0 to 3 without a carry chain, so that the opening is decided about as early as an
+  // equality: the upper bits are equal, or one apart when the lower two borrow. One apart
+  // means time + ~opening wraps to zero, tested bit by bit one bit wider than the operands
+  // so that an opening near 65535 cannot wrap onto a word time near 0.
+  assign head_time = in_time[head_window];
+  assign time_upper = {1'b0, head_time[15:2]};
+  assign opening_upper = {1'b0, head.opening[15:2]};
+  assign borrow = head_time[1:0] < head.opening[1:0];
+  assign lag = head_time[1:0] - head.opening[1:0];
+  assign same_upper = time_upper == opening_upper;
+  assign next_upper = (time_upper ^ ~opening_upper) == {time_upper[13:0] | ~opening_upper[13:0], 1'b0};
+  assign near = borrow ? next_upper : same_upper;
+
+  // Inside a burst a grant waits only as long as the burst's lag, and CTRL is read only
+  // between bursts, so that a write never reaches into one. Later allocations of a burst
+  // open at the first one's lag.
+  assign threshold = active ? alloc_lag : late_tolerance;
+  assign follow_lag = active ? alloc_lag : 2'd0;
+
+  assign in_reach = near & (lag <= threshold);
+  assign at_edge = near & (lag == threshold);
+  assign beyond = (passed | at_opening) & ~in_reach;
+  assign opening_word = in_burst_start ? in_reach : (near & (lag == follow_lag));
+
+  assign open = head_valid & current & opening_word & word;
+  assign retire = head_valid & (stale | (current & (beyond | (at_edge & ~open))));
   assign pop = open | retire;
 
-  // open allocation
-  logic        active;
-  logic        alloc_window;
-  grant_t      alloc;
-  logic [16:0] alloc_end;
-  logic [15:0] alloc_time;
-  logic        before_end;
-  logic        continuing;
-  logic        over;
+  // A grant inside a late burst whose first word is lost is retired but keeps its span, so
+  // that the next allocation still opens at the burst's lag. Its words are discarded.
+  assign skip = head_valid & current & active & at_edge & (alloc_lag != 2'd0);
 
+  // open allocation, its end moved by its lag
   assign alloc_time = in_time[alloc_window];
-  assign before_end = ({1'b0, alloc_time} < alloc_end) & ~in_relation[alloc_window][1];
-  assign continuing = active & before_end & word;
+  assign before_end = ({1'b0, alloc_time} < alloc_end + 17'(alloc_lag)) & ~in_relation[alloc_window][1];
+  assign continuing = active & ~alloc_skipped & before_end & word;
   assign over = active & (open | ~before_end);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      active       <= 1'b0;
-      alloc_window <= 1'b0;
-      alloc        <= '0;
-      alloc_end    <= '0;
-    end else if (open) begin
-      active       <= 1'b1;
-      alloc_window <= head_window;
-      alloc        <= head;
-      alloc_end    <= queue_end[head_slot];
+      active        <= 1'b0;
+      alloc_window  <= 1'b0;
+      alloc         <= '0;
+      alloc_end     <= '0;
+      alloc_lag     <= '0;
+      alloc_skipped <= 1'b0;
+    end else if (open | skip) begin
+      active        <= 1'b1;
+      alloc_skipped <= ~open;
+      alloc_window  <= head_window;
+      alloc         <= head;
+      alloc_end     <= queue_end[head_slot];
+      alloc_lag     <= lag;
+      // offsets count from the word that opened the allocation
+      alloc.opening <= head_time;
     end else if (over) begin
-      active       <= 1'b0;
+      active        <= 1'b0;
     end
   end
 
--- a/rtl/ubd_regs.sv
+++ b/rtl/ubd_regs.sv
@@ -14,6 +14,7 @@
   output logic         bus_error,
 
   output logic         ctrl_enable,
+  output logic [1:0]   late_tolerance,
   output logic [13:0]  max_sdu,
   output logic [15:0]  sdu_timeout,
   input  logic [1:0]   window_filled,
@@ -82,11 +83,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ctrl_enable <= 1'b0;
+      late_tolerance <= '0;
       max_sdu <= MAX_SDU_RESET;
       sdu_timeout <= SDU_TIMEOUT_RESET;
     end else if (write) begin
       if (hit_ctrl) begin
         ctrl_enable <= bus_wdata[0];
+        late_tolerance <= bus_wdata[5:4];
       end
       if (hit_max_sdu) begin
         max_sdu <= bus_wdata[13:0];
@@ -205,6 +208,7 @@
     end
     if (hit_ctrl) begin
       read_data[0] = ctrl_enable;
+      read_data[5:4] = late_tolerance;
     end
     if (hit_status) begin
       read_data[2:0] = {alloc_open, window_filled};
--- a/rtl/ubd_top.sv
+++ b/rtl/ubd_top.sv
@@ -65,6 +65,7 @@
 
   // configuration and status
   logic        ctrl_enable;
+  logic [1:0]  late_tolerance;
   logic [13:0] max_sdu;
   logic [15:0] sdu_timeout;
   logic        init_done;
@@ -150,32 +151,33 @@
   logic [31:0]  onu_rdata;
 
   ubd_regs u_regs (
-    .clk           (clk),
-    .rst_n         (clk_rst_n),
-    .scan_en       (scan_en),
-    .bus_req       (bus_req),
-    .bus_write     (bus_write),
-    .bus_addr      (bus_addr),
-    .bus_wdata     (bus_wdata),
-    .bus_done      (bus_done),
-    .bus_rdata     (bus_rdata),
-    .bus_error     (bus_error),
-    .ctrl_enable   (ctrl_enable),
-    .max_sdu       (max_sdu),
-    .sdu_timeout   (sdu_timeout),
-    .window_filled (window_filled),
-    .alloc_open    (alloc_open),
-    .events        (events),
-    .key_wr_req    (key_wr_req),
-    .key_wr_addr   (key_wr_addr),
-    .key_wr_data   (key_wr_data),
-    .key_wr_ack    (key_wr_ack),
-    .onu_req       (onu_req),
-    .onu_write     (onu_write),
-    .onu_index     (onu_index),
-    .onu_wdata     (onu_wdata),
-    .onu_ack       (onu_ack),
-    .onu_rdata     (onu_rdata)
+    .clk            (clk),
+    .rst_n          (clk_rst_n),
+    .scan_en        (scan_en),
+    .bus_req        (bus_req),
+    .bus_write      (bus_write),
+    .bus_addr       (bus_addr),
+    .bus_wdata      (bus_wdata),
+    .bus_done       (bus_done),
+    .bus_rdata      (bus_rdata),
+    .bus_error      (bus_error),
+    .ctrl_enable    (ctrl_enable),
+    .late_tolerance (late_tolerance),
+    .max_sdu        (max_sdu),
+    .sdu_timeout    (sdu_timeout),
+    .window_filled  (window_filled),
+    .alloc_open     (alloc_open),
+    .events         (events),
+    .key_wr_req     (key_wr_req),
+    .key_wr_addr    (key_wr_addr),
+    .key_wr_data    (key_wr_data),
+    .key_wr_ack     (key_wr_ack),
+    .onu_req        (onu_req),
+    .onu_write      (onu_write),
+    .onu_index      (onu_index),
+    .onu_wdata      (onu_wdata),
+    .onu_ack        (onu_ack),
+    .onu_rdata      (onu_rdata)
   );
 
   // grant intake
@@ -275,6 +277,7 @@
     .rst_n             (clk_rst_n),
     .scan_en           (scan_en),
     .enable            (datapath_enable),
+    .late_tolerance    (late_tolerance),
     .in_valid          (in_valid),
     .in_data           (in_data),
     .in_burst_start    (in_burst_start),
--- a/tb/ubd_tb.sv
+++ b/tb/ubd_tb.sv
@@ -117,6 +117,7 @@
   logic [127:0] ctl_rows [CTL_ROWS];
 
   string test_name = "workload";
+  string case_folder = "tests/cases";
   int unsigned seed = 1;
   real period_ns = 8.037;
   real reset_ns;
@@ -146,6 +147,7 @@
   initial begin
     int phase_ps;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
@@ -155,10 +157,10 @@
     if (reset_ns < 100.0) reset_ns = 100.0;
     reset_ns = reset_ns + 0.5;
     $display("test %s seed %0d period %0.3f ns pclk phase %0d ps", test_name, seed, period_ns, phase_ps);
-    $readmemh({"tests/cases/", test_name, "/phy.hex"}, phy_rows);
-    $readmemh({"tests/cases/", test_name, "/grant.hex"}, grant_rows);
-    $readmemh({"tests/cases/", test_name, "/beat.hex"}, beat_rows);
-    $readmemh({"tests/cases/", test_name, "/ctl.hex"}, ctl_rows);
+    $readmemh({case_folder, "/", test_name, "/phy.hex"}, phy_rows);
+    $readmemh({case_folder, "/", test_name, "/grant.hex"}, grant_rows);
+    $readmemh({case_folder, "/", test_name, "/beat.hex"}, beat_rows);
+    $readmemh({case_folder, "/", test_name, "/ctl.hex"}, ctl_rows);
     fork
       forever #(period_ns / 2.0) clk = ~clk;
       begin
