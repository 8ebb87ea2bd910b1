diff -ruN a/rtl/lane/carrier_loop.sv b/rtl/lane/carrier_loop.sv
--- a/rtl/lane/carrier_loop.sv
+++ b/rtl/lane/carrier_loop.sv
@@ -30,7 +30,8 @@
   output logic [15:0] metric_c0,
   output logic [15:0] metric_c1,
 
-  output logic        lock_detect
+  output logic        lock_detect,
+  output logic        window_locked
 );
 
   localparam int LOCK_WINDOW = 128;
@@ -176,6 +177,10 @@
   assign in_phase        = real_magnitude > {1'b0, imag_magnitude[14:1]};
   assign lock_count_next = lock_count + {7'd0, in_phase};
 
+  // The window end that leaves lock_detect high, one cycle ahead of it
+  assign window_locked = magnitude_valid && window_count == 7'(LOCK_WINDOW - 1)
+                      && lock_count_next >= cfg_lock_th;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lock_count   <= '0;
diff -ruN a/rtl/lane/demod_lane.sv b/rtl/lane/demod_lane.sv
--- a/rtl/lane/demod_lane.sv
+++ b/rtl/lane/demod_lane.sv
@@ -59,6 +59,8 @@
   logic        start;
   logic [1:0]  slot;
   logic        lock_detect;
+  logic        window_locked;
+  logic        hold_released;
 
   // Configuration
   logic [23:0] cfg_freq;
@@ -147,6 +149,7 @@
     .bist_select   (bist_select),
     .smp_valid     (smp_valid),
     .lock_detect   (lock_detect),
+    .window_locked (window_locked),
     .coef_commit   (coef_commit),
     .bist_released (bist_released),
     .state         (state),
@@ -154,7 +157,8 @@
     .tracking      (tracking),
     .start         (start),
     .slot          (slot),
-    .lock          (lock)
+    .lock          (lock),
+    .hold_released (hold_released)
   );
 
   lane_regs u_lane_regs (
@@ -379,7 +383,8 @@
     .metric_valid (metric_valid),
     .metric_c0    (metric_c0),
     .metric_c1    (metric_c1),
-    .lock_detect  (lock_detect)
+    .lock_detect  (lock_detect),
+    .window_locked (window_locked)
   );
 
   viterbi u_viterbi (
@@ -402,7 +407,7 @@
   );
 
   assign bit_data  = viterbi_bit_data;
-  assign bit_valid = viterbi_bit_valid && tracking;
+  assign bit_valid = viterbi_bit_valid && tracking && hold_released;
 
   // ---------------------------------------------------------------------------
   // Functional SRAM ports
diff -ruN a/rtl/lane/lane_ctrl.sv b/rtl/lane/lane_ctrl.sv
--- a/rtl/lane/lane_ctrl.sv
+++ b/rtl/lane/lane_ctrl.sv
@@ -13,6 +13,7 @@
   input  logic       bist_select,
   input  logic       smp_valid,
   input  logic       lock_detect,
+  input  logic       window_locked,
   input  logic       coef_commit,
   input  logic       bist_released,
 
@@ -21,7 +22,8 @@
   output logic       tracking,
   output logic       start,
   output logic [1:0] slot,
-  output logic       lock
+  output logic       lock,
+  output logic       hold_released
 );
 
   // ---------------------------------------------------------------------------
@@ -116,6 +118,24 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Bit hold after TRACK entry
+  // ---------------------------------------------------------------------------
+
+  // Released at the first lock window that ends with the lane staying in
+  // TRACK, so the 128 decisions after entry never leave the lane. The flop
+  // has no asynchronous reset because the lane reset tree is at its fanout
+  // limit, and it is cleared from the registered tracking flag, which keeps
+  // the register port decode out of its input. bit_valid is also gated by
+  // tracking, which falls two cycles ahead of the clear.
+  always_ff @(posedge clk) begin
+    if (!tracking) begin
+      hold_released <= 1'b0;
+    end else if (window_locked) begin
+      hold_released <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // STOPPING timer
   // ---------------------------------------------------------------------------
