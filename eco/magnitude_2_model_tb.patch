--- a/design.json
+++ b/design.json
@@ -65,13 +65,18 @@
       "tb/lapis_dpu_tb.sv"
     ],
     "inc": [
-      "."
+      ".",
+      "tb"
     ],
     "data": [
       "tests/cases/frame_32x32",
       "tests/cases/frame_32x32_b",
       "tests/cases/frame_48x40",
-      "tests/cases/resync"
+      "tests/cases/resync",
+      "tests/cases/magnitude_axis",
+      "tests/cases/magnitude_equal",
+      "tests/cases/magnitude_rounding",
+      "tests/cases/magnitude_largest"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
@@ -86,7 +91,8 @@
       "+test=backpressure +seed=7",
       "+test=resync",
       "+test=held_reads +seed=8",
-      "+test=framing"
+      "+test=framing",
+      "+test=magnitude"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/README.rst
+++ b/model/README.rst
@@ -52,3 +52,20 @@
 ``resync``         32     32     0x0800_0000   5      ``frame_32x32`` after 37 beats without ``tuser``
 ``frame_128x128``  128    128    0x0200_0000   7      full size, built by ``--full``, not committed
 =================  =====  =====  ============  =====  ==============================================
+
+The magnitude cases below have a chirp table of zeros, so that a column gives
+the same result in every Doppler bin. Their inputs are found with the model so
+that the listed range bins give chosen results exactly, in all four receivers
+with every sign, while the other range bins get random results over the whole
+range. Each case folder also holds ``figures.txt``, with the magnitude, its
+log2 and the map sum of each listed range bin typed from the formula, which
+the top testbench checks as well as the model's map words.
+
+========================  =====  =====  ============  =====  ==========================================
+Case                      N_c    N_d    DOPPLER_STEP  Shift  Listed results
+========================  =====  =====  ============  =====  ==========================================
+``magnitude_axis``        32     32     0x0800_0000   0      on an axis, 0 to 3 and full scale
+``magnitude_equal``       32     32     0x0800_0000   0      a = b, 1 to 3 and full scale
+``magnitude_rounding``    32     32     0x0800_0000   0      0 to 3 and others where the rounding decides
+``magnitude_largest``     32     32     0x0800_0000   0      the largest magnitude and map sum (15,776)
+========================  =====  =====  ============  =====  ==========================================
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -23,8 +23,12 @@
 #
 # The cube does not depend on the lane count. The map stream order does
 # (group, then slice, then lane), so map.hex is written for --lanes.
+#
+# The magnitude cases also hold figures.txt, which is typed by hand and not
+# written here.
 
 import argparse
+import math
 import pathlib
 import sys
 
@@ -56,6 +60,35 @@
 CORNER_SAMPLES = 16
 STRAY_SEED = 37
 
+# Magnitude cases, all 32 x 32 with RESULT_SHIFT 0 and a chirp table of
+# zeros. name: seed, {range bin: (a, b)}. Listed range bins carry |re| = a and
+# |im| = b in all four receivers, receiver k with the signs of its bits 0 and
+# 1, and 32768 always negative. The other range bins get random results.
+MAGNITUDE_CASES = {
+    "magnitude_axis": (6701, {
+        0: (0, 0), 1: (1, 0), 2: (2, 0), 3: (3, 0), 4: (0, 1), 5: (0, 2), 6: (0, 3),
+        7: (32768, 0), 8: (0, 32768), 9: (32767, 0), 10: (0, 32767), 11: (1000, 0), 12: (0, 16384),
+    }),
+    "magnitude_equal": (6702, {
+        0: (1, 1), 1: (2, 2), 2: (3, 3), 3: (100, 100), 4: (1000, 1000), 5: (16384, 16384),
+        6: (32767, 32767), 7: (32768, 32768), 8: (32767, 32768), 9: (32768, 32767),
+    }),
+    "magnitude_rounding": (6703, {
+        0: (1, 0), 1: (1, 1), 2: (2, 0), 3: (2, 1), 4: (2, 2), 5: (3, 0), 6: (3, 1), 7: (3, 2),
+        8: (3, 3), 9: (1, 2), 10: (2, 3), 11: (8, 0), 12: (5, 6), 13: (24, 0), 14: (200, 56),
+        15: (16, 1), 16: (11, 11),
+    }),
+    "magnitude_largest": (6704, {
+        0: (32768, 32768), 1: (32768, 32768), 64: (32768, 32768), 255: (32768, 32768),
+        2: (32768, 0), 3: (0, 32768), 4: (32768, 32767), 5: (32767, 32767),
+    }),
+}
+MAGNITUDE_CHIRPS = 32
+MAGNITUDE_COMMAND = "python3 model/gen_vectors.py"
+
+# A saturated part is aimed this far out, beyond full scale
+SATURATION_AIM = 40000
+
 
 # ============================================================================
 # Stimulus
@@ -143,6 +176,80 @@
 
 
 # ============================================================================
+# Magnitude stimulus
+# ============================================================================
+
+# With offsets and start times of 0 every sample is turned by the phase-0
+# rotator twice, in the correction and in the DFT, so a column's result is
+# found by aiming at the wanted value through that gain and trying small
+# corrections in one further chirp.
+PHASE_ZERO_GAIN = (complex(*model.rotator(0)) / 32768) ** 2
+
+
+def column_result(samples, shift=0):
+    column = [model.correct_sample(model.pack_sample(re, im), 0, 0) for re, im in samples]
+    return model.unpack_sample(model.doppler_bin(column, 0, 0, [0] * len(column), shift))
+
+
+def aim(value):
+    if value == -32768:
+        return -SATURATION_AIM
+    if value == 32767:
+        return SATURATION_AIM
+    return value
+
+
+def column_for(re, im, chirps):
+    """Samples of one column whose result is exactly (re, im) in every Doppler bin."""
+    total = complex(aim(re), aim(im)) / PHASE_ZERO_GAIN
+    parts = max(1, math.ceil(max(abs(total.real), abs(total.imag)) / 30000))
+    base = [(round(total.real / parts), round(total.imag / parts))] * parts
+    steps = sorted(((x, y) for x in range(-8, 9) for y in range(-8, 9)), key=lambda p: abs(p[0]) + abs(p[1]))
+    for step in steps:
+        samples = base + [step] + [(0, 0)] * (chirps - parts - 1)
+        if column_result(samples) == (re, im):
+            return samples
+    raise SystemExit(f"no column gives the result ({re}, {im})")
+
+
+def signed_parts(a, b, receiver):
+    re = -a if a == 32768 or receiver & 1 else a
+    im = -b if b == 32768 or receiver & 2 else b
+    return re, im
+
+
+def random_part(rng):
+    """A part spread over every octave, with full scale at both ends."""
+    pick = rng.randint(8)
+    if pick == 0:
+        return -32768
+    if pick == 1:
+        return 32767
+    value = int(rng.randint(1 << int(rng.randint(16))))
+    return -value if rng.randint(2) else value
+
+
+def build_magnitude_case(spec, lanes):
+    seed, listed = spec
+    rng = np.random.RandomState(seed)
+    config = model.FrameConfig(MAGNITUDE_CHIRPS, MAGNITUDE_CHIRPS, TWO32 // MAGNITUDE_CHIRPS, 0, lanes)
+    table = [(0, 0)] * model.MAX_CHIRPS
+    samples = np.zeros((config.chirps, model.RANGE_BINS, model.RECEIVERS), dtype=np.int64)
+    columns = {}
+    for r in range(model.RANGE_BINS):
+        for k in range(model.RECEIVERS):
+            if r in listed:
+                wanted = signed_parts(*listed[r], k)
+            else:
+                wanted = (random_part(rng), random_part(rng))
+            if wanted not in columns:
+                columns[wanted] = column_for(*wanted, config.chirps)
+            for c, (re, im) in enumerate(columns[wanted]):
+                samples[c, r, k] = model.pack_sample(re, im)
+    return config, table, make_beats(samples, 0)
+
+
+# ============================================================================
 # Files
 # ============================================================================
 
@@ -163,6 +270,8 @@
 def write_case(folder, name, config, table, beats, result):
     folder.mkdir(parents=True, exist_ok=True)
     rows = config.cube_rows
+    if name in MAGNITUDE_CASES:
+        name = f"{name} (written by {MAGNITUDE_COMMAND} after the patches in eco/)"
     settings = [config.chirps, config.doppler_bins, config.doppler_step, config.result_shift,
                 len(beats), len(result.map_words), rows]
     write_hex(folder / "config.hex",
@@ -186,7 +295,7 @@
     im = (((values >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
     saturated = int(np.sum((np.abs(re) >= 32767) | (np.abs(im) >= 32767)))
     peak = int(max(np.abs(re).max(), np.abs(im).max()))
-    return (f"{name:<14} {config.chirps:>3} x {config.doppler_bins:<3} beats {len(beats):>6}  "
+    return (f"{name:<18} {config.chirps:>3} x {config.doppler_bins:<3} beats {len(beats):>6}  "
             f"map words {len(result.map_words):>6}  result peak {peak:>5}  saturated {saturated}")
 
 
@@ -209,11 +318,14 @@
         cases = FULL_CASE
         out = pathlib.Path(args.full)
     else:
-        cases = CASES
+        cases = CASES | MAGNITUDE_CASES
         out = pathlib.Path(args.out)
 
     for name, spec in cases.items():
-        config, table, beats = build_case(spec, args.lanes)
+        if name in MAGNITUDE_CASES:
+            config, table, beats = build_magnitude_case(spec, args.lanes)
+        else:
+            config, table, beats = build_case(spec, args.lanes)
         result = model.run_frame(config, table, beats)
         if result.framing_error:
             raise SystemExit(f"{name}: framing error in the generated stream")
--- a/model/lapis_model.py
+++ b/model/lapis_model.py
@@ -118,7 +118,7 @@
     re, im = unpack_sample(word)
     a = abs(re)
     b = abs(im)
-    return max(a, b) + (min(a, b) >> 2)
+    return (15 * (2 * max(a, b) + min(a, b)) + 16) >> 5
 
 
 def log2_value(mag):
@@ -298,6 +298,12 @@
     return cos, -sin
 
 
+def _magnitudes(re, im):
+    a = np.abs(re)
+    b = np.abs(im)
+    return (15 * (2 * np.maximum(a, b) + np.minimum(a, b)) + 16) >> 5
+
+
 def _log2_values(mag):
     n = np.zeros_like(mag)
     for bit in range(1, 16):
@@ -342,10 +348,7 @@
     results = _pack(x_re, x_im)
 
     # map values
-    a = np.abs(x_re)
-    b = np.abs(x_im)
-    mag = np.maximum(a, b) + (np.minimum(a, b) >> 2)
-    totals = _log2_values(mag).sum(axis=1)
+    totals = _log2_values(_magnitudes(x_re, x_im)).sum(axis=1)
 
     cube = _assemble_cube(config, corrected, results)
     return FrameResult(corrected, cube, _map_stream(config, totals), used, framing_error, results)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -202,16 +202,27 @@
 class Map(unittest.TestCase):
 
     def test_magnitude(self):
-        self.assertEqual(model.magnitude(model.pack_sample(-32768, -32768)), 40960)
-        self.assertEqual(model.magnitude(model.pack_sample(3, -4)), 4)
-        self.assertEqual(model.magnitude(model.pack_sample(-100, 40)), 110)
-        self.assertEqual(model.magnitude(0), 0)
+        cases = {(0, 0): 0, (1, 0): 1, (2, 0): 2, (-32768, 0): 30720, (-32768, -32768): 46080,
+                 (0, -1): 1, (-2, 0): 2, (2, 2): 3, (3, -2): 4, (8, 0): 8, (24, 0): 23, (32767, -32767): 46079}
+        for (re, im), mag in cases.items():
+            self.assertEqual(model.magnitude(model.pack_sample(re, im)), mag, (re, im))
+
+    def test_magnitude_vectorized(self):
+        rng = np.random.RandomState(12)
+        edges = [-32768, -32767, -3, -2, -1, 0, 1, 2, 3, 32767]
+        re = np.concatenate([rng.randint(-32768, 32768, 20000), np.repeat(edges, len(edges))])
+        im = np.concatenate([rng.randint(-32768, 32768, 20000), np.tile(edges, len(edges))])
+        got = model._magnitudes(re, im)
+        expected = [model.magnitude(model.pack_sample(int(a), int(b))) for a, b in zip(re, im)]
+        self.assertIsNone(first_mismatch([int(m) for m in got], expected))
+        self.assertEqual(int(got.max()), 46080)
 
     def test_log2(self):
-        cases = {0: 0, 1: 0, 2: 256, 3: 384, 255: 2046, 256: 2048, 257: 2049, 40960: 3904}
+        cases = {0: 0, 1: 0, 2: 256, 3: 384, 255: 2046, 256: 2048, 257: 2049, 30720: 3808, 46080: 3944}
         for mag, value in cases.items():
             self.assertEqual(model.log2_value(mag), value, mag)
-        mags = np.arange(0, 40961, dtype=np.int64)
+        self.assertEqual(4 * model.log2_value(46080), 15776)
+        mags = np.arange(0, 46081, dtype=np.int64)
         self.assertIsNone(first_mismatch(list(model._log2_values(mags)), [model.log2_value(int(m)) for m in mags]))
 
     def test_word_packing(self):
@@ -289,9 +300,12 @@
             model.place_beats(beats[:-1], 32)
 
     def test_committed_vectors(self):
-        for name in ("frame_32x32", "resync"):
+        for name in ("frame_32x32", "resync", *gen_vectors.MAGNITUDE_CASES):
             folder = ROOT / "tests" / "cases" / name
-            config, table, beats = gen_vectors.build_case(gen_vectors.CASES[name], 4)
+            if name in gen_vectors.MAGNITUDE_CASES:
+                config, table, beats = gen_vectors.build_magnitude_case(gen_vectors.MAGNITUDE_CASES[name], 4)
+            else:
+                config, table, beats = gen_vectors.build_case(gen_vectors.CASES[name], 4)
             result = model.run_frame(config, table, beats)
             rows = config.cube_rows
             expected_map = [(last << 32) | word for last, word in result.map_words]
@@ -309,5 +323,61 @@
         self.assertFalse(np.array_equal(good.cube, bad.cube))
 
 
+# ============================================================================
+# Magnitude cases
+# ============================================================================
+
+def read_figures(path):
+    """(range bin, a, b, mag, log2, sum) of every line of a figures file."""
+    rows = []
+    for line in path.read_text().splitlines():
+        if line.strip() and not line.startswith("#"):
+            rows.append(tuple(int(word) for word in line.split()))
+    return rows
+
+
+def figure_errors(rows, map_words):
+    """Range bins whose typed figures differ from the model or from the map words."""
+    sums = {}
+    for word in map_words:
+        sums.setdefault((word >> 23) & 0xFF, set()).add(word & 0xFFFF)
+    bad = []
+    for r, a, b, mag, log2, total in rows:
+        modelled = (model.magnitude(model.pack_sample(a, b)), model.log2_value(mag), model.RECEIVERS * log2, sums.get(r))
+        if modelled != (mag, log2, total, {total}):
+            bad.append(r)
+    return bad
+
+
+class MagnitudeCases(unittest.TestCase):
+
+    def test_listed_results(self):
+        for name, spec in gen_vectors.MAGNITUDE_CASES.items():
+            config, table, beats = gen_vectors.build_magnitude_case(spec, 4)
+            re, im = model._unpack(model.run_frame(config, table, beats).results)
+            for r, (a, b) in spec[1].items():
+                for k in range(model.RECEIVERS):
+                    wanted_re, wanted_im = gen_vectors.signed_parts(a, b, k)
+                    self.assertTrue(np.all(re[r, k] == wanted_re), (name, r, k))
+                    self.assertTrue(np.all(im[r, k] == wanted_im), (name, r, k))
+
+    def test_figures(self):
+        for name, spec in gen_vectors.MAGNITUDE_CASES.items():
+            folder = ROOT / "tests" / "cases" / name
+            rows = read_figures(folder / "figures.txt")
+            self.assertEqual({row[0]: row[1:3] for row in rows}, spec[1], name)
+            self.assertEqual(figure_errors(rows, read_hex(folder / "map.hex")), [], name)
+
+    def test_bad_figure_caught(self):
+        folder = ROOT / "tests" / "cases" / "magnitude_largest"
+        rows = read_figures(folder / "figures.txt")
+        words = read_hex(folder / "map.hex")
+        r, a, b, mag, log2, total = rows[0]
+        old_formula = (r, a, b, 40960, 3904, 15616)
+        self.assertEqual(figure_errors([old_formula] + rows[1:], words), [r])
+        wrong_sum = (r, a, b, mag, log2, total - 1)
+        self.assertEqual(figure_errors([wrong_sum] + rows[1:], words), [r])
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/tb/files.f
+++ b/tb/files.f
@@ -1,5 +1,6 @@
 +incdir+rtl
 +incdir+.
++incdir+tb
 rtl/dpu_pkg.sv
 rtl/dpu_slice_pkg.sv
 rtl/dpu_cmul.sv
--- a/tb/lapis_dpu_tb.sv
+++ b/tb/lapis_dpu_tb.sv
@@ -4,16 +4,27 @@
 
 `timescale 1ns/1ps
 
+// This bench is built from the patched copy in build/eco/src but runs from
+// the repository's root, so it reads the copy's cases, whose vectors come
+// from the patched model. CASE_ROOT moves them for a copy elsewhere.
+`ifndef CASE_ROOT
+`define CASE_ROOT "build/eco/src/tests/cases"
+`endif
+
 module lapis_dpu_tb;
 
   localparam int CASE_BEATS = 32768;
 
-  `include "tb/top/lapis_dpu_tb_env.svh"
+  `include "top/lapis_dpu_tb_env.svh"
 
-  localparam string FRAME   = "tests/cases/frame_32x32";
-  localparam string FRAME_B = "tests/cases/frame_32x32_b";
-  localparam string ODD     = "tests/cases/frame_48x40";
-  localparam string RESYNC  = "tests/cases/resync";
+  localparam string FRAME   = {`CASE_ROOT, "/frame_32x32"};
+  localparam string FRAME_B = {`CASE_ROOT, "/frame_32x32_b"};
+  localparam string ODD     = {`CASE_ROOT, "/frame_48x40"};
+  localparam string RESYNC  = {`CASE_ROOT, "/resync"};
+
+  localparam int    MAGNITUDE_CASES = 4;
+  localparam string MAGNITUDE [MAGNITUDE_CASES] = '{"magnitude_axis", "magnitude_equal", "magnitude_rounding",
+                                                    "magnitude_largest"};
 
   // ==========================================================================
   // Common steps
@@ -799,14 +810,75 @@
   endtask
 
   // ==========================================================================
+  // magnitude: directed map values against the model and typed figures
+  // ==========================================================================
+
+  // Every line of figures.txt holds a range bin, a, b, mag, log2 and the map
+  // sum that every Doppler bin of that range bin must carry.
+  task automatic typed_load(input string folder, output int rows);
+    int    handle;
+    string line;
+    int    r;
+    int    a;
+    int    b;
+    int    mag;
+    int    level;
+    int    sum;
+    foreach (typed_sum[i]) begin
+      typed_sum[i] = -1;
+    end
+    rows = 0;
+    handle = $fopen({folder, "/figures.txt"}, "r");
+    if (handle == 0) begin
+      fail($sformatf("%s/figures.txt cannot be read", folder));
+      return;
+    end
+    while ($fgets(line, handle) > 0) begin
+      if (line.len() <= 1 || line.substr(0, 0) == "#") begin
+        continue;
+      end
+      if ($sscanf(line, "%d %d %d %d %d %d", r, a, b, mag, level, sum) != 6 || r < 0 || r >= RANGE_BINS) begin
+        fail($sformatf("%s/figures.txt: cannot read the line %s", folder, line));
+        continue;
+      end
+      typed_sum[r] = sum;
+      rows++;
+    end
+    $fclose(handle);
+  endtask
+
+  task automatic run_magnitude();
+    string folder;
+    int    rows;
+    start_run(400000);
+    foreach (MAGNITUDE[i]) begin
+      folder = {`CASE_ROOT, "/", MAGNITUDE[i]};
+      if (i > 0) begin
+        case_load(0, folder);
+        case_map_lanes();
+      end
+      typed_load(folder, rows);
+      typed_checked = 0;
+      program_case(0);
+      run_frame(0, i + 1, 0, MAGNITUDE[i]);
+      if (rows == 0 || typed_checked != rows * case_bins[0]) begin
+        fail($sformatf("%s: %0d map words checked against %0d typed figures", MAGNITUDE[i], typed_checked, rows));
+      end
+    end
+    foreach (typed_sum[i]) begin
+      typed_sum[i] = -1;
+    end
+  endtask
+
+  // ==========================================================================
   // Run selection
   // ==========================================================================
 
   // Each run has its own process, so that no one procedure holds them all.
-  localparam int RUNS = 11;
+  localparam int RUNS = 12;
   localparam string RUN_NAMES [RUNS] = '{"workload", "odd_counts", "config_lock", "core_reset", "lite_reset",
                                          "map_stall", "back_to_back", "backpressure", "resync", "held_reads",
-                                         "framing"};
+                                         "framing", "magnitude"};
 
   function automatic bit selected(input string name);
     string test;
@@ -839,6 +911,9 @@
       finish_run();
     end
     first  = test == "odd_counts" ? ODD : test == "resync" ? RESYNC : FRAME;
+    if (test == "magnitude") begin
+      first = {`CASE_ROOT, "/", MAGNITUDE[0]};
+    end
     second = test == "back_to_back" ? FRAME_B : "";
     case_load(0, first);
     if (second != "") begin
@@ -901,4 +976,9 @@
     finish_run();
   end
 
+  initial if (selected("magnitude")) begin
+    run_magnitude();
+    finish_run();
+  end
+
 endmodule
--- a/tb/slice/dpu_slice_ref_pkg.sv
+++ b/tb/slice/dpu_slice_ref_pkg.sv
@@ -44,15 +44,17 @@
   function automatic int magnitude(logic [31:0] value);
     int a;
     int b;
+    int larger;
+    int smaller;
     a = int'(sample_re(value));
     b = int'(sample_im(value));
     if (a < 0)
       a = -a;
     if (b < 0)
       b = -b;
-    if (a >= b)
-      return a + (b >> 2);
-    return b + (a >> 2);
+    larger = a >= b ? a : b;
+    smaller = a >= b ? b : a;
+    return (15 * (2 * larger + smaller) + 16) >> 5;
   endfunction
 
   function automatic int log2_value(int mag);
--- a/tb/top/lapis_dpu_full_tb.sv
+++ b/tb/top/lapis_dpu_full_tb.sv
@@ -8,7 +8,7 @@
 
   localparam int CASE_BEATS = 65536 + 4096;
 
-  `include "tb/top/lapis_dpu_tb_env.svh"
+  `include "top/lapis_dpu_tb_env.svh"
 
   initial begin
     string       folder;
--- a/tb/top/lapis_dpu_tb_env.svh
+++ b/tb/top/lapis_dpu_tb_env.svh
@@ -1062,8 +1062,16 @@
 bit          det_closed        = 1'b0;
 bit          det_offer         = 1'b0;
 
+// Map sums typed by hand, by range bin. A range bin at -1 is left to the
+// model's words alone.
+int          typed_sum [RANGE_BINS];
+int          typed_checked     = 0;
+
 initial begin
   map_tready = 1'b0;
+  foreach (typed_sum[i]) begin
+    typed_sum[i] = -1;
+  end
 end
 
 always @(negedge clk) begin
@@ -1120,6 +1128,14 @@
           fail($sformatf("%s: map word %0d (r %0d, d %0d) is 0x%08h, expected 0x%08h", case_name[map_slot],
                          map_index, expected[30:23], expected[22:16], map_tdata, expected));
         end
+        if (typed_sum[expected[30:23]] >= 0) begin
+          typed_checked++;
+          if (map_tdata[15:0] !== 16'(typed_sum[expected[30:23]])) begin
+            fail($sformatf("%s: map word %0d (r %0d, d %0d) sums to %0d, typed figure %0d", case_name[map_slot],
+                           map_index, expected[30:23], expected[22:16], map_tdata[15:0],
+                           typed_sum[expected[30:23]]));
+          end
+        end
         if (map_tlast !== (map_index == case_words[map_slot] - 1)) begin
           fail($sformatf("%s: map_tlast is %b on word %0d of %0d", case_name[map_slot], map_tlast, map_index,
                          case_words[map_slot]));
