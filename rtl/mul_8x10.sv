// ===========================================================================
// mul_8x10.sv : signed 8 by 10 bit multiplier
// ===========================================================================

module mul_8x10 (
  input  logic signed [7:0]  sample,
  input  logic signed [9:0]  coef,
  output logic signed [17:0] product
);

  assign product = sample * coef;

endmodule
