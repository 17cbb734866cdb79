// ===========================================================================
// ahb_slave.sv : AHB-Lite slave, STATUS and fabric handshake
// ===========================================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        xfer_req,
  output logic [11:2] xfer_addr,
  output logic        xfer_write,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error,

  input  logic        reset_flag,
  input  logic        core_pending,
  output logic        reset_flag_ack,
  output logic        flag_armed,

  input  logic        busy,
  input  logic        taps_ready
);

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    ERROR_FIRST = 2'd1,
    START       = 2'd2,
    WAIT_ACK    = 2'd3
  } state_t;

  state_t      state;
  logic [11:2] access_addr;
  logic        access_write;
  logic        status_write;
  logic        sticky_seen;
  logic [1:0]  arm_wait;

  logic        ack_sync;
  logic        flag_sync;
  logic        pending_sync;
  logic        core_held;
  logic        busy_sync;
  logic        taps_sync;

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------

  sync_2ff u_sync_ack (
    .clk (hclk),
    .d   (xfer_ack),
    .q   (ack_sync)
  );

  sync_2ff u_sync_flag (
    .clk (hclk),
    .d   (reset_flag),
    .q   (flag_sync)
  );

  sync_2ff u_sync_pending (
    .clk (hclk),
    .d   (core_pending),
    .q   (pending_sync)
  );

  // The core is held from its reset until its flag has been acknowledged.
  // After a fabric reset its flag stays low until this side has armed, so
  // the pending bit covers that gap.
  assign core_held = flag_sync | pending_sync;

  sync_2ff u_sync_busy (
    .clk (hclk),
    .d   (busy),
    .q   (busy_sync)
  );

  sync_2ff u_sync_taps (
    .clk (hclk),
    .d   (taps_ready),
    .q   (taps_sync)
  );

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------

  logic take;
  logic word_access;
  logic hit_status;
  logic hit_regs;
  logic hit_levels;
  logic hit_coef;
  logic hit_taps;
  logic mapped;

  assign take        = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign hit_status  = ahb_haddr[11:2] == 10'h001;
  assign hit_regs    = (ahb_haddr[11:5] == 7'h00) & (ahb_haddr[4:2] != 3'd7);
  assign hit_levels  = ahb_haddr[11:5] == 7'h08;
  assign hit_coef    = ahb_haddr[11:10] == 2'b01;
  assign hit_taps    = ahb_haddr[11:8] == 4'h8;
  assign mapped      = hit_regs | hit_levels | hit_coef | hit_taps;

  // ---------------------------------------------------------------------------
  // STATUS
  // ---------------------------------------------------------------------------

  logic        sticky_next;
  logic [31:0] status_value;

  // A write in its data phase is applied before a read that follows it
  assign sticky_next  = core_held | (sticky_seen & ~(status_write & ahb_hwdata[3]));
  assign status_value = {28'd0, sticky_next, core_held, taps_sync, busy_sync};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      sticky_seen <= 1'b0;
    end else begin
      sticky_seen <= sticky_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake to the core
  // ---------------------------------------------------------------------------

  logic handshake_idle;
  logic start;

  assign handshake_idle = ~xfer_req & ~ack_sync & ~reset_flag_ack & ~core_held;
  assign start          = hresetn & (state == START) & handshake_idle;

  // The request and the held access have no fabric reset. An access that the
  // core may already have begun finishes on the handshake with the values it
  // was issued with, and its answer is dropped. The request falls while the
  // core is held, which also gives it a value at power-up.
  always_ff @(posedge hclk) begin
    if (core_held) begin
      xfer_req <= 1'b0;
    end else if (ack_sync) begin
      xfer_req <= 1'b0;
    end else if (start) begin
      xfer_req <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      xfer_addr  <= access_addr;
      xfer_write <= access_write;
      xfer_wdata <= ahb_hwdata;
    end
  end

  // The acknowledge rises only once the flag has been seen low since the
  // fabric reset. A reset while the flag is high would otherwise let the
  // acknowledge rise a second time for a flag that it had already answered.
  // The flag synchronizer keeps samples from before the reset, and the core
  // takes up to two hclk cycles to lower its flag, so the flag is read from
  // the fourth edge after release.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      arm_wait   <= 2'd0;
      flag_armed <= 1'b0;
    end else begin
      if (arm_wait != 2'd3) begin
        arm_wait <= arm_wait + 2'd1;
      end
      if (arm_wait == 2'd3 && !flag_sync) begin
        flag_armed <= 1'b1;
      end
    end
  end

  // The flag is acknowledged a cycle after the request is low, so the core
  // sees the request fall before it sees the acknowledge rise.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reset_flag_ack <= 1'b0;
    end else begin
      reset_flag_ack <= flag_armed & flag_sync & ~xfer_req;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer state and response
  // ---------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (state == IDLE && take) begin
      access_addr  <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      status_write  <= 1'b0;
    end else begin
      case (state)

        IDLE: begin
          ahb_hresp    <= 1'b0;
          ahb_hrdata   <= 32'd0;
          status_write <= 1'b0;
          if (take) begin
            if (!word_access || !mapped) begin
              state         <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (hit_status) begin
              status_write <= ahb_hwrite;
              if (!ahb_hwrite) begin
                ahb_hrdata <= status_value;
              end
            end else if (core_held) begin
              state         <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else begin
              state         <= START;
              ahb_hreadyout <= 1'b0;
            end
          end
        end

        ERROR_FIRST: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

        START: begin
          if (core_held) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (handshake_idle) begin
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_held || (ack_sync && xfer_error)) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (ack_sync) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            if (!access_write) begin
              ahb_hrdata <= xfer_rdata;
            end
          end
        end

      endcase
    end
  end

endmodule
