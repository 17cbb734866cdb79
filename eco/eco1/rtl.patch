diff -ru a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-21 15:45:48.346788009 +0000
+++ b/rtl/ahb_slave.sv	2026-12-21 15:45:48.481903688 +0000
@@ -102,6 +102,7 @@
   logic word_access;
   logic hit_status;
   logic hit_regs;
+  logic hit_abort;
   logic hit_levels;
   logic hit_coef;
   logic hit_taps;
@@ -111,10 +112,11 @@
   assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
   assign hit_status  = ahb_haddr[11:2] == 10'h001;
   assign hit_regs    = (ahb_haddr[11:5] == 7'h00) & (ahb_haddr[4:2] != 3'd7);
+  assign hit_abort   = ahb_haddr[11:2] == 10'h008;
   assign hit_levels  = ahb_haddr[11:5] == 7'h08;
   assign hit_coef    = ahb_haddr[11:10] == 2'b01;
   assign hit_taps    = ahb_haddr[11:8] == 4'h8;
-  assign mapped      = hit_regs | hit_levels | hit_coef | hit_taps;
+  assign mapped      = hit_regs | hit_abort | hit_levels | hit_coef | hit_taps;
 
   // ---------------------------------------------------------------------------
   // STATUS
diff -ru a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv	2026-12-21 15:45:48.346883288 +0000
+++ b/rtl/core_regs.sv	2026-12-21 15:45:48.483571957 +0000
@@ -29,6 +29,7 @@
   output logic [4:0]   payload,
   output logic         tap_load,
   output logic         busy,
+  output logic         abort,
 
   input  logic [15:0]  cnt_opened,
   input  logic [15:0]  cnt_aborted,
@@ -141,6 +142,7 @@
   logic hit_shift;
   logic hit_payload;
   logic hit_counter;
+  logic hit_abort;
   logic hit_levels;
   logic hit_coef;
   logic hit_taps;
@@ -153,6 +155,7 @@
   assign hit_shift   = xfer_addr == 10'h002;
   assign hit_payload = xfer_addr == 10'h003;
   assign hit_counter = (xfer_addr >= 10'h004) & (xfer_addr <= 10'h006);
+  assign hit_abort   = xfer_addr == 10'h008;
   assign hit_levels  = xfer_addr[11:5] == 7'h08;
   assign hit_coef    = xfer_addr[11:10] == 2'b01;
   assign hit_taps    = xfer_addr[11:8] == 4'h8;
@@ -170,6 +173,8 @@
       refuse = xfer_write & (busy | ~payload_range);
     end else if (hit_counter) begin
       refuse = xfer_write;
+    end else if (hit_abort) begin
+      refuse = 1'b0;
     end else if (hit_coef || hit_taps) begin
       refuse = busy;
     end else begin
@@ -188,6 +193,8 @@
   always_comb begin
     if (hit_levels) begin
       read_value = level_word[xfer_addr[4:2]];
+    end else if (hit_abort) begin
+      read_value = 32'd0;
     end else begin
       case (xfer_addr[4:2])
         3'd0: read_value = {29'd0, profile, mode, run};
@@ -298,6 +305,10 @@
   assign write_ok  = accept & xfer_write & ~refuse;
   assign run_write = write_ok & hit_ctrl & xfer_wdata[0];
 
+  // ABORT is written in the cycle of the accept and has no register of its
+  // own, so framing applies it in that same cycle
+  assign abort = write_ok & hit_abort & xfer_wdata[0];
+
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       run         <= 1'b0;
diff -ru a/rtl/eq_slice.sv b/rtl/eq_slice.sv
--- a/rtl/eq_slice.sv	2026-12-21 15:45:48.346982043 +0000
+++ b/rtl/eq_slice.sv	2026-12-21 15:45:50.836480907 +0000
@@ -64,6 +64,7 @@
   logic [4:0]               payload;
   logic                     tap_load;
   logic                     busy;
+  logic                     abort;
 
   logic                     coef_ce;
   logic                     coef_we;
@@ -180,6 +181,7 @@
     .payload            (payload),
     .tap_load           (tap_load),
     .busy               (busy),
+    .abort              (abort),
     .cnt_opened         (cnt_opened),
     .cnt_aborted        (cnt_aborted),
     .cnt_beats_dropped  (cnt_beats_dropped),
@@ -219,6 +221,7 @@
     .run                (run),
     .taps_ready         (taps_ready),
     .mode               (mode),
+    .abort              (abort),
     .beat_valid         (beat_valid),
     .beat_start         (beat_start),
     .beat_data          (beat_data),
diff -ru a/rtl/framing.sv b/rtl/framing.sv
--- a/rtl/framing.sv	2026-12-21 15:45:48.347084536 +0000
+++ b/rtl/framing.sv	2026-12-21 15:45:48.484614012 +0000
@@ -14,6 +14,7 @@
   input  logic        run,
   input  logic        taps_ready,
   input  logic        mode,
+  input  logic        abort,
 
   output logic        beat_valid,
   output logic        beat_start,
@@ -58,12 +59,16 @@
 
   logic start_beat;
   logic open_block;
+  logic block_live;
   logic next_beat;
   logic last_beat;
 
+  // An abort ends the open block ahead of the beat of its cycle
+  assign block_live = block_open & ~abort;
+
   assign start_beat = port_valid & port_start;
   assign open_block = start_beat & run & taps_ready;
-  assign next_beat  = port_valid & ~port_start & block_open;
+  assign next_beat  = port_valid & ~port_start & block_live;
   assign last_beat  = beat_index == (mode ? 7'd127 : 7'd63);
 
   always_ff @(posedge clk) begin
@@ -79,8 +84,8 @@
       beat_valid <= open_block | next_beat;
       beat_start <= open_block;
 
-      // A start always ends the open block
-      if (start_beat && block_open) begin
+      // A start or an abort ends the open block, counted once
+      if ((start_beat || abort) && block_open) begin
         cnt_aborted <= cnt_aborted + 16'd1;
       end
 
@@ -94,8 +99,11 @@
         if (last_beat) begin
           block_open <= 1'b0;
         end
-      end else if (port_valid) begin
-        cnt_beats_dropped <= cnt_beats_dropped + 16'd1;
+      end else begin
+        block_open <= block_live;
+        if (port_valid) begin
+          cnt_beats_dropped <= cnt_beats_dropped + 16'd1;
+        end
       end
     end
   end
