// ===========================================================================
// framing.sv : sample port registers, block rules and counters
// ===========================================================================

module framing (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [15:0] smp_data,
  input  logic [5:0]  phase,

  input  logic        run,
  input  logic        taps_ready,
  input  logic        mode,

  output logic        beat_valid,
  output logic        beat_start,
  output logic [15:0] beat_data,
  output logic [5:0]  beat_phase,
  output logic [7:0]  beat_tag,

  output logic        block_open,
  output logic [15:0] cnt_opened,
  output logic [15:0] cnt_aborted,
  output logic [15:0] cnt_beats_dropped,
  output logic [15:0] cnt_starts_dropped
);

  logic        port_valid;
  logic        port_start;
  logic [15:0] port_data;
  logic [5:0]  port_phase;
  logic [6:0]  beat_index;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_start <= smp_start;
    port_data  <= smp_data;
    port_phase <= phase;
  end

  // ---------------------------------------------------------------------------
  // Block rules
  // ---------------------------------------------------------------------------

  logic start_beat;
  logic open_block;
  logic next_beat;
  logic last_beat;

  assign start_beat = port_valid & port_start;
  assign open_block = start_beat & run & taps_ready;
  assign next_beat  = port_valid & ~port_start & block_open;
  assign last_beat  = beat_index == (mode ? 7'd127 : 7'd63);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      block_open         <= 1'b0;
      beat_valid         <= 1'b0;
      beat_start         <= 1'b0;
      cnt_opened         <= 16'd0;
      cnt_aborted        <= 16'd0;
      cnt_beats_dropped  <= 16'd0;
      cnt_starts_dropped <= 16'd0;
    end else begin
      beat_valid <= open_block | next_beat;
      beat_start <= open_block;

      // A start always ends the open block
      if (start_beat && block_open) begin
        cnt_aborted <= cnt_aborted + 16'd1;
      end

      if (open_block) begin
        block_open <= 1'b1;
        cnt_opened <= cnt_opened + 16'd1;
      end else if (start_beat) begin
        block_open         <= 1'b0;
        cnt_starts_dropped <= cnt_starts_dropped + 16'd1;
      end else if (next_beat) begin
        if (last_beat) begin
          block_open <= 1'b0;
        end
      end else if (port_valid) begin
        cnt_beats_dropped <= cnt_beats_dropped + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat data, index and tag
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    beat_data  <= port_data;
    beat_phase <= port_phase;
    if (open_block) begin
      beat_index <= 7'd1;
      beat_tag   <= cnt_opened[7:0];
    end else if (next_beat) begin
      beat_index <= beat_index + 7'd1;
    end
  end

endmodule
