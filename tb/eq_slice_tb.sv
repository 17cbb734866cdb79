// ===========================================================================
// eq_slice_tb.sv : self-checking top-level testbench of eq_slice
// ===========================================================================

`timescale 1ns / 1ps

module eq_slice_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          SCRIPT_DEPTH = 1 << 17;
  localparam int          EXPECT_DEPTH = 1 << 15;
  localparam logic [31:0] EXPECT_END   = 32'h8000_0000;
  localparam logic [63:0] SCRIPT_FILL  = 64'hE5E5_E5E5_E5E5_E5E5;

  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] BM_SHIFT = 12'h008;
  localparam logic [11:0] PAYLOAD  = 12'h00C;
  localparam logic [11:0] OPENED   = 12'h010;
  localparam logic [11:0] ABORTED  = 12'h014;
  localparam logic [11:0] DROPPED  = 12'h018;
  localparam logic [11:0] LEVELS   = 12'h100;
  localparam logic [11:0] FE_COEF  = 12'h400;
  localparam logic [11:0] FFE_TAPS = 12'h800;

  localparam logic [31:0] BM_SHIFT_RESET = 32'h0000_0606;
  localparam logic [31:0] PAYLOAD_RESET  = 32'h0000_0808;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;

  // Inputs change this long after a clock edge, as if from a flop, so that
  // no flop of the design can see them on the edge itself
  localparam real RELEASE_DELAY = 0.25;

  localparam int AHB_TIMEOUT  = 1000;
  localparam int FAIL_LIMIT   = 60;
  localparam int REPORT_LIMIT = 20;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  real clk_period  = 1.25;
  real hclk_period = 4.0;
  real hclk_offset = 0.9;

  longint clk_cycle       = 0;
  longint hclk_cycle      = 0;
  logic   hresetn_at_edge = 1'b0;
  int     fabric_resets   = 0;
  longint fabric_release  = 0;

  always @(posedge clk) begin
    clk_cycle++;
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    hresetn_at_edge = hresetn;
    if (hresetn !== 1'b1) begin
      abandoned      = 1'b0;
      fabric_release = hclk_cycle;
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        smp_valid  = 1'b0;
  logic        smp_start  = 1'b0;
  logic [15:0] smp_data   = '0;
  logic [5:0]  phase      = '0;

  logic        dec_valid;
  logic [1:0]  dec_bits;
  logic        dec_first;
  logic        dec_last;
  logic [7:0]  dec_tag;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  logic        hready_hold = 1'b0;

  // Single slave, so HREADY is the slave's own HREADYOUT
  assign ahb_hready = ahb_hreadyout & ~hready_hold;

  eq_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_start     (smp_start),
    .smp_data      (smp_data),
    .phase         (phase),
    .dec_valid     (dec_valid),
    .dec_bits      (dec_bits),
    .dec_first     (dec_first),
    .dec_last      (dec_last),
    .dec_tag       (dec_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Failures and the end of a run
  // ===========================================================================

  int fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", fail_count);
    end
    $finish;
  endtask

  always @(fail_count) begin
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL too many failures, run stopped");
      finish_run();
    end
  end

  // ===========================================================================
  // Register shadows
  // ===========================================================================

  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_bm_shift;
  logic [31:0] shadow_payload;
  logic [31:0] shadow_levels [8];
  logic [31:0] shadow_coef   [256];
  bit          known_coef    [256];
  logic [31:0] shadow_taps   [64];
  bit          known_taps    [64];

  // Set while STATUS has shown busy = 0 and run has not been set since
  bit quiet = 1'b0;

  function automatic logic [31:0] field_mask(logic [11:0] address);
    if (address == CTRL)          return 32'h0000_0007;
    if (address == BM_SHIFT)      return 32'h0000_0F0F;
    if (address == PAYLOAD)       return 32'h0000_1F1F;
    if (address >= FFE_TAPS)      return 32'h001F_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void shadow_core_reset();
    shadow_ctrl     = '0;
    shadow_bm_shift = BM_SHIFT_RESET;
    shadow_payload  = PAYLOAD_RESET;
    foreach (shadow_levels[i]) shadow_levels[i] = '0;
    frame_reset();
  endfunction

  function automatic logic [31:0] shadow_value(logic [11:0] address);
    if (address == CTRL)                            return shadow_ctrl;
    if (address == BM_SHIFT)                        return shadow_bm_shift;
    if (address == PAYLOAD)                         return shadow_payload;
    if (address >= LEVELS && address < 12'h120)     return shadow_levels[3'((address - LEVELS) >> 2)];
    if (address >= FE_COEF && address < FFE_TAPS)   return shadow_coef[8'((address - FE_COEF) >> 2)];
    if (address >= FFE_TAPS && address < 12'h900)   return shadow_taps[6'((address - FFE_TAPS) >> 2)];
    return '0;
  endfunction

  // Every write that gets OKAY lands here, whoever issued it
  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    value = data & field_mask(address);
    if (address == CTRL) begin
      if (value[0] && !shadow_ctrl[0] && !frame_open) begin
        load_end = clk_cycle + 16;
      end
      if (value[0]) begin
        quiet = 1'b0;
      end
      shadow_ctrl = value;
    end else if (address == BM_SHIFT) begin
      shadow_bm_shift = value;
    end else if (address == PAYLOAD) begin
      shadow_payload = value;
    end else if (address >= LEVELS && address < 12'h120) begin
      shadow_levels[3'((address - LEVELS) >> 2)] = value;
    end else if (address >= FE_COEF && address < FFE_TAPS) begin
      shadow_coef[8'((address - FE_COEF) >> 2)] = value;
      known_coef[8'((address - FE_COEF) >> 2)]  = 1'b1;
    end else if (address >= FFE_TAPS && address < 12'h900) begin
      shadow_taps[6'((address - FFE_TAPS) >> 2)] = value;
      known_taps[6'((address - FFE_TAPS) >> 2)]  = 1'b1;
    end
  endfunction

  // STATUS.busy lags the core and reads 0 for a few cycles after a fabric reset
  function automatic void status_seen(logic [31:0] value);
    if (value[31:4] != '0) begin
      fail($sformatf("STATUS reads %08h, bits 31:4 must be 0", value));
    end
    if (!value[0] && !shadow_ctrl[0] && hclk_cycle > fabric_release + 5) begin
      quiet = 1'b1;
    end
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          poll;
    logic [31:0] mask;
    logic [31:0] value;
    int          resp;
    logic [31:0] rdata;
    int          want;
    bit          compare;
    logic [31:0] expected;
    string       what;
    realtime     taken;
    realtime     answered;
  } ahb_op_t;

  ahb_op_t ops [$];

  // Bus owner: 0 free, 1 main thread, 2 background traffic
  int     bus_owner = 0;
  longint data_phase_cycle = -1;
  bit     abandoned = 1'b0;
  int     ahb_wait_cycles;

  function automatic ahb_op_t op_read(logic [11:0] address);
    ahb_op_t o;
    o.write    = 1'b0;
    o.address  = address;
    o.wdata    = '0;
    o.size     = 3'd2;
    o.trans    = 2'b10;
    o.poll     = 1'b0;
    o.mask     = '0;
    o.value    = '0;
    o.resp     = ABORT;
    o.rdata    = '0;
    o.want     = -1;
    o.compare  = 1'b0;
    o.expected = '0;
    o.what     = "";
    o.taken    = 0.0;
    o.answered = 0.0;
    return o;
  endfunction

  function automatic ahb_op_t op_write(logic [11:0] address, logic [31:0] data);
    ahb_op_t o;
    o       = op_read(address);
    o.write = 1'b1;
    o.wdata = data;
    return o;
  endfunction

  function automatic ahb_op_t op_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    ahb_op_t o;
    o       = op_read(address);
    o.poll  = 1'b1;
    o.mask  = mask;
    o.value = value;
    return o;
  endfunction

  task automatic bus_take(int owner);
    while (bus_owner != 0) begin
      @(bus_owner);
    end
    bus_owner = owner;
  endtask

  task automatic bus_give();
    bus_owner = 0;
  endtask

  // No transfer wanted: IDLE or BUSY with random select, address and control
  function automatic void ahb_drive_idle();
    ahb_hsel   = 1'($urandom);
    ahb_haddr  = 12'($urandom);
    ahb_htrans = {1'b0, hresetn === 1'b1 && $urandom_range(0, 1) != 0};
    ahb_hwrite = 1'($urandom);
    ahb_hsize  = 3'($urandom);
  endfunction

  function automatic void ahb_drive_address(ahb_op_t o);
    ahb_hsel   = 1'b1;
    ahb_haddr  = o.address;
    ahb_htrans = o.trans;
    ahb_hwrite = o.write;
    ahb_hsize  = o.size;
  endfunction

  function automatic void ahb_completed(ahb_op_t o);
    if (o.resp != OKAY) begin
      return;
    end
    if (o.write && o.size == 3'd2) begin
      shadow_write(o.address, o.wdata);
    end else if (!o.write && o.address == STATUS) begin
      status_seen(o.rdata);
    end
  endfunction

  // Runs the queue ops back to back, pipelined as AHB allows. A poll entry is
  // issued again in the cycle that its data arrives until the data matches,
  // and the next entry then takes the address phase of that same cycle.
  // Returns at the falling edge of the last data phase, or at the first
  // falling edge that sees a fabric reset.
  task automatic ahb_execute(longint poll_limit = 100000);
    master_busy = 1'b1;
    ahb_execute_ops(poll_limit);
    master_busy = 1'b0;
    master_end  = hclk_cycle;
  endtask

  task automatic ahb_execute_ops(longint poll_limit);
    int     issue      = 0;
    int     ap         = -1;
    int     dp         = -1;
    bit     blocked    = 1'b0;
    bit     ready_now  = 1'b0;
    bit     err_first  = 1'b0;
    bit     done_now;
    longint polls      = 0;
    int     resets     = fabric_resets;

    foreach (ops[i]) begin
      ops[i].resp  = ABORT;
      ops[i].rdata = '0;
    end
    ahb_wait_cycles = 0;
    @(negedge hclk);

    forever begin
      // fabric reset ends the master's transfers too
      if (fabric_resets != resets || hresetn !== 1'b1) begin
        ahb_drive_idle();
        ahb_hwdata = $urandom;
        if (hresetn !== 1'b1 && hresetn_at_edge === 1'b1) begin
          abandoned = 1'b1;
        end
        return;
      end

      // data phase of this cycle
      done_now = 1'b0;
      if (dp >= 0) begin
        data_phase_cycle = hclk_cycle;
        if (err_first) begin
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
            fail($sformatf("AHB %03h: second ERROR cycle has hreadyout %b hresp %b",
                           ops[dp].address, ahb_hreadyout, ahb_hresp));
          end
          ops[dp].resp = ERROR;
          done_now     = 1'b1;
        end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
          ops[dp].resp  = OKAY;
          ops[dp].rdata = ahb_hrdata;
          done_now      = 1'b1;
          if (!ops[dp].write && $isunknown(ahb_hrdata) && ops[dp].address < FE_COEF) begin
            fail($sformatf("AHB read %03h: hrdata is unknown", ops[dp].address));
          end
          ahb_completed(ops[dp]);
        end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
          err_first = 1'b1;
        end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
          fail($sformatf("AHB %03h: ERROR without its first cycle", ops[dp].address));
          ops[dp].resp = ERROR;
          done_now     = 1'b1;
        end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
          ahb_wait_cycles++;
        end else begin
          fail($sformatf("AHB %03h: hreadyout %b hresp %b", ops[dp].address, ahb_hreadyout, ahb_hresp));
          ahb_wait_cycles++;
        end
      end else if (ap >= 0 && ahb_hready !== 1'b1) begin
        ahb_wait_cycles++;
      end
      if (done_now) begin
        ops[dp].answered = $realtime;
      end
      if (ahb_wait_cycles > AHB_TIMEOUT) begin
        fail($sformatf("AHB %03h: no response in %0d hclk cycles, bus hung",
                       ops[dp >= 0 ? dp : ap].address, AHB_TIMEOUT));
        finish_run();
      end

      // write data holds for its data phase, anything goes otherwise
      if (dp < 0 || !ops[dp].write) begin
        ahb_hwdata = $urandom;
      end

      // address phase for the end of this cycle
      if (ap < 0) begin
        if (dp >= 0 && ops[dp].poll && blocked && done_now) begin
          if (ops[dp].resp == OKAY && (ops[dp].rdata & ops[dp].mask) == ops[dp].value) begin
            blocked = 1'b0;
          end else if (ops[dp].resp == OKAY && polls < poll_limit) begin
            polls++;
            ap = dp;
          end else begin
            if (ops[dp].resp == OKAY) begin
              fail($sformatf("AHB poll of %03h: %08h & %08h never reached %08h",
                             ops[dp].address, ops[dp].rdata, ops[dp].mask, ops[dp].value));
            end else begin
              fail($sformatf("AHB poll of %03h: ERROR", ops[dp].address));
            end
            ops[dp].resp = ERROR;
            ahb_drive_idle();
            return;
          end
        end
        if (ap < 0 && !blocked && issue < ops.size()) begin
          ap = issue++;
          if (ops[ap].poll) begin
            blocked = 1'b1;
          end
        end
        if (ap >= 0) begin
          ahb_drive_address(ops[ap]);
        end else begin
          ahb_drive_idle();
        end
      end
      ready_now = (ahb_hready === 1'b1);

      if (issue >= ops.size() && ap < 0 && !blocked && (dp < 0 || done_now)) begin
        return;
      end

      @(negedge hclk);
      if (ready_now) begin
        dp              = ap;
        ap              = -1;
        if (dp >= 0) begin
          ops[dp].taken = $realtime - hclk_period / 2.0;
        end
        err_first       = 1'b0;
        ahb_wait_cycles = 0;
        if (dp >= 0 && ops[dp].write) begin
          ahb_hwdata = ops[dp].wdata;
        end else begin
          ahb_hwdata = $urandom;
        end
        if (dp < 0) begin
          ahb_drive_idle();
        end
      end else if (done_now) begin
        dp = -1;
      end
    end
  endtask

  // Between accesses the bus carries random address, control and data with
  // IDLE or BUSY, changing every cycle. The cycle in which the master returns
  // is left alone, because a write's data phase may still be running.
  bit     master_busy = 1'b0;
  longint master_end  = -1;

  always @(negedge hclk) begin
    #(0.05);
    if (!master_busy && hclk_cycle != master_end) begin
      ahb_drive_idle();
      ahb_hwdata = $urandom;
    end
  end

  // A master in reset drives IDLE
  always @(negedge hresetn) begin
    ahb_htrans = 2'b00;
  end

  // Checked batch: each op with want >= 0 must get that response, and a
  // compared read must return its expected value
  task automatic ahb_checked(string what = "");
    ahb_execute();
    foreach (ops[i]) begin
      if (ops[i].want >= 0 && ops[i].resp != ops[i].want) begin
        fail($sformatf("%s%s%s %03h%s: %s, expected %s", what, ops[i].what, access_name(ops[i].write),
                       ops[i].address, ops[i].write ? $sformatf(" = %08h", ops[i].wdata) : "",
                       resp_name(ops[i].resp), resp_name(ops[i].want)));
      end else if (ops[i].compare && ops[i].resp == OKAY && ops[i].rdata !== ops[i].expected) begin
        fail($sformatf("%s%sread %03h: %08h, expected %08h", what, ops[i].what, ops[i].address,
                       ops[i].rdata, ops[i].expected));
      end
    end
  endtask

  function automatic ahb_op_t op_check(logic [11:0] address, logic [31:0] value);
    ahb_op_t o;
    o          = op_read(address);
    o.want     = OKAY;
    o.compare  = 1'b1;
    o.expected = value;
    return o;
  endfunction

  function automatic ahb_op_t op_store(logic [11:0] address, logic [31:0] data, int want = OKAY);
    ahb_op_t o;
    o      = op_write(address, data);
    o.want = want;
    return o;
  endfunction

  // Single accesses
  task automatic ahb_single(ahb_op_t o, output int resp, output logic [31:0] rdata);
    ops.delete();
    ops.push_back(o);
    ahb_execute();
    resp  = ops[0].resp;
    rdata = ops[0].rdata;
  endtask

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string resp_name(int resp);
    if (resp == OKAY)  return "OKAY";
    if (resp == ERROR) return "ERROR";
    return "no response";
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int expect_resp = OKAY);
    int          resp;
    logic [31:0] rdata;
    ahb_single(op_write(address, data), resp, rdata);
    if (resp != expect_resp) begin
      fail($sformatf("write %03h = %08h: %s, expected %s", address, data,
                     resp_name(resp), resp_name(expect_resp)));
    end
  endtask

  task automatic reg_read(logic [11:0] address, output int resp, output logic [31:0] rdata);
    ahb_single(op_read(address), resp, rdata);
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] value, string what = "");
    int          resp;
    logic [31:0] rdata;
    ahb_single(op_read(address), resp, rdata);
    if (resp != OKAY) begin
      fail($sformatf("%sread %03h: %s, expected OKAY", what, address, resp_name(resp)));
    end else if (rdata !== value) begin
      fail($sformatf("%sread %03h: %08h, expected %08h", what, address, rdata, value));
    end
  endtask

  task automatic reg_expect_error(logic [11:0] address, bit write, logic [31:0] data = '0);
    int          resp;
    logic [31:0] rdata;
    ahb_single(write ? op_write(address, data) : op_read(address), resp, rdata);
    if (resp != ERROR) begin
      fail($sformatf("%s %03h: %s, expected ERROR", access_name(write), address, resp_name(resp)));
    end
  endtask

  // Polls STATUS until (STATUS & mask) == value
  task automatic status_poll(logic [31:0] mask, logic [31:0] value, longint limit, output logic [31:0] last);
    ops.delete();
    ops.push_back(op_poll(STATUS, mask, value));
    ahb_execute(limit);
    last = ops[0].rdata;
  endtask

  // ===========================================================================
  // AHB monitor
  // ===========================================================================

  // Looks at each hclk cycle after the master has moved at the falling edge
  bit ahb_check_on = 1'b0;
  bit ahb_trace    = 1'b0;
  bit verbose      = 1'b0;

  always @(negedge hclk) begin
    #(0.2);
    if (ahb_trace) begin
      $display("TRACE %0.1f ns hclk %0d: hresetn %b sel %b trans %b write %b addr %03h size %0d wdata %08h | hready %b hreadyout %b hresp %b hrdata %08h | data phase %b",
               $realtime, hclk_cycle, hresetn, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hsize,
               ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, data_phase_cycle == hclk_cycle);
    end
    if (ahb_check_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("AHB: hreadyout %b hresp %b unknown", ahb_hreadyout, ahb_hresp));
      end else if (hresetn_at_edge !== 1'b1) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB: in fabric reset hreadyout %b hresp %b, expected 1 0",
                         ahb_hreadyout, ahb_hresp));
        end
      end else if (!abandoned && data_phase_cycle != hclk_cycle) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("AHB: idle cycle with hreadyout %b hresp %b, expected 1 0",
                         ahb_hreadyout, ahb_hresp));
        end
        if (ahb_hrdata !== '0) begin
          fail($sformatf("AHB: idle cycle with hrdata %08h, expected 0", ahb_hrdata));
        end
      end
    end
  end

  // ===========================================================================
  // Sample port
  // ===========================================================================

  bit port_idle = 1'b1;

  // Gap cycles carry random start, phase and data, which must be ignored
  always @(posedge clk) begin
    #(clk_period / 4.0);
    if (port_idle) begin
      smp_valid = 1'b0;
      smp_start = 1'($urandom);
      smp_data  = 16'($urandom);
      phase     = 6'($urandom);
    end
  end

  task automatic drive_beat(bit valid, bit start, logic [5:0] beat_phase, logic [15:0] data);
    port_idle = 1'b0;
    smp_valid = valid;
    smp_start = start;
    phase     = beat_phase;
    smp_data  = data;
    frame_beat(valid, start);
  endtask

  task automatic drive_gap();
    port_idle = 1'b1;
    smp_valid = 1'b0;
  endtask

  // ===========================================================================
  // Block timing
  // ===========================================================================

  // A reduced copy of the framing rules, used only to time each block from
  // its last beat to its first decision. A start inside a possible tap load
  // leaves the tags uncertain, so timing is then left until the next reset.
  bit         frame_open;
  bit         frame_sure;
  int         frame_count;
  int         frame_length;
  int         frame_key;
  logic [7:0] frame_tag;
  int         frame_opened;
  longint     load_end;
  longint     close_cycle [256];
  int         close_key   [256];
  longint     latency     [64];
  int         latency_blocks;

  function automatic void frame_reset();
    frame_open     = 1'b0;
    frame_sure     = 1'b1;
    frame_count    = 0;
    frame_opened   = 0;
    load_end = 0;
    foreach (close_key[i]) close_key[i] = -1;
  endfunction

  function automatic void frame_beat(bit valid, bit start);
    longint cycle;
    bit     mode;
    cycle = clk_cycle + 1;
    if (!valid) begin
      return;
    end
    if (start) begin
      frame_open = 1'b0;
      if (shadow_ctrl[0] && cycle <= load_end) begin
        frame_sure = 1'b0;
      end else if (shadow_ctrl[0]) begin
        mode        = shadow_ctrl[1];
        frame_open   = 1'b1;
        frame_count  = 0;
        frame_tag    = 8'(frame_opened);
        frame_length = mode ? 128 : 64;
        frame_key    = 32 * int'(mode) + int'(mode ? 32'(shadow_payload[12:8]) : 32'(shadow_payload[4:0]));
        frame_opened++;
      end
    end
    if (frame_open) begin
      frame_count++;
      if (frame_count == frame_length) begin
        frame_open = 1'b0;
        if (frame_sure) begin
          close_cycle[frame_tag] = cycle;
          close_key[frame_tag]   = frame_key;
        end
      end
    end
  endfunction

  function automatic void frame_decision(logic [7:0] tag);
    longint cycles;
    int     key;
    if (close_key[tag] < 0) begin
      return;
    end
    key    = close_key[tag];
    cycles = clk_cycle - close_cycle[tag];
    close_key[tag] = -1;
    latency_blocks++;
    if (latency[key] < 0) begin
      latency[key] = cycles;
      note($sformatf("latency from last beat to first decision: %0d clk cycles (mode %0d, P %0d)",
                     cycles, key / 32, key % 32));
    end else if (latency[key] != cycles) begin
      fail($sformatf("block tag %0d: first decision %0d clk cycles after its last beat, other blocks %0d",
                     tag, cycles, latency[key]));
    end
  endfunction

  // ===========================================================================
  // Decision monitor
  // ===========================================================================

  logic [31:0] expect_mem [EXPECT_DEPTH];
  bit          expect_on      = 1'b0;
  bit          free_decisions = 1'b0;
  int          expect_index   = 0;
  int          mismatches     = 0;
  bit          dec_check_on   = 1'b0;
  bit          dec_in_block   = 1'b0;
  bit          dec_cut        = 1'b0;
  int          dec_beat       = 0;
  logic [7:0]  dec_block_tag;
  int          block_count    = 0;
  int          beat_count     = 0;
  longint      first_block_cycle;
  longint      last_block_cycle;
  realtime     last_beat_time = 0.0;
  logic [7:0]  last_block_tag;

  // Core reset windows, counted in clk edges. In test mode rst_n is a
  // synchronous reset, so only a rising edge that sees it low counts.
  int since_fall = 1000;
  int since_rise = 1000;
  bit reset_edge = 1'b0;

  always @(negedge rst_n) begin
    if (test_mode !== 1'b1) begin
      since_fall = 0;
      dec_cut    = 1'b1;
    end
  end

  always @(posedge rst_n) begin
    if (test_mode !== 1'b1) begin
      since_rise = 0;
    end
  end

  always @(posedge clk) begin
    reset_edge = (test_mode === 1'b1 && rst_n !== 1'b1);
    if (reset_edge) begin
      since_rise = 0;
      dec_cut    = 1'b1;
    end
    if (since_fall < 1000) begin
      since_fall++;
    end
    if (rst_n === 1'b1 && since_rise < 1000) begin
      since_rise++;
    end
    if (dec_cut && rst_n === 1'b1 && since_rise >= 8) begin
      dec_cut      = 1'b0;
      dec_in_block = 1'b0;
    end
  end

  function automatic string beat_text(logic [31:0] word);
    if (word == EXPECT_END) begin
      return "end of list";
    end
    return $sformatf("bits %0d first %0d last %0d tag %0d", word[1:0], word[2], word[3], word[15:8]);
  endfunction

  task automatic decision_beat();
    logic [31:0] seen;
    logic [31:0] wanted;
    seen = {16'h0, dec_tag, 4'h0, dec_last, dec_first, dec_bits};

    // framing of the block
    if (!dec_cut) begin
      if (dec_first) begin
        if (dec_in_block) begin
          fail($sformatf("dec_first inside the block of tag %0d at beat %0d", dec_block_tag, dec_beat));
        end
        dec_in_block  = 1'b1;
        dec_beat      = 0;
        dec_block_tag = dec_tag;
      end else if (!dec_in_block) begin
        fail("decision beat outside a block");
      end else begin
        dec_beat++;
        if (dec_tag != dec_block_tag) begin
          fail($sformatf("dec_tag changes from %0d to %0d inside a block", dec_block_tag, dec_tag));
        end
      end
      if (dec_last) begin
        if (dec_in_block && dec_beat != 47) begin
          fail($sformatf("dec_last on beat %0d of tag %0d, expected beat 47", dec_beat, dec_block_tag));
        end
        dec_in_block = 1'b0;
      end else if (dec_in_block && dec_beat >= 47) begin
        fail($sformatf("block of tag %0d has no dec_last on beat 47", dec_block_tag));
        dec_in_block = 1'b0;
      end
    end

    if (quiet) begin
      fail("decision beat after STATUS showed busy 0 with run clear");
    end

    // expected list
    if (expect_on) begin
      wanted = expect_mem[expect_index];
      if (wanted == EXPECT_END) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          fail($sformatf("decision beat %0d: %s, no more beats expected", expect_index, beat_text(seen)));
        end
      end else begin
        if (seen !== (wanted & 32'h0000_FF0F)) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            fail($sformatf("decision beat %0d: %s, expected %s", expect_index, beat_text(seen),
                           beat_text(wanted)));
          end
        end
        expect_index++;
      end
    end else if (!free_decisions) begin
      fail($sformatf("decision beat (%s) where none is expected", beat_text(seen)));
    end

    // throughput and timing
    beat_count++;
    last_beat_time = $realtime;
    if (dec_first) begin
      last_block_tag = dec_tag;
      if (block_count == 0) begin
        first_block_cycle = clk_cycle;
      end
      last_block_cycle = clk_cycle;
      block_count++;
      frame_decision(dec_tag);
    end
  endtask

  always @(negedge clk) begin
    if (dec_check_on) begin
      if ($isunknown({dec_valid, dec_bits, dec_first, dec_last, dec_tag})) begin
        fail($sformatf("decision outputs unknown: valid %b bits %b first %b last %b tag %h",
                       dec_valid, dec_bits, dec_first, dec_last, dec_tag));
      end else if (dec_valid) begin
        if (test_mode === 1'b1 ? (reset_edge || since_rise <= 3)
                               : (since_fall >= 4 && (rst_n !== 1'b1 || since_rise <= 3))) begin
          fail("dec_valid while the core is in reset");
        end
        decision_beat();
      end else begin
        if ({dec_bits, dec_first, dec_last, dec_tag} != '0) begin
          fail($sformatf("dec_valid 0 with bits %b first %b last %b tag %h",
                         dec_bits, dec_first, dec_last, dec_tag));
        end
        if (dec_in_block && !dec_cut) begin
          fail($sformatf("block of tag %0d broken off after beat %0d", dec_block_tag, dec_beat));
          dec_in_block = 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Busy against the front-end and FFE stages
  // ===========================================================================

  // These names lie inside the design, so the check is built only on request
  // and the bench stays portable to netlists.
`ifdef BENCH_INTERNAL_CHECKS
  localparam int    STAGES = 10;
  localparam string STAGE_NAMES [STAGES] = '{
    "fe_interp.read_valid", "fe_interp.operand_valid", "fe_interp.term_valid", "fe_interp.part_valid",
    "fe_interp.fe_valid", "ffe.line_valid", "ffe.term_valid", "ffe.chunk_valid", "ffe.group_valid",
    "ffe.ffe_valid"};

  logic [STAGES-1:0] stage_valid_last = '0;
  bit                core_running_last = 1'b0;

  // busy is registered from the stage valid bits, so it follows a beat one
  // clk cycle late. Exactly that cycle is allowed.
  always @(negedge clk) begin
    logic [STAGES-1:0] stage_valid;
    bit                core_running;
    string             stages;

    stage_valid = {dut.u_ffe.ffe_valid, dut.u_ffe.group_valid, dut.u_ffe.chunk_valid, dut.u_ffe.term_valid,
                   dut.u_ffe.line_valid, dut.u_fe_interp.fe_valid, dut.u_fe_interp.part_valid,
                   dut.u_fe_interp.term_valid, dut.u_fe_interp.operand_valid, dut.u_fe_interp.read_valid};
    core_running = dut.core_rst_n === 1'b1;
    if (core_running && core_running_last && (|stage_valid_last) === 1'b1 && dut.u_core_regs.busy !== 1'b1) begin
      stages = "";
      for (int i = 0; i < STAGES; i++) begin
        if (stage_valid_last[i] === 1'b1) begin
          stages = {stages, stages.len() > 0 ? ", " : "", STAGE_NAMES[i]};
        end
      end
      fail($sformatf("core busy is %b one clk cycle after a valid beat in %s", dut.u_core_regs.busy, stages));
    end
    stage_valid_last  = stage_valid;
    core_running_last = core_running;
  end

  // Reset flag against its synchronized acknowledge
  logic flag_last     = 1'b0;
  logic flag_ack_last = 1'b0;

  always @(negedge clk) begin
    if (dut.u_core_regs.reset_flag === 1'b1 && flag_last === 1'b0 && flag_ack_last === 1'b1) begin
      fail("core reset flag rose while the synchronized flag acknowledge read 1");
    end
    flag_last     = dut.u_core_regs.reset_flag;
    flag_ack_last = dut.u_core_regs.flag_ack_sync;
  end
`endif

  // ===========================================================================
  // Clock ratio
  // ===========================================================================

  // The flag handshake relies on clk running at least three times as fast as
  // hclk whenever a reset is asserted. Both resets are held from time 0.
  bit ratio_failed = 1'b0;

  function automatic void clock_ratio_check(string what);
    if (!ratio_failed && 3.0 * clk_period > hclk_period) begin
      ratio_failed = 1'b1;
      fail($sformatf("%s with clk at %0.4f ns and hclk at %0.4f ns, a ratio of %0.2f, below 3",
                     what, clk_period, hclk_period, hclk_period / clk_period));
    end
  endfunction

  always @(negedge rst_n) begin
    clock_ratio_check("rst_n asserted");
  end

  always @(negedge hresetn) begin
    clock_ratio_check("hresetn asserted");
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Fabric reset, asserted inside a cycle and released on a rising edge
  task automatic fabric_reset(int cycles, real offset = 0.9);
    @(posedge hclk);
    #(offset);
    hresetn = 1'b0;
    fabric_resets++;
    repeat (cycles) @(posedge hclk);
    #(RELEASE_DELAY);
    hresetn = 1'b1;
  endtask

  // Called at the falling edge of an address phase. Cycle -1 puts the reset
  // on that address phase, cycle k on the k-th edge after it.
  task automatic fabric_reset_at(int cycle, int cycles, real offset);
    if (cycle < 0) begin
      #(0.5);
    end else begin
      repeat (cycle + 1) @(posedge hclk);
      #(offset);
    end
    hresetn = 1'b0;
    fabric_resets++;
    repeat (cycles) @(posedge hclk);
    #(RELEASE_DELAY);
    hresetn = 1'b1;
  endtask

  // Core reset pulse, asynchronous to both clocks
  task automatic core_pulse(real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_settle();
    repeat (16) @(negedge clk);
    shadow_core_reset();
  endtask

  // Both domains from power-up: reset together, then the first access in the
  // first cycle after hresetn rises, then a wait for the core to be known
  task automatic power_up();
    int          resp;
    logic [31:0] rdata;
    logic [31:0] last;

    dec_check_on = 1'b0;
    ahb_check_on = 1'b0;
    expect_on    = 1'b0;
    drive_gap();
    ahb_drive_idle();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    fabric_resets++;
    dec_cut = 1'b1;
    repeat (12) @(posedge hclk);
    #(0.613);
    rst_n = 1'b1;
    shadow_core_reset();
    dec_check_on = 1'b1;
    @(posedge hclk);
    #(RELEASE_DELAY);
    hresetn      = 1'b1;
    ahb_check_on = 1'b1;
    quiet = 1'b1;

    reg_read(STATUS, resp, rdata);
    if (resp != OKAY) begin
      fail($sformatf("STATUS read in the first cycle after power-up: %s", resp_name(resp)));
    end

    // The core may raise its flag only after the fabric side is out of reset,
    // so bit 2 can still read 0 before the handshake has started.
    status_poll(32'hC, 32'h8, 200, last);
    if (last[3:2] !== 2'b10) begin
      fail($sformatf("STATUS %08h after power-up, core reset seen must read 1 with bit 2 at 0", last));
    end
  endtask

  // ===========================================================================
  // Case scripts
  // ===========================================================================

  logic [63:0] script_mem    [SCRIPT_DEPTH];
  int          stream_cycles [SCRIPT_DEPTH];
  int          stream_left = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string script_path;
    string expect_path;
    int    last;
    script_path = {"tests/cases/", name, ".script.memh"};
    expect_path = {"tests/cases/", name, ".expect.memh"};
    if (!file_exists(script_path) || !file_exists(expect_path)) begin
      fail($sformatf("case %s: cannot open %s or %s", name, script_path, expect_path));
      return 1'b0;
    end
    foreach (script_mem[i]) script_mem[i] = SCRIPT_FILL;
    foreach (expect_mem[i]) expect_mem[i] = EXPECT_END;
    $readmemh(script_path, script_mem);
    $readmemh(expect_path, expect_mem);

    last = -1;
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      if (script_mem[i] == SCRIPT_FILL) begin
        break;
      end
      if (script_mem[i][63:60] == 4'hF) begin
        last = i;
        break;
      end
    end
    if (last < 0) begin
      fail($sformatf("case %s: script has no END entry", name));
      return 1'b0;
    end

    // clk cycles of beats and idle from each entry to the next access
    stream_cycles[last] = 0;
    for (int i = last - 1; i >= 0; i--) begin
      if (script_mem[i][63:60] == 4'h0) begin
        stream_cycles[i] = 1 + stream_cycles[i + 1];
      end else if (script_mem[i][63:60] == 4'h3) begin
        stream_cycles[i] = int'(script_mem[i][31:0]) + stream_cycles[i + 1];
      end else begin
        stream_cycles[i] = 0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_case(string name, bit traffic = 1'b0);
    logic [63:0] e;
    logic [31:0] last;
    int          index;
    int          batch;
    real         figure;

    if (!load_case(name)) begin
      return;
    end
    note($sformatf("case %s", name));
    power_up();
    expect_index   = 0;
    mismatches     = 0;
    block_count    = 0;
    beat_count     = 0;
    free_decisions = 1'b0;
    expect_on      = 1'b1;
    background_on  = traffic;

    index = 0;
    forever begin
      e = script_mem[index];
      if (e[63:60] != 4'h0 && e[63:60] != 4'h3) begin
        stream_left = 0;
        bus_take(1);
      end

      case (e[63:60])
        4'h0: begin
          stream_left = stream_cycles[index];
          @(negedge clk);
          drive_beat(e[24], e[25], e[21:16], e[15:0]);
        end

        // consecutive accesses go out pipelined, in batches of random length
        4'h1, 4'h2: begin
          @(negedge clk);
          drive_gap();
          batch = $urandom_range(1, 8);
          ops.delete();
          forever begin
            e = script_mem[index];
            if (e[63:60] == 4'h1) begin
              ops.push_back(op_store(e[43:32], e[31:0], int'(e[48])));
            end else begin
              ops.push_back(op_read(e[43:32]));
              ops[ops.size() - 1].want     = int'(e[48]);
              ops[ops.size() - 1].compare  = e[49];
              ops[ops.size() - 1].expected = e[31:0];
            end
            ops[ops.size() - 1].what = $sformatf("entry %0d: ", index);
            if (ops.size() >= batch || !(script_mem[index + 1][63:60] inside {4'h1, 4'h2})) begin
              break;
            end
            index++;
          end
          ahb_checked({name, " "});
          repeat ($urandom_range(0, 2)) @(negedge hclk);
        end

        4'h3: begin
          for (int i = 0; i < int'(e[31:0]); i++) begin
            stream_left = stream_cycles[index] - i;
            @(negedge clk);
            drive_gap();
          end
        end

        4'h4: begin
          @(negedge clk);
          drive_gap();
          status_poll(32'h1, 32'h0, longint'(20000.0 * clk_period / hclk_period) + 1, last);
        end

        4'h5: begin
          @(negedge clk);
          drive_gap();
          #(0.29);
          core_pulse(real'(e[31:0]) / 1000.0);
          core_reset_settle();
        end

        4'h6: begin
          @(negedge clk);
          drive_gap();
          fabric_reset(int'(e[31:0]));
        end

        4'hF: begin
          @(negedge clk);
          drive_gap();
          break;
        end

        default: begin
          fail($sformatf("%s entry %0d: unknown opcode in %016h", name, index, e));
          break;
        end
      endcase

      if (bus_owner == 1) begin
        bus_give();
      end
      index++;
    end
    background_on = 1'b0;
    stream_left   = 0;
    if (bus_owner == 1) begin
      bus_give();
    end
    bus_take(1);
    bus_give();

    // drain, and look for beats beyond the list
    for (int i = 0; i < 2000; i++) begin
      @(negedge clk);
      if (expect_mem[expect_index] == EXPECT_END && i >= 1000) begin
        break;
      end
    end
    if (expect_mem[expect_index] != EXPECT_END) begin
      fail($sformatf("case %s: %0d decision beats seen, the list has more (next %s)", name,
                     expect_index, beat_text(expect_mem[expect_index])));
    end
    expect_on = 1'b0;
    note($sformatf("case %s: %0d decision beats in %0d blocks checked, %0d mismatches", name,
                   beat_count, block_count, mismatches));

    // throughput, 128 symbols per block
    if (!traffic && (name == "workload" || name == "sustained10g")) begin
      if (block_count < 2 || last_block_cycle <= first_block_cycle) begin
        fail($sformatf("case %s: %0d blocks, throughput cannot be measured", name, block_count));
      end else begin
        figure = 128.0 * real'(block_count - 1) / real'(last_block_cycle - first_block_cycle);
        if (name == "workload") begin
          $display("FIGURE symbols_per_cycle_50g %0.3f", figure);
          if (figure < 2.0) begin
            fail($sformatf("50G throughput %0.3f symbols per cycle, below 2.0", figure));
          end
        end else begin
          $display("FIGURE symbols_per_cycle_10g %0.3f", figure);
          if (figure < 1.0) begin
            fail($sformatf("10G throughput %0.3f symbols per cycle, below 1.0", figure));
          end
        end
      end
    end
  endtask

  // ===========================================================================
  // Background AHB traffic with fabric resets
  // ===========================================================================

  // Runs while a case streams beats, and only where the stream has enough
  // cycles left that the next scripted access is not delayed.
  bit background_on = 1'b0;
  int background_ops;
  int background_resets;
  int background_errors;

  function automatic logic [11:0] known_register(int pick);
    case (pick % 4)
      0:       return CTRL;
      1:       return BM_SHIFT;
      2:       return PAYLOAD;
      default: return LEVELS + 12'(4 * ((pick / 4) % 8));
    endcase
  endfunction

  task automatic background_op();
    int          kind;
    int          resp;
    logic [31:0] rdata;
    logic [11:0] first;
    logic [11:0] second;
    int          cycles;
    int          length;
    string       extra;

    kind = $urandom_range(0, 9);
    case (kind)
      0, 1: begin
        first = known_register($urandom_range(0, 31));
        reg_check(first, shadow_value(first), "background ");
      end
      2: begin
        reg_read(STATUS, resp, rdata);
        if (resp != OKAY) begin
          fail($sformatf("background STATUS read: %s", resp_name(resp)));
        end else if (shadow_ctrl[0] && hclk_cycle > fabric_release + 5 && !rdata[0]) begin
          fail($sformatf("STATUS %08h with run set, busy must be 1", rdata));
        end
      end
      3: begin
        reg_write(CTRL, shadow_ctrl | (32'($urandom) & 32'hFFFF_FFF8), OKAY);
      end
      4: begin
        if (shadow_ctrl[0]) begin
          reg_expect_error(BM_SHIFT, 1'b1, ~shadow_bm_shift);
          reg_check(BM_SHIFT, shadow_bm_shift, "background ");
        end
      end
      8, 9: begin
        // pipelined mix of reads, CTRL rewrites and, while running, refused writes
        ops.delete();
        repeat ($urandom_range(2, 6)) begin
          case ($urandom_range(0, 4))
            0, 1: begin
              first = known_register($urandom_range(0, 31));
              ops.push_back(op_check(first, shadow_value(first)));
            end
            2: begin
              ops.push_back(op_read(STATUS));
              ops[ops.size() - 1].want = OKAY;
            end
            3: begin
              ops.push_back(op_store(CTRL, shadow_ctrl | (32'($urandom) & 32'hFFFF_FFF8)));
            end
            default: begin
              if (shadow_ctrl[0]) begin
                ops.push_back(op_store(BM_SHIFT, ~shadow_bm_shift, ERROR));
              end
              ops.push_back(op_check(BM_SHIFT, shadow_bm_shift));
            end
          endcase
        end
        ahb_checked("background batch: ");
      end
      default: begin
        // hresetn at some cycle of a core access, then a different register
        // in the first cycle after it rises
        first  = known_register($urandom_range(0, 31));
        second = known_register($urandom_range(0, 31));
        while (shadow_value(second) == shadow_value(first)) begin
          second = known_register($urandom_range(0, 31));
        end
        cycles = $urandom_range(0, 14);
        length = ($urandom_range(0, 3) == 0) ? $urandom_range(4, 24) : $urandom_range(1, 3);
        fork
          reg_read(first, resp, rdata);
          begin
            @(negedge hclk);
            fabric_reset_at(cycles - 1, length, (cycles % 2 != 0) ? 3.1 : 0.9);
          end
        join
        background_resets++;
        reg_read(second, resp, rdata);
        if (resp == OKAY && rdata !== shadow_value(second)) begin
          extra = "";
          if (rdata === shadow_value(first)) begin
            extra = ", the value of the interrupted read";
          end
          fail($sformatf("read %03h in the first cycle after a fabric reset: %08h, expected %08h%s",
                         second, rdata, shadow_value(second), extra));
        end else if (resp == ERROR) begin
          background_errors++;
        end
      end
    endcase
    background_ops++;
  endtask

  task automatic background_traffic();
    forever begin
      @(negedge hclk);
      if (background_on && bus_owner == 0 && stream_left > 500) begin
        bus_owner = 2;
        background_op();
        bus_give();
        repeat ($urandom_range(0, 10)) @(negedge hclk);
      end
    end
  endtask

  // ===========================================================================
  // Directed runs: common pieces
  // ===========================================================================

  // Known, distinct contents in every register and in a few memory words,
  // written pipelined
  task automatic fill_registers();
    ops.delete();
    ops.push_back(op_store(CTRL, 32'h0000_0004));
    ops.push_back(op_store(BM_SHIFT, 32'h0000_0A03));
    ops.push_back(op_store(PAYLOAD, 32'h0000_0D0B));
    for (int i = 0; i < 8; i++) begin
      ops.push_back(op_store(LEVELS + 12'(4 * i), 32'h1F2E_3D4C ^ (32'h0101_0101 * i) ^ 32'h8000_0000));
    end
    for (int i = 0; i < 8; i++) begin
      ops.push_back(op_store(FE_COEF + 12'(4 * i), 32'h2468_ACE0 + 32'h1357_9BDF * i));
    end
    for (int i = 0; i < 4; i++) begin
      ops.push_back(op_store(FFE_TAPS + 12'(4 * i), (32'h0012_3456 + 32'h0004_3210 * i) & 32'h001F_FFFF));
    end
    ahb_checked("filling registers: ");
  endtask

  task automatic check_counters(logic [31:0] opened, logic [31:0] aborted, logic [31:0] dropped, string what);
    reg_check(OPENED, opened, what);
    reg_check(ABORTED, aborted, what);
    reg_check(DROPPED, dropped, what);
  endtask

  // Every register and every memory word written so far, read pipelined
  task automatic check_all(string what, logic [31:0] status);
    ops.delete();
    ops.push_back(op_check(CTRL, shadow_ctrl));
    ops.push_back(op_check(STATUS, status));
    ops.push_back(op_check(BM_SHIFT, shadow_bm_shift));
    ops.push_back(op_check(PAYLOAD, shadow_payload));
    ops.push_back(op_check(OPENED, 32'h0));
    ops.push_back(op_check(ABORTED, 32'h0));
    ops.push_back(op_check(DROPPED, 32'h0));
    for (int i = 0; i < 8; i++) begin
      ops.push_back(op_check(LEVELS + 12'(4 * i), shadow_levels[i]));
    end
    for (int i = 0; i < 256; i++) begin
      if (known_coef[i]) begin
        ops.push_back(op_check(FE_COEF + 12'(4 * i), shadow_coef[i]));
      end
    end
    for (int i = 0; i < 64; i++) begin
      if (known_taps[i]) begin
        ops.push_back(op_check(FFE_TAPS + 12'(4 * i), shadow_taps[i]));
      end
    end
    ahb_checked(what);
  endtask

  // Access targets of the reset sweeps, each written then read
  localparam int TARGETS = 6;
  localparam bit WRITE_FIRST [2] = '{1'b1, 1'b0};
  localparam int CUT_TARGETS [5] = '{0, 1, 3, 4, 5};

  function automatic logic [11:0] target_address(int target);
    case (target)
      0:       return BM_SHIFT;
      1:       return LEVELS + 12'h014;
      2:       return FE_COEF + 12'h008;
      3:       return FE_COEF + 12'h00C;
      4:       return FFE_TAPS + 12'h004;
      default: return CTRL;
    endcase
  endfunction

  function automatic logic [31:0] target_flip(int target, logic [31:0] old);
    logic [11:0] address;
    address = target_address(target);
    if (address == CTRL)     return old ^ 32'h0000_0002;
    if (address == BM_SHIFT) return old ^ 32'h0000_0F0F;
    return ~old & field_mask(address);
  endfunction

  // Cycles that one clean access takes, from address phase to response
  task automatic measure_access(logic [11:0] address, output int cycles);
    int          resp;
    logic [31:0] rdata;
    longint      start;
    @(negedge hclk);
    start = hclk_cycle;
    reg_read(address, resp, rdata);
    cycles = int'(hclk_cycle - start);
    note($sformatf("read of %03h takes %0d hclk cycles", address, cycles));
  endtask

  // ===========================================================================
  // Directed run: core reset alone
  // ===========================================================================

  // Waits for the fabric side to have seen a core reset and for the flag to
  // clear, then issues the first access in the very cycle that STATUS shows
  // bit 2 at 0 again
  task automatic after_core_reset(string what);
    ops.delete();
    ops.push_back(op_poll(STATUS, 32'hC, 32'h8));
    ops.push_back(op_read(BM_SHIFT));
    ahb_execute(500);
    if (ops[0].resp != OKAY) begin
      fail($sformatf("%s: STATUS never showed core reset seen with bit 2 at 0 (last %08h)",
                     what, ops[0].rdata));
      return;
    end
    if (ops[1].resp != OKAY) begin
      fail($sformatf("%s: access in the first cycle with STATUS bit 2 at 0: %s", what,
                     resp_name(ops[1].resp)));
    end else if (ops[1].rdata !== BM_SHIFT_RESET) begin
      fail($sformatf("%s: BM_SHIFT %08h after a core reset, expected %08h", what, ops[1].rdata,
                     BM_SHIFT_RESET));
    end
  endtask

  task automatic core_sweep_point(int target, bit write, real offset, inout int okay_count, inout int error_count);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int          resp;
    string       what;

    address = target_address(target);
    what    = $sformatf("core reset %0.2f ns into %s %03h", offset, access_name(write), address);

    // registers away from their reset values
    reg_write(CTRL, 32'h0000_0006);
    reg_write(BM_SHIFT, 32'h0000_0A03);
    reg_write(PAYLOAD, 32'h0000_0D0B);
    reg_write(LEVELS + 12'h014, 32'h5A5A_C3C3);
    old_value = shadow_value(address);
    new_value = target_flip(target, old_value);

    // the pulse lands offset ns from the edge that takes the address
    @(negedge hclk);
    fork
      ahb_single(write ? op_write(address, new_value) : op_read(address), resp, rdata);
      begin
        #(1.5 * hclk_period + offset);
        core_pulse(1.0);
      end
    join
    if (resp == OKAY) begin
      okay_count++;
    end else if (resp == ERROR) begin
      error_count++;
    end else begin
      fail($sformatf("%s: access ended without a response", what));
    end
    if (verbose) begin
      note($sformatf("%s: %s", what, resp_name(resp)));
    end
    if (!write && resp == OKAY && rdata !== old_value) begin
      fail($sformatf("%s: OKAY with %08h, expected %08h", what, rdata, old_value));
    end

    after_core_reset(what);
    shadow_core_reset();

    // registers cleared, memories kept
    if (address >= FE_COEF) begin
      reg_read(address, resp, rdata);
      if (resp != OKAY) begin
        fail($sformatf("%s: read back %s", what, resp_name(resp)));
      end else if (rdata === new_value && write) begin
        shadow_write(address, new_value);
      end else if (rdata !== old_value) begin
        fail($sformatf("%s: memory word %03h reads %08h, expected %08h or %08h", what, address,
                       rdata, old_value, new_value));
      end
    end
    check_all({what, ": "}, 32'h8);
    reg_write(STATUS, 32'h8);
    reg_check(STATUS, 32'h0, {what, ", after clearing bit 3: "});
  endtask

  task automatic core_sweep(real step);
    bit  write;
    int  length;
    int  points;
    int  okay_count;
    int  error_count;
    real span;

    measure_access(BM_SHIFT, length);
    span = real'(length + 1) * hclk_period;
    for (int target = 0; target < TARGETS; target++) begin
      foreach (WRITE_FIRST[w]) begin
        write = WRITE_FIRST[w];
        if (!write && target == 3) begin
          continue;
        end
        okay_count  = 0;
        error_count = 0;
        points      = 0;
        for (real offset = (target == 5 ? -5.5 : -2.0); offset < span; offset += step) begin
          core_sweep_point(target, write, offset, okay_count, error_count);
          points++;
        end
        note($sformatf("core reset sweep, %s %03h: %0d points, %0d OKAY, %0d ERROR",
                       access_name(write), target_address(target), points, okay_count, error_count));
      end
    end
  endtask

  // Beats in reset are ignored, the first ones after it are dropped
  task automatic core_reset_beats();
    int          dropped;
    logic [31:0] rdata;
    int          resp;

    reg_write(CTRL, 32'h1);
    repeat (30) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < 20; i++) begin
      drive_beat(1'b1, 1'b1, 6'($urandom), 16'($urandom));
      @(negedge clk);
    end
    rst_n = 1'b1;
    for (int i = 0; i < 12; i++) begin
      drive_beat(1'b1, 1'b1, 6'($urandom), 16'($urandom));
      @(negedge clk);
    end
    drive_gap();
    shadow_core_reset();
    after_core_reset("beats around a core reset");
    reg_read(DROPPED, resp, rdata);
    dropped = int'(rdata[31:16]);
    if (resp != OKAY || rdata[15:0] != 16'h0 || dropped < 7 || dropped > 9) begin
      fail($sformatf("12 starts from the cycle rst_n rises: DROPPED %08h (%s), expected 7 to 9 starts",
                     rdata, resp_name(resp)));
    end else begin
      note($sformatf("12 starts from the cycle rst_n rises: %0d counted as dropped", dropped));
    end
    reg_check(OPENED, 32'h0, "beats around a core reset: ");
    reg_check(ABORTED, 32'h0, "beats around a core reset: ");
    reg_write(STATUS, 32'h8);
  endtask

  // A plain configuration of one mode and profile 0: unit front-end
  // coefficient 0, unit tap 0, levels -64 for a symbol of 0 and +64 for 1
  task automatic simple_setup(bit mode);
    ops.delete();
    for (int p = 0; p < 64; p++) begin
      ops.push_back(op_store(FE_COEF + 12'(8 * (64 * int'(mode) + p)), 32'h0000_0100));
      ops.push_back(op_store(FE_COEF + 12'(8 * (64 * int'(mode) + p)) + 12'h4, 32'h0));
    end
    for (int w = 0; w < 16; w++) begin
      ops.push_back(op_store(FFE_TAPS + 12'(4 * (32 * int'(mode) + w)), w == 0 ? 32'h0000_0100 : 32'h0));
    end
    for (int i = 0; i < 4; i++) begin
      ops.push_back(op_store(LEVELS + 12'(16 * int'(mode) + 4 * i), i < 2 ? 32'hC0C0_C0C0 : 32'h4040_4040));
    end
    ahb_checked("plain configuration: ");
  endtask

  task automatic send_block(bit mode, int beats = -1);
    int count;
    count = beats < 0 ? (mode ? 128 : 64) : beats;
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      drive_beat(1'b1, k == 0, 6'd0, {($urandom_range(0, 1) != 0) ? 8'h40 : 8'hC0, ($urandom_range(0, 1) != 0) ? 8'h40 : 8'hC0});
    end
    @(negedge clk);
    drive_gap();
  endtask

  // Decisions in flight are cut off, and the slice is stopped afterwards
  task automatic core_reset_cut();
    int          start;
    logic [31:0] last;
    realtime     idle_time;

    free_decisions = 1'b1;
    simple_setup(1'b0);
    reg_write(CTRL, 32'h1);
    repeat (40) @(negedge clk);
    block_count = 0;
    send_block(1'b0);
    send_block(1'b0);
    for (int i = 0; i < 2000 && block_count == 0; i++) begin
      @(negedge clk);
    end
    if (block_count == 0) begin
      fail("no decisions from a block in 2000 clk cycles");
    end
    repeat (20) @(negedge clk);
    #(0.41);
    core_pulse(1.0);
    start = beat_count;
    repeat (600) @(negedge clk);
    if (beat_count > start + 4) begin
      fail($sformatf("%0d decision beats after a core reset cut the block", beat_count - start));
    end
    shadow_core_reset();
    after_core_reset("core reset during decisions");
    reg_check(CTRL, 32'h0, "core reset during decisions: ");
    check_counters(0, 0, 0, "core reset during decisions: ");
    status_poll(32'h3, 32'h0, 200, last);
    reg_write(STATUS, 32'h8);

    // One block, then a gap with run cleared before its decisions leave.
    // STATUS.busy must fall 4 clk cycles after the last decision beat, seen
    // through the synchronizer and one read.
    reg_write(CTRL, 32'h1);
    repeat (40) @(negedge clk);
    start = block_count;
    send_block(1'b0);
    reg_write(CTRL, 32'h0);
    status_poll(32'h1, 32'h0, 1000, last);
    idle_time = $realtime - last_beat_time;
    if (block_count != start + 1) begin
      fail($sformatf("one block followed by a gap gave %0d blocks of decisions", block_count - start));
    end else if (last_block_tag != 8'd0) begin
      fail($sformatf("first block after a core reset has tag %0d, expected 0", last_block_tag));
    end
    if (idle_time < 4.0 * clk_period || idle_time > 5.0 * clk_period + 6.0 * hclk_period) begin
      fail($sformatf("STATUS.busy read 0 at %0.2f ns after the last decision beat, expected %0.2f to %0.2f ns",
                     idle_time, 4.0 * clk_period, 5.0 * clk_period + 6.0 * hclk_period));
    end else begin
      note($sformatf("STATUS.busy read 0 %0.2f ns after the last decision beat", idle_time));
    end
    repeat (1000) @(negedge clk);
    if (block_count != start + 1) begin
      fail("decisions after STATUS.busy fell");
    end
    reg_write(CTRL, 32'h2);
    reg_check(CTRL, 32'h2, "mode change after a drained block: ");
    check_counters(1, 0, 0, "one block after a core reset: ");
    free_decisions = 1'b0;
  endtask

  // STATUS.taps is cleared by a core reset
  task automatic core_reset_taps();
    logic [31:0] last;
    reg_write(CTRL, 32'h1);
    status_poll(32'h3, 32'h3, 200, last);
    reg_write(CTRL, 32'h0);
    status_poll(32'h1, 32'h0, 200, last);
    @(negedge hclk);
    #(1.7);
    core_pulse(1.0);
    shadow_core_reset();
    after_core_reset("core reset with taps loaded");
    repeat (4) @(negedge hclk);
    reg_check(STATUS, 32'h8, "core reset with taps loaded: ");
    reg_write(STATUS, 32'h8);
  endtask

  task automatic test_core_reset();
    real step;
    note("core reset alone");
    power_up();
    reg_write(STATUS, 32'h8);
    reg_check(STATUS, 32'h0, "after power-up and clearing bit 3: ");
    fill_registers();
    core_reset_taps();
    if (!$value$plusargs("core_step_ns=%f", step)) begin
      step = 1.37;
    end
    core_sweep(step);
    core_reset_beats();
    core_reset_cut();
  endtask

  // ===========================================================================
  // Directed run: test mode
  // ===========================================================================

  // With the plain configuration and samples of +64 or -64 only, the path of
  // the sent symbols has metric 0 and every other path is worse, so each
  // decision is the sign of its sample. 50G: step j holds beat j. 10G: symbol
  // m is the later sample of beat m.
  int planned = 0;

  function automatic void expect_start();
    foreach (expect_mem[i]) expect_mem[i] = EXPECT_END;
    planned        = 0;
    expect_index   = 0;
    mismatches     = 0;
    block_count    = 0;
    beat_count     = 0;
    free_decisions = 1'b0;
    expect_on      = 1'b1;
  endfunction

  // With hold >= 0 the last beat waits for run_cleared and leaves 4 + hold
  // clk cycles after it
  bit run_cleared  = 1'b0;
  bit hold_started = 1'b0;

  task automatic send_known_block(bit mode, logic [7:0] tag, int hold = -1);
    logic [15:0] data [128];
    int          count;
    int          step;
    logic [1:0]  bits;

    count = mode ? 128 : 64;
    for (int k = 0; k < count; k++) begin
      data[k] = {($urandom_range(0, 1) != 0) ? 8'h40 : 8'hC0, ($urandom_range(0, 1) != 0) ? 8'h40 : 8'hC0};
    end
    for (int i = 0; i < 48; i++) begin
      step = i + (mode ? int'(shadow_payload[12:8]) : int'(shadow_payload[4:0]));
      if (mode) begin
        bits = {~data[2 * step + 1][15], ~data[2 * step][15]};
      end else begin
        bits = {~data[step][15], ~data[step][7]};
      end
      expect_mem[planned] = {16'h0, tag, 4'h0, i == 47, i == 0, bits};
      planned++;
    end
    expect_mem[planned] = EXPECT_END;
    for (int k = 0; k < count; k++) begin
      if (hold >= 0 && k == count - 1) begin
        @(negedge clk);
        drive_gap();
        wait (run_cleared);
        hold_started = 1'b1;
        repeat (3 + hold) @(negedge clk);
      end
      @(negedge clk);
      drive_beat(1'b1, k == 0, 6'($urandom), data[k]);
    end
    @(negedge clk);
    drive_gap();
  endtask

  task automatic expect_drain(string what);
    for (int i = 0; i < 1000 && expect_index < planned; i++) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    if (expect_index != planned) begin
      fail($sformatf("%s: %0d of %0d decision beats seen", what, expect_index, planned));
    end else begin
      note($sformatf("%s: %0d decision beats checked, %0d mismatches", what, beat_count, mismatches));
    end
  endtask

  // rst_n low from 0.1 ns after a falling clk edge, so that a pulse of up to
  // 0.5 ns covers no rising edge
  task automatic short_pulse(real width = 0.4);
    @(negedge clk);
    #(0.1);
    core_pulse(width);
  endtask

  task automatic test_mode_pulses();
    logic [31:0] last;

    simple_setup(1'b1);
    reg_write(CTRL, 32'h3);
    status_poll(32'h3, 32'h3, 200, last);
    reg_write(STATUS, 32'h8);
    reg_check(STATUS, 32'h3, "test mode, running: ");

    // a pulse while idle, during an access, during beats and during decisions
    short_pulse();
    repeat (8) @(negedge clk);
    reg_check(CTRL, 32'h3, "after a 0.4 ns rst_n pulse in test mode: ");
    reg_check(STATUS, 32'h3, "after a 0.4 ns rst_n pulse in test mode: ");
    fork
      reg_check(LEVELS + 12'h014, shadow_levels[5], "read across a 0.4 ns rst_n pulse in test mode: ");
      begin
        repeat (3) @(negedge clk);
        short_pulse();
      end
    join
    fork
      send_known_block(1'b1, 8'd0);
      begin
        repeat (40) @(negedge clk);
        short_pulse();
        repeat (50) @(negedge clk);
        short_pulse(0.2);
      end
    join
    send_known_block(1'b1, 8'd1);
    for (int i = 0; i < 1000 && !(dec_valid && dec_first && dec_tag == 8'd1); i++) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    short_pulse();
    expect_drain("blocks across 0.4 ns rst_n pulses in test mode");
    reg_check(CTRL, 32'h3, "after rst_n pulses in test mode: ");
    reg_check(STATUS, 32'h3, "after rst_n pulses in test mode: ");
    check_counters(2, 0, 0, "after rst_n pulses in test mode: ");
  endtask

  // rst_n low across two rising clk edges during decisions, with a start in
  // every cycle. The first edge that sees rst_n low cuts the decisions. The
  // core leaves reset at the first rising edge that sees rst_n high, so all
  // 12 starts from that edge on are dropped with run cleared, and an access
  // issued as soon as STATUS shows bit 2 low again is taken.
  task automatic test_mode_reset();
    int          resp;
    logic [31:0] rdata;
    int          start;

    expect_on      = 1'b0;
    free_decisions = 1'b1;
    send_block(1'b1);
    for (int i = 0; i < 1000 && !(dec_valid && dec_first); i++) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);

    // beats seen up to this falling edge are counted before rst_n falls
    @(negedge clk);
    #(0.05);
    start = beat_count;
    fork
      begin
        #(0.05);
        rst_n = 1'b0;
        @(posedge clk);
        @(posedge clk);
        #(RELEASE_DELAY);
        rst_n = 1'b1;
      end
      begin
        for (int i = 0; i < 14; i++) begin
          drive_beat(1'b1, 1'b1, 6'($urandom), 16'($urandom));
          @(negedge clk);
        end
        drive_gap();
      end
      begin
        @(posedge rst_n);
        after_core_reset("reset across two rising clk edges in test mode");
      end
    join
    if (beat_count != start) begin
      fail($sformatf("%0d decision beats after a reset in test mode cut the block", beat_count - start));
    end
    expect_start();
    shadow_core_reset();
    reg_read(DROPPED, resp, rdata);
    if (resp != OKAY || rdata !== 32'h000C_0000) begin
      fail($sformatf("12 starts from the first rising clk edge with rst_n high in test mode: DROPPED %08h (%s), expected 000c0000",
                     rdata, resp_name(resp)));
    end
    reg_check(CTRL, 32'h0, "after a reset across two rising clk edges in test mode: ");
    reg_check(STATUS, 32'h8, "after a reset across two rising clk edges in test mode: ");
    reg_check(OPENED, 32'h0, "after a reset across two rising clk edges in test mode: ");
    reg_check(ABORTED, 32'h0, "after a reset across two rising clk edges in test mode: ");
    reg_write(STATUS, 32'h8);
  endtask

  // Back in functional mode a pulse between rising edges resets the core
  task automatic test_mode_leave();
    logic [31:0] last;

    test_mode = 1'b0;
    reg_write(CTRL, 32'h1);
    status_poll(32'h3, 32'h3, 200, last);
    @(posedge clk);
    #(0.1);
    core_pulse(1.0);
    after_core_reset("1 ns rst_n pulse between rising clk edges after test mode");
    shadow_core_reset();
    reg_check(CTRL, 32'h0, "after a 1 ns rst_n pulse after test mode: ");
    reg_check(STATUS, 32'h8, "after a 1 ns rst_n pulse after test mode: ");
    reg_write(STATUS, 32'h8);

    simple_setup(1'b0);
    reg_write(CTRL, 32'h1);
    status_poll(32'h3, 32'h3, 200, last);
    expect_start();
    send_known_block(1'b0, 8'd0);
    send_known_block(1'b0, 8'd1);
    expect_drain("blocks in functional mode after test mode");
    reg_write(CTRL, 32'h0);
    status_poll(32'h1, 32'h0, 1000, last);
    check_counters(2, 0, 0, "functional mode after test mode: ");
  endtask

  task automatic test_test_mode();
    note("test mode");
    test_mode = 1'b1;
    power_up();
    expect_start();
    test_mode_pulses();
    test_mode_reset();
    test_mode_leave();
    expect_on = 1'b0;
  endtask

  // ===========================================================================
  // Directed run: fabric reset alone
  // ===========================================================================

  // A transfer in the first cycle after hresetn rises
  task automatic fabric_first_access();
    logic [11:0] address;
    logic [31:0] value;
    for (int length = 1; length <= 4; length++) begin
      for (int target = 0; target < TARGETS; target++) begin
        address = target_address(target);
        value   = target_flip(target, shadow_value(address));
        fabric_reset(length, (length % 2 != 0) ? 0.9 : 3.1);
        reg_write(address, value);
        reg_check(address, value & field_mask(address),
                  $sformatf("write in the first cycle after a %0d-cycle fabric reset, ", length));
      end
      fabric_reset(length);
      reg_check(STATUS, 32'h0, "STATUS in the first cycle after a fabric reset: ");
    end
  endtask

  // hresetn at each cycle of a write and of a read, all registers read back
  task automatic fabric_sweep();
    bit          write;
    int          length;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int          resp;
    int          changed;
    int          points;
    string       what;
    string       extra;

    measure_access(BM_SHIFT, length);
    for (int target = 0; target < TARGETS; target++) begin
      foreach (WRITE_FIRST[w]) begin
        write = WRITE_FIRST[w];
        changed = 0;
        points  = 0;
        for (int cycle = -1; cycle <= length + 1; cycle++) begin
          address   = target_address(target);
          old_value = shadow_value(address);
          new_value = target_flip(target, old_value);
          what      = $sformatf("fabric reset at cycle %0d of %s %03h", cycle,
                                access_name(write), address);
          fork
            ahb_single(write ? op_write(address, new_value) : op_read(address), resp, rdata);
            begin
              @(negedge hclk);
              fabric_reset_at(cycle, 1 + (cycle & 1), cycle % 3 == 0 ? 3.1 : 0.9);
            end
          join
          if (resp == OKAY && !write && rdata !== old_value) begin
            fail($sformatf("%s: OKAY with %08h, expected %08h", what, rdata, old_value));
          end

          // first cycle after the reset: the target itself
          reg_read(address, resp, rdata);
          if (resp != OKAY) begin
            fail($sformatf("%s: read in the first cycle after it: %s", what, resp_name(resp)));
          end else if (write && rdata === (new_value & field_mask(address))) begin
            shadow_write(address, new_value);
            changed++;
          end else if (rdata !== old_value) begin
            extra = "";
            if (write) begin
              extra = $sformatf(" or %08h", new_value & field_mask(address));
            end
            fail($sformatf("%s: %03h reads %08h, expected %08h%s", what, address, rdata, old_value, extra));
          end
          check_all({what, ": "}, 32'h0);
          points++;
        end
        note($sformatf("fabric reset sweep, %s %03h: %0d points, %0d writes took effect",
                       access_name(write), target_address(target), points, changed));
      end
    end
  endtask

  // A write cut by hresetn takes effect at its own address, with its own
  // data, or not at all, and never at the address of the transfer taken in
  // the first cycle after the reset. Each point is repeated with resets of
  // one and two cycles, asserted early and late in the cycle, followed by a
  // read or a write, and the idle cycles before it step through the five
  // phases of hclk against clk.
  task automatic fabric_write_target();
    int          length;
    logic [11:0] first;
    logic [11:0] second;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int          resp;
    int          points;
    int          changed;
    int          resets;
    real         offset;
    string       what;
    string       extra;

    measure_access(BM_SHIFT, length);
    points  = 0;
    changed = 0;
    for (int pair = 0; pair < 2 * TARGETS; pair++) begin
      first  = target_address(pair % TARGETS);
      second = target_address((pair % TARGETS + 1 + pair / TARGETS) % TARGETS);
      for (int cycle = -1; cycle <= length + 1; cycle++) begin
        for (int variant = 0; variant < 8; variant++) begin
          resets = 1 + variant % 2;
          offset = ((variant / 2) % 2 != 0) ? 3.1 : 0.9;
          old_value = shadow_value(first);
          new_value = target_flip(pair % TARGETS, old_value);
          if (shadow_value(second) == (new_value & field_mask(second))) begin
            reg_write(second, target_flip((pair % TARGETS + 1 + pair / TARGETS) % TARGETS, shadow_value(second)));
          end
          what = $sformatf("%0d-cycle fabric reset %0.1f ns into cycle %0d of write %03h, then %s",
                           resets, offset, cycle, first, access_name(variant >= 4));
          repeat ((variant + cycle + 1) % 5) @(negedge hclk);
          fork
            ahb_single(op_write(first, new_value), resp, rdata);
            begin
              @(negedge hclk);
              fabric_reset_at(cycle, resets, offset);
            end
          join

          // the second register rewritten before it is read
          if (variant >= 4) begin
            ahb_single(op_write(second, shadow_value(second)), resp, rdata);
            if (resp != OKAY) begin
              fail($sformatf("%s: write %03h in the first cycle after it: %s", what, second, resp_name(resp)));
            end
          end
          reg_read(second, resp, rdata);
          if (resp != OKAY) begin
            fail($sformatf("%s: read %03h: %s", what, second, resp_name(resp)));
          end else if (rdata !== shadow_value(second)) begin
            extra = "";
            if (rdata === (new_value & field_mask(second))) begin
              extra = ", the data of the interrupted write";
            end
            fail($sformatf("%s: %03h reads %08h, expected %08h%s", what, second, rdata,
                           shadow_value(second), extra));
          end
          reg_read(first, resp, rdata);
          if (resp == OKAY && rdata === (new_value & field_mask(first))) begin
            shadow_write(first, new_value);
            changed++;
          end else if (resp != OKAY || rdata !== old_value) begin
            fail($sformatf("%s: %03h reads %08h (%s), expected %08h or %08h", what, first, rdata,
                           resp_name(resp), old_value, new_value & field_mask(first)));
          end
          points++;
        end
      end
    end
    note($sformatf("interrupted writes: %0d points, %0d took effect", points, changed));
  endtask

  // hresetn sampled low for one cycle at the end of a write's data phase,
  // where the transfer must not start, or on the edge after its request
  // rises, where the core may already have taken it. The written register
  // holds its old or its new value, and no other register changes. The
  // idle cycles before each write step through the five phases of hclk
  // against clk.
  task automatic fabric_write_cut();
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    int          resp;
    int          points;
    int          changed [2];
    real         offset;
    string       what;

    points = 0;
    foreach (changed[i]) changed[i] = 0;
    foreach (CUT_TARGETS[t]) begin
      for (int cycle = 0; cycle <= 1; cycle++) begin
        for (int variant = 0; variant < 10; variant++) begin
          offset    = (variant >= 5) ? 3.1 : 0.9;
          address   = target_address(CUT_TARGETS[t]);
          old_value = shadow_value(address);
          new_value = (address == CTRL) ? old_value ^ 32'h0000_0006 : target_flip(CUT_TARGETS[t], old_value);
          what      = $sformatf("one-cycle fabric reset %0.1f ns after edge %0d of write %03h = %08h from phase %0d",
                                offset, cycle, address, new_value, variant % 5);
          do begin
            @(negedge hclk);
          end while (int'(hclk_cycle % 5) != variant % 5);
          fork
            ahb_single(op_write(address, new_value), resp, rdata);
            begin
              @(negedge hclk);
              fabric_reset_at(cycle, 1, offset);
            end
          join

          reg_read(address, resp, rdata);
          if (resp != OKAY) begin
            fail($sformatf("%s: read in the first cycle after it: %s", what, resp_name(resp)));
          end else if (rdata === (new_value & field_mask(address))) begin
            shadow_write(address, new_value);
            changed[cycle]++;
          end else if (rdata !== old_value) begin
            fail($sformatf("%s: %03h reads %08h, expected %08h or %08h", what, address, rdata, old_value,
                           new_value & field_mask(address)));
          end
          check_all({what, ": "}, 32'h0);
          points++;
        end
      end
    end
    note($sformatf("writes cut by a fabric reset: %0d points, %0d of %0d took effect with hresetn in the data phase, %0d of %0d after the request",
                   points, changed[0], points / 2, changed[1], points / 2));
  endtask

  // The acknowledge of an interrupted access must not answer the next one
  task automatic fabric_old_ack();
    int          length;
    logic [11:0] first;
    logic [11:0] second;
    logic [31:0] rdata;
    int          resp;
    int          errors;
    int          points;
    string       extra;

    measure_access(BM_SHIFT, length);
    errors = 0;
    points = 0;
    for (int pair = 0; pair < 6; pair++) begin
      first  = target_address(pair % TARGETS);
      second = target_address((pair + 1 + pair / 3) % TARGETS);
      for (int cycle = -1; cycle <= length + 1; cycle++) begin
        if (shadow_value(first) == shadow_value(second)) begin
          reg_write(second, target_flip((pair + 1 + pair / 3) % TARGETS, shadow_value(second)));
        end
        fork
          ahb_single((pair % 2 != 0) ? op_write(first, shadow_value(first)) : op_read(first), resp, rdata);
          begin
            @(negedge hclk);
            fabric_reset_at(cycle, 1, (cycle % 2 != 0) ? 3.1 : 0.9);
          end
        join
        reg_read(second, resp, rdata);
        points++;
        if (resp == ERROR) begin
          errors++;
        end else if (resp != OKAY) begin
          fail($sformatf("read %03h after a fabric reset in an access to %03h: no response", second, first));
        end else if (rdata !== shadow_value(second)) begin
          extra = "";
          if (rdata === shadow_value(first)) begin
            extra = ", the value of the interrupted access";
          end
          fail($sformatf("read %03h in the first cycle after a fabric reset at cycle %0d of an access to %03h: %08h, expected %08h%s",
                         second, cycle, first, rdata, shadow_value(second), extra));
        end
      end
    end
    note($sformatf("old acknowledge: %0d points, %0d answered ERROR", points, errors));
  endtask

  task automatic test_fabric_reset();
    string traffic;
    note("fabric reset alone");
    power_up();
    fabric_reset(2, 3.1);
    reg_check(STATUS, 32'h0, "core reset seen after a fabric reset: ");
    fill_registers();
    fabric_first_access();
    fabric_sweep();
    fabric_old_ack();
    fabric_write_target();
    fabric_write_cut();
    if (!$value$plusargs("traffic=%s", traffic)) begin
      traffic = "workload";
    end
    background_ops    = 0;
    background_resets = 0;
    background_errors = 0;
    run_case(traffic, 1'b1);
    note($sformatf("background traffic: %0d accesses, %0d fabric resets, %0d first accesses with ERROR",
                   background_ops, background_resets, background_errors));
    if (background_resets == 0) begin
      fail("no fabric reset was placed in the traffic");
    end
  endtask

  // ===========================================================================
  // Directed run: core reset handshake across fabric resets
  // ===========================================================================

  // Set by a core reset and cleared by a fabric reset asserted after it. While
  // set, STATUS bit 3 must read 1 once the handshake has completed.
  bit sticky_due = 1'b0;

  always @(negedge rst_n) begin
    if (test_mode !== 1'b1) begin
      sticky_due = 1'b1;
    end
  end

  always @(negedge hresetn) begin
    sticky_due = 1'b0;
  end

  localparam logic [11:0] HANDSHAKE_COEF      = FE_COEF + 12'h010;
  localparam logic [11:0] HANDSHAKE_TAPS      = FFE_TAPS + 12'h008;
  localparam logic [11:0] HANDSHAKE_COEF_READ = FE_COEF + 12'h018;
  localparam logic [11:0] HANDSHAKE_TAPS_READ = FFE_TAPS + 12'h00C;
  localparam logic [31:0] HANDSHAKE_SHIFT     = 32'h0000_0C05;

  localparam real HANDSHAKE_WIDTHS [6] = '{1.0, 2.2, 0.6, 3.6, 1.6, 2.8};

  // Cut accesses 0 to 2 are reads, 3 to 5 writes
  function automatic logic [11:0] handshake_address(int kind);
    case (kind % 3)
      0:       return BM_SHIFT;
      1:       return HANDSHAKE_COEF;
      default: return HANDSHAKE_TAPS;
    endcase
  endfunction

  // Words that a core reset keeps, each unlike any value of a cut access
  function automatic logic [11:0] handshake_read_address(int pick);
    case (pick % 3)
      0:       return OPENED;
      1:       return HANDSHAKE_COEF_READ;
      default: return HANDSHAKE_TAPS_READ;
    endcase
  endfunction

  // The flag of a first core reset shows in STATUS from edge A, where the
  // fabric side also raises its acknowledge. hresetn is sampled low from edge
  // A + ack_cycle for length cycles, and a second core pulse starts delay ns
  // after the falling edge that follows A. The access goes out issue cycles
  // after hresetn rises. With gap >= 0 a one-cycle fabric reset falls on edge
  // gap of the access, counted from its address phase, and the read of
  // another word goes out in the first cycle after it. Otherwise the read
  // follows the access back to back.
  task automatic handshake_point(int kind, int ack_cycle, int length, real delay, int issue, int gap,
                                 int index, inout int drops, inout int errors);
    bit          write;
    real         width;
    logic [11:0] address;
    logic [11:0] second;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] read_data;
    logic [31:0] last;
    int          resp;
    int          read_resp;
    string       what;
    string       extra;

    write   = kind >= 3;
    width   = HANDSHAKE_WIDTHS[index % 6];
    address = handshake_address(kind);
    second  = handshake_read_address(index);
    what    = $sformatf("%s %03h %0d cycles after hresetn at flag edge +%0d for %0d, core pulse of %0.1f ns at %0.2f ns",
                        access_name(write), address, issue, ack_cycle, length, width, delay);
    if (gap >= 0) begin
      what = {what, $sformatf(", hresetn at edge %0d of it", gap)};
    end
    what = {what, $sformatf(", then read %03h", second)};

    // registers away from their reset values
    ops.delete();
    ops.push_back(op_store(BM_SHIFT, 32'h0000_0A03));
    ops.push_back(op_store(PAYLOAD, 32'h0000_0D0B));
    ahb_checked({what, ": "});
    old_value = shadow_value(address);
    new_value = address == BM_SHIFT ? HANDSHAKE_SHIFT : ~old_value & field_mask(address);

    // start on each of the five phases of hclk against clk in turn
    do begin
      @(negedge hclk);
    end while (int'(hclk_cycle % 5) != index % 5);

    // first core reset, until STATUS shows it
    #(0.7 + 0.45 * real'(index % 4));
    core_pulse(width);
    status_poll(32'h4, 32'h4, 100, last);
    if (last[2] !== 1'b1) begin
      fail($sformatf("%s: STATUS never showed the first core reset (%08h)", what, last));
      return;
    end

    fork
      begin
        fabric_reset_at(ack_cycle - 2, length, 0.9);
        repeat (issue) @(negedge hclk);
        if (gap < 0) begin
          ops.delete();
          ops.push_back(write ? op_write(address, new_value) : op_read(address));
          ops.push_back(op_read(second));
          ahb_execute();
          resp      = ops[0].resp;
          rdata     = ops[0].rdata;
          read_resp = ops[1].resp;
          read_data = ops[1].rdata;
        end else begin
          fork
            ahb_single(write ? op_write(address, new_value) : op_read(address), resp, rdata);
            begin
              @(negedge hclk);
              fabric_reset_at(gap - 2, 1, (gap % 2 != 0) ? 3.1 : 0.9);
            end
          join
          ahb_single(op_read(second), read_resp, read_data);
        end
      end
      begin
        #(delay);
        core_pulse(width);
      end
    join
    shadow_core_reset();
    if (verbose) begin
      note($sformatf("%s: %s, read %s %08h", what, resp_name(resp), resp_name(read_resp), read_data));
    end

    // cut access, and the read after it
    if (resp == ERROR) begin
      drops++;
    end else if (resp == OKAY) begin
      if (!write && rdata !== old_value && !(address == BM_SHIFT && rdata === BM_SHIFT_RESET)) begin
        fail($sformatf("%s: OKAY with %08h, expected %08h", what, rdata, old_value));
      end
    end else if (gap < 0) begin
      fail($sformatf("%s: no response", what));
    end
    if (read_resp == ERROR) begin
      errors++;
    end else if (read_resp != OKAY) begin
      fail($sformatf("%s: no response to the read", what));
    end else if (read_data !== shadow_value(second)) begin
      extra = "";
      if (read_data === old_value || read_data === new_value || read_data === BM_SHIFT_RESET) begin
        extra = ", the data of the cut access";
      end
      fail($sformatf("%s: read OKAY with %08h, expected %08h%s", what, read_data,
                     shadow_value(second), extra));
    end

    // both handshakes settle
    repeat (12) @(negedge hclk);
    if (sticky_due) begin
      status_poll(32'hC, 32'h8, 300, last);
      if (last[3:2] !== 2'b10) begin
        fail($sformatf("%s: STATUS %08h, the second core reset must show as seen with bit 2 at 0",
                       what, last));
      end
    end else begin
      status_poll(32'h4, 32'h0, 300, last);
    end

    // A register write answered ERROR has no effect after the reset. A memory
    // write may or may not have been done.
    if (write) begin
      reg_read(address, read_resp, read_data);
      if (read_resp == OKAY && read_data === new_value) begin
        if (address == BM_SHIFT && resp == ERROR) begin
          fail($sformatf("%s: ERROR, but BM_SHIFT holds the written %08h", what, read_data));
        end
        shadow_write(address, new_value);
      end
    end

    // nothing else changed
    ops.delete();
    ops.push_back(op_check(CTRL, shadow_ctrl));
    ops.push_back(op_check(BM_SHIFT, shadow_bm_shift));
    ops.push_back(op_check(PAYLOAD, shadow_payload));
    ops.push_back(op_check(LEVELS + 12'h014, shadow_levels[5]));
    ops.push_back(op_check(OPENED, 32'h0));
    ops.push_back(op_check(HANDSHAKE_COEF, shadow_value(HANDSHAKE_COEF)));
    ops.push_back(op_check(HANDSHAKE_TAPS, shadow_value(HANDSHAKE_TAPS)));
    ops.push_back(op_check(HANDSHAKE_COEF_READ, shadow_value(HANDSHAKE_COEF_READ)));
    ops.push_back(op_check(HANDSHAKE_TAPS_READ, shadow_value(HANDSHAKE_TAPS_READ)));
    ops.push_back(op_store(STATUS, 32'h8));
    ahb_checked({what, ": "});
  endtask

  // A one-cycle fabric reset on the first edge after the flag shows is where a
  // cleared acknowledge could rise again for the old flag, so the second
  // pulse is swept there in 0.5 ns steps. Later and longer resets use 2 ns.
  task automatic handshake_fabric_sweep();
    int  points;
    int  drops;
    int  errors;
    int  ack_cycle;
    int  length;
    real step;

    points = 0;
    drops  = 0;
    errors = 0;
    for (int shape = 0; shape < 4; shape++) begin
      ack_cycle = 1 + shape / 2;
      length    = 1 + shape % 2;
      step      = (shape == 0) ? 0.5 : 2.0;
      for (int kind = 0; kind < 6; kind++) begin
        for (int issue = 0; issue < 3; issue++) begin
          for (real delay = 0.5 * real'(shape); delay < 8.0; delay += step) begin
            handshake_point(kind, ack_cycle, length, delay, issue, -1, points, drops, errors);
            points++;
            handshake_point(kind, ack_cycle, length, delay, issue, (points / 2) % 6, points, drops, errors);
            points++;
          end
        end
      end
    end
    note($sformatf("reset handshake: %0d points, %0d cut accesses and %0d reads after them answered ERROR",
                   points, drops, errors));
  endtask

  // ===========================================================================
  // Directed run: second core reset close to the first handshake
  // ===========================================================================

  localparam int PAIR_WRITES = 6;

  function automatic logic [11:0] pair_register(int pick);
    case (pick)
      0:       return BM_SHIFT;
      1:       return LEVELS + 12'h014;
      2:       return PAYLOAD;
      3:       return LEVELS;
      4:       return CTRL;
      default: return LEVELS + 12'h01C;
    endcase
  endfunction

  function automatic logic [31:0] pair_value(int pick);
    case (pick)
      0:       return 32'h0000_0C05;
      1:       return 32'h5A5A_C3C3;
      2:       return 32'h0000_0E0A;
      3:       return 32'h1357_9BDF;
      4:       return 32'h0000_0006;
      default: return 32'h2468_ACE0;
    endcase
  endfunction

  function automatic logic [11:0] pair_read(int pick);
    case (pick % 4)
      0:       return HANDSHAKE_COEF_READ;
      1:       return HANDSHAKE_TAPS_READ;
      2:       return HANDSHAKE_COEF;
      default: return HANDSHAKE_TAPS;
    endcase
  endfunction

  // Third rising clk edge after time t, where the core takes an acknowledge
  // that rose at t
  function automatic real third_clk_edge(real t);
    return ($floor(t / clk_period - 0.5) + 3.5) * clk_period;
  endfunction

  // A first 1 ns core pulse, then a second one of the given width placed
  // delay ns after the fabric side raises its acknowledge, or after the core
  // has taken it. The acknowledge edge is the one whose STATUS read first
  // shows bit 2. From that edge the bus runs writes of six registers, reads
  // of memory words and STATUS clears back to back.
  task automatic pair_point(real width, real delay, bit after_done, int index, inout int drops,
                            inout int late);
    realtime     ack_edge;
    realtime     second;
    logic [31:0] last;
    logic [31:0] rdata;
    logic [31:0] reset_value;
    int          resp;
    int          write_resp [PAIR_WRITES];
    bit          reported;
    string       what;

    what = $sformatf("core pulses of 1.0 and %0.1f ns, the second %0.2f ns after the %s", width, delay,
                     after_done ? "first handshake completes" : "flag acknowledge rises");

    do begin
      @(negedge hclk);
    end while (int'(hclk_cycle % 5) != index % 5);
    #(0.7 + 0.45 * real'(index % 4));
    core_pulse(1.0);
    status_poll(32'h4, 32'h4, 100, last);
    if (last[2] !== 1'b1) begin
      fail($sformatf("%s: STATUS never showed the first core reset (%08h)", what, last));
      return;
    end
    ack_edge = $realtime - hclk_period / 2.0;
    second   = (after_done ? third_clk_edge(ack_edge) : ack_edge) + delay;

    ops.delete();
    for (int i = 0; i < PAIR_WRITES; i++) begin
      ops.push_back(op_write(pair_register(i), pair_value(i)));
      ops.push_back(op_read(pair_read(2 * i)));
      ops.push_back(op_read(pair_read(2 * i + 1)));
      ops.push_back(op_write(STATUS, 32'h8));
      ops.push_back(op_read(STATUS));
    end
    fork
      ahb_execute();
      begin
        #(second - $realtime);
        core_pulse(width);
      end
    join

    // Once the second pulse has fallen, an access taken after it may get
    // OKAY only after an ERROR or a STATUS read has shown that reset
    reported = 1'b0;
    foreach (ops[i]) begin
      if (ops[i].resp != OKAY && ops[i].resp != ERROR) begin
        fail($sformatf("%s: %s %03h ended without a response", what, access_name(ops[i].write),
                       ops[i].address));
      end else if (ops[i].address == STATUS) begin
        if (ops[i].resp != OKAY) begin
          fail($sformatf("%s: %s of STATUS got ERROR", what, access_name(ops[i].write)));
        end else if (!ops[i].write && ops[i].answered > second && ops[i].rdata[3:2] != 2'b00) begin
          reported = 1'b1;
        end
      end else if (ops[i].resp == ERROR) begin
        reported = reported | (ops[i].answered > second);
      end else begin
        if (ops[i].taken > second && !reported) begin
          fail($sformatf("%s: %s %03h taken %0.2f ns after the second pulse got OKAY before STATUS or an ERROR showed that reset",
                         what, access_name(ops[i].write), ops[i].address, ops[i].taken - second));
        end
        if (ops[i].taken > second) begin
          late++;
        end
        if (!ops[i].write && ops[i].rdata !== shadow_value(ops[i].address)) begin
          fail($sformatf("%s: read %03h OKAY with %08h, expected %08h", what, ops[i].address,
                         ops[i].rdata, shadow_value(ops[i].address)));
        end
      end
    end
    for (int i = 0; i < PAIR_WRITES; i++) begin
      write_resp[i] = ops[5 * i].resp;
    end

    // An ERROR write leaves its register at the reset value. An OKAY write
    // landed before the second reset cleared it, or after.
    repeat (12) @(negedge hclk);
    status_poll(32'h4, 32'h0, 300, last);
    shadow_core_reset();
    for (int i = 0; i < PAIR_WRITES; i++) begin
      reset_value = shadow_value(pair_register(i));
      reg_read(pair_register(i), resp, rdata);
      if (resp != OKAY) begin
        fail($sformatf("%s: read back of %03h: %s", what, pair_register(i), resp_name(resp)));
      end else if (write_resp[i] == ERROR && rdata !== reset_value) begin
        fail($sformatf("%s: write %03h = %08h got ERROR, but the register reads %08h, expected %08h",
                       what, pair_register(i), pair_value(i), rdata, reset_value));
      end else if (rdata !== reset_value && rdata !== pair_value(i)) begin
        fail($sformatf("%s: %03h reads %08h, expected %08h or %08h", what, pair_register(i), rdata,
                       reset_value, pair_value(i)));
      end else if (rdata === pair_value(i)) begin
        shadow_write(pair_register(i), rdata);
      end
      if (write_resp[i] == ERROR) begin
        drops++;
      end
    end
    reg_write(STATUS, 32'h8);
  endtask

  // Second pulse of 1 ns from 2 to 40 ns after the core has taken the
  // acknowledge, from each of the five phases of hclk against clk, then
  // pulses of 3 ns while the acknowledge is high
  task automatic handshake_pairs();
    int points;
    int drops;
    int late;

    points = 0;
    drops  = 0;
    late   = 0;
    for (int phase = 0; phase < 5; phase++) begin
      for (real delay = 2.0; delay <= 40.0; delay += 0.25) begin
        pair_point(1.0, delay, 1'b1, 5 * int'(delay * 4.0) + phase, drops, late);
        points++;
      end
    end
    for (real delay = 2.25; delay <= 14.0; delay += 0.25) begin
      pair_point(3.0, delay, 1'b0, points, drops, late);
      points++;
    end
    note($sformatf("two core pulses: %0d points, %0d writes answered ERROR, %0d OKAY accesses after the second",
                   points, drops, late));
  endtask

  // ===========================================================================
  // Directed run: core reset across a read's acknowledge
  // ===========================================================================

  // A clean read from the same phase gives the response edge. The core's
  // acknowledge rose two to three hclk cycles before it, so the pulse is swept
  // from 2 ns before the earliest rise to 8 ns after the latest.
  task automatic read_cut_sweep(logic [11:0] address, logic [31:0] value, int phase, inout int points,
                                inout int okay_count, inout int error_count);
    realtime     start;
    real         answer;
    logic [31:0] rdata;
    int          resp;
    string       what;

    if (address < FE_COEF) begin
      reg_write(address, value);
    end
    do begin
      @(negedge hclk);
    end while (int'(hclk_cycle % 5) != phase);
    start = $realtime;
    reg_read(address, resp, rdata);
    answer = $realtime - start - hclk_period / 2.0;
    if (resp != OKAY || rdata !== value) begin
      fail($sformatf("clean read of %03h: %s %08h, expected OKAY %08h", address, resp_name(resp),
                     rdata, value));
      return;
    end

    for (real offset = answer - 3.0 * hclk_period - 2.0; offset <= answer - 2.0 * hclk_period + 8.0;
         offset += 0.25) begin
      what = $sformatf("1 ns core pulse %0.2f ns before the response edge of read %03h", answer - offset,
                       address);
      if (address < FE_COEF && shadow_value(address) !== value) begin
        reg_write(address, value);
      end
      do begin
        @(negedge hclk);
      end while (int'(hclk_cycle % 5) != phase);
      fork
        ahb_single(op_read(address), resp, rdata);
        begin
          #(offset);
          core_pulse(1.0);
        end
      join
      if (resp == OKAY) begin
        okay_count++;
        if (rdata !== value) begin
          fail($sformatf("%s: OKAY with %08h, expected %08h", what, rdata, value));
        end
      end else if (resp == ERROR) begin
        error_count++;
      end else begin
        fail($sformatf("%s: no response", what));
      end
      after_core_reset(what);
      shadow_core_reset();
      reg_write(STATUS, 32'h8);
      points++;
    end
  endtask

  task automatic handshake_read_cut();
    int points;
    int okay_count;
    int error_count;

    points      = 0;
    okay_count  = 0;
    error_count = 0;
    read_cut_sweep(BM_SHIFT, 32'h0000_0A03, 0, points, okay_count, error_count);
    read_cut_sweep(LEVELS + 12'h014, 32'h5A5A_C3C3, 2, points, okay_count, error_count);
    read_cut_sweep(HANDSHAKE_COEF_READ, shadow_value(HANDSHAKE_COEF_READ), 4, points, okay_count,
                   error_count);
    note($sformatf("core pulse across a read: %0d points, %0d OKAY, %0d ERROR", points, okay_count,
                   error_count));
  endtask

  // ===========================================================================
  // Directed run: fabric reset across the flag acknowledge
  // ===========================================================================

  // hresetn is sampled low for two cycles from edge A + shift, where A raises
  // the flag acknowledge. The core takes it within a cycle of A, so from
  // shift -1 to 2 the handshake completes within two cycles of that edge and
  // either outcome is correct. Earlier the core reset must be reported
  // again, later it must not.
  task automatic window_point(int phase, real pulse_at, int ack_cycles, int shift, output bit reported);
    logic [31:0] last;
    int          resp;
    bit          refused;
    string       what;

    what = $sformatf("two-cycle fabric reset from flag acknowledge edge %s%0d, core pulse %0.2f ns after phase %0d",
                     shift < 0 ? "" : "+", shift, pulse_at, phase);
    do begin
      @(negedge hclk);
    end while (int'(hclk_cycle % 5) != phase);
    fork
      begin
        #(pulse_at);
        core_pulse(1.0);
      end
      fabric_reset_at(ack_cycles + shift - 2, 2, 0.9);
    join

    // first cycle after release onwards
    ops.delete();
    for (int i = 0; i < 6; i++) begin
      ops.push_back(op_read(pair_read(i)));
      ops.push_back(op_read(STATUS));
    end
    ahb_execute();
    refused = 1'b0;
    foreach (ops[i]) begin
      if (ops[i].resp == ERROR && ops[i].address != STATUS) begin
        refused = 1'b1;
      end else if (ops[i].resp != OKAY) begin
        fail($sformatf("%s: read %03h: %s", what, ops[i].address, resp_name(ops[i].resp)));
      end else if (ops[i].address != STATUS && ops[i].rdata !== shadow_value(ops[i].address)) begin
        fail($sformatf("%s: read %03h OKAY with %08h, expected %08h", what, ops[i].address, ops[i].rdata,
                       shadow_value(ops[i].address)));
      end
    end
    status_poll(32'h4, 32'h0, 300, last);
    repeat (8) @(negedge hclk);
    reg_read(STATUS, resp, last);
    reported = last[3];
    if (shift <= -2 && !reported) begin
      fail($sformatf("%s: STATUS %08h, the core reset must be reported again", what, last));
    end else if (shift >= 3 && (reported || refused)) begin
      fail($sformatf("%s: STATUS %08h and %s, the core reset must not be reported again", what, last,
                     refused ? "an access got ERROR" : "no access got ERROR"));
    end else if (refused && !reported) begin
      fail($sformatf("%s: an access got ERROR, but STATUS %08h shows no core reset", what, last));
    end
    shadow_core_reset();
    reg_write(STATUS, 32'h8);
  endtask

  task automatic handshake_window();
    logic [31:0] last;
    longint      start;
    int          ack_cycles;
    bit          reported;
    int          reported_count [7];
    real         pulse_at;
    string       counts;

    foreach (reported_count[i]) reported_count[i] = 0;
    for (int phase = 0; phase < 5; phase++) begin
      for (int place = 0; place < 2; place++) begin
        pulse_at = 0.7 + 1.6 * real'(place);

        // acknowledge edge of an undisturbed handshake from this phase
        do begin
          @(negedge hclk);
        end while (int'(hclk_cycle % 5) != phase);
        start = hclk_cycle;
        #(pulse_at);
        core_pulse(1.0);
        status_poll(32'h4, 32'h4, 100, last);
        ack_cycles = int'(hclk_cycle - start);
        status_poll(32'h4, 32'h0, 300, last);
        shadow_core_reset();
        reg_write(STATUS, 32'h8);

        if (ack_cycles < 3) begin
          fail($sformatf("flag acknowledge %0d hclk cycles after a core pulse, too early to place a fabric reset before it",
                         ack_cycles));
          continue;
        end
        for (int shift = -2; shift <= 4; shift++) begin
          window_point(phase, pulse_at, ack_cycles, shift, reported);
          reported_count[shift + 2] += int'(reported);
        end
      end
    end
    counts = "";
    foreach (reported_count[i]) begin
      counts = {counts, $sformatf(" %0d:%0d", i - 2, reported_count[i])};
    end
    note($sformatf("fabric reset across the flag acknowledge, reported again of 10 by edge:%s", counts));
  endtask

  // Memory words of distinct known values for the handshake points
  task automatic handshake_setup();
    power_up();
    reg_write(STATUS, 32'h8);
    ops.delete();
    ops.push_back(op_store(HANDSHAKE_COEF, 32'h3C5A_0F96));
    ops.push_back(op_store(HANDSHAKE_TAPS, 32'h000A_5C3E));
    ops.push_back(op_store(HANDSHAKE_COEF_READ, 32'h6A21_D4E3));
    ops.push_back(op_store(HANDSHAKE_TAPS_READ, 32'h0015_2B71));
    ahb_checked("reset handshake setup: ");
  endtask

  task automatic test_reset_handshake(string part);
    note($sformatf("core reset handshake: %s", part));
    handshake_setup();
    if (part == "reset_handshake" || part == "handshake_fabric") begin
      handshake_fabric_sweep();
    end
    if (part == "reset_handshake" || part == "handshake_pairs") begin
      handshake_pairs();
    end
    if (part == "reset_handshake" || part == "handshake_read_cut") begin
      handshake_read_cut();
    end
    if (part == "reset_handshake" || part == "handshake_window") begin
      handshake_window();
    end
  endtask

  // ===========================================================================
  // Directed run: AHB rules
  // ===========================================================================

  task automatic test_ahb_rules();
    int          resp;
    logic [31:0] rdata;
    logic [31:0] last;

    note("AHB rules");
    power_up();
    reg_write(BM_SHIFT, 32'h0000_0A03);

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ops.delete();
      ops.push_back(op_write(BM_SHIFT, 32'h0000_0505));
      ops[0].size = 3'(size);
      ops.push_back(op_read(BM_SHIFT));
      ops[1].size = 3'(size);
      ahb_execute();
      if (ops[0].resp != ERROR || ops[1].resp != ERROR) begin
        fail($sformatf("hsize %0d: write %s, read %s, expected ERROR", size,
                       resp_name(ops[0].resp), resp_name(ops[1].resp)));
      end
    end
    reg_check(BM_SHIFT, 32'h0000_0A03, "after accesses of other sizes: ");

    // transfers that are not taken
    master_busy = 1'b1;
    @(negedge hclk);
    ahb_drive_address(op_write(BM_SHIFT, 0));
    ahb_hsel = 1'b0;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0707;
    ahb_drive_address(op_write(BM_SHIFT, 0));
    ahb_htrans  = 2'b01;
    @(negedge hclk);
    ahb_hwdata  = 32'h0000_0707;
    ahb_drive_address(op_write(BM_SHIFT, 0));
    hready_hold = 1'b1;
    @(negedge hclk);
    hready_hold = 1'b0;
    ahb_hwdata  = 32'h0000_0707;
    ahb_drive_idle();
    master_busy = 1'b0;
    repeat (2) @(negedge hclk);
    reg_check(BM_SHIFT, 32'h0000_0A03, "after transfers with hsel 0, BUSY or hready 0: ");

    // back to back, with SEQ, and after an ERROR
    ops.delete();
    ops.push_back(op_write(BM_SHIFT, 32'h0000_0C01));
    ops.push_back(op_read(BM_SHIFT));
    ops.push_back(op_write(LEVELS, 32'hA5A5_0F0F));
    ops.push_back(op_write(LEVELS + 12'h4, 32'h1234_5678));
    ops[3].trans = 2'b11;
    ops.push_back(op_read(LEVELS));
    ops.push_back(op_read(12'h01C));
    ops.push_back(op_read(LEVELS + 12'h4));
    ops.push_back(op_write(12'h120, 32'h0));
    ops.push_back(op_write(PAYLOAD, 32'h0000_0909));
    ops.push_back(op_read(STATUS));
    ops.push_back(op_read(PAYLOAD));
    ahb_execute();
    if (ops[0].resp != OKAY || ops[1].resp != OKAY || ops[1].rdata !== 32'h0000_0C01) begin
      fail($sformatf("write then read of BM_SHIFT back to back: %s, %s %08h",
                     resp_name(ops[0].resp), resp_name(ops[1].resp), ops[1].rdata));
    end
    if (ops[4].resp != OKAY || ops[4].rdata !== 32'hA5A5_0F0F || ops[6].resp != OKAY
        || ops[6].rdata !== 32'h1234_5678) begin
      fail($sformatf("LEVELS back to back: %s %08h, %s %08h", resp_name(ops[4].resp), ops[4].rdata,
                     resp_name(ops[6].resp), ops[6].rdata));
    end
    if (ops[5].resp != ERROR || ops[7].resp != ERROR) begin
      fail("unmapped accesses between others did not get ERROR");
    end
    if (ops[8].resp != OKAY || ops[10].resp != OKAY || ops[10].rdata !== 32'h0000_0909) begin
      fail($sformatf("PAYLOAD after an ERROR: %s, %s %08h", resp_name(ops[8].resp),
                     resp_name(ops[10].resp), ops[10].rdata));
    end

    // busy rules
    reg_write(CTRL, 32'h1);
    status_poll(32'h3, 32'h3, 200, last);
    reg_write(BM_SHIFT, 32'h0000_0101, ERROR);
    reg_write(PAYLOAD, 32'h0000_0A0A, ERROR);
    reg_write(LEVELS, 32'h0, ERROR);
    reg_write(FE_COEF, 32'h0, ERROR);
    reg_write(FFE_TAPS, 32'h0, ERROR);
    reg_expect_error(FE_COEF, 1'b0);
    reg_expect_error(FFE_TAPS + 12'hFC, 1'b0);
    reg_write(CTRL, 32'h3, ERROR);
    reg_write(CTRL, 32'h5, ERROR);
    reg_write(CTRL, 32'h1);
    reg_check(BM_SHIFT, 32'h0000_0C01, "read while busy: ");
    reg_check(CTRL, 32'h1, "read while busy: ");
    reg_write(CTRL, 32'h0);
    status_poll(32'h1, 32'h0, 200, last);
    reg_write(CTRL, 32'h6);
    reg_check(CTRL, 32'h6, "mode change after stopping: ");
    reg_write(BM_SHIFT, 32'h0000_0101);
    reg_check(BM_SHIFT, 32'h0000_0101, "after stopping: ");
  endtask

  // ===========================================================================
  // Directed run: busy while the last beat drains
  // ===========================================================================

  // run is cleared inside a block and its last beat follows a gap, so busy
  // rests on that beat alone while it passes the front end and the FFE. From
  // then until the block's decisions, every STATUS read must show busy and
  // every BM_SHIFT write must get ERROR. The gap grows by one clk cycle per
  // point to move the beat across the phases of hclk and of the handshake.
  task automatic busy_drain_point(bit mode, int hold, bit write, logic [7:0] tag);
    logic [31:0] last;
    string       what;

    what = $sformatf("%s after a last beat held %0d cycles, %s: ",
                     write ? "BM_SHIFT write" : "STATUS read", hold, mode ? "10G" : "50G");
    reg_write(CTRL, {30'd0, mode, 1'b1});
    status_poll(32'h3, 32'h3, 200, last);
    run_cleared  = 1'b0;
    hold_started = 1'b0;
    fork
      send_known_block(mode, tag, hold);
      begin
        reg_write(CTRL, {30'd0, mode, 1'b0});
        run_cleared = 1'b1;
        wait (hold_started);
        ops.delete();
        if (write) begin
          repeat (6) ops.push_back(op_store(BM_SHIFT, ~shadow_bm_shift, ERROR));
        end else begin
          repeat (30) ops.push_back(op_check(STATUS, 32'h3));
        end
        ahb_checked(what);
      end
    join
    expect_drain({what, "decisions"});
    reg_check(BM_SHIFT, shadow_bm_shift, what);
    status_poll(32'h1, 32'h0, 1000, last);
  endtask

  task automatic test_busy_drain();
    logic [7:0] tag;
    note("busy while the last beat drains");
    power_up();
    reg_write(STATUS, 32'h8);
    simple_setup(1'b0);
    simple_setup(1'b1);
    expect_start();
    tag = 8'd0;
    for (int hold = 0; hold < 20; hold++) begin
      busy_drain_point(1'(hold % 2), hold, 1'b1, tag);
      tag++;
    end
    for (int hold = 0; hold < 5; hold++) begin
      for (int mode = 0; mode < 2; mode++) begin
        busy_drain_point(1'(mode), hold, 1'b0, tag);
        tag++;
      end
    end
    check_counters(32'(tag), 0, 0, "after the held last beats: ");
    expect_on = 1'b0;
  endtask

  // ===========================================================================
  // Run control
  // ===========================================================================

  initial begin
    string  tests;
    string  item;
    string  items [$];
    int     seed;
    real    watchdog_us;

    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 0.0) begin
        clk_period = 1.25;
      end
    end
    void'($value$plusargs("hclk_offset_ns=%f", hclk_offset));
    ahb_trace = $test$plusargs("trace");
    verbose   = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 1000.0;
    end
    foreach (known_coef[i]) known_coef[i] = 1'b0;
    foreach (known_taps[i]) known_taps[i] = 1'b0;
    foreach (latency[i]) latency[i] = -1;
    latency_blocks = 0;
    shadow_core_reset();
    ahb_drive_idle();

    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
        finish_run();
      end
      background_traffic();
    join_none

    if (!$value$plusargs("test=%s", tests)) begin
      fail("no +test= given");
      tests = "";
    end
    note($sformatf("clk %0.4f ns, hclk %0.4f ns from %0.4f ns", clk_period, hclk_period, hclk_offset));
    clock_ratio_check("resets held from power-up");

    // items separated by '-' or ','
    item = "";
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == "-" || tests[i] == ",") begin
        if (item.len() > 0) begin
          items.push_back(item);
        end
        item = "";
      end else begin
        item = {item, tests.substr(i, i)};
      end
    end

    foreach (items[i]) begin
      if (items[i] == "core_reset") begin
        test_core_reset();
      end else if (items[i] == "fabric_reset") begin
        test_fabric_reset();
      end else if (items[i] == "ahb_rules") begin
        test_ahb_rules();
      end else if (items[i] == "test_mode") begin
        test_test_mode();
      end else if (items[i] == "busy_drain") begin
        test_busy_drain();
      end else if (items[i] == "reset_handshake" || items[i] == "handshake_fabric"
                   || items[i] == "handshake_pairs" || items[i] == "handshake_read_cut"
                   || items[i] == "handshake_window") begin
        test_reset_handshake(items[i]);
      end else if (items[i] == "fabric_write_cut") begin
        note("fabric reset in a write's data phase and after its request");
        power_up();
        fill_registers();
        fabric_write_cut();
      end else begin
        run_case(items[i]);
      end
    end
    if (latency_blocks > 0) begin
      note($sformatf("latency checked on %0d blocks", latency_blocks));
    end
    finish_run();
  end

endmodule
