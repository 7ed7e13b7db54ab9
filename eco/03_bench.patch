diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=map_reset",
       "+test=gaps",
       "+test=config",
-      "+test=random"
+      "+test=random",
+      "+test=legal_range"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/aaf_model.py b/model/aaf_model.py
--- a/model/aaf_model.py
+++ b/model/aaf_model.py
@@ -24,6 +24,9 @@
 KERNEL_WORDS = 64
 PASS_THROUGH_CENTRE = 4096
 SUM_FLOOR = 1024
+SAMPLE_MAX = 1023
+LEGAL_LOW = 4
+LEGAL_HIGH = 1019
 
 REG_WIDTH = 0x00
 REG_HEIGHT = 0x01
@@ -31,6 +34,9 @@
 REG_KERNEL_INDEX = 0x03
 REG_KERNEL_DATA = 0x04
 
+CONTROL_ENABLE = 0x0001
+CONTROL_LEGAL_RANGE = 0x0002
+
 
 # ----------------------------------------------------------------------------
 # Arithmetic
@@ -81,11 +87,11 @@
     return np.clip((acc * recip) >> (power + 12), -32768, 32767)
 
 
-def output_value(acc, recip, power):
+def output_value(acc, recip, power, low=0, high=SAMPLE_MAX):
     """Round half up and clip a horizontal sum to a 10-bit sample."""
     acc = np.asarray(acc, dtype=np.int64)
     rounding = np.left_shift(np.int64(1), power + 19)
-    return np.clip((acc * recip + rounding) >> (power + 20), 0, 1023)
+    return np.clip((acc * recip + rounding) >> (power + 20), low, high)
 
 
 # ----------------------------------------------------------------------------
@@ -107,7 +113,8 @@
     return vertical, horizontal
 
 
-def filter_frame(pixels, factor_h, factor_v, enabled, centre, words, luma_taps=9):
+def filter_frame(pixels, factor_h, factor_v, enabled, centre, words, luma_taps=9,
+                 legal=False):
     """Filter one frame of 20-bit video words, shape (lines, width)."""
     pixels = np.asarray(pixels, dtype=np.int64)
     height, width = pixels.shape
@@ -148,8 +155,10 @@
         acc_c = acc_c + horizontal[k] * (v_chroma[:, chroma_column(-k)]
                                          + v_chroma[:, chroma_column(k)])
 
-    out_y = output_value(acc_y, recip_hy, power_hy)
-    out_c = output_value(acc_c, recip_hc, power_hc)
+    # output range
+    low, high = (LEGAL_LOW, LEGAL_HIGH) if enabled and legal else (0, SAMPLE_MAX)
+    out_y = output_value(acc_y, recip_hy, power_hy, low, high)
+    out_c = output_value(acc_c, recip_hc, power_hc, low, high)
     return (out_c << 10) | out_y
 
 
@@ -219,6 +228,7 @@
     words: np.ndarray
     segment: int
     factors_reset: bool
+    legal: bool = False
     lines: list = field(default_factory=list)
     current: list = field(default_factory=list)
     ended: bool = False
@@ -255,6 +265,7 @@
         self.width = WIDTH_RESET
         self.height = HEIGHT_RESET
         self.enabled = False
+        self.legal = False
         self.centre = 0
         self.index = 0
         self.previous = 0
@@ -268,7 +279,8 @@
         elif address == REG_HEIGHT:
             self.height = min(max(data, HEIGHT_MIN), HEIGHT_RESET)
         elif address == REG_KERNEL_CONTROL:
-            self.enabled = bool(data & 1)
+            self.enabled = bool(data & CONTROL_ENABLE)
+            self.legal = bool(data & CONTROL_LEGAL_RANGE)
         elif address == REG_KERNEL_INDEX:
             self.index = data & 63
         elif address == REG_KERNEL_DATA:
@@ -307,7 +319,7 @@
     def _start_frame(self, number):
         self.frame = FrameRecord(number, self.width, self.height, self.enabled,
                                  self.centre, self.words.copy(), self.segment,
-                                 self.factors_reset)
+                                 self.factors_reset, self.legal)
         self.factors_reset = False
         self.frames.append(self.frame)
         self.pending.append(self.frame)
@@ -445,7 +457,7 @@
 
             frame.data = filter_frame(np.array(frame.lines, dtype=np.int64), factor_h,
                                       factor_v, frame.enabled, frame.centre, frame.words,
-                                      self.luma_taps)
+                                      self.luma_taps, frame.legal)
         return self.frames
 
 
diff -ruN a/tb/aaf_ref_pkg.sv b/tb/aaf_ref_pkg.sv
--- a/tb/aaf_ref_pkg.sv
+++ b/tb/aaf_ref_pkg.sv
@@ -11,6 +11,15 @@
   localparam int MAX_WIDTH   = 3840;
   localparam int MAX_HEIGHT  = 2160;
   localparam int ROW_POINTS  = 256;
+  localparam int SAMPLE_MAX  = 1023;
+  localparam int LEGAL_LOW   = 4;
+  localparam int LEGAL_HIGH  = 1019;
+
+  // Rounded output beyond the legal range, by component
+  localparam int BELOW_Y     = 0;
+  localparam int ABOVE_Y     = 1;
+  localparam int BELOW_C     = 2;
+  localparam int ABOVE_C     = 3;
 
   // ==========================================================================
   // Arithmetic
@@ -46,11 +55,11 @@
     return int'(value);
   endfunction
 
-  function automatic int clip10(longint value);
-    if (value > 1023)
-      return 1023;
-    if (value < 0)
-      return 0;
+  function automatic int clip_sample(longint value, int low, int high);
+    if (value > high)
+      return high;
+    if (value < low)
+      return low;
     return int'(value);
   endfunction
 
@@ -70,12 +79,14 @@
 
   class aaf_kernel;
     bit enable = 0;
+    bit legal = 0;
     int k0 = 0;
     int words[64] = '{default: 0};
 
     function aaf_kernel copy();
       aaf_kernel other = new();
       other.enable = enable;
+      other.legal = legal;
       other.k0 = k0;
       other.words = words;
       return other;
@@ -233,6 +244,7 @@
     int constant_v = 0;
     bit factors_known = 0;
     int expected[];
+    bit [3:0] beyond_legal[];
     bit factor_row_known[];
     int last_h = 0;
     int last_v = 0;
@@ -299,6 +311,7 @@
       kernel_index = 0;
       previous_sample = 0;
       kernel.enable = 0;
+      kernel.legal = 0;
       kernel.k0 = 0;
       pending_factor_reset = 1;
     endfunction
@@ -323,7 +336,10 @@
           width = width & ~1;
         end
         'h01: height = (data < 16) ? 16 : (data > MAX_HEIGHT) ? MAX_HEIGHT : data;
-        'h02: kernel.enable = data[0];
+        'h02: begin
+          kernel.enable = data[0];
+          kernel.legal = data[1];
+        end
         'h03: kernel_index = data & 63;
         'h04: begin
           sample = data & 'h3fff;
@@ -506,6 +522,10 @@
       int pair_c;
       longint acc_y;
       longint acc_c;
+      longint round_y;
+      longint round_c;
+      int low;
+      int high;
       int luma;
       int chroma;
 
@@ -590,6 +610,9 @@
       // Vertical then horizontal pass, row by row
       coefs = new(frame.kernel);
       frame.expected = new[w * h];
+      frame.beyond_legal = new[w * h];
+      low = (frame.kernel.enable && frame.kernel.legal) ? LEGAL_LOW : 0;
+      high = (frame.kernel.enable && frame.kernel.legal) ? LEGAL_HIGH : SAMPLE_MAX;
       vert_y = new[w];
       vert_c = new[w];
       for (int y = 0; y < h; y++) begin
@@ -623,11 +646,15 @@
               acc_c += longint'(coefs.horz[b][k]) * pair_c;
             end
           end
-          luma = clip10((acc_y * coefs.luma_recip[b] + (64'sd1 <<< (coefs.luma_shift[b] + 19)))
-                        >>> (coefs.luma_shift[b] + 20));
-          chroma = clip10((acc_c * coefs.chroma_recip[b] + (64'sd1 <<< (coefs.chroma_shift[b] + 19)))
-                          >>> (coefs.chroma_shift[b] + 20));
+          round_y = (acc_y * coefs.luma_recip[b] + (64'sd1 <<< (coefs.luma_shift[b] + 19)))
+                    >>> (coefs.luma_shift[b] + 20);
+          round_c = (acc_c * coefs.chroma_recip[b] + (64'sd1 <<< (coefs.chroma_shift[b] + 19)))
+                    >>> (coefs.chroma_shift[b] + 20);
+          luma = clip_sample(round_y, low, high);
+          chroma = clip_sample(round_c, low, high);
           frame.expected[y * w + x] = (chroma << 10) | luma;
+          frame.beyond_legal[y * w + x] = {round_c > LEGAL_HIGH, round_c < LEGAL_LOW,
+                                           round_y > LEGAL_HIGH, round_y < LEGAL_LOW};
         end
       end
       frame.computed = 1;
diff -ruN a/tb/aaf_tb.sv b/tb/aaf_tb.sv
--- a/tb/aaf_tb.sv
+++ b/tb/aaf_tb.sv
@@ -81,11 +81,15 @@
   localparam int KERNEL_RANDOM   = 2;
   localparam int KERNEL_OUTER    = 3;
   localparam int KERNEL_SHARP    = 4;
+  localparam int KERNEL_UNIT     = 5;
+  localparam int KERNEL_BOOST    = 6;
 
   localparam int PATTERN_RANDOM  = 0;
   localparam int PATTERN_ZONE    = 1;
   localparam int PATTERN_RAMP    = 2;
   localparam int PATTERN_EXTREME = 3;
+  localparam int PATTERN_SWEEP   = 4;
+  localparam int PATTERN_STEP    = 5;
 
   localparam int FIELD_CONSTANT  = 0;
   localparam int FIELD_WARP      = 1;
@@ -934,6 +938,14 @@
         luma = (((x >> 1) ^ y) % 2 == 1) ? 1023 : 0;
         chroma = ((x ^ (y >> 1)) % 2 == 1) ? 0 : 1023;
       end
+      PATTERN_SWEEP: begin
+        luma = (y * w + x) % 1024;
+        chroma = 1023 - luma;
+      end
+      PATTERN_STEP: begin
+        luma = (x < w / 2) ? 0 : 1023;
+        chroma = (y < h / 2) ? 1023 : 0;
+      end
       default: begin
         luma = random_range(0, 1023);
         chroma = random_range(0, 1023);
@@ -1031,6 +1043,8 @@
         KERNEL_GAUSSIAN: value = $exp(-1.4 * t * t);
         KERNEL_OUTER:    value = (n == 0) ? 0.5 : (t < 1.0) ? 0.05 * t : 0.9 * $sin(3.14159265 * (t - 1.0));
         KERNEL_SHARP:    value = 1.6 * sinc(1.5 * t) * sinc(t / 2.0);
+        KERNEL_UNIT:     value = (n == 0) ? 1.0 : 0.0;
+        KERNEL_BOOST:    value = (n == 0) ? 1.0 : (n == 32) ? -1500.0 / 4096.0 : 0.0;
         KERNEL_RANDOM: begin
           sample = random_range(-8192, 8191);
           value = real'(sample) / 4096.0;
@@ -2079,6 +2093,154 @@
     check_adjacent(index, pixel);
   endtask
 
+  // Outputs that match the reference, counted by component and bound. With
+  // the legal range in force a pixel counts when its rounded value lies
+  // beyond the bound, and without it when its code is a reserved one.
+  function automatic void count_bounds(aaf_frame frame, output int counts[4]);
+    bit legal;
+    int beat;
+    int code;
+
+    legal = frame.kernel.enable && frame.kernel.legal;
+    counts = '{default: 0};
+    for (int n = 0; n < frame.out_beats.size() && n < frame.expected.size(); n++) begin
+      beat = frame.out_beats[n] & 'hfffff;
+      if (beat != frame.expected[n])
+        continue;
+      for (int part = 0; part < 2; part++) begin
+        code = (beat >> (10 * part)) & 'h3ff;
+        if (legal) begin
+          counts[2 * part] += int'(frame.beyond_legal[n][2 * part]);
+          counts[2 * part + 1] += int'(frame.beyond_legal[n][2 * part + 1]);
+        end else begin
+          counts[2 * part] += int'(code < LEGAL_LOW);
+          counts[2 * part + 1] += int'(code > LEGAL_HIGH);
+        end
+      end
+    end
+  endfunction
+
+  function automatic void check_bounds(string label, int counts[4]);
+    string names[4];
+
+    names[BELOW_Y] = "Y below 4";
+    names[ABOVE_Y] = "Y above 1019";
+    names[BELOW_C] = "C below 4";
+    names[ABOVE_C] = "C above 1019";
+    note($sformatf("%s: %s %0d, %s %0d, %s %0d, %s %0d pixels", label,
+                   names[BELOW_Y], counts[BELOW_Y], names[ABOVE_Y], counts[ABOVE_Y],
+                   names[BELOW_C], counts[BELOW_C], names[ABOVE_C], counts[ABOVE_C]));
+    foreach (counts[n])
+      if (counts[n] == 0)
+        fail($sformatf("%s: %s never reached", label, names[n]));
+  endfunction
+
+  // KERNEL_CONTROL bit 1 with the kernel in use, in pass-through and across
+  // a core reset. Each frame has its own number, by which it is found at
+  // the end.
+  task automatic test_legal_range();
+    int w = 32;
+    int h = 32;
+    int unset[4];
+    int legal[4];
+    int through[4];
+    int after_reset[4];
+    int counts[4];
+    int index;
+    aaf_frame frame;
+
+    max_cycles = 40000;
+    field_low = 'h100;
+    field_high = 'h800;
+    set_geometry(w, h);
+
+    // The unit kernel at factor 0x800 gives every tap beyond the centre a
+    // zero coefficient and each pass a sum of 4096, so each output rounds
+    // to its input exactly. The sweep carries every code 0 to 1023 in both
+    // components, 0 to 3 and 1020 to 1023 among them. Bit 1 has not been
+    // set since the reset at start-up.
+    load_kernel(KERNEL_UNIT);
+    cfg('h02, 1);
+    send_constant_map(0, w, h, 'h800, 'h800);
+    send_frame(0, w, h, PATTERN_SWEEP);
+
+    // Written while frame 0 drains, so it must act from frame 1 on
+    cfg('h02, 3);
+    send_constant_map(1, w, h, 'h800, 'h800);
+    send_frame(1, w, h, PATTERN_SWEEP);
+
+    // Taps of 4096 and -1500 sum to 1096, so a step from 0 to 1023 rounds to
+    // -1400 and 2423 beside the edge (2048 in chroma, whose vertical result
+    // saturates), well past both bounds. Luma steps along the line and
+    // chroma down the frame, because chroma's horizontal taps are the even
+    // ones, which are zero here.
+    load_kernel(KERNEL_BOOST);
+    send_constant_map(2, w, h, 'h800, 'h800);
+    send_frame(2, w, h, PATTERN_STEP);
+
+    load_kernel(KERNEL_SHARP);
+    send_map(3, w, h, FIELD_RANDOM);
+    send_frame(3, w, h, PATTERN_EXTREME);
+
+    // Pass-through with bit 1 set
+    load_kernel(KERNEL_UNIT);
+    cfg('h02, 2);
+    send_constant_map(4, w, h, 'h800, 'h800);
+    send_frame(4, w, h, PATTERN_SWEEP);
+    wait_frames_done();
+
+    // Core reset inside a frame with bit 1 set. After it only bit 0 is
+    // set, and the reserved codes must come out again.
+    cfg('h02, 3);
+    send_constant_map(5, w, h, 'h800, 'h800);
+    send_constant_map(6, w, h, 'h800, 'h800);
+    send_frame(5, w, h, PATTERN_SWEEP);
+    wait_pixels(12 * w + 20);
+    core_reset_assert();
+    restore_config(w, h);
+    send_frame(6, w, h, PATTERN_SWEEP);
+    core_reset_release(5);
+    wait_frames_done();
+
+    // Tally by frame number
+    unset = '{default: 0};
+    legal = '{default: 0};
+    through = '{default: 0};
+    after_reset = '{default: 0};
+    foreach (ref_model.frames[n]) begin
+      frame = ref_model.frames[n];
+      if (frame.truncated || !frame.computed)
+        continue;
+      count_bounds(frame, counts);
+      foreach (counts[k]) begin
+        if (frame.number == 0)
+          unset[k] += counts[k];
+        else if (frame.number >= 1 && frame.number <= 3)
+          legal[k] += counts[k];
+        else if (frame.number == 4)
+          through[k] += counts[k];
+        else if (frame.number == 6)
+          after_reset[k] += counts[k];
+      end
+    end
+    check_bounds("bit 1 clear from reset, reserved codes", unset);
+    check_bounds("legal range, clipped", legal);
+    check_bounds("bit 1 in pass-through, reserved codes", through);
+    check_bounds("bit 1 cleared by a core reset, reserved codes", after_reset);
+
+    // Bit 1 cleared by a configuration beat in the clock after the lone
+    // start of frame of frame 4. Frame 4 started with the legal range, so
+    // its pixel of Y 0 and C 1023 must leave as Y 4 and C 1019.
+    cfg('h02, 3);
+    set_geometry(w, 20);
+    send_constant_map(4, w, 20, 'h800, 'h800);
+    send_constant_map(5, w, 20, 'h800, 'h800);
+    send_adjacent('h4ffc00, 0, 'h02, 1, w, index);
+    send_frame(5, w, 20, PATTERN_SWEEP);
+    wait_frames_done();
+    check_adjacent(index, (LEGAL_HIGH << 10) | LEGAL_LOW);
+  endtask
+
   // Random mix of geometry, kernels, line faults, gaps and back-pressure
   task automatic test_random();
     int w;
@@ -2190,18 +2352,19 @@
 
     start_up();
     case (test_name)
-      "workload":   test_workload();
-      "stalls":     test_stalls();
-      "lines":      test_lines();
-      "geometry":   test_geometry();
-      "factors":    test_factors();
-      "maps":       test_maps();
-      "core_reset": test_core_reset();
-      "map_reset":  test_map_reset();
-      "gaps":       test_gaps();
-      "config":     test_config();
-      "random":     test_random();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "workload":    test_workload();
+      "stalls":      test_stalls();
+      "lines":       test_lines();
+      "geometry":    test_geometry();
+      "factors":     test_factors();
+      "maps":        test_maps();
+      "core_reset":  test_core_reset();
+      "map_reset":   test_map_reset();
+      "gaps":        test_gaps();
+      "config":      test_config();
+      "random":      test_random();
+      "legal_range": test_legal_range();
+      default:       fail($sformatf("unknown test %s", test_name));
     endcase
     wait_clocks(50);
     end_run();
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -189,6 +189,45 @@
     assert out[5, width - 1] == 1023
 
 
+def test_legal_range_clip():
+    samples = [0] * 64
+    samples[0] = 4096
+    samples[32] = -1500
+    width, height = 32, 16
+    luma = np.zeros((height, width), dtype=np.int64)
+    luma[:, width // 2:] = 1023
+    chroma = np.zeros((height, width), dtype=np.int64)
+    chroma[:height // 2, :] = 1023
+    pixels = (chroma << 10) | luma
+    points, rows = grid(width, height)
+
+    def frame(number, control):
+        events = [config(model.REG_KERNEL_CONTROL, control)]
+        events += map_events(number, rows, points, 0x800800)
+        return events + frame_events(pixels, number)
+
+    events = sized(width, height) + kernel_events(samples)
+    events += frame(0, 1) + frame(1, 3) + frame(2, 2)
+    events += [("reset", "core")] + sized(width, height)
+    events += [config(model.REG_KERNEL_INDEX, 0), config(model.REG_KERNEL_DATA, 4096)]
+    events += frame(3, 1)
+    full, legal, passed, after_reset = (f.data for f in model.run(events))
+
+    for shift in (0, 10):
+        unclipped = (full >> shift) & 0x3FF
+        clipped = (legal >> shift) & 0x3FF
+        assert unclipped.min() == 0 and unclipped.max() == 1023
+        assert np.array_equal(clipped, np.clip(unclipped, 4, 1019))
+    assert np.array_equal(passed, pixels)
+    assert np.array_equal(after_reset, full)
+
+    control = model.AafModel()
+    control.video(*config(model.REG_KERNEL_CONTROL, 3)[1:])
+    assert control.enabled and control.legal
+    control.reset("core")
+    assert not control.legal
+
+
 def test_edge_rows_repeat():
     coefficients = [1024, 900, 600, 300, 100]
     recip, power = model.reciprocal(4824)
