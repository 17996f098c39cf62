module ubd_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [15:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_done,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  logic start;

  // access phase, not yet taken
  assign start = apb_psel & apb_penable & ~xfer_req & ~apb_pready;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        xfer_req <= 1'b1;
      end else if (xfer_done) begin
        xfer_req <= 1'b0;
      end
      apb_pready <= xfer_done;
      apb_pslverr <= xfer_done & xfer_error;
    end
  end

  // The transfer is held without a reset so that presetn cannot change it while the clk side
  // captures it. It is only read after xfer_req has risen.
  always_ff @(posedge pclk) begin
    if (start) begin
      xfer_write <= apb_pwrite;
      xfer_addr <= apb_paddr;
      xfer_wdata <= apb_pwdata;
    end
  end

  // read data stays in the handshake until the next answer
  assign apb_prdata = xfer_rdata;

endmodule
