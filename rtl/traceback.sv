// ===========================================================================
// traceback.sv : survivor memories, traceback and decision output
// ===========================================================================

module traceback
  import eq_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  input  logic                   acs_valid,
  input  logic [5:0]             acs_step,
  input  logic [7:0]             acs_tag,
  input  logic [2*STATES-1:0]    acs_dec,
  input  logic [STATES*SM_W-1:0] sm_flat,
  input  logic [4:0]             payload,
  input  logic                   mode,

  output logic                   dec_valid,
  output logic [1:0]             dec_bits,
  output logic                   dec_first,
  output logic                   dec_last,
  output logic [7:0]             dec_tag,
  output logic                   active
);

  // Reads start P - 6 cycles after step 63, so the read of step P, and
  // with it the first decision beat, falls at the same cycle for every P.
  localparam logic [6:0] READ_LEAD = 7'd56;

  logic        block_done;
  logic        write_en;
  logic        write_bank;
  logic        read_run;
  logic        read_issue;
  logic        read_bank;
  logic [6:0]  read_step;
  logic        start_d1;
  logic        start_d2;
  logic [2:0]  min_index;
  logic [7:0]  trace_tag;
  logic        data_valid;
  logic [5:0]  data_step;
  logic [5:0]  data_offset;
  logic [2:0]  trace_state;
  logic [15:0] survivor;
  logic [1:0]  trace_decision;
  logic        fill_valid;
  logic        fill_done;
  logic        buffer_active;

  logic        mem_ce    [2];
  logic        mem_we    [2];
  logic [5:0]  mem_addr  [2];
  logic [20:0] mem_rdata [2];

  // Survivor writes, steps P to 63
  assign block_done = acs_valid & (acs_step == 6'd63);
  assign write_en   = acs_valid & (acs_step >= {1'b0, payload});

  // Write bank, kept by an aborted block
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_bank <= 1'b0;
    end
    else if (block_done) begin
      write_bank <= ~write_bank;
    end
  end

  // Smallest final metric
  min_state u_min_state (
    .clk       (clk),
    .sm_flat   (sm_flat),
    .min_index (min_index)
  );

  // Read sequence
  // Blocks complete at least 64 cycles apart, and a traceback ends 58 cycles
  // after its step 63, so one sequence runs at a time.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_run   <= 1'b0;
      read_bank  <= 1'b0;
      read_step  <= '0;
      start_d1   <= 1'b0;
      start_d2   <= 1'b0;
      data_valid <= 1'b0;
    end
    else begin
      if (block_done) begin
        read_run  <= 1'b1;
        read_bank <= write_bank;
        read_step <= {2'b00, payload} + READ_LEAD;
      end
      else if (read_run) begin
        read_step <= read_step - 7'd1;
        if (read_step == {2'b00, payload}) begin
          read_run <= 1'b0;
        end
      end
      start_d1   <= block_done;
      start_d2   <= start_d1;
      data_valid <= read_issue;
    end
  end

  assign read_issue = read_run & ~read_step[6];

  always_ff @(posedge clk) begin
    if (block_done) begin
      trace_tag <= acs_tag;
    end
    data_step <= read_step[5:0];
  end

  // Survivor memories
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign mem_we[b]   = write_en & (write_bank == 1'(b));
    assign mem_ce[b]   = mem_we[b] | (read_issue & (read_bank == 1'(b)));
    assign mem_addr[b] = mem_we[b] ? acs_step : read_step[5:0];
  end

  sram_64x21 u_surv_mem0 (
    .clk   (clk),
    .ce    (mem_ce[0]),
    .we    (mem_we[0]),
    .addr  (mem_addr[0]),
    .wdata ({5'b0, acs_dec}),
    .rdata (mem_rdata[0])
  );

  sram_64x21 u_surv_mem1 (
    .clk   (clk),
    .ce    (mem_ce[1]),
    .we    (mem_we[1]),
    .addr  (mem_addr[1]),
    .wdata ({5'b0, acs_dec}),
    .rdata (mem_rdata[1])
  );

  // Trace one step back
  assign survivor       = read_bank ? mem_rdata[1][15:0] : mem_rdata[0][15:0];
  assign trace_decision = survivor[2*trace_state +: 2];

  always_ff @(posedge clk) begin
    if (start_d2) begin
      trace_state <= min_index;
    end
    else if (data_valid) begin
      trace_state <= {trace_state[0], trace_decision};
    end
  end

  // Payload steps into the reversal buffer
  assign data_offset = data_step - {1'b0, payload};
  assign fill_valid  = data_valid & (data_offset < 6'(PAYLOAD));
  assign fill_done   = data_valid & (data_offset == '0);

  reverse_buffer u_reverse_buffer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .fill_valid (fill_valid),
    .fill_index (data_offset),
    .fill_bits  (trace_state[2:1]),
    .fill_done  (fill_done),
    .fill_tag   (trace_tag),
    .dec_valid  (dec_valid),
    .dec_bits   (dec_bits),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_tag    (dec_tag),
    .active     (buffer_active)
  );

  assign active = block_done | read_run | data_valid | buffer_active;

endmodule
