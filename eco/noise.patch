--- a/rtl/channel/ch_agc.sv
+++ b/rtl/channel/ch_agc.sv
@@ -1,14 +1,15 @@
 // Sync-tip AGC with back-porch clamp
 //
-// The sync tip is the mean of y over samples 64 to 95 after the accepted
-// edge and the back-porch level the mean over samples 192 to 223. pos holds
-// the position of the sample being updated, so each window is one value of
-// pos[11:5] and needs no comparator. The gain moves only when every sample of
-// the tip window was below the slicer level, while the clamp follows any full
-// back-porch window, which brings blanking back above the slicer level when a
-// strong signal has pushed it below. The windows of the first edge and of an
-// edge found while sync was lost are not used, and a gain or clamp load
-// discards the line in progress.
+// The sync tip is the mean over samples 64 to 95 after the accepted edge of
+// the scaled sample before its limit at 0, held to -2,048 to 4,095, so that
+// noise on the tip does not lift the mean. The back-porch level is the mean
+// of y over samples 192 to 223. pos holds the position of the sample being
+// updated, so each window is one value of pos[11:5] and needs no comparator.
+// The gain moves only when every sample of the tip window was below the
+// slicer level, while the clamp follows any full back-porch window, which
+// brings blanking back above the slicer level when a strong signal has pushed
+// it below. The windows of the first edge and of an edge found while sync was
+// lost are not used, and a gain or clamp load discards the line in progress.
 //
 // The video sample is scaled by the gain in the cycle after it arrives and
 // clamped and inverted in the next one. The loop state is updated in the
@@ -74,7 +75,7 @@
   // loop state
   logic        [11:0] gain;
   logic signed [15:0] clamp;
-  logic        [16:0] tip_sum;
+  logic signed [17:0] tip_sum;
   logic               tip_valid;
   logic               level_valid;
   logic               sync_missing;
@@ -151,7 +152,7 @@
   end
 
   // corrections from the back-porch level and the sync tip
-  logic        [11:0] tip;
+  logic signed [12:0] tip;
   logic        [11:0] level;
   logic signed [13:0] gain_error;
   logic signed [12:0] clamp_error;
@@ -160,12 +161,12 @@
   logic        [11:0] gain_candidate;
   logic signed [15:0] clamp_candidate;
 
-  assign tip   = tip_sum[16:5];
+  assign tip   = tip_sum[17:5];
   assign level = bp_sum[16:5];
 
   always_ff @(posedge scale_clk) begin
     if (stage[0]) begin
-      gain_error  <= 14'sd896 - (14'($signed({1'b0, level})) - 14'($signed({1'b0, tip})));
+      gain_error  <= 14'sd896 - (14'($signed({1'b0, level})) - 14'(tip));
       clamp_error <= 13'sd960 - 13'($signed({1'b0, level}));
     end
   end
@@ -273,6 +274,13 @@
     end
   end
 
+  // The tip window sums the scaled sample before the limit of y. The clamp
+  // and product still hold that sample's values in its update cycle, since
+  // samples come at least four cycles apart.
+  logic signed [12:0] tip_value;
+
+  assign tip_value = (clamp_difference < -17'sd2048) ? -13'sd2048 : (clamp_difference > 17'sd4095) ? 13'sd4095 : clamp_difference[12:0];
+
   // loop update
   logic [11:0] pos_next;
   logic        in_tip_window;
@@ -337,7 +345,7 @@
         end else begin
           pos <= pos_next;
           if (in_tip_window) begin
-            tip_sum <= tip_sum + 17'(y);
+            tip_sum <= tip_sum + 18'(tip_value);
             if (y >= 12'd512) begin
               tip_valid <= 1'b0;
             end
@@ -376,6 +384,10 @@
       assert (!(stage[2] && decision_due));
       assert (!(hedge_valid && !decision_due));
       assert (!(hedge_valid && stage[2]));
+
+      // The tip sum's paths from the clamp and the product are timed as two
+      // cycles: neither loads in the cycle before an update.
+      assert (!stage[2] || (product == $past(product) && clamp == $past(clamp)));
     end
   end
 
--- a/model/atvd/agc.py
+++ b/model/atvd/agc.py
@@ -43,7 +43,8 @@
 
     def step(self, v, hedge_known, vquiet):
         p = (v * self.gain) >> 10
-        y = usat(self.clamp - p, 12)
+        difference = self.clamp - p
+        y = usat(difference, 12)
 
         if hedge_known:
             full = self.bp_count == 1 << WINDOW_SHIFT
@@ -67,7 +68,9 @@
         else:
             window = self.position >> WINDOW_SHIFT
             if window == TIP_WINDOW:
-                self.tip_sum += y
+                # Sum the value before the limit of y at 0, because the tip
+                # sits only 64 codes above it and clipped noise lifts the mean.
+                self.tip_sum += clip(difference, -2048, 4095)
                 if y >= THR:
                     self.tip_valid = False
             elif window == BACK_PORCH_WINDOW:
