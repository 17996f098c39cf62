module ubd_regs
  import ubd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,

  output logic         ctrl_enable,
  output logic [13:0]  max_sdu,
  output logic [15:0]  sdu_timeout,
  input  logic [1:0]   window_filled,
  input  logic         alloc_open,
  input  events_t      events,

  output logic         key_wr_req,
  output logic [7:0]   key_wr_addr,
  output logic [127:0] key_wr_data,
  input  logic         key_wr_ack,

  output logic         onu_req,
  output logic         onu_write,
  output logic [6:0]   onu_index,
  output logic [31:0]  onu_wdata,
  input  logic         onu_ack,
  input  logic [31:0]  onu_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h55BD_0A01;
  localparam logic [13:0] MAX_SDU_RESET = 14'd9216;
  localparam logic [15:0] SDU_TIMEOUT_RESET = 16'd16;
  localparam logic [31:0] ONU_FIELDS = 32'h8000_FFFF;
  localparam int GROUP = 2;

  // address decode, bits 1:0 ignored
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_max_sdu;
  logic       hit_sdu_timeout;
  logic       hit_key_data;
  logic       hit_key_write;
  logic       hit_counter;
  logic       hit_onu;
  logic [3:0] counter_index;
  logic [1:0] key_index;

  assign counter_index = bus_addr[5:2];
  assign key_index = bus_addr[3:2];

  assign hit_id = bus_addr[15:2] == 14'h000;
  assign hit_ctrl = bus_addr[15:2] == 14'h001;
  assign hit_status = bus_addr[15:2] == 14'h002;
  assign hit_max_sdu = bus_addr[15:2] == 14'h003;
  assign hit_sdu_timeout = bus_addr[15:2] == 14'h009;
  assign hit_key_data = bus_addr[15:4] == 12'h001;
  assign hit_key_write = bus_addr[15:2] == 14'h008;
  assign hit_counter = (bus_addr[15:6] == 10'h001) & (counter_index < 4'(COUNTERS));
  assign hit_onu = bus_addr[15:9] == 7'h08;

  logic write;
  logic key_store;
  logic onu_access;
  logic listed;

  assign write = bus_req & bus_write;
  assign key_store = write & hit_key_write;
  assign onu_access = bus_req & hit_onu;
  assign listed = hit_id | hit_ctrl | hit_status | hit_max_sdu | hit_sdu_timeout | hit_key_data
                | (hit_key_write & bus_write) | hit_counter;

  // configuration
  logic [3:0][31:0] key_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      max_sdu <= MAX_SDU_RESET;
      sdu_timeout <= SDU_TIMEOUT_RESET;
    end else if (write) begin
      if (hit_ctrl) begin
        ctrl_enable <= bus_wdata[0];
      end
      if (hit_max_sdu) begin
        max_sdu <= bus_wdata[13:0];
      end
      if (hit_sdu_timeout) begin
        sdu_timeout <= bus_wdata[15:0];
      end
    end
  end

  // key words
  for (genvar w = 0; w < 4; w++) begin : gen_key_word
    logic word_clk;

    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write & hit_key_data & (key_index == 2'(3 - w))),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        key_data[w] <= '0;
      end else begin
        key_data[w] <= bus_wdata;
      end
    end
  end

  // key store and ONU table requests
  // The request fields come straight from the bus, which holds them until the next bus_req,
  // and no bus_req can come before bus_done.
  assign key_wr_addr = {bus_wdata[6:0], bus_wdata[8]};
  assign key_wr_data = key_data;
  assign onu_write = bus_write;
  assign onu_index = bus_addr[8:2];
  assign onu_wdata = bus_wdata & ONU_FIELDS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_wr_req <= 1'b0;
      onu_req <= 1'b0;
    end else begin
      if (key_store) begin
        key_wr_req <= 1'b1;
      end else if (key_wr_ack) begin
        key_wr_req <= 1'b0;
      end
      if (onu_access) begin
        onu_req <= 1'b1;
      end else if (onu_ack) begin
        onu_req <= 1'b0;
      end
    end
  end

  // counters
  // Counter i sits at 0x40 + 4i. events_t lists them from its msb, so the bits are reversed.
  logic [COUNTERS-1:0] event_bits;
  logic [COUNTERS-1:0] counted;
  logic [COUNTERS-1:0] clear;
  logic [15:0]         count [COUNTERS];

  assign event_bits = {<<{events}};

  // events registered, off the datapath's paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= '0;
    end else begin
      counted <= event_bits;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : gen_clear
    assign clear[i] = write & hit_counter & (counter_index == 4'(i));
  end

  for (genvar g = 0; g < COUNTERS / GROUP; g++) begin : gen_group
    logic group_clk;

    ubd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (|{counted[g*GROUP +: GROUP], clear[g*GROUP +: GROUP]}),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    for (genvar k = 0; k < GROUP; k++) begin : gen_counter
      localparam int I = g * GROUP + k;

      logic [15:0] value;

      always_ff @(posedge group_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear[I]) begin
          value <= '0;
        end else if (counted[I] & ~&value) begin
          value <= value + 16'd1;
        end
      end

      assign count[I] = value;
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = BLOCK_ID;
    end
    if (hit_ctrl) begin
      read_data[0] = ctrl_enable;
    end
    if (hit_status) begin
      read_data[2:0] = {alloc_open, window_filled};
    end
    if (hit_max_sdu) begin
      read_data[13:0] = max_sdu;
    end
    if (hit_sdu_timeout) begin
      read_data[15:0] = sdu_timeout;
    end
    if (hit_key_data) begin
      read_data = key_data[3 - key_index];
    end
    if (hit_counter) begin
      read_data[15:0] = count[counter_index];
    end
  end

  // answer
  logic answer_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
    end else begin
      bus_done <= (bus_req & ~key_store & ~onu_access) | (key_wr_req & key_wr_ack) | (onu_req & onu_ack);
    end
  end

  ubd_clock_gate u_answer_clock_gate (
    .clk       (clk),
    .enable    (bus_req | onu_ack),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
      bus_error <= 1'b0;
    end else if (bus_req) begin
      bus_rdata <= read_data;
      bus_error <= ~listed;
    end else begin
      bus_rdata <= onu_rdata & ONU_FIELDS;
      bus_error <= 1'b0;
    end
  end

endmodule
