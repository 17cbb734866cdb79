// ===========================================================================
// ffe.sv : folded feed-forward equalizer with tap memory
// ===========================================================================

module ffe (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic        profile,
  input  logic        test_en,

  input  logic        tap_load,
  output logic        taps_ready,
  output logic        taps_loaded,
  output logic        load_active,

  input  logic        cfg_ce,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [20:0] cfg_wdata,
  output logic [20:0] tap_rdata,

  input  logic        fe_valid,
  input  logic        fe_start,
  input  logic [7:0]  fe_tag,
  input  logic [7:0]  fe_y0,
  input  logic [7:0]  fe_y1,

  output logic        ffe_valid,
  output logic        ffe_start,
  output logic [7:0]  ffe_tag,
  output logic [7:0]  ffe_z0,
  output logic [7:0]  ffe_z1
);

  localparam int TAPS    = eq_pkg::FFE_TAPS;
  localparam int CHUNK   = 4;
  localparam int CHUNKS  = (TAPS + CHUNK - 1) / CHUNK;
  localparam int TERM_W  = 18;
  localparam int CHUNK_W = 17 + $clog2(CHUNK + 1);
  localparam int GROUP_W = 17 + $clog2(TAPS + 1);
  localparam int FOLD_W  = 17 + $clog2(2 * TAPS + 1);

  // -------------------------------------------------------------------------
  // Tap memory and loader
  // -------------------------------------------------------------------------

  // Group a and group b each hold T taps, filled one tap a cycle. At 50G both
  // hold w[0] to w[T-1], so each word is read twice and its halves taken in
  // turn. At 10G group a holds the even taps w[2i] and group b the odd taps
  // w[2i+1], one word a cycle. At 50G only the words of taps 0 to T-1 are
  // read, because taps T to 2T-1 are not used there.
  logic       load_read;
  logic [3:0] load_count;
  logic [3:0] load_index;
  logic [3:0] load_word;
  logic       load_capture;
  logic       load_high;
  logic       ready;

  // The first word is read in the cycle of tap_load, so the load takes T + 1
  // cycles
  assign load_read  = tap_load | (load_active & (load_count != 4'(TAPS)));
  assign load_index = tap_load ? 4'd0 : load_count;
  assign load_word  = mode ? load_index : {1'b0, load_index[3:1]};

  sram_64x21 u_tap_mem (
    .clk   (clk),
    .ce    (load_read | cfg_ce),
    .we    (~load_read & cfg_we),
    .addr  (load_read ? {mode, profile, load_word} : cfg_addr),
    .wdata (cfg_wdata),
    .rdata (tap_rdata)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      load_active  <= 1'b0;
      load_count   <= 4'd0;
      load_capture <= 1'b0;
      load_high    <= 1'b0;
      ready        <= 1'b0;
    end else begin
      load_capture <= load_read;
      load_high    <= ~mode & load_index[0];
      if (tap_load) begin
        load_active <= 1'b1;
        load_count  <= 4'd1;
        ready       <= 1'b0;
      end else if (load_active) begin
        if (load_count == 4'(TAPS)) begin
          load_active <= 1'b0;
          ready       <= 1'b1;
        end else begin
          load_count <= load_count + 4'd1;
        end
      end
    end
  end

  assign taps_ready  = ready & ~tap_load;
  assign taps_loaded = ready;

  // Tap registers
  logic              tap_clk;
  logic signed [9:0] tap_in_a;
  logic signed [9:0] tap_in_b;
  logic signed [9:0] tap_a [TAPS];
  logic signed [9:0] tap_b [TAPS];

  assign tap_in_a = load_high ? tap_rdata[19:10] : tap_rdata[9:0];
  assign tap_in_b = (mode | load_high) ? tap_rdata[19:10] : tap_rdata[9:0];

  cg_icg u_tap_gate (
    .clk     (clk),
    .en      (load_capture),
    .test_en (test_en),
    .gclk    (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    for (int t = 0; t < TAPS - 1; t++) begin
      tap_a[t] <= tap_a[t+1];
      tap_b[t] <= tap_b[t+1];
    end
    tap_a[TAPS-1] <= tap_in_a;
    tap_b[TAPS-1] <= tap_in_b;
  end

  // -------------------------------------------------------------------------
  // Delay line
  // -------------------------------------------------------------------------

  // The loader above reads the tap memory in the cycle after the write of
  // run and takes the mode from CTRL. The data path starts at least T + 1
  // cycles later, so it takes a copy one cycle behind.
  logic data_mode;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      data_mode <= 1'b0;
    end else begin
      data_mode <= mode;
    end
  end

  // At 50G line_a[t] = y[2k-t] and line_b[t] = y[2k+1-t], one output of T
  // taps each. At 10G line_a[i] = y[k-2i] and line_b[i] = y[k-1-2i] meet the
  // even and odd taps, and the two groups add to one output of 2T taps.
  logic              line_valid;
  logic              line_start;
  logic [7:0]        line_tag;
  logic signed [7:0] line_a [TAPS];
  logic signed [7:0] line_b [TAPS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= fe_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_start <= fe_start;
    line_tag   <= fe_tag;
  end

  always_ff @(posedge clk) begin
    if (fe_valid) begin
      line_a[0] <= fe_y0;
      if (data_mode) begin
        for (int i = 1; i < TAPS; i++) begin
          line_a[i] <= fe_start ? '0 : line_b[i-1];
        end
        for (int i = 0; i < TAPS; i++) begin
          line_b[i] <= fe_start ? '0 : line_a[i];
        end
      end else begin
        line_a[1] <= fe_start ? '0 : line_b[0];
        for (int t = 2; t < TAPS; t++) begin
          line_a[t] <= fe_start ? '0 : line_a[t-2];
        end
        line_b[0] <= fe_y1;
        line_b[1] <= fe_y0;
        for (int t = 2; t < TAPS; t++) begin
          line_b[t] <= fe_start ? '0 : line_b[t-2];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Multipliers
  // -------------------------------------------------------------------------

  logic signed [TERM_W-1:0] product_a [TAPS];
  logic signed [TERM_W-1:0] product_b [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_mul
    mul_8x10 u_mul_a (
      .sample  (line_a[t]),
      .coef    (tap_a[t]),
      .product (product_a[t])
    );

    mul_8x10 u_mul_b (
      .sample  (line_b[t]),
      .coef    (tap_b[t]),
      .product (product_b[t])
    );
  end

  logic                     term_valid;
  logic                     term_start;
  logic [7:0]               term_tag;
  logic signed [TERM_W-1:0] term_a [TAPS];
  logic signed [TERM_W-1:0] term_b [TAPS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_start <= line_start;
    term_tag   <= line_tag;
    for (int t = 0; t < TAPS; t++) begin
      term_a[t] <= product_a[t];
      term_b[t] <= product_b[t];
    end
  end

  // -------------------------------------------------------------------------
  // Adder tree
  // -------------------------------------------------------------------------

  // Chunk sums of up to four products
  logic signed [CHUNK_W-1:0] chunk_sum_a [CHUNKS];
  logic signed [CHUNK_W-1:0] chunk_sum_b [CHUNKS];

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_sum_a[c] = '0;
      chunk_sum_b[c] = '0;
      for (int t = c * CHUNK; t < (c + 1) * CHUNK; t++) begin
        if (t < TAPS) begin
          chunk_sum_a[c] = chunk_sum_a[c] + CHUNK_W'(term_a[t]);
          chunk_sum_b[c] = chunk_sum_b[c] + CHUNK_W'(term_b[t]);
        end
      end
    end
  end

  logic                      chunk_valid;
  logic                      chunk_start;
  logic [7:0]                chunk_tag;
  logic signed [CHUNK_W-1:0] chunk_a [CHUNKS];
  logic signed [CHUNK_W-1:0] chunk_b [CHUNKS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_start <= term_start;
    chunk_tag   <= term_tag;
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_a[c] <= chunk_sum_a[c];
      chunk_b[c] <= chunk_sum_b[c];
    end
  end

  // Group sums
  logic signed [GROUP_W-1:0] group_sum_a;
  logic signed [GROUP_W-1:0] group_sum_b;

  always_comb begin
    group_sum_a = '0;
    group_sum_b = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      group_sum_a = group_sum_a + GROUP_W'(chunk_a[c]);
      group_sum_b = group_sum_b + GROUP_W'(chunk_b[c]);
    end
  end

  logic                      group_valid;
  logic                      group_start;
  logic [7:0]                group_tag;
  logic signed [GROUP_W-1:0] group_a;
  logic signed [GROUP_W-1:0] group_b;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_start <= chunk_start;
    group_tag   <= chunk_tag;
    group_a     <= group_sum_a;
    group_b     <= group_sum_b;
  end

  // -------------------------------------------------------------------------
  // Fold, rounding and output
  // -------------------------------------------------------------------------

  logic signed [FOLD_W-1:0]  fold_sum;
  logic signed [GROUP_W-1:0] fold_b;
  logic signed [7:0]         z_a;
  logic signed [7:0]         z_b;

  // At 10G group b carries the odd taps and joins the sum of group a
  assign fold_b   = data_mode ? group_b : '0;
  assign fold_sum = FOLD_W'(group_a) + FOLD_W'(fold_b);

  round_sat #(.WIDTH(FOLD_W)) u_round_a (
    .sum (fold_sum),
    .y   (z_a)
  );

  round_sat #(.WIDTH(GROUP_W)) u_round_b (
    .sum (group_b),
    .y   (z_b)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ffe_valid <= 1'b0;
    end else begin
      ffe_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    ffe_start <= group_start;
    ffe_tag   <= group_tag;
    ffe_z0    <= z_a;
    ffe_z1    <= z_b;
  end

endmodule
