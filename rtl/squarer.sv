// ===========================================================================
// squarer.sv : square of a 9-bit signed error
// ===========================================================================

module squarer (
  input  logic signed [8:0]  error,
  output logic        [15:0] square
);

  logic       negative;
  logic [7:0] magnitude;

  // For a negative error the ones' complement g = -e - 1 is squared and
  // 2g + 1 is added, which avoids a carry chain for the negation. The error
  // never reaches -256, so the square fits 16 bits.
  assign negative  = error[8];
  assign magnitude = error[7:0] ^ {8{negative}};

  // Row i is g[i] * (2^2i + g[7:i+1] * 2^(2i+2))
  // Rows are masked rather than added conditionally, so that synthesis
  // builds one carry-save tree
  always_comb begin
    square = negative ? {7'd0, magnitude, 1'b1} : 16'd0;
    for (int i = 0; i < 8; i++) begin
      square = square + (magnitude[i] ? 16'({magnitude >> (i + 1), 2'b01}) << (2 * i) : 16'd0);
    end
  end

endmodule
