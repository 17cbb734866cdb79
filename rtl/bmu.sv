// ===========================================================================
// bmu.sv : branch metrics for the radix-4 trellis
// ===========================================================================

module bmu (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         mode,
  input  logic [127:0] levels,
  input  logic [3:0]   bm_shift,

  input  logic         ffe_valid,
  input  logic         ffe_start,
  input  logic [7:0]   ffe_tag,
  input  logic [7:0]   ffe_z0,
  input  logic [7:0]   ffe_z1,

  output logic         bm_valid,
  output logic         bm_first,
  output logic [5:0]   bm_step,
  output logic [7:0]   bm_tag,
  output logic [223:0] bm_flat
);

  localparam int LEVELS   = 16;
  localparam int BRANCHES = eq_pkg::BRANCHES;
  localparam int BM_W     = eq_pkg::BM_W;
  localparam int SQ_W     = 16;
  localparam int SUM_W    = SQ_W + 1;

  // -------------------------------------------------------------------------
  // Mode
  // -------------------------------------------------------------------------

  // The mode changes only while the slice is stopped, so a copy one cycle
  // behind CTRL serves the data path and keeps the core registers' fan-out
  // off the branch metric cycle
  logic data_mode;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      data_mode <= 1'b0;
    end else begin
      data_mode <= mode;
    end
  end

  // -------------------------------------------------------------------------
  // Step assembly
  // -------------------------------------------------------------------------

  // At 10G z[2j] waits in held_z for z[2j+1]. A start always opens a new
  // pair, so an aborted block cannot leave half a pair behind.
  logic       pair_second;
  logic       held_start;
  logic [7:0] held_z;
  logic [5:0] step_count;
  logic       step_in;
  logic       step_first;
  logic [5:0] step_index;

  assign step_in    = ffe_valid & (~data_mode | (pair_second & ~ffe_start));
  assign step_first = data_mode ? held_start : ffe_start;
  assign step_index = step_first ? 6'd0 : step_count;

  always_ff @(posedge clk) begin
    if (ffe_valid) begin
      pair_second <= ffe_start | ~pair_second;
      held_start  <= ffe_start;
      held_z      <= ffe_z0;
    end
    if (step_in) begin
      step_count <= step_index + 6'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Errors against the levels
  // -------------------------------------------------------------------------

  logic signed [7:0] z_early;
  logic signed [7:0] z_late;

  assign z_early = data_mode ? held_z : ffe_z0;
  assign z_late  = data_mode ? ffe_z0 : ffe_z1;

  // error_0[i] = z[2j] - L[i] and error_1[i] = z[2j+1] - L[i]
  logic              error_valid;
  logic              error_first;
  logic [5:0]        error_step;
  logic [7:0]        error_tag;
  logic signed [8:0] error_0 [LEVELS];
  logic signed [8:0] error_1 [LEVELS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= step_in;
    end
  end

  always_ff @(posedge clk) begin
    error_first <= step_first;
    error_step  <= step_index;
    error_tag   <= ffe_tag;
    for (int i = 0; i < LEVELS; i++) begin
      error_0[i] <= 9'(z_early) - 9'(signed'(levels[8*i +: 8]));
      error_1[i] <= 9'(z_late) - 9'(signed'(levels[8*i +: 8]));
    end
  end

  // -------------------------------------------------------------------------
  // Squared errors
  // -------------------------------------------------------------------------

  logic [SQ_W-1:0] square_0 [LEVELS];
  logic [SQ_W-1:0] square_1 [LEVELS];

  for (genvar i = 0; i < LEVELS; i++) begin : g_square
    squarer u_square_0 (
      .error  (error_0[i]),
      .square (square_0[i])
    );

    squarer u_square_1 (
      .error  (error_1[i]),
      .square (square_1[i])
    );
  end

  logic            sq_valid;
  logic            sq_first;
  logic [5:0]      sq_step;
  logic [7:0]      sq_tag;
  logic [SQ_W-1:0] sq_0 [LEVELS];
  logic [SQ_W-1:0] sq_1 [LEVELS];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sq_valid <= 1'b0;
    end else begin
      sq_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    sq_first <= error_first;
    sq_step  <= error_step;
    sq_tag   <= error_tag;
    for (int i = 0; i < LEVELS; i++) begin
      sq_0[i] <= square_0[i];
      sq_1[i] <= square_1[i];
    end
  end

  // -------------------------------------------------------------------------
  // Branch metrics
  // -------------------------------------------------------------------------

  // Bit masks for rounding and saturation, shared by all branches. They are
  // registered to keep the decode of bm_shift out of the adder stage, which
  // is safe because bm_shift changes only while the slice is idle.
  logic [SUM_W-1:0] round_mask;
  logic [SUM_W-1:0] over_mask;

  always_ff @(posedge clk) begin
    round_mask <= (bm_shift == 4'd0) ? '0 : SUM_W'(1) << (bm_shift - 4'd1);
    over_mask  <= {SUM_W{1'b1}} << ({1'b0, bm_shift} + 5'd7);
  end

  // Branch (s, u0, u1) at index 4s + 2u1 + u0 pairs level 8u0 + s for the
  // earlier symbol with level 8u1 + 4u0 + (s >> 1) for the later one.
  // Adding half an LSB before the shift equals adding bit S-1 of the sum
  // after it, which keeps the adder at two inputs.
  logic [BRANCHES*BM_W-1:0] metric;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int u1 = 0; u1 < 2; u1++) begin
        for (int u0 = 0; u0 < 2; u0++) begin
          logic [SUM_W-1:0] sum;
          logic [BM_W-1:0]  scaled;
          logic             round;
          logic             over;
          sum    = SUM_W'(sq_0[8*u0 + s]) + SUM_W'(sq_1[8*u1 + 4*u0 + s/2]);
          scaled = BM_W'(sum >> bm_shift);
          round  = |(sum & round_mask);
          over   = |(sum & over_mask) | (&scaled & round);
          metric[BM_W*(4*s + 2*u1 + u0) +: BM_W] = over ? '1 : scaled + BM_W'(round);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bm_valid <= 1'b0;
    end else begin
      bm_valid <= sq_valid;
    end
  end

  always_ff @(posedge clk) begin
    bm_first <= sq_first;
    bm_step  <= sq_step;
    bm_tag   <= sq_tag;
    bm_flat  <= metric;
  end

endmodule
