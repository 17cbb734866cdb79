// ===========================================================================
// min_state.sv : state with the smallest final metric
// ===========================================================================

module min_state
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic [STATES*SM_W-1:0] sm_flat,
  output logic [2:0]             min_index
);

  logic [SM_W-1:0] pair_metric        [4];
  logic [3:0]      pair_less;
  logic [SM_W-1:0] pair_metric_q      [4];
  logic [3:0]      pair_pick_q;
  logic [SM_W-1:0] quad_metric        [2];
  logic [1:0]      quad_less;
  logic [1:0]      quad_index         [2];
  logic            final_less;

  // Stage 1: pairs of states
  // Every comparison keeps the lower state on a tie, so the tree returns the
  // lowest state among equal minima.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    modulo_less #(
      .WIDTH (SM_W)
    ) u_less (
      .a    (sm_flat[SM_W*(2*p+1) +: SM_W]),
      .b    (sm_flat[SM_W*(2*p) +: SM_W]),
      .less (pair_less[p])
    );

    assign pair_metric[p] = pair_less[p] ? sm_flat[SM_W*(2*p+1) +: SM_W] : sm_flat[SM_W*(2*p) +: SM_W];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_metric_q[p] <= pair_metric[p];
    end
    pair_pick_q <= pair_less;
  end

  // Stage 2: quads, then the final pick
  for (genvar q = 0; q < 2; q++) begin : g_quad
    modulo_less #(
      .WIDTH (SM_W)
    ) u_less (
      .a    (pair_metric_q[2*q+1]),
      .b    (pair_metric_q[2*q]),
      .less (quad_less[q])
    );

    assign quad_metric[q] = quad_less[q] ? pair_metric_q[2*q+1] : pair_metric_q[2*q];
    assign quad_index[q]  = quad_less[q] ? {1'b1, pair_pick_q[2*q+1]} : {1'b0, pair_pick_q[2*q]};
  end

  modulo_less #(
    .WIDTH (SM_W)
  ) u_final_less (
    .a    (quad_metric[1]),
    .b    (quad_metric[0]),
    .less (final_less)
  );

  always_ff @(posedge clk) begin
    min_index <= final_less ? {1'b1, quad_index[1]} : {1'b0, quad_index[0]};
  end

endmodule
