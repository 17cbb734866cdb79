// ===========================================================================
// fakeram7_64x21.sv : behavioural model of the 64x21 SRAM macro
// ===========================================================================

// Single port. A write replaces the word, and a read gives the word one
// cycle later. The output holds while ce_in is low. A read in the cycle of
// a write to the same word gives the old contents.
module fakeram7_64x21 (
  output logic [20:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic          we_in,
  input  logic [20:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [20:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
