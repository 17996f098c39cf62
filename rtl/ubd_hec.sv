module ubd_hec (
  input  logic [63:0] header,
  output logic [63:0] header_fixed,
  output logic        corrected,
  output logic        uncorrectable,
  output logic [5:0]  error_bit
);

  // syndrome of a single error in h[position], x^(position - 1) mod g(x)
  function automatic logic [11:0] column(input int position);
    logic [11:0] remainder;
    remainder = 12'h001;
    for (int step = 1; step < position; step++) begin
      remainder = {remainder[10:0], 1'b0} ^ (remainder[11] ? 12'h539 : 12'h000);
    end
    return remainder;
  endfunction

  logic [11:0] syndrome;
  logic        parity;
  logic [63:0] hit;

  always_comb begin
    syndrome = '0;
    for (int position = 1; position < 64; position++) begin
      if (header[position]) begin
        syndrome = syndrome ^ column(position);
      end
    end
  end

  assign parity = ^header;

  // error position, only meaningful with odd parity
  always_comb begin
    hit[0] = syndrome == 12'h000;
    for (int position = 1; position < 64; position++) begin
      hit[position] = syndrome == column(position);
    end
  end

  assign corrected = parity & |hit;
  assign uncorrectable = parity ? ~|hit : |syndrome;
  assign header_fixed = header ^ (parity ? hit : 64'd0);

  always_comb begin
    error_bit = '0;
    for (int position = 1; position < 64; position++) begin
      if (hit[position]) begin
        error_bit = error_bit | 6'(position);
      end
    end
  end

endmodule
