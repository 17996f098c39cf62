module tracker_equiv
  import ubd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic             in_burst_start,
  input  logic [1:0][15:0] in_time,
  input  logic [1:0][1:0]  in_relation,
  input  logic [1:0]       window_filled,
  input  logic [1:0][50:0] window_sfc,
  input  logic [1:0][8:0]  window_count,
  input  logic [63:0]      hist_rd_data
);

  // outputs of each revision, in port order
  logic [159:0] outputs_a;
  logic [159:0] outputs_b;

  ubd_revision_a_tracker u_revision_a (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .scan_en            (1'b0),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_burst_start    (in_burst_start),
    .in_time           (in_time),
    .in_relation       (in_relation),
    .window_filled     (window_filled),
    .window_sfc        (window_sfc),
    .window_count      (window_count),
    .window_release    (outputs_a[1:0]),
    .hist_rd_en        (outputs_a[2]),
    .hist_rd_addr      (outputs_a[11:3]),
    .hist_rd_data      (hist_rd_data),
    .track_valid       (outputs_a[12]),
    .track_data        (outputs_a[44:13]),
    .track_burst_start (outputs_a[45]),
    .track_alloc       (outputs_a[46]),
    .track_open        (outputs_a[47]),
    .track_end         (outputs_a[48]),
    .track_offset      (outputs_a[64:49]),
    .track_size        (outputs_a[80:65]),
    .track_start_time  (outputs_a[96:81]),
    .track_onu         (outputs_a[103:97]),
    .track_dbru        (outputs_a[104]),
    .track_ploam       (outputs_a[105]),
    .track_sfc         (outputs_a[156:106]),
    .alloc_open        (outputs_a[157]),
    .grants_missed     (outputs_a[158]),
    .words_discarded   (outputs_a[159])
  );

  ubd_tracker u_revision_b (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .scan_en            (1'b0),
    .late_tolerance    (2'd0),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_burst_start    (in_burst_start),
    .in_time           (in_time),
    .in_relation       (in_relation),
    .window_filled     (window_filled),
    .window_sfc        (window_sfc),
    .window_count      (window_count),
    .window_release    (outputs_b[1:0]),
    .hist_rd_en        (outputs_b[2]),
    .hist_rd_addr      (outputs_b[11:3]),
    .hist_rd_data      (hist_rd_data),
    .track_valid       (outputs_b[12]),
    .track_data        (outputs_b[44:13]),
    .track_burst_start (outputs_b[45]),
    .track_alloc       (outputs_b[46]),
    .track_open        (outputs_b[47]),
    .track_end         (outputs_b[48]),
    .track_offset      (outputs_b[64:49]),
    .track_size        (outputs_b[80:65]),
    .track_start_time  (outputs_b[96:81]),
    .track_onu         (outputs_b[103:97]),
    .track_dbru        (outputs_b[104]),
    .track_ploam       (outputs_b[105]),
    .track_sfc         (outputs_b[156:106]),
    .alloc_open        (outputs_b[157]),
    .grants_missed     (outputs_b[158]),
    .words_discarded   (outputs_b[159])
  );

  // reset in the first cycle, then every output equal in every cycle
  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    assume (rst_n == !first);
    if (!first) begin
      assert (outputs_a == outputs_b);
    end
  end

endmodule

module tracker_lag
  import ubd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic [1:0]       late_tolerance,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic             in_burst_start,
  input  logic [1:0][15:0] in_time,
  input  logic [1:0][1:0]  in_relation,
  input  logic [1:0]       window_filled,
  input  logic [1:0][50:0] window_sfc,
  input  logic [1:0][8:0]  window_count,
  input  logic [63:0]      hist_rd_data
);

  ubd_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .scan_en            (1'b0),
    .late_tolerance    (late_tolerance),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_burst_start    (in_burst_start),
    .in_time           (in_time),
    .in_relation       (in_relation),
    .window_filled     (window_filled),
    .window_sfc        (window_sfc),
    .window_count      (window_count),
    .window_release    (),
    .hist_rd_en        (),
    .hist_rd_addr      (),
    .hist_rd_data      (hist_rd_data),
    .track_valid       (),
    .track_data        (),
    .track_burst_start (),
    .track_alloc       (),
    .track_open        (),
    .track_end         (),
    .track_offset      (),
    .track_size        (),
    .track_start_time  (),
    .track_onu         (),
    .track_dbru        (),
    .track_ploam       (),
    .track_sfc         (),
    .alloc_open        (),
    .grants_missed     (),
    .words_discarded   ()
  );

  // verdict on the head grant from its definition, with the lag as a 17-bit difference so
  // that a word time below the opening never counts as a small lag
  logic [16:0] behind;
  logic        head_current;
  logic        head_stale;
  logic [1:0]  threshold;
  logic [1:0]  follow_lag;
  logic        opens;
  logic        retires;
  logic        skips;

  assign behind = {1'b0, in_time[u_tracker.head_window]} - {1'b0, u_tracker.head.opening};
  assign head_current = ~in_relation[u_tracker.head_window][1];
  assign head_stale = in_relation[u_tracker.head_window] == 2'd2;
  assign threshold = u_tracker.active ? u_tracker.alloc_lag : late_tolerance;
  assign follow_lag = u_tracker.active ? u_tracker.alloc_lag : 2'd0;

  assign opens = u_tracker.head_valid & head_current & in_valid & enable
               & (in_burst_start ? (behind <= 17'(threshold)) : (behind == 17'(follow_lag)));
  assign retires = u_tracker.head_valid & (head_stale | (head_current & ~opens & (behind >= 17'(threshold))
                                                        & ~behind[16]));
  assign skips = u_tracker.head_valid & head_current & u_tracker.active & (behind == 17'(threshold))
               & (threshold != 2'd0);

  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  always @(*) begin
    assume (rst_n == !first);
    if (!first) begin
      assert (u_tracker.open == opens);
      assert (u_tracker.retire == retires);
      assert (u_tracker.skip == skips);
      assert (!opens || u_tracker.lag == behind[1:0]);
    end
  end

endmodule
