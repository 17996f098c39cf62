module ubd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // enable latch open while clk is low, as the kit's statetable gives it
  logic enabled;

  always_latch if (!clk) enabled = enable | scan_en;

  assign gated_clk = clk & enabled;

endmodule
