// ===========================================================================
// access_pair.sv : configuration path against its mutated copy
// ===========================================================================

module access_pair #(
  parameter int CLK_PER_HCLK = 3
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,

  input  logic         taps_ready,
  input  logic [15:0]  cnt_opened,
  input  logic [15:0]  cnt_aborted,
  input  logic [15:0]  cnt_beats_dropped,
  input  logic [15:0]  cnt_starts_dropped,
  input  logic         block_open,
  input  logic         beat_valid,
  input  logic         fe_valid,
  input  logic         ffe_valid,
  input  logic         bm_valid,
  input  logic         acs_valid,
  input  logic         load_active,
  input  logic         tb_active,
  input  logic         dec_valid,
  input  logic [63:0]  coef_rdata,
  input  logic [20:0]  tap_rdata
);

  // ---------------------------------------------------------------------------
  // Original and mutated copies
  // ---------------------------------------------------------------------------

  logic [1:0]        xfer_req;
  logic [1:0][11:2]  xfer_addr;
  logic [1:0]        xfer_write;
  logic [1:0][31:0]  xfer_wdata;
  logic [1:0]        xfer_ack;
  logic [1:0][31:0]  xfer_rdata;
  logic [1:0]        xfer_error;
  logic [1:0]        reset_flag;
  logic [1:0]        reset_flag_ack;
  logic [1:0]        flag_armed;
  logic [1:0]        core_pending;

  logic [1:0][31:0]  ahb_hrdata;
  logic [1:0]        ahb_hreadyout;
  logic [1:0]        ahb_hresp;
  logic [1:0]        run;
  logic [1:0]        mode;
  logic [1:0]        profile;
  logic [1:0][127:0] levels;
  logic [1:0][3:0]   bm_shift;
  logic [1:0][4:0]   payload;
  logic [1:0]        tap_load;
  logic [1:0]        busy;
  logic [1:0]        coef_ce;
  logic [1:0]        coef_we;
  logic [1:0][6:0]   coef_addr;
  logic [1:0][63:0]  coef_wdata;
  logic [1:0]        tap_ce;
  logic [1:0]        tap_we;
  logic [1:0][5:0]   tap_addr;
  logic [1:0][20:0]  tap_wdata;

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
    .ahb_hrdata     (ahb_hrdata[0]),
    .ahb_hreadyout  (ahb_hreadyout[0]),
    .ahb_hresp      (ahb_hresp[0]),
    .xfer_req       (xfer_req[0]),
    .xfer_addr      (xfer_addr[0]),
    .xfer_write     (xfer_write[0]),
    .xfer_wdata     (xfer_wdata[0]),
    .xfer_ack       (xfer_ack[0]),
    .xfer_rdata     (xfer_rdata[0]),
    .xfer_error     (xfer_error[0]),
    .reset_flag     (reset_flag[0]),
    .core_pending   (core_pending[0]),
    .reset_flag_ack (reset_flag_ack[0]),
    .flag_armed     (flag_armed[0]),
    .busy           (busy[0]),
    .taps_ready     (taps_ready)
  );

  ahb_slave_mutant u_ahb_slave_mutant (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata[1]),
    .ahb_hreadyout  (ahb_hreadyout[1]),
    .ahb_hresp      (ahb_hresp[1]),
    .xfer_req       (xfer_req[1]),
    .xfer_addr      (xfer_addr[1]),
    .xfer_write     (xfer_write[1]),
    .xfer_wdata     (xfer_wdata[1]),
    .xfer_ack       (xfer_ack[1]),
    .xfer_rdata     (xfer_rdata[1]),
    .xfer_error     (xfer_error[1]),
    .reset_flag     (reset_flag[1]),
    .core_pending   (core_pending[1]),
    .reset_flag_ack (reset_flag_ack[1]),
    .flag_armed     (flag_armed[1]),
    .busy           (busy[1]),
    .taps_ready     (taps_ready)
  );

  core_regs u_core_regs (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .xfer_req           (xfer_req[0]),
    .xfer_addr          (xfer_addr[0]),
    .xfer_write         (xfer_write[0]),
    .xfer_wdata         (xfer_wdata[0]),
    .xfer_ack           (xfer_ack[0]),
    .xfer_rdata         (xfer_rdata[0]),
    .xfer_error         (xfer_error[0]),
    .reset_flag         (reset_flag[0]),
    .core_pending       (core_pending[0]),
    .reset_flag_ack     (reset_flag_ack[0]),
    .flag_armed         (flag_armed[0]),
    .run                (run[0]),
    .mode               (mode[0]),
    .profile            (profile[0]),
    .levels             (levels[0]),
    .bm_shift           (bm_shift[0]),
    .payload            (payload[0]),
    .tap_load           (tap_load[0]),
    .busy               (busy[0]),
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
    .coef_ce            (coef_ce[0]),
    .coef_we            (coef_we[0]),
    .coef_addr          (coef_addr[0]),
    .coef_wdata         (coef_wdata[0]),
    .coef_rdata         (coef_rdata),
    .tap_ce             (tap_ce[0]),
    .tap_we             (tap_we[0]),
    .tap_addr           (tap_addr[0]),
    .tap_wdata          (tap_wdata[0]),
    .tap_rdata          (tap_rdata)
  );

  core_regs_mutant u_core_regs_mutant (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .xfer_req           (xfer_req[1]),
    .xfer_addr          (xfer_addr[1]),
    .xfer_write         (xfer_write[1]),
    .xfer_wdata         (xfer_wdata[1]),
    .xfer_ack           (xfer_ack[1]),
    .xfer_rdata         (xfer_rdata[1]),
    .xfer_error         (xfer_error[1]),
    .reset_flag         (reset_flag[1]),
    .core_pending       (core_pending[1]),
    .reset_flag_ack     (reset_flag_ack[1]),
    .flag_armed         (flag_armed[1]),
    .run                (run[1]),
    .mode               (mode[1]),
    .profile            (profile[1]),
    .levels             (levels[1]),
    .bm_shift           (bm_shift[1]),
    .payload            (payload[1]),
    .tap_load           (tap_load[1]),
    .busy               (busy[1]),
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
    .coef_ce            (coef_ce[1]),
    .coef_we            (coef_we[1]),
    .coef_addr          (coef_addr[1]),
    .coef_wdata         (coef_wdata[1]),
    .coef_rdata         (coef_rdata),
    .tap_ce             (tap_ce[1]),
    .tap_we             (tap_we[1]),
    .tap_addr           (tap_addr[1]),
    .tap_wdata          (tap_wdata[1]),
    .tap_rdata          (tap_rdata)
  );

  // ---------------------------------------------------------------------------
  // Clocks and power-up
  // ---------------------------------------------------------------------------

  // Each formal step may raise clk, hclk, both or neither. Every hclk period
  // must hold at least CLK_PER_HCLK rising edges of clk, which is 3 for
  // 1.25 ns against 4.0 ns. A clk edge in the same step as an hclk edge
  // counts for the period that this hclk edge closes.
  logic       clk_last    = 1'b0;
  logic       hclk_last   = 1'b0;
  logic [2:0] clk_between = 3'd7;
  // The units start in the state that one edge of their clock gives with the
  // reset asserted (formal/reset_state.py), so seven more edges of each clock
  // complete the eight cycles of the power-up reset.
  localparam logic [3:0] RESET_EDGES = 4'd7;

  logic [3:0] clk_count   = 4'd0;
  logic [3:0] hclk_count  = 4'd0;
  logic       clk_rise;
  logic       hclk_rise;
  logic       powered;

  assign clk_rise  = clk & ~clk_last;
  assign hclk_rise = hclk & ~hclk_last;
  assign powered   = (clk_count == RESET_EDGES) && (hclk_count == RESET_EDGES);

  always @($global_clock) begin
    clk_last  <= clk;
    hclk_last <= hclk;
    if (hclk_rise) begin
      clk_between <= 3'd0;
    end else if (clk_rise && clk_between != 3'd7) begin
      clk_between <= clk_between + 3'd1;
    end
    if (clk_rise && clk_count != RESET_EDGES) begin
      clk_count <= clk_count + 4'd1;
    end
    if (hclk_rise && hclk_count != RESET_EDGES) begin
      hclk_count <= hclk_count + 4'd1;
    end
  end

  // Power-up with both resets held for eight cycles of each clock.
  // Afterwards every input is free, the core reset included, which covers
  // any output of the reset synchronizer.
  always @* begin
    if (hclk_rise) begin
      assume (32'(clk_between) + 32'(clk_rise) >= CLK_PER_HCLK);
    end
    if (!powered) begin
      assume (!core_rst_n && !hresetn);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs of the pair
  // ---------------------------------------------------------------------------

  // A memory ignores its address and data pins while it is not enabled
  always @* begin
    if (powered) begin
      assert (ahb_hrdata[0] == ahb_hrdata[1]);
      assert (ahb_hreadyout[0] == ahb_hreadyout[1]);
      assert (ahb_hresp[0] == ahb_hresp[1]);
      assert (run[0] == run[1]);
      assert (mode[0] == mode[1]);
      assert (profile[0] == profile[1]);
      assert (levels[0] == levels[1]);
      assert (bm_shift[0] == bm_shift[1]);
      assert (payload[0] == payload[1]);
      assert (tap_load[0] == tap_load[1]);
      assert (busy[0] == busy[1]);
      assert (coef_ce[0] == coef_ce[1]);
      assert (coef_we[0] == coef_we[1]);
      assert (!coef_ce[0] || coef_addr[0] == coef_addr[1]);
      assert (!coef_we[0] || coef_wdata[0] == coef_wdata[1]);
      assert (tap_ce[0] == tap_ce[1]);
      assert (tap_we[0] == tap_we[1]);
      assert (!tap_ce[0] || tap_addr[0] == tap_addr[1]);
      assert (!tap_we[0] || tap_wdata[0] == tap_wdata[1]);
    end
  end

endmodule
