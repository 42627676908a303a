diff -ru a/model/rr_model.py b/model/rr_model.py
--- a/model/rr_model.py
+++ b/model/rr_model.py
@@ -21,6 +21,7 @@
 REG_ID = 0x0000
 REG_CTRL = 0x0004
 REG_STATUS = 0x0008
+REG_CLIPPED = 0x000C
 REG_PASSES = 0x0010
 REG_FIRST_PASS = 0x0014
 REG_SHIFT = 0x0018
@@ -32,6 +33,8 @@
 STATUS_DONE = 1 << 1
 STATUS_SAMPLE_ERR = 1 << 8
 
+FULL_SCALE = 0xFFFF
+
 
 # --------------------------------------------------------------------------
 # Number formats
@@ -46,10 +49,14 @@
     return min(value, 0xFFFF)
 
 
-def round_output(intensity, shift):
+def rounded(intensity, shift):
     if shift == 0:
-        return sat16(intensity)
-    return sat16((intensity + (1 << (shift - 1))) >> shift)
+        return intensity
+    return (intensity + (1 << (shift - 1))) >> shift
+
+
+def round_output(intensity, shift):
+    return sat16(rounded(intensity, shift))
 
 
 def blend(a_low, a_high, w):
@@ -269,11 +276,17 @@
     return [[round_output(i, shift) for i in row] for row in result.intensities]
 
 
+def full_scale_count(outputs):
+    """Outputs at full scale among the active columns, as CLIPPED counts them."""
+    return sum(value == FULL_SCALE for row in outputs for value in row)
+
+
 # --------------------------------------------------------------------------
 # Core
 # --------------------------------------------------------------------------
 
-RunResult = namedtuple("RunResult", "passes output sample_err unused_beats")
+RunResult = namedtuple("RunResult",
+                       "passes output sample_err unused_beats clipped")
 
 
 class StartError(Exception):
@@ -293,6 +306,7 @@
         for k in range(KERNELS):
             self.settings[REG_WEIGHT0 + 4 * k] = 0
         self.status = 0
+        self.clipped = 0
         self.kernel_grid = {}
         self.weight_map = [0] * 256
 
@@ -324,13 +338,15 @@
             self.kernel_grid[key] = replace_slice(
                 self.kernel_grid.get(key, 0), z, data)
             return True
-        return address < 0x38 and address != REG_ID
+        return address < 0x38 and address not in (REG_ID, REG_CLIPPED)
 
     def read(self, address):
         if address == REG_ID:
             return 0x52520000 | self.lanes
         if address == REG_STATUS:
             return self.status
+        if address == REG_CLIPPED:
+            return self.clipped
         if address in self.settings:
             return self.settings[address]
         z = (address >> 2) & 3
@@ -376,6 +392,7 @@
         shift = self.settings[REG_SHIFT]
         weights = [self.settings[REG_WEIGHT0 + 4 * k] for k in range(KERNELS)]
         self.status = (self.status & STATUS_SAMPLE_ERR) | STATUS_BUSY
+        self.clipped = 0
         entries = self.entries()
         cache = {}
 
@@ -414,9 +431,11 @@
                 result = render_pass(self.lanes, p, sample_taps, entries,
                                      weights, pixel)
                 results.append(result)
-                output.extend(output_beats(pass_outputs(result, shift)))
+                outputs = pass_outputs(result, shift)
+                output.extend(output_beats(outputs))
+                self.clipped += full_scale_count(outputs)
                 if result.sample_err:
                     self.status |= STATUS_SAMPLE_ERR
         self.status = (self.status & STATUS_SAMPLE_ERR) | STATUS_DONE
         return RunResult(results, output, bool(self.status & STATUS_SAMPLE_ERR),
-                         len(stored) - position)
+                         len(stored) - position, self.clipped)
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -297,8 +297,79 @@
     return case
 
 
+# Full-scale outputs. Kernel 0 of the top sample is the off-centre tap of
+# 300, so with only kernel 0 weighed, each output is 255 * B^2 of one pixel,
+# B = round(300 * p / 128). At shift 10, pixel 219 gives exactly 65,535
+# (B = 513), pixel 218 gives 65,025 and pixels from 220 up saturate. A beat
+# is a pair of levels, low column first.
+FULLSCALE_SHIFT = 10
+FULLSCALE_WEIGHT = 255
+EXACT_PIXEL = 219
+BELOW_PIXEL = 218
+SATURATED_PIXELS = (220, 255)
+MID_PIXELS = (1, 200)
+
+SAT, EXACT, BELOW, MID, ZERO = "sat", "exact", "below", "mid", "zero"
+BOTH = (SAT, SAT)
+ROW_BEATS = {
+    "both":  [BOTH] * 5,
+    "a":     [(EXACT, SAT), (SAT, MID), (MID, SAT), BOTH, BOTH],
+    "b":     [(SAT, EXACT), (EXACT, BELOW), (BELOW, BELOW), BOTH, (MID, ZERO)],
+    "c":     [(SAT, MID), (BELOW, EXACT), BOTH, BOTH, (SAT, MID)],
+    "d":     [(MID, ZERO), (SAT, MID), BOTH, BOTH, BOTH],
+}
+
+# Rows of each pass: a mix of beats, then two passes at full scale, so the
+# count passes 255 at LANES = 8 and the run ends on a beat with both halves
+# clipped.
+FULLSCALE_ROWS = [["a", "b", "c", "d"] * 3, ["both"] * rr.ROWS, ["both"] * rr.ROWS]
+
+
+def fullscale_pixel(rng, level):
+    if level == SAT:
+        return rng.randint(*SATURATED_PIXELS)
+    if level == MID:
+        return rng.randint(*MID_PIXELS)
+    return {EXACT: EXACT_PIXEL, BELOW: BELOW_PIXEL, ZERO: 0}[level]
+
+
+def fullscale_levels(case):
+    """{(row, column): level} for every active column of the run."""
+    levels = {}
+    for rows, p in zip(FULLSCALE_ROWS, case.run_passes()):
+        for r, kind in enumerate(rows):
+            for j, c in enumerate(rr.pass_columns(case.lanes, p)):
+                levels[(r, c)] = ROW_BEATS[kind][j // 2][j % 2]
+    return levels
+
+
+def case_fullscale(lanes):
+    case = Case("fullscale", "fullscale", lanes, len(FULLSCALE_ROWS),
+                len(FULLSCALE_ROWS))
+    case.shift = FULLSCALE_SHIFT
+    case.weights = [FULLSCALE_WEIGHT] + [0] * (rr.KERNELS - 1)
+    case.image.fill(lambda: 0)
+    for (r, c), level in sorted(fullscale_levels(case).items()):
+        case.image.set(r - rr.HALO, c - rr.HALO, fullscale_pixel(case.rng, level))
+    top_bracket(case)
+
+    # Every output at the level it was drawn for
+    expected = {SAT: lambda v: v > SATURATED, EXACT: lambda v: v == SATURATED,
+                BELOW: lambda v: 65000 < v < SATURATED, MID: lambda v: 0 < v < 65000,
+                ZERO: lambda v: v == 0}
+    levels = fullscale_levels(case)
+    for result in case.render():
+        for r, row in enumerate(result.intensities):
+            for c, value in zip(result.columns, row):
+                if not expected[levels[(r, c)]](rr.rounded(value, case.shift)):
+                    raise ValueError("fullscale: row %d column %d is not %s"
+                                     % (r, c, levels[(r, c)]))
+    return case
+
+
 CASES = [case_workload, case_blocks, case_reload, case_straddle, case_row_end,
-         case_shift0, case_shift1, case_short, case_shiftmax, case_offcentre]
+         case_shift0, case_shift1, case_short, case_shiftmax, case_offcentre,
+         case_fullscale]
 
 
 # --------------------------------------------------------------------------
@@ -381,6 +452,7 @@
             "sample_err": r.sample_err,
         } for r in result.passes],
         "SAMPLE_ERR": result.sample_err,
+        "CLIPPED": result.clipped,
         "total_pass_cycles": sum(r.cycles for r in result.passes),
         "longest_pass_cycles": max(r.cycles for r in result.passes),
         "setup_lines": len(writes),
@@ -411,7 +483,8 @@
                 ["%08x" % n for n in (record["setup_lines"],
                                       record["mask_beats"],
                                       record["output_beats"],
-                                      record["longest_pass_cycles"])])
+                                      record["longest_pass_cycles"],
+                                      record["CLIPPED"])])
     with open(os.path.join(directory, "case.json"), "w") as handle:
         json.dump(record, handle, indent=2)
         handle.write("\n")
@@ -433,10 +506,10 @@
     parser.add_argument("--out", default="tests/cases")
     args = parser.parse_args()
     for record in generate(args.lanes, args.out):
-        print("%-10s setup %5d  mask %5d  out %5d  pass cycles %6d%s" % (
+        print("%-10s setup %5d  mask %5d  out %5d  pass cycles %6d  clipped %5d%s" % (
             record["case"], record["setup_lines"], record["mask_beats"],
             record["output_beats"], record["total_pass_cycles"],
-            "  SAMPLE_ERR" if record["SAMPLE_ERR"] else ""))
+            record["CLIPPED"], "  SAMPLE_ERR" if record["SAMPLE_ERR"] else ""))
 
 
 if __name__ == "__main__":
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -109,6 +109,20 @@
         self.assertEqual(rr.signed(0x200, 10), -512)
         self.assertEqual(rr.signed(0x1FF, 10), 511)
 
+    def test_full_scale_exact_and_saturated(self):
+        self.assertEqual(rr.rounded(131069, 1), 65535)
+        self.assertEqual(rr.rounded(131071, 1), 65536)
+        self.assertEqual(rr.round_output(131071, 1), rr.FULL_SCALE)
+        self.assertEqual(rr.rounded(131068, 1), 65534)
+        self.assertEqual(rr.rounded(65535, 0), 65535)
+
+    def test_full_scale_count(self):
+        row = [65535, 65534, 65535, 0, 65535]
+        self.assertEqual(rr.full_scale_count([row] * rr.ROWS), 3 * rr.ROWS)
+        self.assertEqual(rr.full_scale_count([[65534, 32767, 1]]), 0)
+        beats = rr.output_beats([row])
+        self.assertEqual(beats[-1], (1, 0x0000FFFF))
+
 
 # --------------------------------------------------------------------------
 # Convolution orientation
@@ -276,6 +290,25 @@
         core.write(rr.REG_FIRST_PASS, 292)
         self.assertTrue(core.write(rr.REG_CTRL, 1))
 
+    def test_core_clipped_register(self):
+        case = gen_cases.case_fullscale(8)
+        core = rr.Core(8)
+        self.assertEqual(core.read(rr.REG_CLIPPED), 0)
+        for address, data in gen_cases.setup_writes(case):
+            core.write(address, data)
+        beats = rr.mask_beats(8, case.passes, case.first_pass, case.image)
+        result = core.run(beats)
+        self.assertEqual(core.read(rr.REG_CLIPPED), result.clipped)
+        self.assertFalse(core.write(rr.REG_CLIPPED, 0))
+        self.assertFalse(core.write(rr.REG_CLIPPED, 0xFFFFFFFF))
+        self.assertEqual(core.read(rr.REG_CLIPPED), result.clipped)
+        core.write(rr.REG_PASSES, 0)
+        self.assertFalse(core.write(rr.REG_CTRL, 1))
+        self.assertEqual(core.read(rr.REG_CLIPPED), result.clipped)
+        core.write(rr.REG_PASSES, case.passes)
+        self.assertEqual(core.run(beats).clipped, result.clipped)
+        self.assertEqual(core.read(rr.REG_CLIPPED), result.clipped)
+
 
 # --------------------------------------------------------------------------
 # Streams
@@ -485,7 +518,8 @@
         for lanes, (_, records) in self.records.items():
             self.assertEqual(sorted(records), sorted([
                 "workload", "blocks", "reload", "straddle", "row_end",
-                "shift0", "shift1", "short", "shiftmax", "offcentre"]))
+                "shift0", "shift1", "short", "shiftmax", "offcentre",
+                "fullscale"]))
 
     def test_file_formats(self):
         for lanes, directory, record in self.each_case():
@@ -504,7 +538,8 @@
             self.assertEqual(mask[0][0], "1")
             self.assertEqual([int(n, 16) for n in counts], [
                 len(setup), len(mask), len(out),
-                max(p["cycles"] for p in record["pass_list"])])
+                max(p["cycles"] for p in record["pass_list"]),
+                record["CLIPPED"]])
             lasts = [i for i, line in enumerate(out) if line[0] == "1"]
             self.assertEqual(len(lasts), len(record["pass_list"]))
             self.assertEqual(lasts[-1], len(out) - 1)
@@ -615,11 +650,11 @@
                     grid[line[:4]] = line[4:]
             self.assertEqual(len(grid), 3 * 484)
             for name in ("row_end", "blocks", "shift0", "shift1", "short",
-                         "shiftmax", "offcentre"):
+                         "shiftmax", "offcentre", "fullscale"):
                 for line in hex_lines(os.path.join(out, name, "setup.hex")):
                     if line[:1] >= "8":
                         self.assertEqual(grid[line[:4]], line[4:], name)
-            for name in ("shift0", "shift1", "short", "offcentre"):
+            for name in ("shift0", "shift1", "short", "offcentre", "fullscale"):
                 first = records[name]["FIRST_PASS"] * lanes
                 for line in hex_lines(os.path.join(out, name, "setup.hex")):
                     address, data = int(line[:4], 16), int(line[4:], 16)
@@ -629,6 +664,63 @@
                             if 8 * g + 2 * z + half >= first:
                                 self.assertEqual((data >> (16 * half)) & 0x3FF, 0, name)
 
+    def test_clipped_against_out_files(self):
+        for lanes, directory, record in self.each_case():
+            halves = [line[i:i + 4] for line in
+                      hex_lines(os.path.join(directory, "out.hex"))
+                      for i in (1, 5)]
+            self.assertEqual(record["CLIPPED"], halves.count("ffff"),
+                             "%s at L=%d" % (record["case"], lanes))
+
+    def test_clipped_against_naive_reading(self):
+        for lanes, name in ((8, "fullscale"), (7, "fullscale"), (9, "shift0")):
+            directory = os.path.join(self.records[lanes][0], name)
+            halves = [line[i:i + 4] for line in naive_output(directory, lanes)
+                      for i in (1, 5)]
+            self.assertEqual(self.records[lanes][1][name]["CLIPPED"],
+                             halves.count("ffff"), "%s at L=%d" % (name, lanes))
+
+    def test_fullscale(self):
+        for lanes, (out, records) in self.records.items():
+            record = records["fullscale"]
+            self.assertEqual(record["SHIFT"], gen_cases.FULLSCALE_SHIFT)
+            self.assertFalse(record["SAMPLE_ERR"])
+            beats = [int(line, 16) for line in
+                     hex_lines(os.path.join(out, "fullscale", "out.hex"))]
+            kinds = [((data & 0xFFFF) == 0xFFFF, (data >> 16 & 0xFFFF) == 0xFFFF)
+                     for data in beats]
+            self.assertIn((True, True), kinds)
+            self.assertIn((True, False), kinds)
+            self.assertIn((False, True), kinds)
+            self.assertIn((False, False), kinds)
+            self.assertEqual(kinds[-1][0], True)
+            self.assertNotEqual(kinds.count((True, False)), kinds.count((False, True)))
+            self.assertEqual(record["CLIPPED"], sum(map(sum, kinds)))
+
+            # Inactive columns read 0 and are not counted
+            active = [p["active_lanes"] for p in record["pass_list"]]
+            if any(n % 2 for n in active):
+                odd = [beat for beat in beats if beat & 0xFFFF == 0xFFFF
+                       and beat >> 16 & 0xFFFF == 0]
+                self.assertTrue(odd)
+
+        # A known share at LANES = 8, past 255, with exact full-scale values
+        # in both halves
+        out, records = self.records[8]
+        record = records["fullscale"]
+        self.assertEqual(record["CLIPPED"], 258)
+        self.assertEqual(record["output_beats"] * 2, 288)
+        last = hex_lines(os.path.join(out, "fullscale", "out.hex"))[-1]
+        self.assertEqual(last, "1ffffffff")
+        case = gen_cases.case_fullscale(8)
+        exact = set()
+        for result in case.render():
+            for row in result.intensities:
+                for j, value in enumerate(row):
+                    if rr.rounded(value, case.shift) == rr.FULL_SCALE:
+                        exact.add(j % 2)
+        self.assertEqual(exact, {0, 1})
+
     def test_files_against_naive_reading(self):
         for lanes, name in ((8, "straddle"), (5, "straddle"), (7, "row_end"),
                             (8, "offcentre"), (9, "shift0")):
diff -ru a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -25,6 +25,9 @@
 
 Each case has its own folder with the files below. The hex files hold one
 value a line with no comments, so they can be read with ``$readmemh``.
+``counts.hex`` holds the setup lines, mask beats, output beats, the longest
+pass in cycles and, from release 1.1, the full-scale intensities of the run
+that CLIPPED must read at its end.
 
 ==============  ===============================================================
 Case       Coverage
@@ -58,14 +61,21 @@
            pixels. A pixel at mask row ``y`` and column ``x`` appears in
            output row ``y + 5`` and column ``x + 5``. Two passes in blocks
            of one, so pixels cross a block boundary.
+fullscale  The off-centre tap of ``offcentre`` with kernel weight 255 and
+           shift 10, so each output follows one pixel: 219 gives exactly
+           65,535, 218 gives 65,025 and 220 to 255 saturate. Three passes
+           in one block. The first mixes beats with both, one or neither
+           intensity at full scale, and the other two are at full scale
+           throughout, so 258 of the 288 intensities are clipped at
+           ``LANES`` = 8.
 =========  ===============================================================
 
 Every case but ``workload`` and ``reload`` takes its kernels from one grid
 of samples 13 to 15, which ``straddle`` loads in full. Samples 13 and 14
 are random at full scale. Sample 15 holds the off-centre tap in kernel 0
-and small taps in kernels 1 to 5. ``shift0``, ``shift1``, ``short`` and
-``offcentre`` run at sample 14 with blend weight 0, so their outputs come
-from sample 15 alone, and the shift cases weigh kernel 0 with 0. A bench
-run that renders these cases after ``straddle`` rewrites only the settings
-and the weight map between them. ``reload`` rewrites slice 0 of the 121
-grid words of sample 13, which holds kernel 0.
+and small taps in kernels 1 to 5. ``shift0``, ``shift1``, ``short``,
+``offcentre`` and ``fullscale`` run at sample 14 with blend weight 0, so
+their outputs come from sample 15 alone, and the shift cases weigh kernel 0
+with 0. A bench run that renders these cases after ``straddle`` rewrites
+only the settings and the weight map between them. ``reload`` rewrites
+slice 0 of the 121 grid words of sample 13, which holds kernel 0.
