// ===========================================================================
// acs.sv : radix-4 add-compare-select, 8 states
// ===========================================================================

module acs
  import eq_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst_n,

  input  logic                     bm_valid,
  input  logic                     bm_first,
  input  logic [5:0]               bm_step,
  input  logic [7:0]               bm_tag,
  input  logic [BRANCHES*BM_W-1:0] bm_flat,

  output logic                     acs_valid,
  output logic [5:0]               acs_step,
  output logic [7:0]               acs_tag,
  output logic [2*STATES-1:0]      acs_dec,
  output logic [STATES*SM_W-1:0]   sm_flat
);

  logic [SM_W-1:0] metric      [STATES];
  logic [SM_W-1:0] metric_in   [STATES];
  logic [SM_W-1:0] candidate   [STATES][4];
  logic [3:0]      less        [STATES][4];
  logic [3:0]      win         [STATES];
  logic [SM_W-1:0] metric_next [STATES];
  logic [1:0]      decision    [STATES];

  // Metrics before the step, zero at the first step of a block
  for (genvar s = 0; s < STATES; s++) begin : g_metric_in
    assign metric_in[s] = bm_first ? '0 : metric[s];
  end

  for (genvar s = 0; s < STATES; s++) begin : g_state

    // Candidates from the four predecessors 4 (s mod 2) + j
    for (genvar j = 0; j < 4; j++) begin : g_candidate
      localparam int PREDECESSOR = 4 * (s % 2) + j;
      localparam int BRANCH      = 4 * PREDECESSOR + s / 2;

      add_prefix #(
        .WIDTH (SM_W)
      ) u_add (
        .a        (metric_in[PREDECESSOR]),
        .b        ({{(SM_W - BM_W){1'b0}}, bm_flat[BM_W*BRANCH +: BM_W]}),
        .carry_in (1'b0),
        .sum      (candidate[s][j])
      );
    end

    // Six pairwise comparisons, less[s][k][j] is candidate k below candidate j
    for (genvar k = 0; k < 4; k++) begin : g_compare_high
      for (genvar j = 0; j < 4; j++) begin : g_compare_low
        if (j < k) begin : g_pair
          modulo_less #(
            .WIDTH (SM_W)
          ) u_less (
            .a    (candidate[s][k]),
            .b    (candidate[s][j]),
            .less (less[s][k][j])
          );
        end
        else begin : g_unused
          assign less[s][k][j] = 1'b0;
        end
      end
    end

    // One-hot survivor, ties to the lowest j
    assign win[s][0] = ~less[s][1][0] & ~less[s][2][0] & ~less[s][3][0];
    assign win[s][1] =  less[s][1][0] & ~less[s][2][1] & ~less[s][3][1];
    assign win[s][2] =  less[s][2][0] &  less[s][2][1] & ~less[s][3][2];
    assign win[s][3] =  less[s][3][0] &  less[s][3][1] &  less[s][3][2];

    // Select
    assign metric_next[s] = ({SM_W{win[s][0]}} & candidate[s][0])
                          | ({SM_W{win[s][1]}} & candidate[s][1])
                          | ({SM_W{win[s][2]}} & candidate[s][2])
                          | ({SM_W{win[s][3]}} & candidate[s][3]);
    assign decision[s]    = {win[s][3] | win[s][2], win[s][3] | win[s][1]};

    assign sm_flat[SM_W*s +: SM_W] = metric[s];
  end

  // Metric and decision registers
  always_ff @(posedge clk) begin
    if (bm_valid) begin
      for (int s = 0; s < STATES; s++) begin
        metric[s]          <= metric_next[s];
        acs_dec[2*s +: 2]  <= decision[s];
      end
      acs_step <= bm_step;
      acs_tag  <= bm_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acs_valid <= 1'b0;
    end
    else begin
      acs_valid <= bm_valid;
    end
  end

endmodule
