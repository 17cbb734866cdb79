// ===========================================================================
// add_prefix.sv : Sklansky parallel-prefix adder, modulo 2^WIDTH
// ===========================================================================

module add_prefix #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             half_sum;
  logic [LEVELS:0][WIDTH-1:0]   generate_bits;
  logic [LEVELS:0][WIDTH-1:0]   propagate_bits;

  // Bit generate and propagate, carry in folded into bit 0
  assign half_sum          = a ^ b;
  assign generate_bits[0]  = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign propagate_bits[0] = half_sum;

  // Prefix tree
  // At level l, every bit with bit l of its index set joins the group that
  // ends just below its own block of 2^l bits.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOW = ((i >> l) << l) - 1;

      if ((i >> l) % 2 == 1) begin : g_join
        assign generate_bits[l+1][i]  = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][LOW]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][LOW];
      end
      else begin : g_pass
        assign generate_bits[l+1][i]  = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  // Sum
  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule
