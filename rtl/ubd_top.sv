module ubd_top
  import ubd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         phy_valid,
  input  logic [31:0]  phy_data,
  input  logic [15:0]  phy_time,
  input  logic [7:0]   phy_sfc,
  input  logic         phy_burst_start,

  input  logic         grant_valid,
  output logic         grant_ready,
  input  logic [63:0]  grant_data,
  input  logic [6:0]   grant_onu,
  input  logic [50:0]  grant_sfc,
  input  logic         grant_frame_end,
  input  logic         grant_empty,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // resets
  logic clk_rst_n;
  logic pclk_rst_n;

  ubd_reset_sync u_rst_sync_clk (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (clk_rst_n)
  );

  ubd_reset_sync u_rst_sync_pclk (
    .clk       (pclk),
    .rst_n     (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_rst_n)
  );

  // configuration and status
  logic        ctrl_enable;
  logic [13:0] max_sdu;
  logic [15:0] sdu_timeout;
  logic        init_done;
  logic        datapath_enable;
  logic [1:0]  window_filled;
  logic        alloc_open;
  events_t     events;

  assign datapath_enable = ctrl_enable & init_done;

  // register bus between the clock domains
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;

  logic        xfer_req;
  logic        xfer_write;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_done;
  logic [31:0] xfer_rdata;
  logic        xfer_error;

  ubd_apb u_apb (
    .pclk        (pclk),
    .rst_n       (pclk_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_done   (xfer_done),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error)
  );

  ubd_cdc_handshake u_cdc (
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .clk         (clk),
    .clk_rst_n   (clk_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .clk_ready   (init_done),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_done   (xfer_done),
    .xfer_rdata  (xfer_rdata),
    .xfer_error  (xfer_error),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_done    (bus_done),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error)
  );

  // key store and ONU table requests from the register file
  logic         key_wr_req;
  logic [7:0]   key_wr_addr;
  logic [127:0] key_wr_data;
  logic         key_wr_ack;

  logic         onu_req;
  logic         onu_write;
  logic [6:0]   onu_index;
  logic [31:0]  onu_wdata;
  logic         onu_ack;
  logic [31:0]  onu_rdata;

  ubd_regs u_regs (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .ctrl_enable   (ctrl_enable),
    .max_sdu       (max_sdu),
    .sdu_timeout   (sdu_timeout),
    .window_filled (window_filled),
    .alloc_open    (alloc_open),
    .events        (events),
    .key_wr_req    (key_wr_req),
    .key_wr_addr   (key_wr_addr),
    .key_wr_data   (key_wr_data),
    .key_wr_ack    (key_wr_ack),
    .onu_req       (onu_req),
    .onu_write     (onu_write),
    .onu_index     (onu_index),
    .onu_wdata     (onu_wdata),
    .onu_ack       (onu_ack),
    .onu_rdata     (onu_rdata)
  );

  // grant intake
  logic        onu_mem_en;
  logic        onu_mem_we;
  logic [5:0]  onu_mem_addr;
  logic [63:0] onu_mem_wdata;
  logic [63:0] onu_mem_wmask;
  logic [63:0] onu_mem_rdata;

  logic        hist_wr_en;
  logic [8:0]  hist_wr_addr;
  logic [63:0] hist_wr_data;
  logic        hist_rd_en;
  logic [8:0]  hist_rd_addr;
  logic [63:0] hist_rd_data;

  logic [1:0]        window_release;
  logic [1:0][50:0]  window_sfc;
  logic [1:0][8:0]   window_count;

  ubd_grant_in u_grant_in (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .ready           (init_done),
    .grant_valid     (grant_valid),
    .grant_ready     (grant_ready),
    .grant_data      (grant_data),
    .grant_onu       (grant_onu),
    .grant_sfc       (grant_sfc),
    .grant_frame_end (grant_frame_end),
    .grant_empty     (grant_empty),
    .onu_req         (onu_req),
    .onu_write       (onu_write),
    .onu_index       (onu_index),
    .onu_wdata       (onu_wdata),
    .onu_ack         (onu_ack),
    .onu_rdata       (onu_rdata),
    .onu_mem_en      (onu_mem_en),
    .onu_mem_we      (onu_mem_we),
    .onu_mem_addr    (onu_mem_addr),
    .onu_mem_wdata   (onu_mem_wdata),
    .onu_mem_wmask   (onu_mem_wmask),
    .onu_mem_rdata   (onu_mem_rdata),
    .hist_wr_en      (hist_wr_en),
    .hist_wr_addr    (hist_wr_addr),
    .hist_wr_data    (hist_wr_data),
    .window_filled   (window_filled),
    .window_sfc      (window_sfc),
    .window_count    (window_count),
    .window_release  (window_release),
    .grants_rejected (events.grants_rejected)
  );

  // PHY input, c0
  logic             in_valid;
  logic [31:0]      in_data;
  logic             in_burst_start;
  logic [1:0][15:0] in_time;
  logic [1:0][1:0]  in_relation;

  ubd_phy_in u_phy_in (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .phy_valid       (phy_valid),
    .phy_data        (phy_data),
    .phy_time        (phy_time),
    .phy_sfc         (phy_sfc),
    .phy_burst_start (phy_burst_start),
    .window_sfc      ({window_sfc[1][7:0], window_sfc[0][7:0]}),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_burst_start  (in_burst_start),
    .in_time         (in_time),
    .in_relation     (in_relation)
  );

  // allocation tracker, c1
  logic        track_valid;
  logic [31:0] track_data;
  logic        track_burst_start;
  logic        track_alloc;
  logic        track_open;
  logic        track_end;
  logic [15:0] track_offset;
  logic [15:0] track_size;
  logic [15:0] track_start_time;
  logic [6:0]  track_onu;
  logic        track_dbru;
  logic        track_ploam;
  logic [50:0] track_sfc;

  ubd_tracker u_tracker (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .enable            (datapath_enable),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_burst_start    (in_burst_start),
    .in_time           (in_time),
    .in_relation       (in_relation),
    .window_filled     (window_filled),
    .window_sfc        (window_sfc),
    .window_count      (window_count),
    .window_release    (window_release),
    .hist_rd_en        (hist_rd_en),
    .hist_rd_addr      (hist_rd_addr),
    .hist_rd_data      (hist_rd_data),
    .track_valid       (track_valid),
    .track_data        (track_data),
    .track_burst_start (track_burst_start),
    .track_alloc       (track_alloc),
    .track_open        (track_open),
    .track_end         (track_end),
    .track_offset      (track_offset),
    .track_size        (track_size),
    .track_start_time  (track_start_time),
    .track_onu         (track_onu),
    .track_dbru        (track_dbru),
    .track_ploam       (track_ploam),
    .track_sfc         (track_sfc),
    .alloc_open        (alloc_open),
    .grants_missed     (events.grants_missed),
    .words_discarded   (events.words_discarded)
  );

  // XGEM parser and HEC, c2
  entry_t     entry_c3;
  frame_req_t frame_req_c3;
  logic       frame_req_ready;
  frag_req_t  frag_req_c3;
  frag_res_t  frag_res_c6;

  ubd_xgem_parse u_xgem_parse (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .track_valid       (track_valid),
    .track_data        (track_data),
    .track_burst_start (track_burst_start),
    .track_alloc       (track_alloc),
    .track_open        (track_open),
    .track_end         (track_end),
    .track_offset      (track_offset),
    .track_size        (track_size),
    .track_start_time  (track_start_time),
    .track_onu         (track_onu),
    .track_dbru        (track_dbru),
    .track_ploam       (track_ploam),
    .track_sfc         (track_sfc),
    .entry_c3          (entry_c3),
    .frame_req_c3      (frame_req_c3),
    .frame_req_ready   (frame_req_ready),
    .frag_req_c3       (frag_req_c3),
    .hec_corrected     (events.hec_corrected),
    .hec_uncorrectable (events.hec_uncorrectable)
  );

  // keystream
  logic         key_mem_en;
  logic         key_mem_we;
  logic [7:0]   key_mem_addr;
  logic [127:0] key_mem_wdata;
  logic [127:0] key_mem_rdata;

  ks_block_t    ks_head;
  logic         ks_pop;
  logic         ks_held;
  logic         ks_barred;

  ubd_ks_sched u_ks_sched (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .frame_req_c3    (frame_req_c3),
    .frame_req_ready (frame_req_ready),
    .entry_c3        (entry_c3),
    .key_mem_en      (key_mem_en),
    .key_mem_we      (key_mem_we),
    .key_mem_addr    (key_mem_addr),
    .key_mem_wdata   (key_mem_wdata),
    .key_mem_rdata   (key_mem_rdata),
    .key_wr_req      (key_wr_req),
    .key_wr_addr     (key_wr_addr),
    .key_wr_data     (key_wr_data),
    .key_wr_ack      (key_wr_ack),
    .ks_head         (ks_head),
    .ks_pop          (ks_pop),
    .ks_held         (ks_held),
    .ks_barred       (ks_barred)
  );

  // delay line and XOR, c6 to c15
  entry_t line_head;
  entry_t line_head_next;
  logic   line_head_ready;
  logic   line_pop;
  entry_t out_entry;

  ubd_delay_line u_delay_line (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .entry_c3       (entry_c3),
    .frag_res_c6    (frag_res_c6),
    .head           (line_head),
    .head_next      (line_head_next),
    .head_ready     (line_head_ready),
    .pop            (line_pop),
    .words_overflow (events.words_overflow)
  );

  ubd_xor u_xor (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .head       (line_head),
    .head_next  (line_head_next),
    .head_ready (line_head_ready),
    .line_pop   (line_pop),
    .ks_head    (ks_head),
    .ks_pop     (ks_pop),
    .ks_held    (ks_held),
    .ks_barred  (ks_barred),
    .out_entry  (out_entry)
  );

  // fragment contexts
  logic        ctx_wr_en;
  logic [8:0]  ctx_wr_addr;
  logic [63:0] ctx_wr_data;
  logic        ctx_rd_en;
  logic [8:0]  ctx_rd_addr;
  logic [63:0] ctx_rd_data;

  ubd_frag u_frag (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (clk_rst_n),
    .max_sdu     (max_sdu),
    .sdu_timeout (sdu_timeout),
    .frag_req_c3 (frag_req_c3),
    .frag_res_c6 (frag_res_c6),
    .init_done   (init_done),
    .ctx_wr_en   (ctx_wr_en),
    .ctx_wr_addr (ctx_wr_addr),
    .ctx_wr_data (ctx_wr_data),
    .ctx_rd_en   (ctx_rd_en),
    .ctx_rd_addr (ctx_rd_addr),
    .ctx_rd_data (ctx_rd_data)
  );

  // egress, c16 to c18
  logic [1:0]       fifo_wr_en;
  logic [8:0]       fifo_wr_addr;
  logic [63:0]      fifo_wr_data;
  logic [1:0]       fifo_rd_en;
  logic [8:0]       fifo_rd_addr;
  logic [1:0][63:0] fifo_rd_data;

  ubd_egress u_egress (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .ready          (init_done),
    .in_entry       (out_entry),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_addr   (fifo_wr_addr),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_rd_en     (fifo_rd_en),
    .fifo_rd_addr   (fifo_rd_addr),
    .fifo_rd_data   (fifo_rd_data),
    .frames_sent    (events.frames_sent),
    .frames_dropped (events.frames_dropped),
    .frames_cut     (events.frames_cut),
    .frag_errors    (events.frag_errors)
  );

  // memories
  ubd_sram_sp256x64 u_key_store_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (key_mem_en),
    .we        (key_mem_we),
    .addr      (key_mem_addr),
    .wdata     (key_mem_wdata[63:0]),
    .wmask     ({64{1'b1}}),
    .rdata     (key_mem_rdata[63:0])
  );

  ubd_sram_sp256x64 u_key_store_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (key_mem_en),
    .we        (key_mem_we),
    .addr      (key_mem_addr),
    .wdata     (key_mem_wdata[127:64]),
    .wmask     ({64{1'b1}}),
    .rdata     (key_mem_rdata[127:64])
  );

  ubd_sram_sp64x64 u_onu_table (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (onu_mem_en),
    .we        (onu_mem_we),
    .addr      (onu_mem_addr),
    .wdata     (onu_mem_wdata),
    .wmask     (onu_mem_wmask),
    .rdata     (onu_mem_rdata)
  );

  ubd_sram_tp512x32 u_grant_hist_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (hist_wr_en),
    .wr_addr   (hist_wr_addr),
    .wr_data   (hist_wr_data[31:0]),
    .rd_en     (hist_rd_en),
    .rd_addr   (hist_rd_addr),
    .rd_data   (hist_rd_data[31:0])
  );

  ubd_sram_tp512x32 u_grant_hist_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (hist_wr_en),
    .wr_addr   (hist_wr_addr),
    .wr_data   (hist_wr_data[63:32]),
    .rd_en     (hist_rd_en),
    .rd_addr   (hist_rd_addr),
    .rd_data   (hist_rd_data[63:32])
  );

  ubd_sram_tp512x32 u_frag_ctx_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (ctx_wr_en),
    .wr_addr   (ctx_wr_addr),
    .wr_data   (ctx_wr_data[31:0]),
    .rd_en     (ctx_rd_en),
    .rd_addr   (ctx_rd_addr),
    .rd_data   (ctx_rd_data[31:0])
  );

  ubd_sram_tp512x32 u_frag_ctx_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (ctx_wr_en),
    .wr_addr   (ctx_wr_addr),
    .wr_data   (ctx_wr_data[63:32]),
    .rd_en     (ctx_rd_en),
    .rd_addr   (ctx_rd_addr),
    .rd_data   (ctx_rd_data[63:32])
  );

  ubd_sram_tp512x32 u_fifo_0_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (fifo_wr_en[0]),
    .wr_addr   (fifo_wr_addr),
    .wr_data   (fifo_wr_data[31:0]),
    .rd_en     (fifo_rd_en[0]),
    .rd_addr   (fifo_rd_addr),
    .rd_data   (fifo_rd_data[0][31:0])
  );

  ubd_sram_tp512x32 u_fifo_0_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (fifo_wr_en[0]),
    .wr_addr   (fifo_wr_addr),
    .wr_data   (fifo_wr_data[63:32]),
    .rd_en     (fifo_rd_en[0]),
    .rd_addr   (fifo_rd_addr),
    .rd_data   (fifo_rd_data[0][63:32])
  );

  ubd_sram_tp512x32 u_fifo_1_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (fifo_wr_en[1]),
    .wr_addr   (fifo_wr_addr),
    .wr_data   (fifo_wr_data[31:0]),
    .rd_en     (fifo_rd_en[1]),
    .rd_addr   (fifo_rd_addr),
    .rd_data   (fifo_rd_data[1][31:0])
  );

  ubd_sram_tp512x32 u_fifo_1_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (fifo_wr_en[1]),
    .wr_addr   (fifo_wr_addr),
    .wr_data   (fifo_wr_data[63:32]),
    .rd_en     (fifo_rd_en[1]),
    .rd_addr   (fifo_rd_addr),
    .rd_data   (fifo_rd_data[1][63:32])
  );

endmodule
