module ubd_phy_in
  import ubd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             phy_valid,
  input  logic [31:0]      phy_data,
  input  logic [15:0]      phy_time,
  input  logic [7:0]       phy_sfc,
  input  logic             phy_burst_start,

  input  logic [1:0][7:0]  window_sfc,

  output logic             in_valid,
  output logic [31:0]      in_data,
  output logic             in_burst_start,
  output logic [1:0][15:0] in_time,
  output logic [1:0][1:0]  in_relation
);

  // input register
  logic        raw_valid;
  logic [31:0] raw_data;
  logic [15:0] raw_time;
  logic [7:0]  raw_sfc;
  logic        raw_burst_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid       <= 1'b0;
      raw_time        <= '0;
      raw_sfc         <= '0;
      raw_burst_start <= 1'b0;
    end else begin
      raw_valid       <= phy_valid;
      raw_time        <= phy_time;
      raw_sfc         <= phy_sfc;
      raw_burst_start <= phy_burst_start;
    end
  end

  // The data words load only with a valid word. A close or abort token without a word carries a
  // stale word to egress, which never reads the data of those tokens.
  logic raw_clk;
  logic in_clk;

  ubd_clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (phy_valid),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  ubd_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (raw_valid),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_data <= '0;
    end else begin
      raw_data <= phy_data;
    end
  end

  // window relation and word time
  logic [1:0][7:0]  distance;
  logic [1:0][1:0]  relation;
  logic [1:0][15:0] word_time;
  logic [15:0]      late_time;

  assign late_time = raw_time + 16'(FRAME_SLOTS);

  always_comb begin
    for (int window = 0; window < 2; window++) begin
      distance[window] = raw_sfc - window_sfc[window];
      if (distance[window] == 8'd0) begin
        relation[window] = 2'd0;
      end else if (distance[window] == 8'd1) begin
        relation[window] = 2'd1;
      end else if (!distance[window][7]) begin
        relation[window] = 2'd2;
      end else begin
        relation[window] = 2'd3;
      end
      word_time[window] = (distance[window] == 8'd1) ? late_time : raw_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_burst_start <= 1'b0;
      in_time        <= '0;
      in_relation    <= '0;
    end else begin
      in_valid       <= raw_valid;
      in_burst_start <= raw_burst_start;
      in_time        <= word_time;
      in_relation    <= relation;
    end
  end

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else begin
      in_data <= raw_data;
    end
  end

endmodule
