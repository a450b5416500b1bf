diff -ruN a/rtl/marten_corr.v b/rtl/marten_corr.v
--- a/rtl/marten_corr.v
+++ b/rtl/marten_corr.v
@@ -387,7 +387,7 @@
     wire [31:0] link_rdata;
     wire        core_in_reset;
 
-    mc_ahb_slave u_ahb (
+    mc_ahb_slave #(.LAGS(LAGS)) u_ahb (
         .hclk          (hclk),
         .hresetn       (hresetn),
         .hsel          (hsel),
@@ -410,7 +410,7 @@
         .core_in_reset (core_in_reset)
     );
 
-    mc_core_regs u_regs (
+    mc_core_regs #(.LAGS(LAGS)) u_regs (
         .clk                   (core_clk),
         .rst                   (core_rst),
         .link_req              (link_req),
diff -ruN a/rtl/mc_ahb_slave.v b/rtl/mc_ahb_slave.v
--- a/rtl/mc_ahb_slave.v
+++ b/rtl/mc_ahb_slave.v
@@ -5,7 +5,9 @@
 // until the core answers. After hresetn and after every core reset we send
 // the whole configuration image and an image-done operation, and core-side
 // accesses get ERROR until that has been acknowledged.
-module mc_ahb_slave (
+module mc_ahb_slave #(
+    parameter LAGS = 56
+) (
     input  wire        hclk,
     input  wire        hresetn,
     input  wire        hsel,
@@ -53,6 +55,9 @@
     reg [2:0]  shift;
     reg [5:0]  release_delay;
     reg [13:0] code_step;
+
+    // CODE_STEP resets to the window, as in the core's copy
+    localparam [13:0] CODE_STEP_RESET = LAGS;
     reg [31:0] acq_threshold;
     reg [31:0] track_threshold;
     reg [31:0] det_threshold;
@@ -256,7 +261,7 @@
         if (!hresetn) begin
             shift <= 3'd0;
             release_delay <= 6'd18;
-            code_step <= 14'd56;
+            code_step <= CODE_STEP_RESET;
             acq_threshold <= 32'h0010_0000;
             track_threshold <= 32'h0008_0000;
             det_threshold <= 32'h0010_0000;
diff -ruN a/rtl/mc_core_regs.v b/rtl/mc_core_regs.v
--- a/rtl/mc_core_regs.v
+++ b/rtl/mc_core_regs.v
@@ -4,7 +4,9 @@
 // must stay up from capture to completion, otherwise it was withdrawn by the
 // AHB side and is finished without an acknowledge. Code-memory accesses are
 // passed to the code generator, and status counters saturate.
-module mc_core_regs (
+module mc_core_regs #(
+    parameter LAGS = 56
+) (
     input  wire        clk,
     input  wire        rst,
     input  wire        link_req,
@@ -66,6 +68,9 @@
     localparam C_SHIFT = 0;
     localparam C_RELEASE_DELAY = 1;
     localparam C_CODE_STEP = 2;
+
+    // CODE_STEP resets to the window, so that a sweep at the reset value leaves no phase unsearched
+    localparam [13:0] CODE_STEP_RESET = LAGS;
     localparam C_ACQ_THRESHOLD = 3;
     localparam C_TRACK_THRESHOLD = 4;
     localparam C_DET_THRESHOLD = 5;
@@ -259,7 +264,7 @@
             restart_cmd <= 1'b0;
             cfg_shift <= 3'd0;
             cfg_release_delay <= 6'd18;
-            cfg_code_step <= 14'd56;
+            cfg_code_step <= CODE_STEP_RESET;
             cfg_acq_thr <= 32'h0010_0000;
             cfg_track_thr <= 32'h0008_0000;
             cfg_det_thr <= 32'h0010_0000;
diff -ruN a/rtl/mc_track.v b/rtl/mc_track.v
--- a/rtl/mc_track.v
+++ b/rtl/mc_track.v
@@ -1,7 +1,11 @@
 // Search and track control.
 // Each dwell result is checked against the current mode epoch and, if it is
-// current, turned into the next code phase and NCO word, always starting from
-// the setting that the dwell itself ran with. A short sequencer compares the
+// current, turned into the next code phase and NCO word. An acquisition step
+// starts from the newest setting, the one in the next-setting register (the
+// setting of the dwell in flight): the dwell's own-setting register is loaded
+// from it again in the state before the add. Centring on a peak, the track
+// updates and the step that a loss of lock makes start from the setting that
+// the dwell itself ran with. A short sequencer compares the
 // peak with the thresholds, runs the shared divider for the code and the
 // frequency fractions, and then forms and adds the correction. A restart
 // overrides everything and aborts a computation in progress.
@@ -139,6 +143,11 @@
     wire acq_lock = !track_mode && above_acq && cfg_track_en;
     wire track_lost = track_mode && below_track && loss_next >= {1'b0, loss_limit};
 
+    // An acquisition step (no peak over the threshold, or a peak with TRACK_EN clear) starts from the newest
+    // setting: acquisition mode and not a lock. The loss-of-lock step is taken in track mode and keeps the
+    // dwell's own setting.
+    wire step_from_next = !track_mode && !acq_lock;
+
     // Sequencer
     always @(posedge clk) begin
         if (rst) begin
@@ -193,6 +202,13 @@
             dwell_p <= rec_p;
             dwell_f <= rec_f;
         end
+
+        // In the state before the add, an acquisition step loads the dwell's own setting again from the
+        // next-setting register, so that the add below starts from the setting of the dwell in flight. The
+        // multiplexer on the adder's input that this stands in for had no room at the slow corner.
+        if (state == S_DELTA && step_from_next) begin
+            dwell_p <= next_p;
+        end
     end
 
     // Threshold compares and error terms
