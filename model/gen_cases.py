#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import re
import sys
from pathlib import Path

import beq_model as bm
import channel

SEED = 7
REPOSITORY = Path(__file__).resolve().parent.parent

# Control word bits
RESET = 1 << 0
CUT = 1 << 1
TOGGLE = 1 << 2
STALL = 1 << 3
CFG_START = 1 << 8     # cfg_rst_n alone at the start of the phase
BOTH_START = 1 << 9    # with RESET, both resets together instead of rst_n alone
CFG_TRAFFIC = 1 << 10  # cfg_rst_n alone in traffic, over a read
BOTH_CUT = 1 << 11     # both resets together in traffic, which ends the phase as CUT does
GAP_EXACT = 0
GAP_RANDOM = 1
GAP_NONE = 2


# PHASES
class Phase:
    def __init__(self, control=0, gap=GAP_EXACT, rng=None):
        self.control = control
        self.gap = gap
        self.writes = []
        self.beats = []
        self.scramble = rng  # random beam field on beats without dwl_start
        self.cut_at = 0  # samples accepted before a reset in traffic, 0 for a random point

    @property
    def control_word(self):
        return self.control | (self.gap << 4)

    def write(self, address, data):
        self.writes.append((address, data))

    def configure(self, mode, step, cma_len, outer=None, radii=None, phases=None):
        default_radii, default_phases = channel.ring_settings(mode, outer)
        radii = default_radii if radii is None else radii
        phases = default_phases if phases is None else phases
        self.write(bm.ADDR_MODE, mode)
        for address, value in zip(bm.ADDR_RADIUS, radii):
            self.write(address, value)
        for address, value in zip(bm.ADDR_PHASE, phases):
            self.write(address, value)
        self.write(bm.ADDR_CMA_R, channel.cma_modulus(mode, outer))
        self.write(bm.ADDR_STEP, step)
        self.write(bm.ADDR_CMA_LEN, cma_len)

    def _field(self, beam):
        return self.scramble.randrange(64) if self.scramble else beam

    def dwell(self, beam, samples):
        for j, (i, q) in enumerate(samples):
            self.beats.append((j == 0, beam if j == 0 else self._field(beam), i, q))

    def loose(self, samples, beam=0):
        for i, q in samples:
            self.beats.append((False, self._field(beam), i, q))


class Traffic:
    def __init__(self, rng, mode, phase_range=10.0, **link):
        self.rng = rng
        self.mode = mode
        self.phase_range = phase_range
        self.link = link
        self.links = {}

    def samples(self, beam, count):
        if beam not in self.links:
            phase = self.rng.uniform(-self.phase_range, self.phase_range)
            self.links[beam] = channel.Beam(self.rng, self.mode, phase_deg=phase, **self.link)
        return self.links[beam].dwell(self.rng, count)[0]


def level_blocks(rng, count, diagonal):
    """Full-scale steps held for 16 to 40 samples, on the real axis or on the diagonal."""
    samples = []
    while len(samples) < count:
        sign = rng.choice((-1, 1))
        level_i = max(-512, min(511, sign * rng.randint(450, 512)))
        if diagonal:
            level_q = max(-512, min(511, sign * rng.randint(450, 512)))
        else:
            level_q = rng.randint(-20, 20)
        samples.extend([(level_i, level_q)] * rng.randint(16, 40))
    return samples[:count]


def small_samples(rng, count, limit):
    return [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(count)]


PHASE_RANGE = {0: 20.0, 1: 10.0, 2: 5.0, 3: 4.0}
SNR = {0: 22.0, 1: 25.0, 2: 28.0, 3: 30.0}


def traffic(rng, mode, **link):
    link.setdefault("snr_db", SNR[mode])
    link.setdefault("phase_range", PHASE_RANGE[mode])
    return Traffic(rng, mode, **link)


# BOUNDARY PROBES
def probe_points(rng, mode, radii, phases, limit, count):
    """Soft symbols on or next to the slicer's ring and point boundaries."""
    candidates = []

    thresholds = []
    if mode >= 2:
        thresholds.append((radii[0] + radii[1]) ** 2)
    if mode == 3:
        thresholds.append((radii[1] + radii[2]) ** 2)
    for threshold in thresholds:
        for a in range(-limit, limit + 1):
            for b in range(-limit, limit + 1):
                if abs(4 * (a * a + b * b) - threshold) <= 8:
                    candidates.append((a, b))

    for ring, points in enumerate(bm.RING_POINTS[mode]):
        radius = min(radii[ring], limit - 2) or limit // 2
        for index in range(points):
            turn = phases[ring] / 65536 + (index + 0.5) / points
            centre = radius * cmath.exp(2j * math.pi * turn)
            for da in (-1, 0, 1):
                for db in (-1, 0, 1):
                    candidates.append((int(round(centre.real)) + da, int(round(centre.imag)) + db))

    candidates = [(a, b) for a, b in candidates if max(abs(a), abs(b)) <= limit]
    rng.shuffle(candidates)
    return candidates[:count]


def probe_dwell(rng, points, quiet):
    """Probe points go on the odd samples, which the initial tap set passes to the output at either tap count."""
    samples = []
    for point in [(0, 0)] * 4 + points:
        samples.append((rng.randint(-quiet, quiet), rng.randint(-quiet, quiet)))
        samples.append(point)
    return samples


# CASES
def case_workload(rng):
    link = traffic(rng, 0)

    first = Phase(RESET)
    first.configure(0, 0x10, 0x400)
    first.dwell(5, link.samples(5, 200))
    first.dwell(12, link.samples(12, 200))

    measured = Phase()
    for beam in (5, 12, 5, 12):
        measured.dwell(beam, link.samples(beam, 8000))
    measured.dwell(5, link.samples(5, 16))
    return [first, measured]


def case_short_dwells(rng):
    link = traffic(rng, 0)

    single = Phase(RESET, GAP_EXACT, rng)
    single.configure(0, 0x10, 64)
    single.loose(link.samples(40, 5), beam=63)
    for beam, length in [(0, 40), (63, 1), (63, 3), (7, 1), (12, 1), (12, 3),
                         (0, 31), (0, 1), (63, 8001), (5, 2), (5, 9), (0, 64)]:
        single.dwell(beam, link.samples(beam, length))

    rapid = Phase(0, GAP_NONE, rng)
    beams = [0, 63, 5, 7, 12]
    lengths = [1, 2, 3, 4, 5, 7, 8, 9, 10, 11, 16, 17, 33]
    total = 0
    while total < 1000:
        beam = rng.choice(beams)
        length = rng.choice(lengths)
        rapid.dwell(beam, link.samples(beam, length))
        total += length
    rapid.dwell(0, link.samples(0, 20))

    # A dwell left open on an odd sample carries into the next phase
    split = Phase(RESET, GAP_RANDOM, rng)
    split.loose(link.samples(41, 3), beam=12)
    split.dwell(63, link.samples(63, 120))
    split.dwell(0, link.samples(0, 77))

    carry = Phase(0, GAP_RANDOM, rng)
    carry.loose(link.samples(0, 45), beam=0)
    carry.dwell(0, link.samples(0, 1))
    carry.dwell(63, link.samples(63, 1))
    carry.dwell(0, link.samples(0, 60))

    # A dwell shorter than CMA_LEN, then a revisit: the saved count must not depend on the gap
    # between dwells, so the same traffic runs back to back and with random gaps and stalls.
    counted = []
    for control, gap in ((RESET, GAP_NONE), (RESET | TOGGLE, GAP_RANDOM)):
        phase = Phase(control, gap, rng)
        phase.configure(0, 0x10, 100)
        for beam, length in [(5, 120), (9, 2), (5, 200), (9, 120), (5, 40)]:
            phase.dwell(beam, link.samples(beam, length))
        counted.append(phase)
    return [single, rapid, split, carry] + counted


def case_modes(rng):
    phases = []
    for mode in range(4):
        link = traffic(rng, mode)
        phase = Phase(RESET if mode == 0 else 0)
        phase.configure(mode, 0x10, 200)
        beams = [3 * mode + 1, 3 * mode + 2, 3 * mode + 3]
        for beam in beams + beams[:2]:
            phase.dwell(beam, link.samples(beam, 1000))
        phases.append(phase)

    # Taps stay at the initial set because every correction rounds to zero
    # with STEP at 2^-15 and samples below 120, so the soft symbols equal
    # the probe points.
    probes = [
        (2, [40, 108, 0], [0x2000, 0x0000, 0]),
        (3, [30, 80, 130], [0x2000, 0x0AAB, 0x0800]),
        (3, [100, 30, 0], [0x1000, 0x3000, 0x0000]),
        (1, [100, 0, 0], [0x1000, 0, 0]),
    ]
    for number, (mode, radii, offsets) in enumerate(probes):
        phase = Phase()
        phase.configure(mode, 0x77, 0, radii=radii, phases=offsets)
        beam = 40 + 2 * number
        points = probe_points(rng, mode, radii, offsets, 110, 600)
        phase.dwell(beam, probe_dwell(rng, points[:300], 20))
        phase.dwell(beam + 1, probe_dwell(rng, points[300:], 20))
        phases.append(phase)
    return phases


def case_stall(rng):
    link = traffic(rng, 0)

    slow = Phase(RESET | STALL, GAP_EXACT)
    slow.configure(0, 0x10, 300)
    for beam, length in [(3, 1500), (4, 700), (3, 900), (4, 900)]:
        slow.dwell(beam, link.samples(beam, length))

    fast = Phase(STALL, GAP_NONE)
    for beam, length in [(3, 600), (4, 601), (3, 600), (4, 600)]:
        fast.dwell(beam, link.samples(beam, length))
    return [slow, fast]


def case_toggle(rng):
    link = traffic(rng, 1)
    phase = Phase(RESET | TOGGLE, GAP_RANDOM)
    phase.configure(1, 0x10, 300)
    for beam, length in [(1, 1100), (2, 700), (1, 500), (2, 701)]:
        phase.dwell(beam, link.samples(beam, length))
    return [phase]


def case_steps(rng):
    # Full-scale input, CMA modulus 0xFFFF and 2^-8 drive taps and soft symbols into saturation
    loud = traffic(rng, 0, gain=1.6, snr_db=20.0)
    quiet = traffic(rng, 0)

    grow = Phase(RESET)
    grow.configure(0, 0x70, 0xFFFF)
    grow.write(bm.ADDR_CMA_R, 0xFFFF)
    grow.dwell(1, loud.samples(1, 1200))
    grow.dwell(6, level_blocks(rng, 400, False) + level_blocks(rng, 400, True))

    shrink = Phase()
    shrink.write(bm.ADDR_CMA_R, 0)
    shrink.write(bm.ADDR_STEP, 0x07)
    shrink.dwell(2, quiet.samples(2, 600))
    shrink.dwell(1, loud.samples(1, 600))

    decay = Phase()
    decay.write(bm.ADDR_STEP, 0x00)
    decay.dwell(1, loud.samples(1, 600))

    fine = Phase()
    fine.configure(0, 0x00, 0)
    fine.dwell(3, quiet.samples(3, 1500))

    coarse = Phase()
    coarse.write(bm.ADDR_STEP, 0x77)
    coarse.dwell(4, quiet.samples(4, 1500))

    wide = Phase()
    wide.configure(0, 0x00, 0, radii=[0x7FF, 0, 0])
    wide.dwell(5, loud.samples(5, 1200))
    return [grow, shrink, decay, fine, coarse, wide]


def case_regs(rng):
    link = traffic(rng, 0)

    first = Phase(RESET, GAP_EXACT, rng)
    first.write(bm.ADDR_STEP, 0xFFFF)
    first.write(bm.ADDR_MODE, 0x0004)
    first.write(0x04, 0xF900)
    first.write(bm.ADDR_STATUS, 0x013F)
    first.write(bm.ADDR_TAPS, 0x0004)
    first.write(0x07, 0x1234)
    first.write(0x3F, 0xFFFF)
    first.write(bm.ADDR_CMA_LEN, 0x0040)
    first.loose(link.samples(20, 23), beam=9)
    first.dwell(9, link.samples(9, 300))
    first.dwell(10, link.samples(10, 301))
    first.dwell(9, link.samples(9, 100))

    second = Phase(0, GAP_EXACT, rng)
    second.write(bm.ADDR_DROPPED, 0)
    second.dwell(10, link.samples(10, 201))
    second.dwell(9, link.samples(9, 50))
    return [first, second]


def case_core_reset(rng):
    link = traffic(rng, 0)

    cut = Phase(RESET | CUT)
    cut.configure(0, 0x10, 100)
    for beam in (5, 9, 5, 9):
        cut.dwell(beam, link.samples(beam, 800))

    revisit = Phase(RESET)
    revisit.configure(0, 0x10, 100)
    for beam in (5, 9, 5):
        revisit.dwell(beam, link.samples(beam, 600))

    # Power-up traffic at the reset values, beam 0 first
    power_up = Phase(RESET)
    power_up.loose(link.samples(0, 7), beam=0)
    for beam, length in [(0, 600), (5, 400), (0, 400)]:
        power_up.dwell(beam, link.samples(beam, length))
    return [cut, revisit, power_up]


def case_resets(rng):
    link = traffic(rng, 0)

    # cfg_rst_n alone in the middle of an adapting dwell, which goes on untouched
    configuration = Phase(RESET | CFG_TRAFFIC, GAP_RANDOM, rng)
    configuration.configure(0, 0x10, 300)
    configuration.cut_at = 900
    for beam, length in [(5, 800), (9, 600), (5, 401)]:
        configuration.dwell(beam, link.samples(beam, length))

    # cfg_rst_n between phases, then rst_n alone in traffic
    core = Phase(CFG_START | CUT | TOGGLE, GAP_NONE, rng)
    core.cut_at = 500
    core.loose(link.samples(5, 301))
    core.dwell(9, link.samples(9, 600))

    # both resets in traffic, after a change of constellation
    both = Phase(RESET | BOTH_CUT, GAP_EXACT, rng)
    both.configure(1, 0x10, 200)
    both.cut_at = 800
    for beam, length in [(5, 700), (12, 700)]:
        both.dwell(beam, link.samples(beam, length))

    # Reset values after both resets, beam 0 first
    after = Phase(RESET, GAP_RANDOM, rng)
    after.loose(link.samples(0, 5), beam=0)
    for beam, length in [(0, 400), (5, 300), (0, 200)]:
        after.dwell(beam, link.samples(beam, length))

    # both resets between phases, then cfg_rst_n in decision-directed traffic
    again = Phase(RESET | BOTH_START | CFG_TRAFFIC | TOGGLE, GAP_NONE, rng)
    again.configure(0, 0x10, 100)
    for beam, length in [(9, 900), (5, 700)]:
        again.dwell(beam, link.samples(beam, length))
    return [configuration, core, both, after, again]


def case_random(rng):
    # Beams 2 and 34, and 17 and 49, share tap-bank addresses but for bit 7
    beams = [0, 63, 2, 34, 17, 49, 30, 44, 51, 60]
    links = {}
    phases = []
    mode = 0
    for number in range(7):
        control = RESET if number in (0, 4) else 0
        if rng.random() < 0.3:
            control |= TOGGLE
        phase = Phase(control, rng.choice((GAP_RANDOM, GAP_NONE)), rng)

        # Phase 3 has no writes and carries on the dwell that phase 2 left open on an odd sample
        if number == 3:
            phase.loose(links[mode].samples(open_beam, 51))
        else:
            mode = rng.randrange(4)
            step = rng.randrange(8) << 4 | rng.randrange(8)
            outer = int(channel.OUTER_RADIUS[mode] * rng.uniform(0.8, 1.2))
            phase.configure(mode, step, rng.randrange(0, 400), outer=outer)
            if rng.random() < 0.5:
                phase.write(bm.ADDR_DROPPED, rng.randrange(0x10000))
            if rng.random() < 0.5:
                phase.write(rng.choice((0x07, 0x0B, 0x11, 0x12, 0x20, 0x3F)), rng.randrange(0x10000))
            if control & RESET:
                phase.loose(small_samples(rng, rng.randint(1, 9), 400))
        link = links.setdefault(mode, traffic(rng, mode))

        total = 0
        while total < 1400:
            open_beam = rng.choice(beams)
            length = rng.randint(1, 600)

            # A phase never ends on a lone marked sample, because its boundary may wait for a partner
            if total + length >= 1400:
                length = max(length, 3) | (number == 2)
            phase.dwell(open_beam, link.samples(open_beam, length))
            total += length
        phases.append(phase)
    return phases


CASES = {
    "workload": case_workload,
    "short_dwells": case_short_dwells,
    "modes": case_modes,
    "stall": case_stall,
    "toggle": case_toggle,
    "steps": case_steps,
    "regs": case_regs,
    "core_reset": case_core_reset,
    "resets": case_resets,
    "random": case_random,
}


# REFERENCE RUN
def simulate(phases, ntaps, observer=None):
    equalizer = bm.Equalizer(ntaps)
    equalizer.observer = observer
    results = []
    for number, phase in enumerate(phases):
        if number == 0 and not phase.control & RESET:
            raise ValueError("the first phase must start from reset")
        if phase.control & RESET:
            equalizer.reset()

        # Writes are only placed where no correction of an open dwell is in flight
        if phase.writes and equalizer.pending and not (phase.beats and phase.beats[0][0]):
            raise ValueError("register writes inside an adapting dwell")
        for address, data in phase.writes:
            equalizer.write(address, data)

        symbols = []
        for start, beam, i, q in phase.beats:
            symbols.extend(equalizer.push(start, beam, i, q))
        results.append((symbols, equalizer.read(bm.ADDR_DROPPED)))

        if phase.control & (CUT | BOTH_CUT) and not (number + 1 < len(phases) and phases[number + 1].control & RESET):
            raise ValueError("a phase cut by reset must be followed by a reset")
        if phase.control & BOTH_START and not phase.control & RESET:
            raise ValueError("both resets at a phase start need RESET")
    return results


# FILES
def write_words(path, header, words, digits):
    lines = [header]
    lines.extend("%0*x" % (digits, word) for word in words)
    path.write_text("\n".join(lines) + "\n")


def write_case(folder, phases, results, header):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        if old.name == "phases" or re.fullmatch(r"p\d+\.(ctl|cfg|smp|sym|stat)", old.name):
            old.unlink()

    write_words(folder / "phases", header, [len(phases)], 1)
    for number, (phase, (symbols, dropped)) in enumerate(zip(phases, results)):
        stem = "p%d." % number
        write_words(folder / (stem + "ctl"), header, [phase.control_word, phase.cut_at], 2)

        writes = [(address & 0x3F) << 16 | (data & 0xFFFF) for address, data in phase.writes]
        write_words(folder / (stem + "cfg"), header, [len(writes)] + writes, 6)

        beats = [int(start) << 26 | (beam & 0x3F) << 20 | (q & 0x3FF) << 10 | (i & 0x3FF)
                 for start, beam, i, q in phase.beats]
        write_words(folder / (stem + "smp"), header, [len(beats)] + beats, 7)

        words = [int(s.first) << 30 | s.beam << 24 | (s.q & 0xFFF) << 12 | (s.i & 0xFFF) for s in symbols]
        write_words(folder / (stem + "sym"), header, [len(words)] + words, 8)

        write_words(folder / (stem + "stat"), header, [dropped], 4)


def build(name, ntaps, observer=None):
    rng = random.Random("%d:%s" % (SEED, name))
    phases = CASES[name](rng)
    if not 1 <= len(phases) <= 8:
        raise ValueError("%s has %d phases" % (name, len(phases)))
    return phases, simulate(phases, ntaps, observer)


def rtl_ntaps():
    text = (REPOSITORY / "rtl" / "beq.v").read_text()
    found = re.search(r"parameter\s+NTAPS\s*=\s*(\d+)", text)
    if found is None:
        raise SystemExit("rtl/beq.v has no NTAPS parameter")
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--ntaps", type=int, choices=(12, 16), default=rtl_ntaps())
    parser.add_argument("--out", type=Path)
    parser.add_argument("cases", nargs="*", metavar="case", help="one of: " + ", ".join(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error("unknown case %s" % name)

    if arguments.out is None:
        if arguments.ntaps != rtl_ntaps():
            parser.error("--out is needed for NTAPS other than the RTL's, because tests/cases holds the RTL's")
        arguments.out = REPOSITORY / "tests" / "cases"

    header = "// generated by model/gen_cases.py, NTAPS %d" % arguments.ntaps
    total_samples = 0
    for name in arguments.cases or CASES:
        phases, results = build(name, arguments.ntaps)
        write_case(arguments.out / name, phases, results, header)
        samples = sum(len(phase.beats) for phase in phases)
        symbols = sum(len(symbols) for symbols, _ in results)
        total_samples += samples
        print("%-13s %d phases %7d samples %7d symbols" % (name, len(phases), samples, symbols))
    print("%-13s %d samples" % ("total", total_samples))


if __name__ == "__main__":
    sys.exit(main())
