// ===========================================================================
// round_sat.sv : round a sum of products to 8 bits
// ===========================================================================

module round_sat #(
  parameter int WIDTH = 20
) (
  input  logic signed [WIDTH-1:0] sum,
  output logic signed [7:0]       y
);

  logic signed [WIDTH:0]   biased;
  logic        [WIDTH-8:0] scaled;
  logic                    overflow;

  // Half an LSB, then drop the 8 fraction bits
  assign biased = sum + (WIDTH + 1)'(128);
  assign scaled = biased[WIDTH:8];

  // Saturate to -128 .. 127
  assign overflow = ~(&scaled[WIDTH-8:7] | ~|scaled[WIDTH-8:7]);
  assign y        = overflow ? {scaled[WIDTH-8], {7{~scaled[WIDTH-8]}}} : scaled[7:0];

endmodule
