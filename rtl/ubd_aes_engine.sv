module ubd_aes_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         abort,
  input  logic [127:0] key,
  input  logic [127:0] block,
  output logic         busy,
  output logic         done,
  output logic [127:0] result
);

  localparam logic [3:0] LAST_ROUND = 4'd10;

  logic [3:0]   round;
  logic         gated_clk;
  logic [127:0] state;
  logic [127:0] round_key;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] next_key;
  logic [31:0]  key_word;
  logic [31:0]  key_substituted;
  logic [7:0]   rcon;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // round counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round <= '0;
    end else begin
      if (load)
        round <= 4'd1;
      else if (abort)
        round <= '0;
      else if (round == LAST_ROUND)
        round <= '0;
      else if (busy)
        round <= round + 4'd1;
    end
  end

  assign busy = (round != 4'd0);

  // the last round leaves the state register combinationally, so the block
  // is registered by the keystream buffer at the end of this cycle
  assign done = (round == LAST_ROUND);

  always_comb begin
    case (round)
      4'd1: rcon = 8'h01;
      4'd2: rcon = 8'h02;
      4'd3: rcon = 8'h04;
      4'd4: rcon = 8'h08;
      4'd5: rcon = 8'h10;
      4'd6: rcon = 8'h20;
      4'd7: rcon = 8'h40;
      4'd8: rcon = 8'h80;
      4'd9: rcon = 8'h1b;
      default: rcon = 8'h36;
    endcase
  end

  // sub bytes
  for (genvar i = 0; i < 16; i++) begin : g_state_sbox
    ubd_aes_sbox u_sbox (
      .in  (state[127 - 8 * i -: 8]),
      .out (substituted[127 - 8 * i -: 8])
    );
  end

  // shift rows, byte 4c + r takes byte 4((c + r) mod 4) + r
  for (genvar c = 0; c < 4; c++) begin : g_shift
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted[127 - 8 * (4 * c + r) -: 8] = substituted[127 - 8 * (4 * ((c + r) % 4) + r) -: 8];
    end
  end

  // mix columns
  for (genvar c = 0; c < 4; c++) begin : g_mix
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;

    assign a0 = shifted[127 - 32 * c -: 8];
    assign a1 = shifted[119 - 32 * c -: 8];
    assign a2 = shifted[111 - 32 * c -: 8];
    assign a3 = shifted[103 - 32 * c -: 8];

    assign mixed[127 - 32 * c -: 8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign mixed[119 - 32 * c -: 8] = a0 ^ xtime(a1 ^ a2) ^ a2 ^ a3;
    assign mixed[111 - 32 * c -: 8] = a0 ^ a1 ^ xtime(a2 ^ a3) ^ a3;
    assign mixed[103 - 32 * c -: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

  // key schedule on the fly, rotated last word
  assign key_word = round_key[31:0];

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    ubd_aes_sbox u_sbox (
      .in  (key_word[31 - 8 * ((i + 1) % 4) -: 8]),
      .out (key_substituted[31 - 8 * i -: 8])
    );
  end

  // The running sums of the old key words and the round constant are formed
  // beside the S-boxes, so one XOR follows them on the round path.
  logic [127:0] key_sums;

  assign key_sums[127:96] = round_key[127:96] ^ {rcon, 24'h0};
  assign key_sums[95:64] = key_sums[127:96] ^ round_key[95:64];
  assign key_sums[63:32] = key_sums[95:64] ^ round_key[63:32];
  assign key_sums[31:0] = key_sums[63:32] ^ round_key[31:0];

  assign next_key = key_sums ^ {4{key_substituted}};

  // datapath
  // The gate is closed in the last round, because what the state would load then is never read.
  ubd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (load | (busy & ~done)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // state and round_key are not reset because result is only read in the cycle of done
  always_ff @(posedge gated_clk) begin
    if (load) begin
      state <= block ^ key;
      round_key <= key;
    end else begin
      state <= mixed ^ next_key;
      round_key <= next_key;
    end
  end

  // last round, without mix columns
  assign result = shifted ^ next_key;

endmodule
