diff --git a/model/beq_model.py b/model/beq_model.py
--- a/model/beq_model.py
+++ b/model/beq_model.py
@@ -11,6 +11,7 @@
 ADDR_DROPPED = 0x10
 ADDR_STATUS = 0x11
 ADDR_TAPS = 0x12
+ADDR_SATURATED = 0x13
 
 RESET_VALUES = {
     ADDR_MODE: 0,
@@ -51,6 +52,7 @@
 
 SoftSymbol = namedtuple("SoftSymbol", "first beam i q")
 SymbolDetail = namedtuple("SymbolDetail", "beam index count cma y d e step")
+Clamp = namedtuple("Clamp", "beam index parts")  # parts as (tap, 0 real or 1 imaginary)
 
 
 # ARITHMETIC
@@ -167,6 +169,9 @@
         self.beam = 0
         self.taps_r, self.taps_i = initial_taps(self.ntaps)
         self.count = 0
+        self.clamps = []
+        self.saturated = False
+        self.saturated_beam = 0
         self._open_dwell()
 
     def _open_dwell(self):
@@ -181,6 +186,9 @@
         address &= 0x3F
         if address == ADDR_DROPPED:
             self.dropped = 0
+        elif address == ADDR_SATURATED:
+            self.saturated = False
+            self.saturated_beam = 0
         elif address in WRITE_MASKS:
             self.registers[address] = data & WRITE_MASKS[address]
 
@@ -192,6 +200,8 @@
             return (int(self.active) << 8) | self.beam
         if address == ADDR_TAPS:
             return self.ntaps
+        if address == ADDR_SATURATED:
+            return self.saturated_beam << 8 | int(self.saturated)
         return self.registers.get(address, 0)
 
     @property
@@ -245,6 +255,13 @@
             return []
         return [self._symbol()]
 
+    # SATURATION STATUS
+    def _clamp(self, clamp):
+        self.clamps.append(clamp)
+        if not self.saturated:
+            self.saturated = True
+            self.saturated_beam = clamp.beam
+
     # SYMBOL
     def _symbol(self):
         ntaps = self.ntaps
@@ -252,9 +269,18 @@
         # Correction of symbol n-4 lands before the filter reads symbol n
         if len(self.pending) == 4:
             delta_r, delta_i = self.pending.popleft()
+            clamped = []
             for k in range(ntaps):
-                self.taps_r[k] = sat(self.taps_r[k] + delta_r[k], 18)
-                self.taps_i[k] = sat(self.taps_i[k] + delta_i[k], 18)
+                sum_r = self.taps_r[k] + delta_r[k]
+                sum_i = self.taps_i[k] + delta_i[k]
+                self.taps_r[k] = sat(sum_r, 18)
+                self.taps_i[k] = sat(sum_i, 18)
+                if self.taps_r[k] != sum_r:
+                    clamped.append((k, 0))
+                if self.taps_i[k] != sum_i:
+                    clamped.append((k, 1))
+            if clamped:
+                self._clamp(Clamp(self.beam, self.symbol_index, tuple(clamped)))
 
         # Filter
         x_r = list(self.line_r)
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,6 +5,7 @@
 import random
 import re
 import sys
+from collections import namedtuple
 from pathlib import Path
 
 import beq_model as bm
@@ -22,6 +23,9 @@
 BOTH_START = 1 << 9    # with RESET, both resets together instead of rst_n alone
 CFG_TRAFFIC = 1 << 10  # cfg_rst_n alone in traffic, over a read
 BOTH_CUT = 1 << 11     # both resets together in traffic, which ends the phase as CUT does
+CLEAR = 1 << 6
+CFG_CUT = 1 << 7
+MEET = 1 << 12  # trials of a clear against a single clamp, timed by the bench
 GAP_EXACT = 0
 GAP_RANDOM = 1
 GAP_NONE = 2
@@ -36,6 +40,10 @@
         self.beats = []
         self.scramble = rng  # random beam field on beats without dwl_start
         self.cut_at = 0  # samples accepted before a reset in traffic, 0 for a random point
+        self.clear_start = 0
+        self.clear_count = 0
+        self.expect_saturated = None
+        self.expect_clamps = None
 
     @property
     def control_word(self):
@@ -68,6 +76,11 @@
         for i, q in samples:
             self.beats.append((False, self._field(beam), i, q))
 
+    def clear_in_traffic(self, start, count):
+        self.control |= CLEAR
+        self.clear_start = start
+        self.clear_count = count
+
 
 class Traffic:
     def __init__(self, rng, mode, phase_range=10.0, **link):
@@ -425,6 +438,267 @@
     return phases
 
 
+# SATURATION
+def loud_settings(phase):
+    phase.write(bm.ADDR_CMA_LEN, 0xFFFF)
+    phase.write(bm.ADDR_CMA_R, 0xFFFF)
+    phase.write(bm.ADDR_STEP, 0x00)
+
+
+def pair_dwell(ntaps, target, point, pairs):
+    """Full-scale sample pairs that drive tap target and the centre tap into saturation, and no other tap.
+
+    Each pair is placed so that one sample sits on the centre tap in the same symbol as the other sits on
+    tap target. With CMA the error is zero whenever every sample in the regressor sits on a zero tap, so
+    only that symbol of each pair corrects anything, and it corrects just those two taps. The target tap
+    moves towards the conjugate of point.
+    """
+    centre = ntaps // 2
+    high = max(target, centre)
+    low = min(target, centre)
+    samples = []
+    for number in range(pairs):
+        n = (number + 1) * ntaps
+        older = 2 * n + 1 - high
+        newer = 2 * n + 1 - low
+        samples.extend([(0, 0)] * (newer + 1 - len(samples)))
+        samples[older] = point if high == target else (511, 0)
+        samples[newer] = point if low == target else (511, 0)
+    samples.extend([(0, 0)] * (2 * ntaps))
+    return samples
+
+
+def last_slot_dwell(ntaps, target, point):
+    """One sample that reaches tap target in symbol N-5, so its only correction lands in the last slot."""
+    symbols = ntaps // 2 + 6
+    samples = [(0, 0)] * (2 * symbols)
+    samples[2 * (symbols - 5) + 1 - target] = point
+    return samples
+
+
+def last_slot_clamp(beam, ntaps, target, part):
+    return bm.Clamp(beam, ntaps // 2 + 5, ((target, part),))
+
+
+def case_saturation_beams(rng, ntaps):
+    link = traffic(rng, 0)
+    loud = traffic(rng, 0, gain=1.6, snr_db=20.0)
+
+    quiet = Phase(RESET)
+    quiet.configure(0, 0x10, 0x400)
+    quiet.dwell(3, link.samples(3, 1000))
+    quiet.dwell(4, link.samples(4, 600))
+    quiet.expect_saturated = 0
+
+    several = Phase(0, GAP_RANDOM, rng)
+    loud_settings(several)
+    several.dwell(7, loud.samples(7, 800))
+    several.dwell(20, loud.samples(20, 800))
+    several.dwell(7, loud.samples(7, 400))
+    several.expect_saturated = 0x0701
+
+    kept = Phase(TOGGLE, GAP_EXACT, rng)
+    kept.dwell(20, loud.samples(20, 600))
+    kept.dwell(3, link.samples(3, 200))
+    kept.expect_saturated = 0x0701
+
+    cleared = Phase()
+    cleared.write(bm.ADDR_SATURATED, 0xFFFF)
+    cleared.dwell(20, loud.samples(20, 600))
+    cleared.dwell(7, loud.samples(7, 300))
+    cleared.expect_saturated = 0x1401
+
+    calm = Phase(STALL)
+    calm.write(bm.ADDR_SATURATED, 0x0000)
+    calm.configure(0, 0x77, 0x400)
+    calm.dwell(21, link.samples(21, 1200))
+    calm.expect_saturated = 0
+
+    revisit = Phase(TOGGLE, GAP_RANDOM, rng)
+    revisit.write(bm.ADDR_SATURATED, 0x5A5A)
+    revisit.dwell(21, link.samples(21, 300))
+    revisit.dwell(7, loud.samples(7, 600))
+    return [quiet, several, kept, cleared, calm, revisit]
+
+
+def case_saturation_boundary(rng, ntaps):
+    # Beam 5 saturates the real part of the last tap and beam 44 the imaginary part of tap 0. One of the two
+    # is in the last tap group, whether the groups run up or down the taps, in blocks or interleaved.
+    prepare = Phase(RESET, GAP_NONE, rng)
+    loud_settings(prepare)
+    prepare.dwell(5, pair_dwell(ntaps, ntaps - 1, (511, 0), 150))
+    prepare.dwell(44, pair_dwell(ntaps, 0, (0, 511), 150))
+    prepare.expect_saturated = 0x0501
+
+    phases = [prepare]
+    for beam, target, part, following, control, gap in [
+            (5, ntaps - 1, 0, 9, 0, GAP_NONE),
+            (44, 0, 1, 10, 0, GAP_NONE),
+            (5, ntaps - 1, 0, 44, TOGGLE, GAP_RANDOM),
+            (44, 0, 1, 5, STALL, GAP_NONE)]:
+        phase = Phase(control, gap, rng)
+        phase.write(bm.ADDR_SATURATED, rng.randrange(0x10000))
+        phase.dwell(beam, last_slot_dwell(ntaps, target, (0, 511) if part else (511, 0)))
+        if following in (5, 44):
+            phase.dwell(following, [(0, 0)] * 40)
+        else:
+            phase.dwell(following, small_samples(rng, 40, 60))
+        phase.expect_saturated = beam << 8 | 1
+        phase.expect_clamps = [last_slot_clamp(beam, ntaps, target, part)]
+        phases.append(phase)
+    return phases
+
+
+def alternating_dwells(phase, ntaps, count):
+    for number in range(count):
+        if number % 2 == 0:
+            phase.dwell(5, last_slot_dwell(ntaps, ntaps - 1, (511, 0)))
+        else:
+            phase.dwell(44, last_slot_dwell(ntaps, 0, (0, 511)))
+
+
+def case_saturation_clear(rng, ntaps):
+    link = traffic(rng, 0)
+
+    prepare = Phase(RESET, GAP_NONE, rng)
+    loud_settings(prepare)
+    prepare.dwell(5, pair_dwell(ntaps, ntaps - 1, (511, 0), 150))
+    prepare.dwell(44, pair_dwell(ntaps, 0, (0, 511), 150))
+
+    # The clear meets traffic with one clamp a dwell, beam 5 and 44 in turn
+    single = Phase(0, GAP_EXACT, rng)
+    single.clear_in_traffic(150, 1)
+    alternating_dwells(single, ntaps, 16)
+
+    # Clamps of beam 44 only before the clear, of beam 5 only in a dwell after its acknowledge
+    later = Phase(0, GAP_EXACT, rng)
+    later.write(bm.ADDR_SATURATED, 0)
+    later.clear_in_traffic(60, 1)
+    later.dwell(44, last_slot_dwell(ntaps, 0, (0, 511)))
+    later.dwell(30, small_samples(rng, 500, 60))
+    later.dwell(5, last_slot_dwell(ntaps, ntaps - 1, (511, 0)))
+    later.dwell(31, small_samples(rng, 40, 60))
+
+    # Many clears, each followed by a read, over dense traffic
+    repeated = Phase(TOGGLE, GAP_RANDOM, rng)
+    repeated.write(bm.ADDR_SATURATED, 0)
+    repeated.clear_in_traffic(20, 40)
+    alternating_dwells(repeated, ntaps, 90)
+
+    crowded = Phase(0, GAP_NONE, rng)
+    crowded.write(bm.ADDR_SATURATED, 0)
+    crowded.clear_in_traffic(10, 40)
+    alternating_dwells(crowded, ntaps, 120)
+
+    # Idle clear after traffic clears
+    idle = Phase()
+    idle.write(bm.ADDR_SATURATED, 0xFFFF)
+    idle.dwell(30, link.samples(30, 200))
+    idle.expect_saturated = 0
+    return [prepare, single, later, repeated, crowded, idle]
+
+
+def limit_case(rng, ntaps, part):
+    """A correction of exactly one step past each limit of one part, on taps 0, 1 and the last.
+
+    With STEP at 2^-15 and a sample of 128 on a saturated tap, the error is 1024 and the correction is
+    rhu(1024 * 128, 17) = 1, so the write clamps only if the tap held the limit itself.
+    """
+    units = ((1, 0), (-1, 0)) if part == 0 else ((0, -1), (0, 1))
+    targets = []
+    for unit in units:
+        for target in (0, 1, ntaps - 1):
+            targets.append((10 + len(targets), target, unit))
+
+    prepare = Phase(RESET, GAP_NONE, rng)
+    loud_settings(prepare)
+    for beam, target, (unit_i, unit_q) in targets:
+        prepare.dwell(beam, pair_dwell(ntaps, target, (511 * unit_i, 511 * unit_q), 150))
+    prepare.dwell(40, [(0, 0)] * 8)
+
+    phases = [prepare]
+    for beam, target, (unit_i, unit_q) in targets:
+        phase = Phase(0, GAP_NONE, rng)
+        phase.write(bm.ADDR_SATURATED, rng.randrange(0x10000))
+        phase.write(bm.ADDR_STEP, 0x77)
+        phase.dwell(beam, last_slot_dwell(ntaps, target, (128 * unit_i, 128 * unit_q)))
+        phase.dwell(40, [(0, 0)] * 40)
+        phase.expect_saturated = beam << 8 | 1
+        phase.expect_clamps = [last_slot_clamp(beam, ntaps, target, part)]
+        phases.append(phase)
+    return phases
+
+
+def case_saturation_real(rng, ntaps):
+    return limit_case(rng, ntaps, 0)
+
+
+def case_saturation_imaginary(rng, ntaps):
+    return limit_case(rng, ntaps, 1)
+
+
+def case_saturation_resets(rng, ntaps):
+    link = traffic(rng, 0)
+    loud = traffic(rng, 0, gain=1.6, snr_db=20.0)
+
+    first = Phase(RESET)
+    loud_settings(first)
+    first.dwell(7, loud.samples(7, 800))
+    first.expect_saturated = 0x0701
+
+    cut = Phase(CUT, GAP_EXACT, rng)
+    cut.dwell(20, loud.samples(20, 1600))
+    cut.dwell(7, loud.samples(7, 1600))
+
+    again = Phase(RESET)
+    loud_settings(again)
+    again.dwell(20, loud.samples(20, 800))
+    again.expect_saturated = 0x1401
+
+    # cfg_rst_n alone leaves the flag and its beam
+    configuration = Phase(CFG_CUT | TOGGLE, GAP_RANDOM, rng)
+    configuration.dwell(7, loud.samples(7, 1200))
+    configuration.dwell(21, loud.samples(21, 800))
+    configuration.expect_saturated = 0x1401
+
+    after = Phase(RESET)
+    after.dwell(3, link.samples(3, 600))
+    after.expect_saturated = 0
+    return [first, cut, again, configuration, after]
+
+
+MEET_TRIALS = 80
+
+
+def case_saturation_meet(rng, ntaps):
+    prepare = Phase(RESET, GAP_NONE, rng)
+    loud_settings(prepare)
+    prepare.dwell(5, pair_dwell(ntaps, ntaps - 1, (511, 0), 150))
+    prepare.dwell(44, pair_dwell(ntaps, 0, (0, 511), 150))
+    prepare.expect_saturated = 0x0501
+
+    # Each trial is a clamp of beam 5, a clamp of beam 44 and a quiet dwell, each clamp in its dwell's last slot
+    meet = Phase(MEET, GAP_NONE, rng)
+    meet.expect_clamps = []
+    for _ in range(MEET_TRIALS):
+        meet.dwell(5, last_slot_dwell(ntaps, ntaps - 1, (511, 0)))
+        meet.dwell(44, last_slot_dwell(ntaps, 0, (0, 511)))
+        meet.dwell(30, [(0, 0)] * 8)
+        meet.expect_clamps += [last_slot_clamp(5, ntaps, ntaps - 1, 0), last_slot_clamp(44, ntaps, 0, 1)]
+    return [prepare, meet]
+
+
+SATURATION_CASES = {
+    "saturation_beams": case_saturation_beams,
+    "saturation_boundary": case_saturation_boundary,
+    "saturation_clear": case_saturation_clear,
+    "saturation_resets": case_saturation_resets,
+    "saturation_real": case_saturation_real,
+    "saturation_imaginary": case_saturation_imaginary,
+    "saturation_meet": case_saturation_meet,
+}
+
+
 CASES = {
     "workload": case_workload,
     "short_dwells": case_short_dwells,
@@ -440,6 +714,9 @@
 
 
 # REFERENCE RUN
+PhaseResult = namedtuple("PhaseResult", "symbols dropped saturated_start saturated_end clamps")
+
+
 def simulate(phases, ntaps, observer=None):
     equalizer = bm.Equalizer(ntaps)
     equalizer.observer = observer
@@ -456,10 +733,22 @@
         for address, data in phase.writes:
             equalizer.write(address, data)
 
+        saturated_start = equalizer.read(bm.ADDR_SATURATED)
+
+        # Each clamp goes with the beat index of its dwell's marker and the index of its slot's symbol
         symbols = []
-        for start, beam, i, q in phase.beats:
-            symbols.extend(equalizer.push(start, beam, i, q))
-        results.append((symbols, equalizer.read(bm.ADDR_DROPPED)))
+        clamps = []
+        marker = None
+        for index, (start, beam, i, q) in enumerate(phase.beats):
+            if start:
+                marker = index
+            before = len(equalizer.clamps)
+            formed = equalizer.push(start, beam, i, q)
+            for clamp in equalizer.clamps[before:]:
+                clamps.append((marker, clamp, len(symbols)))
+            symbols.extend(formed)
+        results.append(PhaseResult(symbols, equalizer.read(bm.ADDR_DROPPED), saturated_start,
+                                   equalizer.read(bm.ADDR_SATURATED), clamps))
 
         if phase.control & (CUT | BOTH_CUT) and not (number + 1 < len(phases) and phases[number + 1].control & RESET):
             raise ValueError("a phase cut by reset must be followed by a reset")
@@ -468,23 +757,51 @@
     return results
 
 
+def check_saturation(name, phases, results):
+    for number, (phase, result) in enumerate(zip(phases, results)):
+        label = "%s phase %d" % (name, number)
+        if phase.expect_saturated is not None and result.saturated_end != phase.expect_saturated:
+            raise ValueError("%s ends with SATURATED 0x%04x, not 0x%04x" % (label, result.saturated_end,
+                                                                             phase.expect_saturated))
+        if phase.expect_clamps is not None and [clamp for _, clamp, _ in result.clamps] != phase.expect_clamps:
+            raise ValueError("%s clamps %s" % (label, [clamp for _, clamp, _ in result.clamps]))
+
+        # The model cannot follow a clear in traffic, so the next phase clears again or resets
+        following = phases[number + 1] if number + 1 < len(phases) else None
+        if phase.control & (CLEAR | MEET) and following is not None and not (
+                following.control & RESET or bm.ADDR_SATURATED in [address for address, _ in following.writes]):
+            raise ValueError("%s clears in traffic, and the next phase neither resets nor clears" % label)
+        if phase.control & CFG_CUT and (phase.control & CLEAR or not result.saturated_start & 1):
+            raise ValueError("%s pulses cfg_rst_n, which needs the flag set and no clear in traffic" % label)
+        if len(result.clamps) > SATURATION_RECORDS:
+            raise ValueError("%s has %d clamps" % (label, len(result.clamps)))
+
+
 # FILES
+SATURATION_RECORDS = 4096
+NO_MARKER = 0xFFFFFF
+
+
 def write_words(path, header, words, digits):
     lines = [header]
     lines.extend("%0*x" % (digits, word) for word in words)
     path.write_text("\n".join(lines) + "\n")
 
 
-def write_case(folder, phases, results, header):
+def write_case(folder, phases, results, header, saturation=False):
     folder.mkdir(parents=True, exist_ok=True)
     for old in folder.iterdir():
-        if old.name == "phases" or re.fullmatch(r"p\d+\.(ctl|cfg|smp|sym|stat)", old.name):
+        if old.name == "phases" or re.fullmatch(r"p\d+\.(ctl|cfg|smp|sym|stat|sat)", old.name):
             old.unlink()
 
     write_words(folder / "phases", header, [len(phases)], 1)
-    for number, (phase, (symbols, dropped)) in enumerate(zip(phases, results)):
+    for number, (phase, result) in enumerate(zip(phases, results)):
         stem = "p%d." % number
-        write_words(folder / (stem + "ctl"), header, [phase.control_word, phase.cut_at], 2)
+        if saturation:
+            write_words(folder / (stem + "ctl"), header,
+                        [phase.control_word, phase.cut_at, phase.clear_start, phase.clear_count], 4)
+        else:
+            write_words(folder / (stem + "ctl"), header, [phase.control_word, phase.cut_at], 2)
 
         writes = [(address & 0x3F) << 16 | (data & 0xFFFF) for address, data in phase.writes]
         write_words(folder / (stem + "cfg"), header, [len(writes)] + writes, 6)
@@ -493,18 +810,30 @@
                  for start, beam, i, q in phase.beats]
         write_words(folder / (stem + "smp"), header, [len(beats)] + beats, 7)
 
-        words = [int(s.first) << 30 | s.beam << 24 | (s.q & 0xFFF) << 12 | (s.i & 0xFFF) for s in symbols]
+        words = [int(s.first) << 30 | s.beam << 24 | (s.q & 0xFFF) << 12 | (s.i & 0xFFF) for s in result.symbols]
         write_words(folder / (stem + "sym"), header, [len(words)] + words, 8)
 
-        write_words(folder / (stem + "stat"), header, [dropped], 4)
+        write_words(folder / (stem + "stat"), header, [result.dropped], 4)
+
+        # Clamp records: marker beat of the dwell, beam, symbol of the slot
+        if saturation:
+            records = [(NO_MARKER if marker is None else marker) << 32 | clamp.beam << 24 | symbol
+                       for marker, clamp, symbol in result.clamps]
+            write_words(folder / (stem + "sat"), header,
+                        [len(records), result.saturated_start, result.saturated_end] + records, 14)
 
 
 def build(name, ntaps, observer=None):
     rng = random.Random("%d:%s" % (SEED, name))
-    phases = CASES[name](rng)
+    if name in SATURATION_CASES:
+        phases = SATURATION_CASES[name](rng, ntaps)
+    else:
+        phases = CASES[name](rng)
     if not 1 <= len(phases) <= 8:
         raise ValueError("%s has %d phases" % (name, len(phases)))
-    return phases, simulate(phases, ntaps, observer)
+    results = simulate(phases, ntaps, observer)
+    check_saturation(name, phases, results)
+    return phases, results
 
 
 def rtl_ntaps():
@@ -519,10 +848,11 @@
     parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
     parser.add_argument("--ntaps", type=int, choices=(12, 16), default=rtl_ntaps())
     parser.add_argument("--out", type=Path)
-    parser.add_argument("cases", nargs="*", metavar="case", help="one of: " + ", ".join(CASES))
+    names = list(CASES) + list(SATURATION_CASES)
+    parser.add_argument("cases", nargs="*", metavar="case", help="one of: " + ", ".join(names))
     arguments = parser.parse_args()
     for name in arguments.cases:
-        if name not in CASES:
+        if name not in names:
             parser.error("unknown case %s" % name)
 
     if arguments.out is None:
@@ -532,14 +862,15 @@
 
     header = "// generated by model/gen_cases.py, NTAPS %d" % arguments.ntaps
     total_samples = 0
-    for name in arguments.cases or CASES:
+    for name in arguments.cases or names:
         phases, results = build(name, arguments.ntaps)
-        write_case(arguments.out / name, phases, results, header)
+        write_case(arguments.out / name, phases, results, header, name in SATURATION_CASES)
         samples = sum(len(phase.beats) for phase in phases)
-        symbols = sum(len(symbols) for symbols, _ in results)
+        symbols = sum(len(result.symbols) for result in results)
+        clamps = sum(len(result.clamps) for result in results)
         total_samples += samples
-        print("%-13s %d phases %7d samples %7d symbols" % (name, len(phases), samples, symbols))
-    print("%-13s %d samples" % ("total", total_samples))
+        print("%-20s %d phases %7d samples %7d symbols %6d clamps" % (name, len(phases), samples, symbols, clamps))
+    print("%-20s %d samples" % ("total", total_samples))
 
 
 if __name__ == "__main__":
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -186,6 +186,63 @@
         self.assertEqual([(d.count, d.cma) for d in details], [(0xFFFE, True), (0xFFFF, False), (0xFFFF, False)])
 
 
+class Saturation(unittest.TestCase):
+    # With CMA at a modulus of 0xFFFF, symbol 0 sees y = 799 from tap 0 at 131000, and its error of 2047 adds
+    # rhu(2047 * 400, 10) = 800 to tap 0 in the slot of symbol 4, where the real part is clamped.
+    SAMPLES = [(0, 0), (400, 0)] + [(0, 0)] * 8
+
+    def adapting(self):
+        equalizer = bm.Equalizer(16)
+        equalizer.write(bm.ADDR_CMA_R, 0xFFFF)
+        equalizer.write(bm.ADDR_STEP, 0x00)
+        return equalizer
+
+    def clamping_dwell(self, equalizer, beam, length=10):
+        equalizer.push(True, beam, 0, 0)
+        equalizer.taps_r[0] = 131000
+        for i, q in self.SAMPLES[1:length]:
+            equalizer.push(False, beam, i, q)
+
+    def test_clamp_reported_with_its_slot(self):
+        equalizer = self.adapting()
+        self.assertEqual(equalizer.read(bm.ADDR_SATURATED), 0)
+        self.clamping_dwell(equalizer, 5)
+        self.assertEqual(equalizer.clamps, [bm.Clamp(5, 4, ((0, 0),))])
+        self.assertEqual((equalizer.taps_r[0], equalizer.taps_i[0]), (131071, 0))
+        self.assertEqual(equalizer.read(bm.ADDR_SATURATED), 0x0501)
+
+    def test_first_beam_kept_until_clear(self):
+        equalizer = self.adapting()
+        self.clamping_dwell(equalizer, 5)
+        self.clamping_dwell(equalizer, 9)
+        self.assertEqual([clamp.beam for clamp in equalizer.clamps], [5, 9])
+        self.assertEqual(equalizer.read(bm.ADDR_SATURATED), 0x0501)
+
+        equalizer.write(bm.ADDR_SATURATED, 0x0000)
+        self.assertEqual(equalizer.read(bm.ADDR_SATURATED), 0)
+        self.clamping_dwell(equalizer, 9)
+        self.assertEqual(equalizer.read(bm.ADDR_SATURATED), 0x0901)
+
+        equalizer.reset()
+        self.assertEqual((equalizer.read(bm.ADDR_SATURATED), equalizer.clamps), (0, []))
+
+    def test_discarded_correction_never_clamps(self):
+        equalizer = self.adapting()
+        self.clamping_dwell(equalizer, 5, length=8)
+        equalizer.push(True, 6, 0, 0)
+        self.assertEqual((equalizer.clamps, equalizer.read(bm.ADDR_SATURATED)), ([], 0))
+        self.assertEqual(equalizer.saved[5][0][0], 131000)
+
+    def test_restore_never_clamps(self):
+        equalizer = self.adapting()
+        self.clamping_dwell(equalizer, 5)
+        equalizer.write(bm.ADDR_SATURATED, 0xFFFF)
+        run_dwell(equalizer, 6, [(0, 0)] * 4)
+        run_dwell(equalizer, 5, [(0, 0)] * 20)
+        self.assertEqual(equalizer.taps_r[0], 131071)
+        self.assertEqual((len(equalizer.clamps), equalizer.read(bm.ADDR_SATURATED)), (1, 0))
+
+
 class Dwells(unittest.TestCase):
     def test_samples_before_first_marker(self):
         equalizer = bm.Equalizer()
