module ubd_grant_in
  import ubd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ready,

  input  logic             grant_valid,
  output logic             grant_ready,
  input  logic [63:0]      grant_data,
  input  logic [6:0]       grant_onu,
  input  logic [50:0]      grant_sfc,
  input  logic             grant_frame_end,
  input  logic             grant_empty,

  input  logic             onu_req,
  input  logic             onu_write,
  input  logic [6:0]       onu_index,
  input  logic [31:0]      onu_wdata,
  output logic             onu_ack,
  output logic [31:0]      onu_rdata,

  output logic             onu_mem_en,
  output logic             onu_mem_we,
  output logic [5:0]       onu_mem_addr,
  output logic [63:0]      onu_mem_wdata,
  output logic [63:0]      onu_mem_wmask,
  input  logic [63:0]      onu_mem_rdata,

  output logic             hist_wr_en,
  output logic [8:0]       hist_wr_addr,
  output logic [63:0]      hist_wr_data,

  output logic [1:0]       window_filled,
  output logic [1:0][50:0] window_sfc,
  output logic [1:0][8:0]  window_count,
  input  logic [1:0]       window_release,

  output logic             grants_rejected
);

  // handshake and window claim
  logic       accept;
  logic       claim;
  logic       intake_window;
  logic       intake_window_next;
  logic [1:0] claimed;
  logic [1:0] claimed_next;

  assign accept = grant_valid & grant_ready;
  assign claim = accept & grant_frame_end;

  always_comb begin
    for (int window = 0; window < 2; window++) begin
      claimed_next[window] = (claimed[window] & ~window_release[window])
                           | (claim & (intake_window == 1'(window)));
    end
  end

  // The intake moves only off a claimed window and onto a free one, so either window is
  // filled as soon as it is free and a BWmap stays in the window of its first transfer.
  assign intake_window_next = intake_window ^ (claimed_next[intake_window] & ~claimed_next[~intake_window]);

  // grant_ready is registered because the port has little of the cycle left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_ready   <= 1'b0;
      intake_window <= 1'b0;
      claimed       <= '0;
    end else begin
      grant_ready   <= ready & ~claimed_next[intake_window_next];
      intake_window <= intake_window_next;
      claimed       <= claimed_next;
    end
  end

  // sfc of the intake window, followed until its claim
  for (genvar window = 0; window < 2; window++) begin : g_window
    logic sfc_clk;

    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (~claimed[window] & (intake_window == 1'(window))),
      .scan_en   (scan_en),
      .gated_clk (sfc_clk)
    );

    always_ff @(posedge sfc_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_sfc[window] <= '0;
      end else begin
        window_sfc[window] <= grant_sfc;
      end
    end
  end

  // stage a, transfer registered
  logic        a_valid;
  logic        a_window;
  logic        a_end;
  logic        a_empty;
  logic [63:0] a_data;
  logic [6:0]  a_onu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= accept;
    end
  end

  // Each stage's fields load only with a grant, because its valid bit qualifies every use of them.
  logic a_clk;

  ubd_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_window <= 1'b0;
      a_end    <= 1'b0;
      a_empty  <= 1'b0;
      a_data   <= '0;
      a_onu    <= '0;
    end else begin
      a_window <= intake_window;
      a_end    <= grant_frame_end;
      a_empty  <= grant_empty;
      a_data   <= grant_data;
      a_onu    <= grant_onu;
    end
  end

  // header check, Alloc-ID, FWI, burst profile and HEC are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] a_fixed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        a_uncorrectable;

  /* verilator lint_off PINCONNECTEMPTY */
  ubd_hec u_hec (
    .header        (a_data),
    .header_fixed  (a_fixed),
    .corrected     (),
    .uncorrectable (a_uncorrectable),
    .error_bit     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ONU table port, intake first
  logic intake_read;
  logic apb_issue;
  logic apb_wait;

  assign intake_read = a_valid & ~a_empty;
  assign apb_issue = onu_req & ~intake_read & ~apb_wait & ~onu_ack;

  assign onu_mem_en = intake_read | apb_issue;
  assign onu_mem_we = apb_issue & onu_write;
  assign onu_mem_addr = intake_read ? a_onu[6:1] : onu_index[6:1];
  assign onu_mem_wdata = {onu_wdata, onu_wdata};
  assign onu_mem_wmask = onu_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // onu_index is held until the acknowledge, so it still selects the half
  assign onu_rdata = onu_index[0] ? onu_mem_rdata[63:32] : onu_mem_rdata[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_wait <= 1'b0;
      onu_ack  <= 1'b0;
    end else begin
      apb_wait <= apb_issue;
      onu_ack  <= apb_wait;
    end
  end

  // stage b, header checked, ONU entry on its way
  logic       b_valid;
  logic       b_window;
  logic       b_end;
  logic       b_empty;
  logic       b_reject;
  grant_t     b_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  logic b_clk;

  ubd_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_window <= 1'b0;
      b_end    <= 1'b0;
      b_empty  <= 1'b0;
      b_reject <= 1'b0;
      b_grant  <= '0;
    end else begin
      b_window           <= a_window;
      b_end              <= a_end;
      b_empty            <= a_empty;
      b_reject           <= a_uncorrectable | (a_fixed[31:16] == 16'd0);
      b_grant.ploam      <= a_fixed[48];
      b_grant.dbru       <= a_fixed[49];
      b_grant.onu        <= a_onu;
      b_grant.start_time <= a_fixed[47:32];
      b_grant.size       <= a_fixed[31:16];
    end
  end

  // stage c, ONU entry read
  logic        c_valid;
  logic        c_window;
  logic        c_end;
  logic        c_empty;
  logic        c_reject;
  grant_t      c_grant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] onu_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  logic c_clk;

  ubd_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_window <= 1'b0;
      c_end    <= 1'b0;
      c_empty  <= 1'b0;
      c_reject <= 1'b0;
      c_grant  <= '0;
    end else begin
      c_window <= b_window;
      c_end    <= b_end;
      c_empty  <= b_empty;
      c_reject <= b_reject;
      c_grant  <= b_grant;
    end
  end

  assign onu_entry = c_grant.onu[0] ? onu_mem_rdata[63:32] : onu_mem_rdata[31:0];

  // stage d, opening time
  logic   d_valid;
  logic   d_window;
  logic   d_end;
  logic   d_empty;
  logic   d_reject;
  grant_t d_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  logic d_clk;

  ubd_clock_gate u_d_gate (
    .clk       (clk),
    .enable    (c_valid),
    .scan_en   (scan_en),
    .gated_clk (d_clk)
  );

  always_ff @(posedge d_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_window <= 1'b0;
      d_end    <= 1'b0;
      d_empty  <= 1'b0;
      d_reject <= 1'b0;
      d_grant  <= '0;
    end else begin
      d_window        <= c_window;
      d_end           <= c_end;
      d_empty         <= c_empty;
      d_reject        <= c_reject | ~onu_entry[31];
      d_grant         <= c_grant;
      d_grant.opening <= c_grant.start_time + onu_entry[15:0];
    end
  end

  // order and room checks, history write
  logic             store_window;
  logic [16:0]      previous_end;
  logic [1:0][8:0]  count;
  logic             overlap;
  logic             full;
  logic             store;

  assign store_window = d_window;
  assign overlap = {1'b0, d_grant.opening} < previous_end;
  assign full = count[store_window][8];
  assign store = d_valid & ~d_empty & ~d_reject & ~overlap & ~full;

  assign hist_wr_en = store;
  assign hist_wr_addr = {store_window, count[store_window][7:0]};
  assign hist_wr_data = {{(64 - $bits(grant_t)){1'b0}}, d_grant};

  assign window_count = count;

  // end of the last grant stored, cleared with each window
  logic end_clk;

  ubd_clock_gate u_end_gate (
    .clk       (clk),
    .enable    (store | (d_valid & d_end)),
    .scan_en   (scan_en),
    .gated_clk (end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_end <= '0;
    end else if (d_valid && d_end) begin
      previous_end <= '0;
    end else begin
      previous_end <= {1'b0, d_grant.opening} + {1'b0, d_grant.size};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count           <= '0;
      window_filled   <= '0;
      grants_rejected <= 1'b0;
    end else begin
      grants_rejected <= d_valid & ~d_empty & ~store;
      if (store) begin
        count[store_window] <= count[store_window] + 9'd1;
      end
      if (d_valid && d_end) begin
        window_filled[store_window] <= 1'b1;
      end
      for (int window = 0; window < 2; window++) begin
        if (window_release[window]) begin
          window_filled[window] <= 1'b0;
          count[window]         <= '0;
        end
      end
    end
  end

endmodule
