// ===========================================================================
// fakeram7_128x64.sv : behavioural model of the 128x64 SRAM macro
// ===========================================================================

// Single port. A write replaces the word, and a read gives the word one
// cycle later. The output holds while ce_in is low. A read in the cycle of
// a write to the same word gives the old contents.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic          we_in,
  input  logic [63:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [63:0] mem [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
