// ===========================================================================
// ICGx1_ASAP7_75t_L.sv : behavioural model of the clock gate cell
// ===========================================================================

// For the project's own simulations only. Sign-off builds its model of the
// cell from the Liberty view.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
