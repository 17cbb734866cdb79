// ===========================================================================
// eq_pkg.sv : shared sizes of the equalizer slice
// ===========================================================================

package eq_pkg;

  // FFE taps per output at 50G (twice that at 10G)
  localparam int FFE_TAPS = 7;

  // Trellis
  localparam int STATES   = 8;
  localparam int BRANCHES = 32;
  localparam int SM_W     = 10;
  localparam int BM_W     = 7;
  localparam int STEPS    = 64;
  localparam int PAYLOAD  = 48;

  // Payload reset values, from the FFE fill at FFE_TAPS
  localparam int P50_RESET = (FFE_TAPS + 5) / 2 > 8 ? (FFE_TAPS + 5) / 2 : 8;
  localparam int P10_RESET = FFE_TAPS + 1 > 8 ? FFE_TAPS + 1 : 8;

endpackage
