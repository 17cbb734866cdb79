// ===========================================================================
// fe_interp.sv : polyphase interpolating front end
// ===========================================================================

module fe_interp (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        mode,
  input  logic        test_en,

  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic [15:0] beat_data,
  input  logic [5:0]  beat_phase,
  input  logic [7:0]  beat_tag,

  input  logic        cfg_ce,
  input  logic        cfg_we,
  input  logic [6:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic [63:0] coef_rdata,

  output logic        fe_valid,
  output logic        fe_start,
  output logic [7:0]  fe_tag,
  output logic [7:0]  fe_y0,
  output logic [7:0]  fe_y1
);

  localparam int TAPS   = 6;
  localparam int SPAN   = TAPS + 1;
  localparam int TERM_W = 18;
  localparam int PART_W = 17 + $clog2(TAPS / 2 + 1);
  localparam int SUM_W  = 17 + $clog2(TAPS + 1);

  // -------------------------------------------------------------------------
  // Coefficient memory
  // -------------------------------------------------------------------------

  logic       mem_ce;
  logic       mem_we;
  logic [6:0] mem_addr;

  // A beat always takes the port. Configuration accesses come only while the
  // slice is idle, so no beat can arrive to conflict with them.
  assign mem_ce   = beat_valid | cfg_ce;
  assign mem_we   = ~beat_valid & cfg_we;
  assign mem_addr = beat_valid ? {mode, beat_phase} : cfg_addr;

  sram_128x64 u_coef_mem (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (cfg_wdata),
    .rdata (coef_rdata)
  );

  // -------------------------------------------------------------------------
  // Read stage
  // -------------------------------------------------------------------------

  logic        read_valid;
  logic        read_start;
  logic [7:0]  read_tag;
  logic [15:0] read_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_start <= beat_start;
    read_tag   <= beat_tag;
    read_data  <= beat_data;
  end

  // -------------------------------------------------------------------------
  // Coefficient register and sample delay line
  // -------------------------------------------------------------------------

  logic              operand_valid;
  logic              operand_start;
  logic [7:0]        operand_tag;
  logic signed [9:0] coef   [TAPS];
  logic signed [7:0] sample [SPAN];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_start <= read_start;
    operand_tag   <= read_tag;
  end

  // Coefficients 3 to 5 sit two bits up, clear of the AHB word boundary
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAPS / 2; i++) begin
      coef[i] <= coef_rdata[10*i +: 10];
    end
    for (int i = TAPS / 2; i < TAPS; i++) begin
      coef[i] <= coef_rdata[10*i+2 +: 10];
    end
  end

  // sample[j] holds x[2k+1-j] of the beat in the operand stage. The line runs
  // one cycle behind the beat so that it lines up with the coefficient
  // register without a second copy of the window.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      sample[0] <= read_data[15:8];
      sample[1] <= read_data[7:0];
      for (int j = 2; j < SPAN; j++) begin
        sample[j] <= read_start ? '0 : sample[j-2];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Multipliers
  // -------------------------------------------------------------------------

  // The even set computes y[2k] and is used only at 50G. At 10G its
  // registers are clock gated.
  logic even_clk;

  cg_icg u_even_gate (
    .clk     (clk),
    .en      (~mode),
    .test_en (test_en),
    .gclk    (even_clk)
  );

  logic signed [TERM_W-1:0] even_product [TAPS];
  logic signed [TERM_W-1:0] odd_product  [TAPS];

  for (genvar i = 0; i < TAPS; i++) begin : g_mul
    mul_8x10 u_even_mul (
      .sample  (sample[i+1]),
      .coef    (coef[i]),
      .product (even_product[i])
    );

    mul_8x10 u_odd_mul (
      .sample  (sample[i]),
      .coef    (coef[i]),
      .product (odd_product[i])
    );
  end

  logic                     term_valid;
  logic                     term_start;
  logic [7:0]               term_tag;
  logic signed [TERM_W-1:0] even_term [TAPS];
  logic signed [TERM_W-1:0] odd_term  [TAPS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_start <= operand_start;
    term_tag   <= operand_tag;
    for (int i = 0; i < TAPS; i++) begin
      odd_term[i] <= odd_product[i];
    end
  end

  always_ff @(posedge even_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      even_term[i] <= even_product[i];
    end
  end

  // -------------------------------------------------------------------------
  // Partial sums
  // -------------------------------------------------------------------------

  logic                     part_valid;
  logic                     part_start;
  logic [7:0]               part_tag;
  logic signed [PART_W-1:0] even_part [2];
  logic signed [PART_W-1:0] odd_part  [2];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_start  <= term_start;
    part_tag    <= term_tag;
    odd_part[0] <= odd_term[0] + odd_term[1] + odd_term[2];
    odd_part[1] <= odd_term[3] + odd_term[4] + odd_term[5];
  end

  always_ff @(posedge even_clk) begin
    even_part[0] <= even_term[0] + even_term[1] + even_term[2];
    even_part[1] <= even_term[3] + even_term[4] + even_term[5];
  end

  // -------------------------------------------------------------------------
  // Rounding and output
  // -------------------------------------------------------------------------

  logic signed [SUM_W-1:0] even_sum;
  logic signed [SUM_W-1:0] odd_sum;
  logic signed [7:0]       even_y;
  logic signed [7:0]       odd_y;

  assign even_sum = even_part[0] + even_part[1];
  assign odd_sum  = odd_part[0] + odd_part[1];

  round_sat #(.WIDTH(SUM_W)) u_even_round (
    .sum (even_sum),
    .y   (even_y)
  );

  round_sat #(.WIDTH(SUM_W)) u_odd_round (
    .sum (odd_sum),
    .y   (odd_y)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fe_valid <= 1'b0;
    end else begin
      fe_valid <= part_valid;
    end
  end

  // At 10G the single output y[k] comes from the odd set
  always_ff @(posedge clk) begin
    fe_start <= part_start;
    fe_tag   <= part_tag;
    fe_y0    <= mode ? odd_y : even_y;
  end

  always_ff @(posedge even_clk) begin
    fe_y1 <= odd_y;
  end

endmodule
