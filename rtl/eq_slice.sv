// ===========================================================================
// eq_slice.sv : dual-rate equalizer slice, top level
// ===========================================================================

module eq_slice
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [15:0] smp_data,
  input  logic [5:0]  phase,

  output logic        dec_valid,
  output logic [1:0]  dec_bits,
  output logic        dec_first,
  output logic        dec_last,
  output logic [7:0]  dec_tag,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  logic                     core_rst_n;

  logic                     xfer_req;
  logic [11:2]              xfer_addr;
  logic                     xfer_write;
  logic [31:0]              xfer_wdata;
  logic                     xfer_ack;
  logic [31:0]              xfer_rdata;
  logic                     xfer_error;
  logic                     reset_flag;
  logic                     reset_flag_ack;
  logic                     flag_armed;
  logic                     core_pending;

  logic                     run;
  logic                     mode;
  logic                     profile;
  logic [127:0]             levels;
  logic [3:0]               bm_shift;
  logic [4:0]               payload;
  logic                     tap_load;
  logic                     busy;

  logic                     coef_ce;
  logic                     coef_we;
  logic [6:0]               coef_addr;
  logic [63:0]              coef_wdata;
  logic [63:0]              coef_rdata;
  logic                     tap_ce;
  logic                     tap_we;
  logic [5:0]               tap_addr;
  logic [20:0]              tap_wdata;
  logic [20:0]              tap_rdata;

  logic                     beat_valid;
  logic                     beat_start;
  logic [15:0]              beat_data;
  logic [5:0]               beat_phase;
  logic [7:0]               beat_tag;
  logic                     block_open;
  logic [15:0]              cnt_opened;
  logic [15:0]              cnt_aborted;
  logic [15:0]              cnt_beats_dropped;
  logic [15:0]              cnt_starts_dropped;

  logic                     fe_valid;
  logic                     fe_start;
  logic [7:0]               fe_tag;
  logic [7:0]               fe_y0;
  logic [7:0]               fe_y1;

  logic                     taps_ready;
  logic                     taps_loaded;
  logic                     load_active;
  logic                     ffe_valid;
  logic                     ffe_start;
  logic [7:0]               ffe_tag;
  logic [7:0]               ffe_z0;
  logic [7:0]               ffe_z1;

  logic                     bm_valid;
  logic                     bm_first;
  logic [5:0]               bm_step;
  logic [7:0]               bm_tag;
  logic [BRANCHES*BM_W-1:0] bm_flat;

  logic                     acs_valid;
  logic [5:0]               acs_step;
  logic [7:0]               acs_tag;
  logic [2*STATES-1:0]      acs_dec;
  logic [STATES*SM_W-1:0]   sm_flat;

  logic                     tb_active;

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Resets and configuration
  // ---------------------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .core_rst_n (core_rst_n)
  );

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .xfer_req       (xfer_req),
    .xfer_addr      (xfer_addr),
    .xfer_write     (xfer_write),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
    .xfer_error     (xfer_error),
    .reset_flag     (reset_flag),
    .core_pending   (core_pending),
    .reset_flag_ack (reset_flag_ack),
    .flag_armed     (flag_armed),
    .busy           (busy),
    .taps_ready     (taps_loaded)
  );

  core_regs u_core_regs (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .xfer_req           (xfer_req),
    .xfer_addr          (xfer_addr),
    .xfer_write         (xfer_write),
    .xfer_wdata         (xfer_wdata),
    .xfer_ack           (xfer_ack),
    .xfer_rdata         (xfer_rdata),
    .xfer_error         (xfer_error),
    .reset_flag         (reset_flag),
    .core_pending       (core_pending),
    .reset_flag_ack     (reset_flag_ack),
    .flag_armed         (flag_armed),
    .run                (run),
    .mode               (mode),
    .profile            (profile),
    .levels             (levels),
    .bm_shift           (bm_shift),
    .payload            (payload),
    .tap_load           (tap_load),
    .busy               (busy),
    .cnt_opened         (cnt_opened),
    .cnt_aborted        (cnt_aborted),
    .cnt_beats_dropped  (cnt_beats_dropped),
    .cnt_starts_dropped (cnt_starts_dropped),
    .block_open         (block_open),
    .beat_valid         (beat_valid),
    .fe_valid           (fe_valid),
    .ffe_valid          (ffe_valid),
    .bm_valid           (bm_valid),
    .acs_valid          (acs_valid),
    .load_active        (load_active),
    .tb_active          (tb_active),
    .dec_valid          (dec_valid),
    .coef_ce            (coef_ce),
    .coef_we            (coef_we),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_rdata         (coef_rdata),
    .tap_ce             (tap_ce),
    .tap_we             (tap_we),
    .tap_addr           (tap_addr),
    .tap_wdata          (tap_wdata),
    .tap_rdata          (tap_rdata)
  );

  // ---------------------------------------------------------------------------
  // Data path
  // ---------------------------------------------------------------------------

  framing u_framing (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .smp_valid          (smp_valid),
    .smp_start          (smp_start),
    .smp_data           (smp_data),
    .phase              (phase),
    .run                (run),
    .taps_ready         (taps_ready),
    .mode               (mode),
    .beat_valid         (beat_valid),
    .beat_start         (beat_start),
    .beat_data          (beat_data),
    .beat_phase         (beat_phase),
    .beat_tag           (beat_tag),
    .block_open         (block_open),
    .cnt_opened         (cnt_opened),
    .cnt_aborted        (cnt_aborted),
    .cnt_beats_dropped  (cnt_beats_dropped),
    .cnt_starts_dropped (cnt_starts_dropped)
  );

  fe_interp u_fe_interp (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .beat_valid (beat_valid),
    .beat_start (beat_start),
    .beat_data  (beat_data),
    .beat_phase (beat_phase),
    .beat_tag   (beat_tag),
    .mode       (mode),
    .test_en    (scan_en),
    .cfg_ce     (coef_ce),
    .cfg_we     (coef_we),
    .cfg_addr   (coef_addr),
    .cfg_wdata  (coef_wdata),
    .coef_rdata (coef_rdata),
    .fe_valid   (fe_valid),
    .fe_start   (fe_start),
    .fe_tag     (fe_tag),
    .fe_y0      (fe_y0),
    .fe_y1      (fe_y1)
  );

  ffe u_ffe (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .fe_valid    (fe_valid),
    .fe_start    (fe_start),
    .fe_tag      (fe_tag),
    .fe_y0       (fe_y0),
    .fe_y1       (fe_y1),
    .mode        (mode),
    .profile     (profile),
    .test_en     (scan_en),
    .tap_load    (tap_load),
    .cfg_ce      (tap_ce),
    .cfg_we      (tap_we),
    .cfg_addr    (tap_addr),
    .cfg_wdata   (tap_wdata),
    .tap_rdata   (tap_rdata),
    .taps_ready  (taps_ready),
    .taps_loaded (taps_loaded),
    .load_active (load_active),
    .ffe_valid   (ffe_valid),
    .ffe_start   (ffe_start),
    .ffe_tag     (ffe_tag),
    .ffe_z0      (ffe_z0),
    .ffe_z1      (ffe_z1)
  );

  bmu u_bmu (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ffe_valid  (ffe_valid),
    .ffe_start  (ffe_start),
    .ffe_tag    (ffe_tag),
    .ffe_z0     (ffe_z0),
    .ffe_z1     (ffe_z1),
    .mode       (mode),
    .levels     (levels),
    .bm_shift   (bm_shift),
    .bm_valid   (bm_valid),
    .bm_first   (bm_first),
    .bm_step    (bm_step),
    .bm_tag     (bm_tag),
    .bm_flat    (bm_flat)
  );

  acs u_acs (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .bm_valid   (bm_valid),
    .bm_first   (bm_first),
    .bm_step    (bm_step),
    .bm_tag     (bm_tag),
    .bm_flat    (bm_flat),
    .acs_valid  (acs_valid),
    .acs_step   (acs_step),
    .acs_tag    (acs_tag),
    .acs_dec    (acs_dec),
    .sm_flat    (sm_flat)
  );

  traceback u_traceback (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .acs_valid  (acs_valid),
    .acs_step   (acs_step),
    .acs_tag    (acs_tag),
    .acs_dec    (acs_dec),
    .sm_flat    (sm_flat),
    .payload    (payload),
    .mode       (mode),
    .dec_valid  (dec_valid),
    .dec_bits   (dec_bits),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_tag    (dec_tag),
    .active     (tb_active)
  );

endmodule
