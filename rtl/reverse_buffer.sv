// ===========================================================================
// reverse_buffer.sv : double-buffered payload reversal and decision output
// ===========================================================================

module reverse_buffer
  import eq_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,

  input  logic       fill_valid,
  input  logic [5:0] fill_index,
  input  logic [1:0] fill_bits,
  input  logic       fill_done,
  input  logic [7:0] fill_tag,

  output logic       dec_valid,
  output logic [1:0] dec_bits,
  output logic       dec_first,
  output logic       dec_last,
  output logic [7:0] dec_tag,
  output logic       active
);

  logic [2*PAYLOAD-1:0] entry [2];
  logic [7:0]           tag   [2];
  logic [1:0]           full;
  logic                 fill_half;
  logic                 drain_half;
  logic [5:0]           drain_index;
  logic                 draining;

  assign draining = full[drain_half];

  // Fill, step P + 47 first
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      for (int index = 0; index < PAYLOAD; index++) begin
        if (fill_valid && fill_half == 1'(half) && fill_index == 6'(index)) begin
          entry[half][2*index +: 2] <= fill_bits;
        end
      end
      if (fill_done && fill_half == 1'(half)) begin
        tag[half] <= fill_tag;
      end
    end
  end

  // Half state
  // A half is filled only after its previous block has drained, which the
  // fixed traceback schedule guarantees for blocks at least 64 steps apart.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      full        <= '0;
      fill_half   <= 1'b0;
      drain_half  <= 1'b0;
      drain_index <= '0;
    end
    else begin
      if (fill_done) begin
        full[fill_half] <= 1'b1;
        fill_half       <= ~fill_half;
      end
      if (draining) begin
        if (drain_index == 6'(PAYLOAD - 1)) begin
          full[drain_half] <= 1'b0;
          drain_half       <= ~drain_half;
          drain_index      <= '0;
        end
        else begin
          drain_index <= drain_index + 6'd1;
        end
      end
    end
  end

  // Decision output, step P first
  always_ff @(posedge clk) begin
    if (!core_rst_n || !draining) begin
      dec_valid <= 1'b0;
      dec_bits  <= '0;
      dec_first <= 1'b0;
      dec_last  <= 1'b0;
      dec_tag   <= '0;
    end
    else begin
      dec_valid <= 1'b1;
      dec_bits  <= entry[drain_half][2*drain_index +: 2];
      dec_first <= drain_index == '0;
      dec_last  <= drain_index == 6'(PAYLOAD - 1);
      dec_tag   <= tag[drain_half];
    end
  end

  assign active = full[0] | full[1] | dec_valid;

endmodule
