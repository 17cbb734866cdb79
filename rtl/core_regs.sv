// ===========================================================================
// core_regs.sv : core registers, memory access and reset flag
// ===========================================================================

module core_regs
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic         core_rst_n,

  input  logic         xfer_req,
  input  logic [11:2]  xfer_addr,
  input  logic         xfer_write,
  input  logic [31:0]  xfer_wdata,
  output logic         xfer_ack,
  output logic [31:0]  xfer_rdata,
  output logic         xfer_error,

  output logic         reset_flag,
  output logic         core_pending,
  input  logic         reset_flag_ack,
  input  logic         flag_armed,

  output logic         run,
  output logic         mode,
  output logic         profile,
  output logic [127:0] levels,
  output logic [3:0]   bm_shift,
  output logic [4:0]   payload,
  output logic         tap_load,
  output logic         busy,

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

  output logic         coef_ce,
  output logic         coef_we,
  output logic [6:0]   coef_addr,
  output logic [63:0]  coef_wdata,
  input  logic [63:0]  coef_rdata,

  output logic         tap_ce,
  output logic         tap_we,
  output logic [5:0]   tap_addr,
  output logic [20:0]  tap_wdata,
  input  logic [20:0]  tap_rdata
);

  // fe_interp and ffe each hold a beat for four stages whose valid bits are
  // not brought out. busy is held across that run so that it never drops
  // while a block drains. A longer unit pipeline needs a larger value here.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [1:0] {
    ENGINE_IDLE = 2'd0,
    ENGINE_READ = 2'd1,
    ENGINE_DATA = 2'd2
  } engine_t;

  engine_t     engine;
  logic        pending;
  logic        req_sync;
  logic        flag_ack_sync;
  logic        flag_armed_sync;

  logic [3:0]  shift_50g;
  logic [3:0]  shift_10g;
  logic [4:0]  payload_50g;
  logic [4:0]  payload_10g;
  logic [31:0] level_word [8];

  // ---------------------------------------------------------------------------
  // Synchronizers from the fabric
  // ---------------------------------------------------------------------------

  sync_2ff u_sync_req (
    .clk (clk),
    .d   (xfer_req),
    .q   (req_sync)
  );

  sync_2ff u_sync_flag_ack (
    .clk (clk),
    .d   (reset_flag_ack),
    .q   (flag_ack_sync)
  );

  sync_2ff u_sync_flag_armed (
    .clk (clk),
    .d   (flag_armed),
    .q   (flag_armed_sync)
  );

  // ---------------------------------------------------------------------------
  // Reset flag
  // ---------------------------------------------------------------------------

  // The flag keeps a strict four-phase order with its acknowledge. It rises
  // only while the acknowledge reads 0, so an acknowledge still high from an
  // earlier reset is never taken for this one. pending holds off requests
  // until the fabric has answered the flag and dropped its request.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= 1'b1;
    end else if (flag_armed_sync && reset_flag && flag_ack_sync && !req_sync) begin
      pending <= 1'b0;
    end
  end

  assign core_pending = pending;

  // A fabric reset clears the fabric's armed bit. The flag is then held low
  // until the fabric side has seen it low, and the handshake starts again.
  always_ff @(posedge clk) begin
    if (!flag_armed_sync) begin
      reset_flag <= 1'b0;
    end else if (core_rst_n && reset_flag && flag_ack_sync && !req_sync) begin
      reset_flag <= 1'b0;
    end else if ((!core_rst_n || pending) && !flag_ack_sync) begin
      reset_flag <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  logic hit_ctrl;
  logic hit_shift;
  logic hit_payload;
  logic hit_counter;
  logic hit_levels;
  logic hit_coef;
  logic hit_taps;
  logic ctrl_change;
  logic payload_range;
  logic refuse;
  logic accept;

  assign hit_ctrl    = xfer_addr == 10'h000;
  assign hit_shift   = xfer_addr == 10'h002;
  assign hit_payload = xfer_addr == 10'h003;
  assign hit_counter = (xfer_addr >= 10'h004) & (xfer_addr <= 10'h006);
  assign hit_levels  = xfer_addr[11:5] == 7'h08;
  assign hit_coef    = xfer_addr[11:10] == 2'b01;
  assign hit_taps    = xfer_addr[11:8] == 4'h8;

  assign ctrl_change   = (xfer_wdata[1] != mode) | (xfer_wdata[2] != profile);
  assign payload_range = (xfer_wdata[4:0] >= 5'd8) & (xfer_wdata[4:0] <= 5'd16)
                       & (xfer_wdata[12:8] >= 5'd8) & (xfer_wdata[12:8] <= 5'd16);

  always_comb begin
    if (hit_ctrl) begin
      refuse = xfer_write & busy & ctrl_change;
    end else if (hit_shift || hit_levels) begin
      refuse = xfer_write & busy;
    end else if (hit_payload) begin
      refuse = xfer_write & (busy | ~payload_range);
    end else if (hit_counter) begin
      refuse = xfer_write;
    end else if (hit_coef || hit_taps) begin
      refuse = busy;
    end else begin
      refuse = 1'b1;
    end
  end

  assign accept = ~pending & req_sync & ~xfer_ack & (engine == ENGINE_IDLE);

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    if (hit_levels) begin
      read_value = level_word[xfer_addr[4:2]];
    end else begin
      case (xfer_addr[4:2])
        3'd0: read_value = {29'd0, profile, mode, run};
        3'd2: read_value = {20'd0, shift_10g, 4'd0, shift_50g};
        3'd3: read_value = {19'd0, payload_10g, 3'd0, payload_50g};
        3'd4: read_value = {16'd0, cnt_opened};
        3'd5: read_value = {16'd0, cnt_aborted};
        3'd6: read_value = {cnt_starts_dropped, cnt_beats_dropped};
        default: read_value = 32'd0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access engine
  // ---------------------------------------------------------------------------

  logic [31:0] coef_half;
  logic [63:0] coef_merged;

  assign coef_half   = xfer_addr[2] ? coef_rdata[63:32] : coef_rdata[31:0];
  assign coef_merged = xfer_addr[2] ? {xfer_wdata, coef_rdata[31:0]}
                                    : {coef_rdata[63:32], xfer_wdata};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      engine   <= ENGINE_IDLE;
      xfer_ack <= 1'b0;
      coef_ce  <= 1'b0;
      coef_we  <= 1'b0;
      tap_ce   <= 1'b0;
      tap_we   <= 1'b0;
    end else begin
      coef_ce <= 1'b0;
      coef_we <= 1'b0;
      tap_ce  <= 1'b0;
      tap_we  <= 1'b0;
      if (xfer_ack && !req_sync) begin
        xfer_ack <= 1'b0;
      end
      case (engine)

        ENGINE_IDLE: begin
          if (accept) begin
            if (refuse || !(hit_coef || hit_taps)) begin
              xfer_ack <= 1'b1;
            end else if (hit_taps && xfer_write) begin
              tap_ce   <= 1'b1;
              tap_we   <= 1'b1;
              xfer_ack <= 1'b1;
            end else begin
              coef_ce <= hit_coef;
              tap_ce  <= hit_taps;
              engine  <= ENGINE_READ;
            end
          end
        end

        // Macro samples the read address
        ENGINE_READ: begin
          engine <= ENGINE_DATA;
        end

        // Read data valid for this cycle only
        ENGINE_DATA: begin
          engine   <= ENGINE_IDLE;
          xfer_ack <= 1'b1;
          if (hit_coef && xfer_write) begin
            coef_ce <= 1'b1;
            coef_we <= 1'b1;
          end
        end

        default: begin
          engine <= ENGINE_IDLE;
        end

      endcase
    end
  end

  // Held response and memory data, no reset
  always_ff @(posedge clk) begin
    if (accept) begin
      xfer_error <= refuse;
      xfer_rdata <= read_value;
      coef_addr  <= xfer_addr[9:3];
      tap_addr   <= xfer_addr[7:2];
      tap_wdata  <= xfer_wdata[20:0];
    end
    if (engine == ENGINE_DATA) begin
      coef_wdata <= coef_merged;
      if (hit_coef) begin
        xfer_rdata <= coef_half;
      end else begin
        xfer_rdata <= {11'd0, tap_rdata};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  logic write_ok;
  logic run_write;

  assign write_ok  = accept & xfer_write & ~refuse;
  assign run_write = write_ok & hit_ctrl & xfer_wdata[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run         <= 1'b0;
      mode        <= 1'b0;
      profile     <= 1'b0;
      tap_load    <= 1'b0;
      shift_50g   <= 4'd6;
      shift_10g   <= 4'd6;
      payload_50g <= 5'(P50_RESET);
      payload_10g <= 5'(P10_RESET);
    end else begin
      tap_load <= run_write & ~busy;
      if (write_ok && hit_ctrl) begin
        run     <= xfer_wdata[0];
        mode    <= xfer_wdata[1];
        profile <= xfer_wdata[2];
      end
      if (write_ok && hit_shift) begin
        shift_50g <= xfer_wdata[3:0];
        shift_10g <= xfer_wdata[11:8];
      end
      if (write_ok && hit_payload) begin
        payload_50g <= xfer_wdata[4:0];
        payload_10g <= xfer_wdata[12:8];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_level_word
    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        level_word[i] <= 32'd0;
      end else if (write_ok && hit_levels && xfer_addr[4:2] == 3'(i)) begin
        level_word[i] <= xfer_wdata;
      end
    end
  end

  // Current mode, registered in its selected form. These registers follow a
  // write one cycle later, which is safe because they change only while the
  // slice is stopped, and it takes the mode select off the data path cycles.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      levels   <= '0;
      bm_shift <= 4'd6;
      payload  <= 5'(P50_RESET);
    end else begin
      levels   <= mode ? {level_word[7], level_word[6], level_word[5], level_word[4]}
                       : {level_word[3], level_word[2], level_word[1], level_word[0]};
      bm_shift <= mode ? shift_10g : shift_50g;
      payload  <= mode ? payload_10g : payload_50g;
    end
  end

  // ---------------------------------------------------------------------------
  // Busy
  // ---------------------------------------------------------------------------

  logic [2:0] drain_count;
  logic [1:0] dec_delay;
  logic       stage_valid;
  logic       busy_next;

  assign stage_valid = beat_valid | fe_valid | ffe_valid | bm_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_count <= 3'd0;
      dec_delay   <= 2'd0;
    end else begin
      dec_delay <= {dec_delay[0], dec_valid};
      if (stage_valid) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 3'd0) begin
        drain_count <= drain_count - 3'd1;
      end
    end
  end

  // busy is 0 from the fourth cycle after the last decision beat. A write of
  // run = 1 raises busy together with its acknowledge, so that a STATUS read
  // issued after the write completes already shows it.
  assign busy_next = run | run_write | block_open | load_active | stage_valid
                   | acs_valid | tb_active | (drain_count != 3'd0) | dec_valid
                   | (|dec_delay);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

endmodule
