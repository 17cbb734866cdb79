diff -ru a/tb/eq_slice_tb.sv b/tb/eq_slice_tb.sv
--- a/tb/eq_slice_tb.sv	2026-12-21 16:04:20.019985936 +0000
+++ b/tb/eq_slice_tb.sv	2026-12-21 16:21:36.264906523 +0000
@@ -22,6 +22,7 @@
   localparam logic [11:0] OPENED   = 12'h010;
   localparam logic [11:0] ABORTED  = 12'h014;
   localparam logic [11:0] DROPPED  = 12'h018;
+  localparam logic [11:0] ABORT_REG = 12'h020;
   localparam logic [11:0] LEVELS   = 12'h100;
   localparam logic [11:0] FE_COEF  = 12'h400;
   localparam logic [11:0] FFE_TAPS = 12'h800;
@@ -224,6 +225,10 @@
         quiet = 1'b0;
       end
       shadow_ctrl = value;
+    end else if (address == ABORT_REG) begin
+      if (value[0]) begin
+        frame_open = 1'b0;
+      end
     end else if (address == BM_SHIFT) begin
       shadow_bm_shift = value;
     end else if (address == PAYLOAD) begin
@@ -776,6 +781,8 @@
   logic [31:0] expect_mem [EXPECT_DEPTH];
   bit          expect_on      = 1'b0;
   bit          free_decisions = 1'b0;
+  bit          capture_on     = 1'b0;
+  logic [31:0] captured [$];
   int          expect_index   = 0;
   int          mismatches     = 0;
   bit          dec_check_on   = 1'b0;
@@ -870,6 +877,9 @@
     if (quiet) begin
       fail("decision beat after STATUS showed busy 0 with run clear");
     end
+    if (capture_on) begin
+      captured.push_back(seen);
+    end
 
     // expected list
     if (expect_on) begin
@@ -1113,8 +1123,13 @@
     string script_path;
     string expect_path;
     int    last;
-    script_path = {"tests/cases/", name, ".script.memh"};
-    expect_path = {"tests/cases/", name, ".expect.memh"};
+    // cases that the ECO changes or adds come first
+    script_path = {"tests/cases/eco1/", name, ".script.memh"};
+    expect_path = {"tests/cases/eco1/", name, ".expect.memh"};
+    if (!file_exists(script_path)) begin
+      script_path = {"tests/cases/", name, ".script.memh"};
+      expect_path = {"tests/cases/", name, ".expect.memh"};
+    end
     if (!file_exists(script_path) || !file_exists(expect_path)) begin
       fail($sformatf("case %s: cannot open %s or %s", name, script_path, expect_path));
       return 1'b0;
@@ -3105,6 +3120,982 @@
   endtask
 
   // ===========================================================================
+  // Directed runs: ABORT register
+  // ===========================================================================
+
+  // Beats of the point after the aligned ABORT write
+  localparam int POINT_START   = 0;
+  localparam int POINT_STOPPED = 1;
+  localparam int POINT_BEATS   = 2;
+  localparam int POINT_LAST    = 3;
+
+  localparam int SWEEP_EDGES = 23;
+  localparam int CUT_BEATS   = 20;
+  localparam int LEAD_BEATS  = 10;
+
+  typedef logic [15:0] block_t [128];
+
+  // Falling clk edges from an aligned hclk edge to the one before the core
+  // cycle in which an ABORT written from that edge takes effect
+  int abort_edge = -1;
+
+  int count_opened;
+  int count_aborted;
+  int count_beats;
+  int count_starts;
+
+  function automatic string point_name(int kind);
+    case (kind)
+      POINT_START:   return "a start beat";
+      POINT_STOPPED: return "a start beat after run cleared";
+      POINT_BEATS:   return "ordinary beats";
+      default:       return "the last beat";
+    endcase
+  endfunction
+
+  function automatic int block_beats(bit mode);
+    return mode ? 128 : 64;
+  endfunction
+
+  function automatic void known_data(output block_t data);
+    foreach (data[k]) begin
+      data[k] = {($urandom_range(0, 1) != 0) ? 8'h40 : 8'hC0, ($urandom_range(0, 1) != 0) ? 8'h40 : 8'hC0};
+    end
+  endfunction
+
+  // Decision word i of a block of the plain configuration
+  function automatic logic [31:0] known_word(bit mode, logic [7:0] tag, int i, block_t data);
+    int         step;
+    logic [1:0] bits;
+    step = i + (mode ? int'(shadow_payload[12:8]) : int'(shadow_payload[4:0]));
+    if (mode) begin
+      bits = {~data[2 * step + 1][15], ~data[2 * step][15]};
+    end else begin
+      bits = {~data[step][15], ~data[step][7]};
+    end
+    return {16'h0, tag, 4'h0, i == 47, i == 0, bits};
+  endfunction
+
+  // Beats first to last of a block on consecutive cycles, beat 0 with start
+  task automatic send_beats(block_t data, int first, int last);
+    for (int k = first; k <= last; k++) begin
+      @(negedge clk);
+      drive_beat(1'b1, k == 0, 6'($urandom), data[k]);
+    end
+    @(negedge clk);
+    drive_gap();
+  endtask
+
+  // A falling hclk edge at one phase against clk, with the handshake of the
+  // last access settled, so that a write from it always takes effect in the
+  // same core cycle counted from that edge
+  task automatic align_hclk();
+    repeat (6) @(negedge hclk);
+    while (int'(hclk_cycle % 5) != 0) begin
+      @(negedge hclk);
+    end
+  endtask
+
+  function automatic logic [31:0] abort_value(bit bit0);
+    return (32'($urandom) & 32'hFFFF_FFFE) | 32'(bit0);
+  endfunction
+
+  function automatic void counts_clear();
+    count_opened  = 0;
+    count_aborted = 0;
+    count_beats   = 0;
+    count_starts  = 0;
+  endfunction
+
+  // Directed ABORT runs check the decisions of each block themselves, and the
+  // bench's latency record cannot follow an abort of uncertain cycle
+  function automatic void abort_run_start();
+    counts_clear();
+    expect_on      = 1'b0;
+    free_decisions = 1'b1;
+    capture_on     = 1'b1;
+    frame_sure     = 1'b0;
+  endfunction
+
+  task automatic counters_read(string what, output int opened, output int aborted, output int beats,
+                               output int starts);
+    ops.delete();
+    ops.push_back(op_read(OPENED));
+    ops.push_back(op_read(ABORTED));
+    ops.push_back(op_read(DROPPED));
+    ahb_execute();
+    foreach (ops[i]) begin
+      if (ops[i].resp != OKAY) begin
+        fail($sformatf("%s: read %03h: %s", what, ops[i].address, resp_name(ops[i].resp)));
+      end
+    end
+    opened  = int'(ops[0].rdata[15:0]);
+    aborted = int'(ops[1].rdata[15:0]);
+    beats   = int'(ops[2].rdata[15:0]);
+    starts  = int'(ops[2].rdata[31:16]);
+  endtask
+
+  task automatic counters_expected(string what);
+    ops.delete();
+    ops.push_back(op_check(OPENED, 32'(count_opened)));
+    ops.push_back(op_check(ABORTED, 32'(count_aborted)));
+    ops.push_back(op_check(DROPPED, {16'(count_starts), 16'(count_beats)}));
+    ahb_checked({what, ": "});
+  endtask
+
+  // Captured decisions against one whole block, or against none
+  task automatic captured_check(string what, bit whole, bit mode, logic [7:0] tag, block_t data);
+    if (!whole) begin
+      if (captured.size() != 0) begin
+        fail($sformatf("%s: %0d decision beats, expected none (first %s)", what, captured.size(),
+                       beat_text(captured[0])));
+      end
+      return;
+    end
+    if (captured.size() != 48) begin
+      fail($sformatf("%s: %0d decision beats, expected 48 of tag %0d", what, captured.size(), tag));
+      return;
+    end
+    foreach (captured[i]) begin
+      if (captured[i] !== known_word(mode, tag, i, data)) begin
+        fail($sformatf("%s: decision beat %0d: %s, expected %s", what, i, beat_text(captured[i]),
+                       beat_text(known_word(mode, tag, i, data))));
+        return;
+      end
+    end
+  endtask
+
+  // One whole block of the current mode, its decisions and the counters
+  task automatic whole_block(bit mode, string what);
+    block_t     data;
+    logic [7:0] tag;
+    known_data(data);
+    tag = 8'(count_opened);
+    captured.delete();
+    send_beats(data, 0, block_beats(mode) - 1);
+    count_opened++;
+    repeat (200) @(negedge clk);
+    captured_check(what, 1'b1, mode, tag, data);
+    counters_expected(what);
+  endtask
+
+  task automatic run_mode(bit mode);
+    logic [31:0] last;
+    reg_write(CTRL, {29'd0, 1'b0, mode, 1'b0});
+    reg_write(CTRL, {29'd0, 1'b0, mode, 1'b1});
+    status_poll(32'h3, 32'h3, 200, last);
+  endtask
+
+  task automatic stop_slice(bit mode);
+    logic [31:0] last;
+    reg_write(CTRL, {29'd0, 1'b0, mode, 1'b0});
+    reg_write(ABORT_REG, abort_value(1'b1));
+    status_poll(32'h1, 32'h0, 200, last);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Outcome table
+  // ---------------------------------------------------------------------------
+
+  // Block A is open with run at 1 and its beats stopped. ABORT is written from
+  // an aligned hclk edge, and the beats of the point start on falling clk edge
+  // x + 1 after it:
+  //   POINT_START    start of block B and its other beats
+  //   POINT_STOPPED  run cleared first, then a start and five beats
+  //   POINT_BEATS    CUT_BEATS ordinary beats of A
+  //   POINT_LAST     the last beat of A, all others sent before
+  // Each point must give one of the outcomes of the table, whichever cycle the
+  // abort lands in. abort_first tells which, and dropped gives the beats
+  // dropped, which the sweep checks once it knows the abort's cycle.
+  task automatic abort_point(int kind, bit mode, int x, output bit abort_first, output int dropped);
+    block_t      data_a;
+    block_t      data_b;
+    logic [7:0]  tag_a;
+    int          beats;
+    int          lead;
+    int          resp;
+    logic [31:0] rdata;
+    logic [31:0] last;
+    int          opened;
+    int          aborted;
+    int          beats_dropped;
+    int          starts_dropped;
+    bit          whole;
+    string       what;
+
+    beats = block_beats(mode);
+    what  = $sformatf("ABORT with %s from falling clk edge %0d, %s", point_name(kind), x + 1,
+                      mode ? "10G" : "50G");
+    known_data(data_a);
+    known_data(data_b);
+    lead  = (kind == POINT_LAST) ? beats - 2 : LEAD_BEATS;
+    tag_a = 8'(count_opened);
+    send_beats(data_a, 0, lead);
+    count_opened++;
+    if (kind == POINT_STOPPED) begin
+      reg_write(CTRL, {29'd0, 1'b0, mode, 1'b0});
+    end
+
+    captured.delete();
+    align_hclk();
+    fork
+      ahb_single(op_write(ABORT_REG, abort_value(1'b1)), resp, rdata);
+      begin
+        repeat (x) @(negedge clk);
+        case (kind)
+          POINT_START:   send_beats(data_b, 0, beats - 1);
+          POINT_STOPPED: send_beats(data_b, 0, 5);
+          POINT_BEATS:   send_beats(data_a, lead + 1, lead + CUT_BEATS);
+          default:       send_beats(data_a, beats - 1, beats - 1);
+        endcase
+      end
+    join
+    if (resp != OKAY) begin
+      fail($sformatf("%s: write %s, expected OKAY", what, resp_name(resp)));
+    end
+    repeat (200) @(negedge clk);
+    counters_read(what, opened, aborted, beats_dropped, starts_dropped);
+
+    // outcome
+    abort_first = 1'b1;
+    dropped     = beats_dropped - count_beats;
+    whole       = 1'b0;
+    case (kind)
+      POINT_START: begin
+        abort_first = (aborted == count_aborted + 1);
+        whole       = abort_first;
+        if (opened != count_opened + 1 || (aborted != count_aborted + 1 && aborted != count_aborted + 2)
+            || starts_dropped != count_starts || (abort_first && dropped != 0)
+            || (!abort_first && (dropped < 1 || dropped >= beats))) begin
+          fail($sformatf("%s: OPENED +%0d ABORTED +%0d DROPPED +%0d beats +%0d starts, expected +1 +1 +0 +0, or +1 +2 with beats of B dropped",
+                         what, opened - count_opened, aborted - count_aborted, dropped,
+                         starts_dropped - count_starts));
+        end
+        tag_a++;
+      end
+      POINT_STOPPED: begin
+        if (opened != count_opened || aborted != count_aborted + 1 || dropped != 5
+            || starts_dropped != count_starts + 1) begin
+          fail($sformatf("%s: OPENED +%0d ABORTED +%0d DROPPED +%0d beats +%0d starts, expected +0 +1 +5 +1",
+                         what, opened - count_opened, aborted - count_aborted, dropped,
+                         starts_dropped - count_starts));
+        end
+      end
+      POINT_BEATS: begin
+        if (opened != count_opened || aborted != count_aborted + 1 || dropped < 0 || dropped > CUT_BEATS
+            || starts_dropped != count_starts) begin
+          fail($sformatf("%s: OPENED +%0d ABORTED +%0d DROPPED +%0d beats +%0d starts, expected +0 +1, 0 to %0d beats, +0",
+                         what, opened - count_opened, aborted - count_aborted, dropped,
+                         starts_dropped - count_starts, CUT_BEATS));
+        end
+      end
+      default: begin
+        abort_first = (aborted == count_aborted + 1);
+        whole       = !abort_first;
+        if (opened != count_opened || (aborted != count_aborted && aborted != count_aborted + 1)
+            || dropped != int'(abort_first) || starts_dropped != count_starts) begin
+          fail($sformatf("%s: OPENED +%0d ABORTED +%0d DROPPED +%0d beats +%0d starts, expected +0 +1 +1 +0 or all +0",
+                         what, opened - count_opened, aborted - count_aborted, dropped,
+                         starts_dropped - count_starts));
+        end
+      end
+    endcase
+    captured_check(what, whole, mode, tag_a, kind == POINT_START ? data_b : data_a);
+    count_opened  = opened;
+    count_aborted = aborted;
+    count_beats   = beats_dropped;
+    count_starts  = starts_dropped;
+
+    if (kind == POINT_STOPPED) begin
+      reg_write(CTRL, {29'd0, 1'b0, mode, 1'b1});
+      status_poll(32'h3, 32'h3, 200, last);
+    end
+  endtask
+
+  // Every point of one kind. The start-beat sweep finds the abort's cycle as
+  // its first point where the abort came first, and the others must agree.
+  task automatic abort_sweep(int kind, bit mode);
+    bit    first   [SWEEP_EDGES];
+    int    dropped [SWEEP_EDGES];
+    int    boundary;
+    int    wanted;
+    string what;
+
+    what = $sformatf("ABORT sweep with %s, %s", point_name(kind), mode ? "10G" : "50G");
+    for (int x = 0; x < SWEEP_EDGES; x++) begin
+      abort_point(kind, mode, x, first[x], dropped[x]);
+    end
+
+    boundary = -1;
+    for (int x = 0; x < SWEEP_EDGES; x++) begin
+      if (first[x]) begin
+        boundary = x;
+        break;
+      end
+    end
+    if (kind == POINT_START || kind == POINT_LAST) begin
+      if (boundary <= 0) begin
+        fail($sformatf("%s: the abort %s, the sweep must cross its cycle", what,
+                       boundary < 0 ? "never came first" : "came first from the first edge"));
+        return;
+      end
+      for (int x = boundary; x < SWEEP_EDGES; x++) begin
+        if (!first[x]) begin
+          fail($sformatf("%s: the beat came first from edge %0d, after the abort from edge %0d", what,
+                         x + 1, boundary + 1));
+        end
+      end
+    end
+    if (kind == POINT_START) begin
+      if (abort_edge >= 0 && abort_edge != boundary) begin
+        fail($sformatf("%s: the abort came first from edge %0d, an earlier sweep found %0d", what, boundary + 1,
+                       abort_edge + 1));
+      end
+      abort_edge = boundary;
+    end else if (kind == POINT_LAST && abort_edge >= 0 && boundary != abort_edge) begin
+      fail($sformatf("%s: the abort took the last beat from edge %0d, a start beat from edge %0d", what,
+                     boundary + 1, abort_edge + 1));
+    end
+    if (abort_edge < 0) begin
+      return;
+    end
+
+    // beats dropped from the cycle of the abort on
+    for (int x = 0; x < SWEEP_EDGES; x++) begin
+      case (kind)
+        POINT_START:  wanted = (x < abort_edge) ? block_beats(mode) - (abort_edge - x) : 0;
+        POINT_BEATS:  wanted = CUT_BEATS - ((abort_edge - x) < 0 ? 0 : (abort_edge - x) > CUT_BEATS ? CUT_BEATS : abort_edge - x);
+        POINT_LAST:   wanted = int'(x >= abort_edge);
+        default:      wanted = 5;
+      endcase
+      if (dropped[x] != wanted) begin
+        fail($sformatf("%s: %0d beats dropped from edge %0d, expected %0d with the abort in the cycle of edge %0d",
+                       what, dropped[x], x + 1, wanted, abort_edge + 1));
+      end
+    end
+    note($sformatf("%s: %0d points, the abort takes effect in the cycle of the beat from falling clk edge %0d",
+                   what, SWEEP_EDGES, abort_edge + 1));
+  endtask
+
+  // Rows with no beat and with no block open, and bit 0 at 0
+  task automatic abort_rows(bit mode);
+    block_t      data;
+    logic [7:0]  tag;
+    int          beats;
+    string       what;
+
+    beats = block_beats(mode);
+
+    // no beat in the cycle: the block ends, its later beats are dropped
+    what = $sformatf("ABORT with no beat, %s", mode ? "10G" : "50G");
+    known_data(data);
+    captured.delete();
+    send_beats(data, 0, LEAD_BEATS);
+    count_opened++;
+    repeat (20) @(negedge clk);
+    reg_write(ABORT_REG, 32'hFFFF_FFFF);
+    count_aborted++;
+    reg_check(ABORT_REG, 32'h0, {what, ": "});
+    send_beats(data, LEAD_BEATS + 1, LEAD_BEATS + 5);
+    count_beats += 5;
+    repeat (200) @(negedge clk);
+    captured_check(what, 1'b0, mode, 8'd0, data);
+    counters_expected(what);
+
+    // a closed block whose decisions are still in the data path
+    what = $sformatf("ABORT after the last beat, %s", mode ? "10G" : "50G");
+    known_data(data);
+    tag = 8'(count_opened);
+    captured.delete();
+    send_beats(data, 0, beats - 1);
+    count_opened++;
+    reg_write(ABORT_REG, abort_value(1'b1));
+    if (captured.size() != 0) begin
+      fail($sformatf("%s: decisions began before the write was answered, so the case shows nothing", what));
+    end
+    repeat (200) @(negedge clk);
+    captured_check(what, 1'b1, mode, tag, data);
+    counters_expected(what);
+
+    // ordinary beats with no block open around the write
+    what = $sformatf("ABORT with beats and no block open, %s", mode ? "10G" : "50G");
+    known_data(data);
+    captured.delete();
+    align_hclk();
+    fork
+      reg_write(ABORT_REG, abort_value(1'b1));
+      send_beats(data, 1, 40);
+    join
+    count_beats += 40;
+    repeat (200) @(negedge clk);
+    captured_check(what, 1'b0, mode, 8'd0, data);
+    counters_expected(what);
+
+    // bit 0 at 0 while a block streams
+    what = $sformatf("ABORT with bit 0 at 0 during a block, %s", mode ? "10G" : "50G");
+    known_data(data);
+    tag = 8'(count_opened);
+    captured.delete();
+    align_hclk();
+    fork
+      reg_write(ABORT_REG, 32'hFFFF_FFFE);
+      send_beats(data, 0, beats - 1);
+    join
+    count_opened++;
+    reg_check(ABORT_REG, 32'h0, {what, ": "});
+    repeat (200) @(negedge clk);
+    captured_check(what, 1'b1, mode, tag, data);
+    counters_expected(what);
+  endtask
+
+  task automatic test_abort_table();
+    note("ABORT outcome table");
+    power_up();
+    reg_write(STATUS, 32'h8);
+    simple_setup(1'b0);
+    simple_setup(1'b1);
+    abort_run_start();
+    run_mode(1'b0);
+    abort_sweep(POINT_START, 1'b0);
+    abort_sweep(POINT_LAST, 1'b0);
+    abort_sweep(POINT_BEATS, 1'b0);
+    abort_sweep(POINT_STOPPED, 1'b0);
+    abort_rows(1'b0);
+    whole_block(1'b0, "block after the 50G ABORT table");
+    stop_slice(1'b0);
+
+    run_mode(1'b1);
+    abort_sweep(POINT_LAST, 1'b1);
+    abort_sweep(POINT_START, 1'b1);
+    abort_rows(1'b1);
+    whole_block(1'b1, "block after the 10G ABORT table");
+    stop_slice(1'b1);
+    counters_expected("after the ABORT table");
+    capture_on = 1'b0;
+    free_decisions = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // CTRL with unused bits set during traffic
+  // ---------------------------------------------------------------------------
+
+  // Software of release 2.0 writes CTRL with unused bits set while blocks
+  // stream, bit 3 among them. Neither that, nor ABORT with bit 0 at 0, nor a
+  // read of ABORT may end a block.
+  task automatic test_ctrl_unused();
+    logic [31:0] last;
+    logic [7:0]  tag;
+    bit          done;
+    int          writes;
+
+    note("CTRL with unused bits set and ABORT without bit 0 during traffic");
+    power_up();
+    reg_write(STATUS, 32'h8);
+    simple_setup(1'b0);
+    simple_setup(1'b1);
+    expect_start();
+    tag = 8'd0;
+    for (int mode = 0; mode < 2; mode++) begin
+      run_mode(1'(mode));
+      done   = 1'b0;
+      writes = 0;
+      fork
+        begin
+          for (int b = 0; b < (mode != 0 ? 3 : 6); b++) begin
+            send_known_block(1'(mode), tag);
+            tag++;
+          end
+          done = 1'b1;
+        end
+        begin
+          while (!done) begin
+            case (writes % 5)
+              0:       reg_write(CTRL, 32'h3C7A_1E08 | shadow_ctrl);
+              1:       reg_write(CTRL, 32'hFFFF_FFF8 | shadow_ctrl);
+              2:       reg_write(CTRL, 32'h0000_0008 | shadow_ctrl);
+              3:       reg_write(ABORT_REG, (writes % 10 == 3) ? 32'hFFFF_FFFE : abort_value(1'b0));
+              default: reg_check(ABORT_REG, 32'h0, "ABORT read during traffic: ");
+            endcase
+            writes++;
+          end
+        end
+      join
+      note($sformatf("%0d CTRL and ABORT writes during %0d %s blocks", writes, mode != 0 ? 3 : 6,
+                     mode != 0 ? "10G" : "50G"));
+      reg_write(CTRL, {29'd0, 1'b0, 1'(mode), 1'b0});
+      expect_drain($sformatf("blocks with CTRL unused bits written, %s", mode != 0 ? "10G" : "50G"));
+      status_poll(32'h1, 32'h0, 200, last);
+    end
+    check_counters(32'(tag), 0, 0, "after CTRL writes with unused bits: ");
+    expect_on = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Stop sequence
+  // ---------------------------------------------------------------------------
+
+`ifdef BENCH_INTERNAL_CHECKS
+  // clk cycles from the one in which an abort ends a block to the first in
+  // which the core's busy reads 0
+  bit     idle_watch    = 1'b0;
+  longint abort_taken   = -1;
+  int     abort_to_idle = -1;
+
+  always @(negedge clk) begin
+    if (idle_watch) begin
+      if (dut.abort === 1'b1 && dut.block_open === 1'b1) begin
+        abort_taken = clk_cycle;
+      end else if (abort_taken >= 0 && abort_to_idle < 0 && dut.u_core_regs.busy === 1'b0) begin
+        abort_to_idle = int'(clk_cycle - abort_taken);
+      end
+    end
+  end
+`endif
+
+  // Block A is open with run at 1 and its beats stopped. CTRL is written with
+  // run at 0 from an aligned hclk edge, and a start of block B with three
+  // more beats comes from falling clk edge x + 1. ABORT follows. Up to the
+  // cycle of the CTRL write B opens and ABORT ends it, after that B is
+  // refused. STATUS.busy must then fall, the mode change with its tap load
+  // must be taken, and a block of the new mode must give its decisions.
+  task automatic stop_point(bit mode, int x, output bit opened_b, output int cycles, output real idle_ns);
+    block_t      data_a;
+    block_t      data_b;
+    int          resp;
+    logic [31:0] rdata;
+    logic [31:0] last;
+    realtime     answered;
+    int          opened;
+    int          aborted;
+    int          beats_dropped;
+    int          starts_dropped;
+    bit          other;
+    string       what;
+
+    what = $sformatf("stop with a start from falling clk edge %0d of the CTRL write, %s", x + 1,
+                     mode ? "10G" : "50G");
+    known_data(data_a);
+    known_data(data_b);
+    send_beats(data_a, 0, 20);
+    count_opened++;
+    captured.delete();
+
+    align_hclk();
+    fork
+      ahb_single(op_write(CTRL, {29'd0, 1'b0, mode, 1'b0}), resp, rdata);
+      begin
+        repeat (x) @(negedge clk);
+        send_beats(data_b, 0, 3);
+      end
+    join
+    if (resp != OKAY) begin
+      fail($sformatf("%s: CTRL write %s, expected OKAY", what, resp_name(resp)));
+    end
+
+    // ABORT once the beats of B have left the data path, so that busy rests
+    // on the open block alone, then busy falls
+    repeat (100) @(negedge clk);
+`ifdef BENCH_INTERNAL_CHECKS
+    abort_taken   = -1;
+    abort_to_idle = -1;
+    idle_watch    = 1'b1;
+`endif
+    ahb_single(op_write(ABORT_REG, abort_value(1'b1)), resp, rdata);
+    answered = $realtime;
+    if (resp != OKAY) begin
+      fail($sformatf("%s: ABORT write %s, expected OKAY", what, resp_name(resp)));
+    end
+    status_poll(32'h1, 32'h0, 100, last);
+    idle_ns = $realtime - answered;
+    if (last[0] !== 1'b0) begin
+      fail($sformatf("%s: STATUS.busy never fell (%08h)", what, last));
+    end
+    cycles = -1;
+`ifdef BENCH_INTERNAL_CHECKS
+    idle_watch = 1'b0;
+    cycles     = abort_to_idle;
+`endif
+
+    // B opened and was aborted, or was refused
+    repeat (100) @(negedge clk);
+    counters_read(what, opened, aborted, beats_dropped, starts_dropped);
+    opened_b = (opened == count_opened + 1);
+    if (opened_b ? (aborted != count_aborted + 2 || beats_dropped != count_beats || starts_dropped != count_starts)
+                 : (opened != count_opened || aborted != count_aborted + 1 || beats_dropped != count_beats + 3
+                    || starts_dropped != count_starts + 1)) begin
+      fail($sformatf("%s: OPENED +%0d ABORTED +%0d DROPPED +%0d beats +%0d starts, expected +1 +2 +0 +0 or +0 +1 +3 +1",
+                     what, opened - count_opened, aborted - count_aborted, beats_dropped - count_beats,
+                     starts_dropped - count_starts));
+    end
+    if (opened_b && cycles < 0) begin
+      note($sformatf("%s: no abort of an open block seen inside the core", what));
+    end
+    count_opened  = opened;
+    count_aborted = aborted;
+    count_beats   = beats_dropped;
+    count_starts  = starts_dropped;
+    captured_check(what, 1'b0, mode, 8'd0, data_b);
+
+    // mode change with its tap load, a block of the new mode, and back
+    other = ~mode;
+    reg_write(CTRL, {29'd0, 1'b0, other, 1'b0});
+    reg_check(CTRL, {29'd0, 1'b0, other, 1'b0}, {what, ", mode change: "});
+    reg_write(CTRL, {29'd0, 1'b0, other, 1'b1});
+    status_poll(32'h3, 32'h3, 200, last);
+    whole_block(other, {what, ", block of the new mode"});
+    reg_write(CTRL, {29'd0, 1'b0, other, 1'b0});
+    status_poll(32'h1, 32'h0, 200, last);
+    run_mode(mode);
+  endtask
+
+  task automatic test_abort_stop();
+    bit    opened_b [SWEEP_EDGES];
+    int    cycles   [SWEEP_EDGES];
+    real   idle_ns  [SWEEP_EDGES];
+    int    boundary;
+    bit    mode;
+
+    note("stop sequence: CTRL with run at 0, then ABORT");
+    power_up();
+    reg_write(STATUS, 32'h8);
+    simple_setup(1'b0);
+    simple_setup(1'b1);
+    abort_run_start();
+    for (int pass = 0; pass < 2; pass++) begin
+      mode = 1'(pass);
+      run_mode(mode);
+      for (int x = 0; x < SWEEP_EDGES; x++) begin
+        stop_point(mode, x, opened_b[x], cycles[x], idle_ns[x]);
+      end
+
+      // last point where B opened, which had its start in the cycle of the write
+      boundary = -1;
+      for (int x = 0; x < SWEEP_EDGES; x++) begin
+        if (opened_b[x]) begin
+          boundary = x;
+        end
+      end
+      if (boundary < 0 || boundary == SWEEP_EDGES - 1 || !opened_b[0]) begin
+        fail($sformatf("stop sequence, %s: B opened up to edge %0d, the sweep must cross the cycle of the write",
+                       mode ? "10G" : "50G", boundary + 1));
+        continue;
+      end
+      for (int x = 0; x < boundary; x++) begin
+        if (!opened_b[x]) begin
+          fail($sformatf("stop sequence, %s: B refused from edge %0d but opened from edge %0d", mode ? "10G" : "50G",
+                         x + 1, boundary + 1));
+        end
+      end
+      if (abort_edge >= 0 && boundary != abort_edge) begin
+        fail($sformatf("stop sequence, %s: the CTRL write took effect in the cycle of edge %0d, ABORT in that of edge %0d",
+                       mode ? "10G" : "50G", boundary + 1, abort_edge + 1));
+      end
+      if (abort_edge < 0) begin
+        abort_edge = boundary;
+      end
+      for (int x = 0; x <= boundary; x++) begin
+        if (cycles[x] != cycles[boundary]) begin
+          fail($sformatf("stop sequence, %s: busy fell %0d clk cycles after the abort from edge %0d, %0d from edge %0d",
+                         mode ? "10G" : "50G", cycles[x], x + 1, cycles[boundary], boundary + 1));
+        end
+      end
+      note($sformatf("stop sequence, %s: start in the cycle of the CTRL write from falling clk edge %0d, block opened and aborted",
+                     mode ? "10G" : "50G", boundary + 1));
+`ifdef BENCH_INTERNAL_CHECKS
+      note($sformatf("stop sequence, %s: core busy reads 0 %0d clk cycles after the cycle in which ABORT ends the block",
+                     mode ? "10G" : "50G", cycles[boundary]));
+`else
+      note("stop sequence: clk cycles from the abort to busy low need BENCH_INTERNAL_CHECKS");
+`endif
+      note($sformatf("stop sequence, %s: STATUS.busy read 0 %0.2f ns after the ABORT response", mode ? "10G" : "50G",
+                     idle_ns[boundary]));
+      reg_write(CTRL, {29'd0, 1'b0, mode, 1'b0});
+    end
+    counters_expected("after the stop sequences");
+    capture_on     = 1'b0;
+    free_decisions = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Refused ABORT accesses
+  // ---------------------------------------------------------------------------
+
+  // Waits for the handshake of a core reset to complete, then writes ABORT in
+  // the very cycle that STATUS shows bit 2 at 0 again
+  task automatic abort_after_core_reset(string what);
+    ops.delete();
+    ops.push_back(op_poll(STATUS, 32'hC, 32'h8));
+    ops.push_back(op_write(ABORT_REG, abort_value(1'b1)));
+    ops.push_back(op_read(ABORT_REG));
+    ahb_execute(500);
+    if (ops[0].resp != OKAY) begin
+      fail($sformatf("%s: STATUS never showed core reset seen with bit 2 at 0 (last %08h)", what,
+                     ops[0].rdata));
+    end else if (ops[1].resp != OKAY) begin
+      fail($sformatf("%s: ABORT written in the first cycle with STATUS bit 2 at 0: %s", what,
+                     resp_name(ops[1].resp)));
+    end else if (ops[2].resp != OKAY || ops[2].rdata !== 32'h0) begin
+      fail($sformatf("%s: ABORT read after it: %s %08h, expected OKAY 0", what, resp_name(ops[2].resp),
+                     ops[2].rdata));
+    end
+  endtask
+
+  // The registers that a core reset clears, for the plain configuration
+  task automatic plain_levels(bit mode);
+    ops.delete();
+    for (int i = 0; i < 4; i++) begin
+      ops.push_back(op_store(LEVELS + 12'(16 * int'(mode) + 4 * i), i < 2 ? 32'hC0C0_C0C0 : 32'h4040_4040));
+    end
+    ahb_checked("plain levels: ");
+  endtask
+
+  localparam logic [11:0] ABORT_ALIASES [4] = '{FE_COEF + 12'h020, FE_COEF + 12'h060, FFE_TAPS + 12'h020,
+                                                  FFE_TAPS + 12'h0A0};
+
+  task automatic test_abort_refused();
+    block_t      data;
+    logic [31:0] last;
+    int          resp;
+    logic [31:0] rdata;
+
+    note("refused ABORT accesses");
+    power_up();
+    reg_write(STATUS, 32'h8);
+    simple_setup(1'b0);
+    abort_run_start();
+    run_mode(1'b0);
+
+    // accesses other than a word while a block is open
+    known_data(data);
+    captured.delete();
+    send_beats(data, 0, 20);
+    count_opened++;
+    ops.delete();
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        ops.push_back(op_store(ABORT_REG, 32'hFFFF_FFFF, ERROR));
+        ops[ops.size() - 1].size = 3'(size);
+      end
+    end
+    for (int offset = 1; offset < 4; offset++) begin
+      ops.push_back(op_store(ABORT_REG + 12'(offset), 32'hFFFF_FFFF, ERROR));
+      ops.push_back(op_store(ABORT_REG + 12'(offset), 32'hFFFF_FFFF, ERROR));
+      ops[ops.size() - 1].size = 3'd0;
+    end
+    ops.push_back(op_store(ABORT_REG + 12'h2, 32'hFFFF_FFFF, ERROR));
+    ops[ops.size() - 1].size = 3'd1;
+    ops.push_back(op_read(ABORT_REG));
+    ops[ops.size() - 1].size = 3'd0;
+    ops[ops.size() - 1].want = ERROR;
+    ahb_checked("ABORT access other than a word: ");
+
+    // words that share the low address bits of ABORT, refused while busy,
+    // and reads of ABORT, whose data phase carries random data
+    ops.delete();
+    foreach (ABORT_ALIASES[i]) begin
+      ops.push_back(op_store(ABORT_ALIASES[i], 32'hFFFF_FFFF, ERROR));
+      ops.push_back(op_read(ABORT_ALIASES[i]));
+      ops[ops.size() - 1].want = ERROR;
+    end
+    repeat (8) ops.push_back(op_check(ABORT_REG, 32'h0));
+    ahb_checked("refused words next to ABORT, ABORT read: ");
+    send_beats(data, 21, 63);
+    repeat (200) @(negedge clk);
+    captured_check("block across ABORT accesses other than a word", 1'b1, 1'b0, 8'd0, data);
+    counters_expected("after ABORT accesses other than a word");
+
+    // core in reset, and before its handshake completes
+    reg_write(CTRL, 32'h0);
+    status_poll(32'h1, 32'h0, 200, last);
+    @(negedge hclk);
+    #(1.3);
+    rst_n = 1'b0;
+    status_poll(32'h4, 32'h4, 100, last);
+    reg_write(ABORT_REG, 32'hFFFF_FFFF, ERROR);
+    reg_expect_error(ABORT_REG, 1'b0);
+    fork
+      reg_write(ABORT_REG, 32'h0000_0001, ERROR);
+      begin
+        repeat (2) @(negedge hclk);
+        #(0.7);
+        rst_n = 1'b1;
+      end
+    join
+    reg_read(ABORT_REG, resp, rdata);
+    if (resp == OKAY && rdata !== 32'h0) begin
+      fail($sformatf("ABORT read right after a core reset: %08h, expected 0", rdata));
+    end
+    shadow_core_reset();
+    abort_run_start();
+    abort_after_core_reset("ABORT after a core reset");
+    counters_expected("after refused ABORT writes in a core reset");
+
+    // nothing held over: the first block after the reset keeps tag 0
+    plain_levels(1'b0);
+    run_mode(1'b0);
+    whole_block(1'b0, "first block after refused ABORT writes");
+    stop_slice(1'b0);
+    reg_write(STATUS, 32'h8);
+    capture_on     = 1'b0;
+    free_decisions = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // ABORT across each reset alone
+  // ---------------------------------------------------------------------------
+
+  // A core pulse offset ns after the edge that takes an ABORT write, with a
+  // block open. The write ends with OKAY or ERROR, ABORT is written again in
+  // the first cycle that the handshake allows, and the first block after the
+  // reset has tag 0 and its decisions.
+  task automatic abort_core_point(real offset, inout int okay_count, inout int error_count);
+    block_t      data;
+    int          resp;
+    logic [31:0] rdata;
+    string       what;
+
+    what = $sformatf("core reset %0.2f ns into an ABORT write", offset);
+    known_data(data);
+    send_beats(data, 0, 20);
+    @(negedge hclk);
+    fork
+      ahb_single(op_write(ABORT_REG, abort_value(1'b1)), resp, rdata);
+      begin
+        #(1.5 * hclk_period + offset);
+        core_pulse(1.0);
+      end
+    join
+    if (resp == OKAY) begin
+      okay_count++;
+    end else if (resp == ERROR) begin
+      error_count++;
+    end else begin
+      fail($sformatf("%s: access ended without a response", what));
+    end
+    abort_after_core_reset(what);
+    shadow_core_reset();
+    abort_run_start();
+    counters_expected(what);
+    reg_write(STATUS, 32'h8);
+    plain_levels(1'b0);
+    run_mode(1'b0);
+    whole_block(1'b0, {what, ", first block after it"});
+  endtask
+
+  // hresetn at a cycle of an ABORT write, with a block open and its beats
+  // stopped. The write may or may not take effect. In the first cycle after
+  // the reset, ABORT is read, or written with bit 0 at 1, which must end the
+  // block if the cut write did not. The rest of the block then completes it
+  // or is dropped.
+  task automatic abort_fabric_point(int cycle, bit write_after, inout int took);
+    block_t      data;
+    logic [7:0]  tag;
+    int          resp;
+    logic [31:0] rdata;
+    int          opened;
+    int          aborted;
+    int          beats_dropped;
+    int          starts_dropped;
+    bit          ended;
+    string       what;
+
+    what = $sformatf("fabric reset at cycle %0d of an ABORT write, then %s", cycle,
+                     write_after ? "ABORT written" : "ABORT read");
+    known_data(data);
+    tag = 8'(count_opened);
+    captured.delete();
+    send_beats(data, 0, 20);
+    count_opened++;
+    fork
+      ahb_single(op_write(ABORT_REG, abort_value(1'b1)), resp, rdata);
+      begin
+        @(negedge hclk);
+        fabric_reset_at(cycle, 1 + (cycle & 1), cycle % 3 == 0 ? 3.1 : 0.9);
+      end
+    join
+
+    // first cycle after the reset
+    if (write_after) begin
+      ahb_single(op_write(ABORT_REG, abort_value(1'b1)), resp, rdata);
+    end else begin
+      ahb_single(op_read(ABORT_REG), resp, rdata);
+    end
+    if (resp != OKAY || (!write_after && rdata !== 32'h0)) begin
+      fail($sformatf("%s in the first cycle after it: %s %08h, expected OKAY%s", what, resp_name(resp), rdata,
+                     write_after ? "" : " 0"));
+    end
+    counters_read(what, opened, aborted, beats_dropped, starts_dropped);
+    if (opened != count_opened || beats_dropped != count_beats || starts_dropped != count_starts
+        || (aborted != count_aborted && aborted != count_aborted + 1) || (write_after && aborted != count_aborted + 1)) begin
+      fail($sformatf("%s: OPENED +%0d ABORTED +%0d DROPPED +%0d beats +%0d starts, expected +0 %s +0 +0", what,
+                     opened - count_opened, aborted - count_aborted, beats_dropped - count_beats,
+                     starts_dropped - count_starts, write_after ? "+1" : "+0 or +1"));
+    end
+    ended = (aborted != count_aborted);
+    if (ended && !write_after) begin
+      took++;
+    end
+
+    // rest of the block
+    send_beats(data, 21, 63);
+    if (ended) begin
+      count_aborted++;
+      count_beats += 43;
+    end
+    repeat (200) @(negedge clk);
+    captured_check(what, !ended, 1'b0, tag, data);
+    counters_expected(what);
+  endtask
+
+  task automatic test_abort_resets();
+    int  length;
+    int  okay_count;
+    int  error_count;
+    int  took;
+    int  points;
+    real step;
+    real span;
+
+    note("ABORT across each reset alone");
+    power_up();
+    reg_write(STATUS, 32'h8);
+    simple_setup(1'b0);
+    abort_run_start();
+
+    // core reset
+    measure_access(ABORT_REG, length);
+    if (!$value$plusargs("core_step_ns=%f", step)) begin
+      step = 1.37;
+    end
+    span        = real'(length + 1) * hclk_period;
+    okay_count  = 0;
+    error_count = 0;
+    points      = 0;
+    run_mode(1'b0);
+    for (real offset = -2.0; offset < span; offset += step) begin
+      abort_core_point(offset, okay_count, error_count);
+      points++;
+    end
+    note($sformatf("core reset across an ABORT write: %0d points, %0d OKAY, %0d ERROR", points, okay_count,
+                   error_count));
+
+    // fabric reset
+    took   = 0;
+    points = 0;
+    for (int cycle = -1; cycle <= length + 1; cycle++) begin
+      abort_fabric_point(cycle, 1'b0, took);
+      abort_fabric_point(cycle, 1'b1, took);
+      points += 2;
+    end
+    note($sformatf("fabric reset across an ABORT write: %0d points, %0d of %0d cut writes took effect", points, took,
+                   points / 2));
+    stop_slice(1'b0);
+    counters_expected("after ABORT across resets");
+    capture_on     = 1'b0;
+    free_decisions = 1'b0;
+  endtask
+
+  // ===========================================================================
   // Run control
   // ===========================================================================
 
@@ -3181,6 +4172,16 @@
         test_test_mode();
       end else if (items[i] == "busy_drain") begin
         test_busy_drain();
+      end else if (items[i] == "abort_table") begin
+        test_abort_table();
+      end else if (items[i] == "abort_stop") begin
+        test_abort_stop();
+      end else if (items[i] == "ctrl_unused") begin
+        test_ctrl_unused();
+      end else if (items[i] == "abort_refused") begin
+        test_abort_refused();
+      end else if (items[i] == "abort_resets") begin
+        test_abort_resets();
       end else if (items[i] == "reset_handshake" || items[i] == "handshake_fabric"
                    || items[i] == "handshake_pairs" || items[i] == "handshake_read_cut"
                    || items[i] == "handshake_window") begin
