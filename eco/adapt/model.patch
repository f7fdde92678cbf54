diff --git a/model/beq_model.py b/model/beq_model.py
--- a/model/beq_model.py
+++ b/model/beq_model.py
@@ -14,7 +14,7 @@
 ADDR_SATURATED = 0x13
 ADDR_REVISION = 0x14
 
-REVISION = 0x21  # major 2, minor 1
+REVISION = 0x22  # major 2, minor 2
 
 RESET_VALUES = {
     ADDR_MODE: 0,
@@ -200,7 +200,7 @@
         if address == ADDR_DROPPED:
             return self.dropped
         if address == ADDR_STATUS:
-            return (int(self.active) << 8) | self.beam
+            return int(self.decision_directed) << 9 | int(self.active) << 8 | self.beam
         if address == ADDR_TAPS:
             return self.ntaps
         if address == ADDR_SATURATED:
@@ -209,6 +209,11 @@
             return REVISION
         return self.registers.get(address, 0)
 
+    # The mode that a symbol started now would take. Before the first dwell the count is 0.
+    @property
+    def decision_directed(self):
+        return self.count >= self.registers[ADDR_CMA_LEN]
+
     @property
     def radii(self):
         return tuple(self.registers[a] for a in ADDR_RADIUS)
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,6 +26,7 @@
 CLEAR = 1 << 6
 CFG_CUT = 1 << 7
 MEET = 1 << 12  # trials of a clear against a single clamp, timed by the bench
+SWEEP = 1 << 13  # trials of a boundary against a STATUS read, timed by the bench
 GAP_EXACT = 0
 GAP_RANDOM = 1
 GAP_NONE = 2
@@ -44,6 +45,7 @@
         self.clear_count = 0
         self.expect_saturated = None
         self.expect_clamps = None
+        self.expect_status = None
 
     @property
     def control_word(self):
@@ -699,6 +701,127 @@
 }
 
 
+# ADAPTATION MODE IN STATUS
+def zero_samples(count):
+    return [(0, 0)] * count
+
+
+def case_adapt_switch(rng):
+    link = traffic(rng, 0)
+
+    # Beam 5 crosses CMA_LEN inside its first dwell, beam 9 on its revisit
+    first = Phase(RESET, GAP_EXACT, rng)
+    first.configure(0, 0x10, 100)
+    first.dwell(5, link.samples(5, 300))
+    first.dwell(9, link.samples(9, 120))
+    first.expect_status = 0x0109
+
+    revisit = Phase(TOGGLE, GAP_RANDOM, rng)
+    revisit.dwell(5, link.samples(5, 40))
+    revisit.dwell(9, link.samples(9, 100))
+    revisit.expect_status = 0x0309
+
+    # A larger CMA_LEN takes beam 9 back to CMA, and the count then meets it exactly
+    raised = Phase(0, GAP_NONE, rng)
+    raised.write(bm.ADDR_CMA_LEN, 200)
+    raised.dwell(9, link.samples(9, 178))
+    raised.expect_status = 0x0109
+
+    exact = Phase(STALL, GAP_EXACT, rng)
+    exact.dwell(9, link.samples(9, 2))
+    exact.dwell(5, link.samples(5, 60))
+    exact.expect_status = 0x0305
+
+    above = Phase(0, GAP_RANDOM, rng)
+    above.write(bm.ADDR_CMA_LEN, 201)
+    above.dwell(5, link.samples(5, 2))
+    above.expect_status = 0x0305
+    return [first, revisit, raised, exact, above]
+
+
+def case_adapt_limits(rng):
+    link = traffic(rng, 0)
+
+    # CMA_LEN 0 sets the bit before any dwell, since the count of no beam is 0
+    zero = Phase(RESET, GAP_EXACT, rng)
+    zero.write(bm.ADDR_CMA_LEN, 0)
+    zero.loose(small_samples(rng, 5, 300))
+    zero.dwell(3, link.samples(3, 200))
+    zero.expect_status = 0x0303
+
+    # CMA_LEN 0xFFFF is reached only by the saturated count. Zero samples keep the taps at the initial set.
+    long = Phase(RESET, GAP_NONE, rng)
+    long.write(bm.ADDR_CMA_LEN, 0xFFFF)
+    long.dwell(7, zero_samples(80000))
+    long.expect_status = 0x0107
+
+    below = Phase(0, GAP_NONE, rng)
+    below.dwell(7, zero_samples(2 * 25534))
+    below.expect_status = 0x0107
+
+    limit = Phase(0, GAP_NONE, rng)
+    limit.dwell(7, link.samples(7, 2))
+    limit.expect_status = 0x0307
+
+    held = Phase(0, GAP_RANDOM, rng)
+    held.dwell(7, link.samples(7, 16))
+    held.dwell(12, link.samples(12, 20))
+    held.dwell(7, link.samples(7, 4))
+    held.expect_status = 0x0307
+
+    # cfg_rst_n alone leaves the count and CMA_LEN, rst_n alone and both resets clear them
+    configuration = Phase(CFG_START, GAP_EXACT, rng)
+    configuration.dwell(7, link.samples(7, 6))
+    configuration.expect_status = 0x0307
+
+    core = Phase(RESET, GAP_EXACT, rng)
+    core.write(bm.ADDR_CMA_LEN, 0)
+    core.dwell(7, link.samples(7, 10))
+    core.expect_status = 0x0307
+
+    both = Phase(RESET | BOTH_START, GAP_RANDOM, rng)
+    both.write(bm.ADDR_CMA_LEN, 3)
+    both.dwell(7, link.samples(7, 10))
+    both.expect_status = 0x0307
+    return [zero, long, below, limit, held, configuration, core, both]
+
+
+SWEEP_TRIALS = 24
+
+
+def case_adapt_sweep(rng):
+    link = traffic(rng, 0)
+
+    prepare = Phase(RESET, GAP_EXACT, rng)
+    prepare.write(bm.ADDR_CMA_LEN, 32)
+    prepare.dwell(5, link.samples(5, 80))
+    prepare.dwell(6, link.samples(6, 4))
+    prepare.expect_status = 0x0106
+
+    # Each trial is a dwell on the old beam and then one on the new beam, two samples each.
+    # From decision-directed beam 5 to a beam not visited before
+    first_visit = Phase(SWEEP, GAP_NONE, rng)
+    for trial in range(SWEEP_TRIALS):
+        first_visit.dwell(5, link.samples(5, 2))
+        first_visit.dwell(20 + trial, link.samples(20 + trial, 2))
+    first_visit.expect_status = 0x0100 | (20 + SWEEP_TRIALS - 1)
+
+    # From beam 6, which stays in CMA, to beam 5
+    revisit = Phase(SWEEP, GAP_NONE, rng)
+    for trial in range(SWEEP_TRIALS):
+        revisit.dwell(6, link.samples(6, 2))
+        revisit.dwell(5, link.samples(5, 2))
+    revisit.expect_status = 0x0305
+    return [prepare, first_visit, revisit]
+
+
+ADAPT_CASES = {
+    "adapt_switch": case_adapt_switch,
+    "adapt_limits": case_adapt_limits,
+    "adapt_sweep": case_adapt_sweep,
+}
+
+
 CASES = {
     "workload": case_workload,
     "short_dwells": case_short_dwells,
@@ -714,7 +837,7 @@
 
 
 # REFERENCE RUN
-PhaseResult = namedtuple("PhaseResult", "symbols dropped saturated_start saturated_end clamps")
+PhaseResult = namedtuple("PhaseResult", "symbols dropped saturated_start saturated_end clamps status_start status_end")
 
 
 def simulate(phases, ntaps, observer=None):
@@ -734,6 +857,7 @@
             equalizer.write(address, data)
 
         saturated_start = equalizer.read(bm.ADDR_SATURATED)
+        status_start = equalizer.read(bm.ADDR_STATUS)
 
         # Each clamp goes with the beat index of its dwell's marker and the index of its slot's symbol
         symbols = []
@@ -748,7 +872,8 @@
                 clamps.append((marker, clamp, len(symbols)))
             symbols.extend(formed)
         results.append(PhaseResult(symbols, equalizer.read(bm.ADDR_DROPPED), saturated_start,
-                                   equalizer.read(bm.ADDR_SATURATED), clamps))
+                                   equalizer.read(bm.ADDR_SATURATED), clamps, status_start,
+                                   equalizer.read(bm.ADDR_STATUS)))
 
         if phase.control & (CUT | BOTH_CUT) and not (number + 1 < len(phases) and phases[number + 1].control & RESET):
             raise ValueError("a phase cut by reset must be followed by a reset")
@@ -775,6 +900,8 @@
             raise ValueError("%s pulses cfg_rst_n, which needs the flag set and no clear in traffic" % label)
         if len(result.clamps) > SATURATION_RECORDS:
             raise ValueError("%s has %d clamps" % (label, len(result.clamps)))
+        if phase.expect_status is not None and result.status_end != phase.expect_status:
+            raise ValueError("%s ends with STATUS 0x%04x, not 0x%04x" % (label, result.status_end, phase.expect_status))
 
 
 # FILES
@@ -788,7 +915,7 @@
     path.write_text("\n".join(lines) + "\n")
 
 
-def write_case(folder, phases, results, header, saturation=False):
+def write_case(folder, phases, results, header, saturation=False, adaptation=False):
     folder.mkdir(parents=True, exist_ok=True)
     for old in folder.iterdir():
         if old.name == "phases" or re.fullmatch(r"p\d+\.(ctl|cfg|smp|sym|stat|sat)", old.name):
@@ -813,7 +940,11 @@
         words = [int(s.first) << 30 | s.beam << 24 | (s.q & 0xFFF) << 12 | (s.i & 0xFFF) for s in result.symbols]
         write_words(folder / (stem + "sym"), header, [len(words)] + words, 8)
 
-        write_words(folder / (stem + "stat"), header, [result.dropped], 4)
+        # STATUS after the phase's writes and at its end, for the cases of the mode bit
+        if adaptation:
+            write_words(folder / (stem + "stat"), header, [result.dropped, result.status_start, result.status_end], 4)
+        else:
+            write_words(folder / (stem + "stat"), header, [result.dropped], 4)
 
         # Clamp records: marker beat of the dwell, beam, symbol of the slot
         if saturation:
@@ -827,6 +958,8 @@
     rng = random.Random("%d:%s" % (SEED, name))
     if name in SATURATION_CASES:
         phases = SATURATION_CASES[name](rng, ntaps)
+    elif name in ADAPT_CASES:
+        phases = ADAPT_CASES[name](rng)
     else:
         phases = CASES[name](rng)
     if not 1 <= len(phases) <= 8:
@@ -848,7 +981,7 @@
     parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
     parser.add_argument("--ntaps", type=int, choices=(12, 16), default=rtl_ntaps())
     parser.add_argument("--out", type=Path)
-    names = list(CASES) + list(SATURATION_CASES)
+    names = list(CASES) + list(SATURATION_CASES) + list(ADAPT_CASES)
     parser.add_argument("cases", nargs="*", metavar="case", help="one of: " + ", ".join(names))
     arguments = parser.parse_args()
     for name in arguments.cases:
@@ -864,7 +997,7 @@
     total_samples = 0
     for name in arguments.cases or names:
         phases, results = build(name, arguments.ntaps)
-        write_case(arguments.out / name, phases, results, header, name in SATURATION_CASES)
+        write_case(arguments.out / name, phases, results, header, name in SATURATION_CASES, name in ADAPT_CASES)
         samples = sum(len(phase.beats) for phase in phases)
         symbols = sum(len(result.symbols) for result in results)
         clamps = sum(len(result.clamps) for result in results)
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -293,7 +293,7 @@
     def test_reset_values(self):
         equalizer = bm.Equalizer(12)
         expected = {0x00: 0, 0x01: 0x400, 0x02: 0x400, 0x03: 0x24, 0x04: 0x100, 0x05: 0, 0x06: 0,
-                    0x08: 0x2000, 0x09: 0, 0x0A: 0, 0x10: 0, 0x11: 0, 0x12: 12, 0x14: 0x21, 0x07: 0, 0x3F: 0}
+                    0x08: 0x2000, 0x09: 0, 0x0A: 0, 0x10: 0, 0x11: 0, 0x12: 12, 0x14: 0x22, 0x07: 0, 0x3F: 0}
         for address, value in expected.items():
             self.assertEqual(equalizer.read(address), value, hex(address))
 
@@ -302,16 +302,16 @@
         for address in range(64):
             equalizer.write(address, 0xFFFF)
         expected = {0x00: 3, 0x01: 0xFFFF, 0x02: 0xFFFF, 0x03: 0x77, 0x04: 0x7FF, 0x05: 0x7FF,
-                    0x06: 0x7FF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x10: 0, 0x11: 0, 0x12: 16, 0x14: 0x21}
+                    0x06: 0x7FF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x10: 0, 0x11: 0, 0x12: 16, 0x14: 0x22}
         for address in range(64):
             self.assertEqual(equalizer.read(address), expected.get(address, 0), hex(address))
 
     def test_revision_survives_writes_and_reset(self):
         equalizer = bm.Equalizer()
         equalizer.write(bm.ADDR_REVISION, 0x0000)
-        self.assertEqual(equalizer.read(bm.ADDR_REVISION), 0x0021)
+        self.assertEqual(equalizer.read(bm.ADDR_REVISION), 0x0022)
         equalizer.reset()
-        self.assertEqual(equalizer.read(bm.ADDR_REVISION), 0x0021)
+        self.assertEqual(equalizer.read(bm.ADDR_REVISION), 0x0022)
 
     def test_reset_clears_state(self):
         equalizer = bm.Equalizer()
@@ -323,5 +323,72 @@
         self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 0)
 
 
+class Status(unittest.TestCase):
+    def test_mode_bit_follows_the_count(self):
+        equalizer = bm.Equalizer()
+        equalizer.write(bm.ADDR_CMA_LEN, 3)
+        run_dwell(equalizer, 5, [(10, 10)] * 4)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0105)
+        equalizer.push(False, 0, 10, 10)
+        equalizer.push(False, 0, 10, 10)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0305)
+
+        # A lone sample forms no symbol and leaves the count
+        run_dwell(equalizer, 5, [(10, 10)] * 3)
+        self.assertEqual((equalizer.count, equalizer.read(bm.ADDR_STATUS)), (4, 0x0305))
+
+    def test_mode_bit_is_saved_with_the_beam(self):
+        equalizer = bm.Equalizer()
+        equalizer.write(bm.ADDR_CMA_LEN, 2)
+        run_dwell(equalizer, 7, [(10, 10)] * 6)
+        run_dwell(equalizer, 8, [(10, 10)] * 2)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0108)
+        equalizer.push(True, 7, 0, 0)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0307)
+        equalizer.push(True, 9, 0, 0)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0109)
+
+    def test_mode_bit_follows_cma_len(self):
+        equalizer = bm.Equalizer()
+        run_dwell(equalizer, 1, [(10, 10)] * 20)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0101)
+        equalizer.write(bm.ADDR_CMA_LEN, 10)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0301)
+        equalizer.write(bm.ADDR_CMA_LEN, 11)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0101)
+
+    def test_mode_bit_before_any_dwell(self):
+        equalizer = bm.Equalizer()
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0000)
+        equalizer.write(bm.ADDR_CMA_LEN, 0)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0200)
+        equalizer.push(False, 0, 1, 1)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0200)
+        run_dwell(equalizer, 3, [(10, 10)] * 2)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0303)
+
+    def test_mode_bit_at_the_count_limit(self):
+        equalizer = bm.Equalizer()
+        equalizer.write(bm.ADDR_CMA_LEN, 0xFFFF)
+        equalizer.push(True, 6, 0, 0)
+        equalizer.count = 0xFFFD
+        equalizer.push(False, 0, 0, 0)
+        self.assertEqual((equalizer.count, equalizer.read(bm.ADDR_STATUS)), (0xFFFE, 0x0106))
+        equalizer.push(False, 0, 0, 0)
+        equalizer.push(False, 0, 0, 0)
+        self.assertEqual((equalizer.count, equalizer.read(bm.ADDR_STATUS)), (0xFFFF, 0x0306))
+        equalizer.push(False, 0, 0, 0)
+        equalizer.push(False, 0, 0, 0)
+        self.assertEqual((equalizer.count, equalizer.read(bm.ADDR_STATUS)), (0xFFFF, 0x0306))
+
+    def test_reset_clears_the_mode_bit(self):
+        equalizer = bm.Equalizer()
+        equalizer.write(bm.ADDR_CMA_LEN, 1)
+        run_dwell(equalizer, 2, [(10, 10)] * 2)
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0302)
+        equalizer.reset()
+        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x0000)
+
+
 if __name__ == "__main__":
     unittest.main()
