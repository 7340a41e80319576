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
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1159,6 +1159,10 @@
     agc_gain_limits(case, preset)
     case.core_reset(delay=0)
     agc_clamp_alone(case)
+    case.core_reset(delay=0)
+    agc_noise(case)
+    case.core_reset(delay=0)
+    agc_deep_tip(case)
     return case
 
 
@@ -1254,6 +1258,83 @@
     case.read(reg.AGC_STATE)
 
 
+def tip_updates(model, words):
+    """(word, tip_sum) of every gain update that words give, on a copy of model."""
+    model = copy.deepcopy(model)
+    updates = []
+    for index, word in enumerate(words):
+        agc = model.agc
+        hedge_known, vquiet = model.hedge_delay[0]
+        if hedge_known and vquiet and agc.enable and agc.level_valid and agc.tip_valid and agc.bp_count == 32:
+            updates.append((index, agc.tip_sum))
+        model.feed([word])
+    return updates
+
+
+def agc_tip_run(case, words, gain_word, clamp, minimum):
+    """Feed words with the loop on from gain_word and clamp, and read
+    AGC_STATE half a line after each gain update and at the end."""
+    model = case.models[0]
+    for _, address, value in signals.recommended_registers(sound_db=SOUND_DB):
+        if address == reg.AGC_CTRL:
+            value = gain_word
+        elif address == reg.AGC_CLAMP:
+            value = clamp & 0xFFFF
+        case.write(address, value)
+    updates = tip_updates(model, words)
+    if len(updates) < minimum:
+        raise ValueError('%d gain updates where the run needs %d' % (len(updates), minimum))
+    half = line_samples() // 2
+    reads = [(word + half, reg.AGC_STATE, None) for word, _ in updates if word + half < len(words)]
+    timed_accesses(case, words, AGC_EDGES, reads)
+    case.read(reg.AGC_STATE)
+    return updates
+
+
+# Noise of 60 codes rms in each component, with the loop started 20% above
+# the preset gain. The tip then sits below 0 before the limit, so that y
+# clips much of the window and every update here sums to a negative tip.
+AGC_NOISE_RMS = 60.0
+AGC_NOISE_FACTOR = 1.2
+AGC_NOISE_LINES = 4.2
+AGC_NOISE_UPDATES = 3
+
+
+def agc_noise(case):
+    gain, clamp = signals.agc_settings()
+    start = int(round(gain * AGC_NOISE_FACTOR))
+    start_clamp = int(round(960 + (clamp - 960) * start / gain))
+    words = synthesize(lines=AGC_NOISE_LINES, start_line=100, content='bars', sound_db=SOUND_DB,
+                       noise_rms=AGC_NOISE_RMS, seed=64).words
+    updates = agc_tip_run(case, words, signals.RECOMMENDED_AGC_LOOP | start, start_clamp, AGC_NOISE_UPDATES)
+    if any(tip_sum >= 0 for _, tip_sum in updates):
+        raise ValueError('a tip window with noise no longer sums below 0')
+
+
+# A flat white picture with the clamp 2,400 codes below the preset. Blanking
+# and the sync tip fall below 0 and only the picture crosses the slicer
+# level, so each edge is accepted where the picture ends and its tip window
+# lies in the next sync pulse, about 2,340 codes below 0 before the limit.
+# The gain shift is 0, because a shift of 3 would round away a tip one code
+# off the limit. The stream starts inside the picture, so that the first
+# edge already lies at its end. A first edge at a sync pulse would step the
+# line loop by 40 samples at the second edge, and at a word every four cycles
+# the FIFO would then drop samples that the expected video does not leave out.
+AGC_DEEP_OFFSET = 2400
+AGC_DEEP_START = 900
+AGC_DEEP_LINES = 4.3
+AGC_DEEP_LOOP = (1 << 24) | (2 << 20) | (0 << 16)
+
+
+def agc_deep_tip(case):
+    gain, clamp = signals.agc_settings()
+    words = synthesize(lines=AGC_DEEP_LINES, start_line=100, content='flat', flat_level=100.0, sound_db=SOUND_DB,
+                       seed=65).words[AGC_DEEP_START:]
+    updates = agc_tip_run(case, words, AGC_DEEP_LOOP | gain, clamp - AGC_DEEP_OFFSET, 2)
+    if updates[0][1] != -2048 << 5:
+        raise ValueError('the first tip window no longer sits at the lower limit (sum %d)' % updates[0][1])
+
+
 def channel_taps(taps):
     """Short run at one equalizer size, with its last tap in use."""
     case = Case('channel', 'taps%d' % taps, taps=taps)
