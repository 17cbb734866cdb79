// ===========================================================================
// reset_sync.sv : core reset synchronizer
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic [1:0] release_pipe;
  logic [1:0] assert_pipe;

  // Asynchronous clear stage, kept out of scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pipe <= 2'b00;
    end else begin
      release_pipe <= {release_pipe[0], 1'b1};
    end
  end

  // Two plain flops make the assertion synchronous too. A pulse that cleared
  // the first stage between edges then reaches every memory control flop at
  // the same edge.
  always_ff @(posedge clk) begin
    assert_pipe <= {assert_pipe[0], release_pipe[1]};
  end

  assign core_rst_n = test_mode ? rst_n : assert_pipe[1];

endmodule
