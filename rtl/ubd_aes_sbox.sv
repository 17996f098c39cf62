module ubd_aes_sbox (
  input  logic [7:0] in,
  output logic [7:0] out
);

  // inversion in GF((2^4)^2), with GF(2^4) on y^4 + y + 1 and the extension on z^2 + z + 0xE
  localparam logic [3:0] LAMBDA = 4'hE;

  // rows give the input bits that feed each output bit, bit 0 first
  localparam logic [7:0] TO_TOWER [8] = '{
    8'b01000011,
    8'b11001100,
    8'b10010100,
    8'b11000110,
    8'b10101110,
    8'b01110010,
    8'b00001100,
    8'b10100000
  };

  // inverse map folded into the affine transform
  localparam logic [7:0] AFFINE_CONSTANT = 8'h63;

  localparam logic [7:0] FROM_TOWER [8] = '{
    8'b01100011,
    8'b10000001,
    8'b00110111,
    8'b00000011,
    8'b10011101,
    8'b10001110,
    8'b10110000,
    8'b10000110
  };

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    logic [3:0] result;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ ({7{b[i]}} & (7'(a) << i));
    end
    result = product[3:0];
    result = result ^ ({4{product[4]}} & 4'b0011);
    result = result ^ ({4{product[5]}} & 4'b0110);
    result = result ^ ({4{product[6]}} & 4'b1100);
    return result;
  endfunction

  function automatic logic [3:0] gf16_inv(input logic [3:0] a);
    logic [3:0] result;
    case (a)
      4'h0: result = 4'h0;
      4'h1: result = 4'h1;
      4'h2: result = 4'h9;
      4'h3: result = 4'he;
      4'h4: result = 4'hd;
      4'h5: result = 4'hb;
      4'h6: result = 4'h7;
      4'h7: result = 4'h6;
      4'h8: result = 4'hf;
      4'h9: result = 4'h2;
      4'ha: result = 4'hc;
      4'hb: result = 4'h5;
      4'hc: result = 4'ha;
      4'hd: result = 4'h4;
      4'he: result = 4'h3;
      default: result = 4'h8;
    endcase
    return result;
  endfunction

  logic [7:0] tower;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inv;
  logic [7:0] tower_inv;

  // into the tower field
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tower[i] = ^(in & TO_TOWER[i]);
    end
  end

  assign high = tower[7:4];
  assign low = tower[3:0];

  // inverse through the norm
  assign norm = gf16_mul(gf16_mul(high, high), LAMBDA) ^ gf16_mul(high, low) ^ gf16_mul(low, low);
  assign norm_inv = gf16_inv(norm);
  assign tower_inv = {gf16_mul(high, norm_inv), gf16_mul(high ^ low, norm_inv)};

  // back, with the affine transform
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      out[i] = ^(tower_inv & FROM_TOWER[i]) ^ AFFINE_CONSTANT[i];
    end
  end

endmodule
