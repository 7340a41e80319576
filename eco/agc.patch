diff -ruN -x __pycache__ -x '*.pyc' -x cases a/rtl/channel/atvd_channel.sv b/rtl/channel/atvd_channel.sv
--- a/rtl/channel/atvd_channel.sv	2026-12-25 03:37:27.000000000 +0000
+++ b/rtl/channel/atvd_channel.sv	2026-12-25 03:38:35.416554722 +0000
@@ -310,6 +310,7 @@
     .hedge_valid     (hedge_valid),
     .hedge           (hedge),
     .vquiet          (vquiet),
+    .sync_lost       (sync_lost),
     .agc_gain_load   (agc_gain_load),
     .agc_clamp_load  (agc_clamp_load),
     .agc_gain        (agc_gain),
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/rtl/channel/ch_agc.sv b/rtl/channel/ch_agc.sv
--- a/rtl/channel/ch_agc.sv	2026-12-25 03:37:27.000000000 +0000
+++ b/rtl/channel/ch_agc.sv	2026-12-25 03:47:53.176415440 +0000
@@ -1,5 +1,15 @@
 // Sync-tip AGC with back-porch clamp
 //
+// The sync tip is the mean of y over samples 64 to 95 after the accepted
+// edge and the back-porch level the mean over samples 192 to 223. pos holds
+// the position of the sample being updated, so each window is one value of
+// pos[11:5] and needs no comparator. The gain moves only when every sample of
+// the tip window was below the slicer level, while the clamp follows any full
+// back-porch window, which brings blanking back above the slicer level when a
+// strong signal has pushed it below. The windows of the first edge and of an
+// edge found while sync was lost are not used, and a gain or clamp load
+// discards the line in progress.
+//
 // The video sample is scaled by the gain in the cycle after it arrives and
 // clamped and inverted in the next one. The loop state is updated in the
 // following cycle from y and from the sync decisions of two samples earlier,
@@ -20,6 +30,7 @@
   input  logic               hedge_valid,
   input  logic               hedge,
   input  logic               vquiet,
+  input  logic               sync_lost,
 
   // configuration, with a load pulse for each write of AGC_CTRL and AGC_CLAMP
   input  logic        [11:0] agc_gain,
@@ -54,9 +65,12 @@
   // loop state
   logic        [11:0] gain;
   logic signed [15:0] clamp;
-  logic        [11:0] tip;
-  logic        [17:0] bp_sum;
-  logic        [6:0]  bp_count;
+  logic        [16:0] tip_sum;
+  logic               tip_valid;
+  logic               level_valid;
+  logic               sync_missing;
+  logic        [16:0] bp_sum;
+  logic        [5:0]  bp_count;
   logic        [11:0] pos;
 
   // scaling
@@ -93,6 +107,7 @@
   end
 
   // corrections from the back-porch level and the sync tip
+  logic        [11:0] tip;
   logic        [11:0] level;
   logic signed [13:0] gain_error;
   logic signed [12:0] clamp_error;
@@ -101,7 +116,8 @@
   logic        [11:0] gain_candidate;
   logic signed [15:0] clamp_candidate;
 
-  assign level = bp_sum[17:6];
+  assign tip   = tip_sum[16:5];
+  assign level = bp_sum[16:5];
 
   always_ff @(posedge clk) begin
     if (stage[0]) begin
@@ -179,38 +195,58 @@
 
   // loop update
   logic [11:0] pos_next;
+  logic        in_tip_window;
   logic        in_back_porch;
+  logic        loads_now;
 
   assign pos_next      = (pos == 12'd4095) ? 12'd4095 : pos + 12'd1;
-  assign in_back_porch = (pos_next >= 12'd140) && (pos_next <= 12'd203);
+  assign in_tip_window = pos[11:5] == 7'd2;
+  assign in_back_porch = pos[11:5] == 7'd6;
+  assign loads_now     = gain_load_now || clamp_load_now;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      gain     <= 12'd1024;
-      clamp    <= 16'sd960;
-      tip      <= 12'd4095;
-      bp_sum   <= '0;
-      bp_count <= '0;
-      pos      <= 12'd4095;
+      gain         <= 12'd1024;
+      clamp        <= 16'sd960;
+      tip_sum      <= '0;
+      tip_valid    <= 1'b0;
+      level_valid  <= 1'b0;
+      sync_missing <= 1'b1;
+      bp_sum       <= '0;
+      bp_count     <= '0;
+      pos          <= 12'd4095;
     end else begin
+      // sync_lost comes with hedge_valid, so never in an update cycle
+      if (sync_lost) begin
+        sync_missing <= 1'b1;
+      end
+
       if (stage[2]) begin
         if (hedge_known) begin
-          if (agc_loop_en && vquiet_known && bp_count == 7'd64) begin
-            gain  <= gain_candidate;
+          if (agc_loop_en && vquiet_known && bp_count == 6'd32 && level_valid) begin
+            if (tip_valid) begin
+              gain <= gain_candidate;
+            end
             clamp <= clamp_candidate;
           end
-          tip      <= y;
-          bp_sum   <= '0;
-          bp_count <= '0;
-          pos      <= 12'd2;
+          tip_sum      <= '0;
+          tip_valid    <= !sync_missing;
+          level_valid  <= !sync_missing;
+          sync_missing <= 1'b0;
+          bp_sum       <= '0;
+          bp_count     <= '0;
+          pos          <= 12'd3;
         end else begin
-          if (y < tip) begin
-            tip <= y;
-          end
           pos <= pos_next;
+          if (in_tip_window) begin
+            tip_sum <= tip_sum + 17'(y);
+            if (y >= 12'd512) begin
+              tip_valid <= 1'b0;
+            end
+          end
           if (in_back_porch) begin
-            bp_sum   <= bp_sum + 18'(y);
-            bp_count <= bp_count + 7'd1;
+            bp_sum   <= bp_sum + 17'(y);
+            bp_count <= bp_count + 6'd1;
           end
         end
       end
@@ -222,6 +258,10 @@
       if (clamp_load_now) begin
         clamp <= agc_clamp;
       end
+      if (loads_now) begin
+        tip_valid   <= 1'b0;
+        level_valid <= 1'b0;
+      end
     end
   end
 
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 03:37:27.000000000 +0000
+++ b/model/README.rst	2026-12-25 03:47:50.322546762 +0000
@@ -215,10 +215,9 @@
   outputs;
 * ``vsync`` comes once a field, with ``field`` 0 in the field whose broad
   pulses start at a line start and 1 in the other;
-* the last bar line of a 525 case gives luma of about 761, 704, 605, 548,
-  456, 399, 301 and 283 against nominal 800, 738, 632, 570, 470, 408, 302
-  and 282, because the AGC settles low (see "Sound check and VSB
-  coefficients" below);
+* the last bar line of a 525 case gives luma of about 799, 737, 631, 570,
+  469, 408, 302 and 282 against nominal 800, 738, 632, 570, 470, 408, 302
+  and 282;
 * a 1 kHz tone on the left channel comes out with 38 dB of separation;
 * a two-field capture of the falling-sweep GCR with echoes of -10 dB at 230
   and -12 dB at 400 samples gives peaks at lags 0, 229 and 399 (PEAK_GUARD
@@ -268,37 +267,37 @@
    * - 525, -10 dB
      - 20 of 20
      - 0.042
-     - 1.34
+     - 1.29
      - 4
      - 1.66 codes (0.56%)
    * - 525, -26 dB
      - 20 of 20
-     - 0.026
-     - 0.70
-     - 3
+     - 0.023
+     - 1.00
+     - 4
      - 0.38 codes (0.13%)
    * - 525, -80 dB
      - 20 of 20
      - 0.022
-     - 0.51
+     - 0.82
      - 2
      - 0.28 codes (0.09%)
    * - 625, -10 dB
      - 20 of 20
-     - 0.027
-     - 1.34
-     - 4
+     - 0.024
+     - 1.42
+     - 5
      - 1.64 codes (0.55%)
    * - 625, -26 dB
      - 20 of 20
-     - 0.021
-     - 1.23
+     - 0.027
+     - 1.00
      - 4
      - 0.34 codes (0.11%)
    * - 625, -80 dB
      - 20 of 20
-     - 0.008
-     - 0.87
+     - 0.009
+     - 0.44
      - 2
      - 0.19 codes (0.06%)
 
@@ -307,9 +306,10 @@
 ripple on ``v`` reached 113% (525) and 88% (625) of the sync depth, and an
 edge was lost in 525.
 
-The AGC settles low because its tip is the minimum of a line, and the
-undershoot after the sync edge lies below the true tip. In the runs without
-sound the gain ends at 2,731 (525) and 2,867 (625) against the preset 3,060.
+In the runs without sound the AGC gain ends at 3,060 in both standards,
+which is the preset. Release 1.0 took the minimum of a line as the tip,
+which is the undershoot after the sync edge, and ended at 2,731 and 2,867
+(design review, DR-23).
 
 The VSB coefficient sets are designed by ``model/vsb_design.py`` (see the
 design plan, section "VSB filter"). It prints the sets and their response,
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/model/atvd/agc.py b/model/atvd/agc.py
--- a/model/atvd/agc.py	2026-12-25 03:37:27.000000000 +0000
+++ b/model/atvd/agc.py	2026-12-25 03:47:57.436477127 +0000
@@ -1,6 +1,16 @@
 """Sync-tip AGC with back-porch clamp."""
 
 from .arith import clip, usat
+from .sync import THR
+
+# Averaging windows after the accepted edge, 32 samples each and aligned to
+# 32, so that each window is one value of position >> 5. The tip window (64
+# to 95) sits between the ringing of both sync edges. The back-porch window
+# (192 to 223) starts once an echo of up to about 55 samples has repeated the
+# rising edge, and ends 31 samples before the 525 picture starts.
+WINDOW_SHIFT = 5
+TIP_WINDOW = 2
+BACK_PORCH_WINDOW = 6
 
 
 class Agc:
@@ -8,7 +18,10 @@
     def __init__(self):
         self.gain = 1024
         self.clamp = 960
-        self.tip = 4095
+        self.tip_sum = 0
+        self.tip_valid = False
+        self.level_valid = False
+        self.sync_missing = True
         self.bp_sum = 0
         self.bp_count = 0
         self.position = 4095
@@ -18,24 +31,48 @@
         self.clamp_shift = 2
         self.clamp_register = 960
 
+    def load_gain(self, value):
+        self.gain = value
+        self.tip_valid = False
+        self.level_valid = False
+
+    def load_clamp(self, value):
+        self.clamp = value
+        self.tip_valid = False
+        self.level_valid = False
+
     def step(self, v, hedge_known, vquiet):
         p = (v * self.gain) >> 10
         y = usat(self.clamp - p, 12)
 
         if hedge_known:
-            if self.enable and vquiet and self.bp_count == 64:
-                level = self.bp_sum >> 6
-                self.gain = clip(self.gain + ((896 - (level - self.tip)) >> self.gain_shift), 64, 4095)
+            full = self.bp_count == 1 << WINDOW_SHIFT
+            if self.enable and vquiet and full and self.level_valid:
+                tip = self.tip_sum >> WINDOW_SHIFT
+                level = self.bp_sum >> WINDOW_SHIFT
+                # the clamp needs no valid tip, so blanking can climb back above THR
+                if self.tip_valid:
+                    self.gain = clip(self.gain + ((896 - (level - tip)) >> self.gain_shift), 64, 4095)
                 self.clamp = clip(self.clamp + ((960 - level) >> self.clamp_shift), -32768, 32767)
-            self.tip = y
+
+            # An edge found while sync was lost, or the first one, can sit
+            # anywhere in the line, so its windows are not used.
+            self.tip_sum = 0
+            self.tip_valid = not self.sync_missing
+            self.level_valid = not self.sync_missing
+            self.sync_missing = False
             self.bp_sum = 0
             self.bp_count = 0
-            self.position = 2
+            self.position = 3
         else:
-            self.tip = min(self.tip, y)
-            self.position = min(self.position + 1, 4095)
-            if 140 <= self.position <= 203:
+            window = self.position >> WINDOW_SHIFT
+            if window == TIP_WINDOW:
+                self.tip_sum += y
+                if y >= THR:
+                    self.tip_valid = False
+            elif window == BACK_PORCH_WINDOW:
                 self.bp_sum += y
                 self.bp_count += 1
+            self.position = min(self.position + 1, 4095)
 
         return y
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/model/atvd/channel.py b/model/atvd/channel.py
--- a/model/atvd/channel.py	2026-12-25 03:37:27.000000000 +0000
+++ b/model/atvd/channel.py	2026-12-25 03:38:27.097266064 +0000
@@ -80,9 +80,9 @@
             self.registers[address] = data & mask
             self._configure(address)
             if address == reg.AGC_CTRL:
-                self.agc.gain = field(data, 0, 12)
+                self.agc.load_gain(field(data, 0, 12))
             elif address == reg.AGC_CLAMP:
-                self.agc.clamp = signed(data, 16)
+                self.agc.load_clamp(signed(data, 16))
             if address == reg.GCR_CTRL and data & reg.GCR_ARM:
                 if self.gcr_lock:
                     self.status |= reg.STATUS_ARM_REFUSED
@@ -212,6 +212,7 @@
             hedge_delay[0] = hedge_delay[1]
             hedge_delay[1] = (hedge, sync.vhold == 0)
             if sync_lost:
+                agc.sync_missing = True
                 self.status |= reg.STATUS_SYNC_LOST
                 self.events.append(('sync_lost', n))
 
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/model/check_sound.py b/model/check_sound.py
--- a/model/check_sound.py	2026-12-25 03:37:27.000000000 +0000
+++ b/model/check_sound.py	2026-12-25 03:37:32.627583414 +0000
@@ -46,10 +46,10 @@
 GUARD = 32
 VSB_DELAY = 8
 
-# The carrier and line loops lock within two lines, but the AGC takes about
-# 80 lines to settle, because its tip detector sees the undershoot after the
-# sync edge. Sound at -80 dB changes only the rounding and shows the floor of
-# the comparison.
+# The carrier and line loops lock within two lines, and the AGC starts from
+# its preset within the dead band. The comparison still leaves out the first
+# 80 lines, which is what the AGC needs from a preset 20% off. Sound at -80 dB
+# changes only the rounding and shows the floor of the comparison.
 LINES = 100
 SETTLE_LINES = 80
 START_LINE = 100
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tb/stream_store.sv b/tb/stream_store.sv
--- a/tb/stream_store.sv	2026-12-25 03:37:27.000000000 +0000
+++ b/tb/stream_store.sv	2026-12-25 03:37:32.627805040 +0000
@@ -5,6 +5,11 @@
 // then the pool. Repeated chunks are stored once, which keeps long field
 // sequences small in the repository. A file that holds the alias marker and a
 // channel number stands for that channel's file of the same kind.
+
+`ifndef CASES_DIR
+`define CASES_DIR "tests/cases/"
+`endif
+
 module stream_store #(
   parameter string BENCH = "channel",
   parameter string NAME  = "iq0",
@@ -37,12 +42,12 @@
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
     end
-    path = {"tests/cases/", BENCH, "_", test, "/", NAME, ".hex"};
+    path = {`CASES_DIR, BENCH, "_", test, "/", NAME, ".hex"};
     mem[0] = '0;
     $readmemh(path, mem);
     if (mem[0] == ALIAS) begin
       // the same stream as another channel's: name ends in that digit
-      path = {"tests/cases/", BENCH, "_", test, "/", NAME.substr(0, NAME.len() - 2),
+      path = {`CASES_DIR, BENCH, "_", test, "/", NAME.substr(0, NAME.len() - 2),
               $sformatf("%0d", mem[1]), ".hex"};
       mem[0] = '0;
       $readmemh(path, mem);
diff -ruN -x __pycache__ -x '*.pyc' -x cases a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py	2026-12-25 03:37:27.000000000 +0000
+++ b/tests/gen_cases.py	2026-12-25 03:37:32.628121974 +0000
@@ -839,10 +839,10 @@
 # while the line loop settles, the sample after the edge sample gives no
 # output. That sample is where the loop's update is due, and the update is
 # not computed yet when the sample starts. Few pairs of length and phase do
-# this (here phases 0.158 to 0.170 only), so a change to the front end needs
-# a new pair, and the case refuses to build without one.
+# this (here phases 5.44 to 5.48 samples only), so a change to the front end
+# or the AGC needs a new pair, and the case refuses to build without one.
 LONG_LINE = 1785
-LONG_LINE_SYNC_PHASE = 0.1625
+LONG_LINE_SYNC_PHASE = 5.46
 
 
 def due_without_output(words, writes):
