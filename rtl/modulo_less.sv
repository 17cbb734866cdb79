// ===========================================================================
// modulo_less.sv : modulo comparison of two state metrics
// ===========================================================================

module modulo_less #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less
);

  logic [WIDTH-1:0] difference;

  // a is below b when the top bit of (a - b) modulo 2^WIDTH is set
  add_prefix #(
    .WIDTH (WIDTH)
  ) u_subtract (
    .a        (a),
    .b        (~b),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign less = difference[WIDTH-1];

endmodule
