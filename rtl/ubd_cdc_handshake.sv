module ubd_cdc_handshake (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        clk_ready,

  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [15:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_done,
  output logic [31:0] xfer_rdata,
  output logic        xfer_error,

  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // each reset in the other domain
  logic clk_rst_pclk_n;
  logic pclk_rst_clk_n;

  ubd_reset_sync u_clk_rst_sync (
    .clk       (pclk),
    .rst_n     (clk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_rst_pclk_n)
  );

  ubd_reset_sync u_pclk_rst_sync (
    .clk       (clk),
    .rst_n     (pclk_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_rst_clk_n)
  );

  // Either reset clears the toggles on both sides. A reset of one side alone would otherwise
  // leave the toggles unequal on release and repeat or invent a transfer.
  // The other side's reset asserts asynchronously at its synchronizer, so it is registered once
  // before it clears the toggles and holds back accept and answered. Cleared asynchronously, the
  // inputs of a compare would change at different times and let it pulse into registers that the
  // reset does not clear. The request and acknowledge synchronizers are left to follow the toggle
  // that the other reset clears, which they do well within the minimum reset length.
  logic pclk_handshake_rst_n;
  logic clk_handshake_rst_n;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_handshake_rst_n <= 1'b0;
    end else begin
      pclk_handshake_rst_n <= clk_rst_pclk_n;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clk_handshake_rst_n <= 1'b0;
    end else begin
      clk_handshake_rst_n <= pclk_rst_clk_n;
    end
  end

  // pclk side
  logic req_toggle;
  logic waiting;
  logic ack_toggle;
  logic ack_seen;
  logic ready_seen;
  logic ready;
  logic start;
  logic answered;
  logic refused;
  logic [31:0] ack_rdata;
  logic        ack_error;

  ubd_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  // No reset, so that presetn does not refuse the first transfer after it and rst_n does not clear
  // it asynchronously. It follows clk_ready, which rst_n clears.
  ubd_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (clk_ready),
    .q     (ready_seen)
  );

  assign ready = ready_seen & pclk_handshake_rst_n;
  assign start = xfer_req & ~waiting & ~xfer_done;
  assign refused = start & ~ready;
  assign answered = waiting & pclk_handshake_rst_n & (ack_seen == req_toggle);

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (!pclk_handshake_rst_n) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
    end else if (start & ready) begin
      req_toggle <= ~req_toggle;
      waiting <= 1'b1;
    end else if (answered) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      xfer_done <= 1'b0;
    end else begin
      xfer_done <= refused | answered;
    end
  end

  logic answer_clk;

  ubd_clock_gate u_answer_gate (
    .clk       (pclk),
    .enable    (refused | answered),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      xfer_rdata <= '0;
      xfer_error <= 1'b0;
    end else if (refused) begin
      xfer_rdata <= '0;
      xfer_error <= 1'b1;
    end else begin
      xfer_rdata <= ack_rdata;
      xfer_error <= ack_error;
    end
  end

  // clk side
  logic req_seen;
  logic accept;
  logic busy;
  logic owed;

  ubd_sync u_req_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  assign accept = (req_seen ^ ack_toggle) & ~busy & clk_handshake_rst_n;

  // A transfer that has reached ubd_regs runs to its end, so busy is left alone by presetn.
  // owed is cleared by it and keeps a discarded answer from toggling the acknowledge.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      ack_toggle <= 1'b0;
      owed <= 1'b0;
    end else if (!clk_handshake_rst_n) begin
      ack_toggle <= 1'b0;
      owed <= 1'b0;
    end else if (accept) begin
      owed <= 1'b1;
    end else if (bus_done & owed) begin
      ack_toggle <= ~ack_toggle;
      owed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      busy <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (bus_done) begin
        busy <= 1'b0;
      end
    end
  end

  logic transfer_clk;

  ubd_clock_gate u_transfer_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_write <= xfer_write;
      bus_addr <= xfer_addr;
      bus_wdata <= xfer_wdata;
    end
  end

  // The answer has no reset, so that a clk reset cannot change it while pclk takes it in.
  // It is only read after the acknowledge toggle that follows its write.
  always_ff @(posedge clk) begin
    if (bus_done) begin
      ack_rdata <= bus_rdata;
      ack_error <= bus_error;
    end
  end

endmodule
