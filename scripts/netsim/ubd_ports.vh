reg clk = 1'b0;
reg pclk = 1'b0;
reg rst_n = 1'b1;
reg presetn = 1'b1;
reg scan_en = 1'b0;
reg scan_mode = 1'b0;
reg [7:0] scan_in = 8'd0;
reg phy_valid = 1'b0;
reg [31:0] phy_data = 32'd0;
reg [15:0] phy_time = 16'd0;
reg [7:0] phy_sfc = 8'd0;
reg phy_burst_start = 1'b0;
reg grant_valid = 1'b0;
reg [63:0] grant_data = 64'd0;
reg [6:0] grant_onu = 7'd0;
reg [50:0] grant_sfc = 51'd0;
reg grant_frame_end = 1'b0;
reg grant_empty = 1'b0;
reg m_axis_tready = 1'b0;
reg apb_psel = 1'b0;
reg apb_penable = 1'b0;
reg apb_pwrite = 1'b0;
reg [15:0] apb_paddr = 16'd0;
reg [31:0] apb_pwdata = 32'd0;

wire grant_ready;
wire m_axis_tvalid;
wire [63:0] m_axis_tdata;
wire [7:0] m_axis_tkeep;
wire m_axis_tlast;
wire [15:0] m_axis_tuser;
wire [31:0] apb_prdata;
wire apb_pready;
wire apb_pslverr;
wire [7:0] scan_out;

ubd_top dut (
  .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
  .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
  .phy_valid(phy_valid), .phy_data(phy_data), .phy_time(phy_time), .phy_sfc(phy_sfc),
  .phy_burst_start(phy_burst_start),
  .grant_valid(grant_valid), .grant_ready(grant_ready), .grant_data(grant_data),
  .grant_onu(grant_onu), .grant_sfc(grant_sfc), .grant_frame_end(grant_frame_end),
  .grant_empty(grant_empty),
  .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready), .m_axis_tdata(m_axis_tdata),
  .m_axis_tkeep(m_axis_tkeep), .m_axis_tlast(m_axis_tlast), .m_axis_tuser(m_axis_tuser),
  .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
  .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
);
