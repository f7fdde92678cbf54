#!/usr/bin/env python3
import random
import unittest

import beq_model as bm

QPSK = (0, (256, 0, 0), (0x2000, 0, 0))


def run_dwell(equalizer, beam, samples):
    symbols = []
    for j, (i, q) in enumerate(samples):
        symbols.extend(equalizer.push(j == 0, beam, i, q))
    return symbols


class Arithmetic(unittest.TestCase):
    def test_round_half_up(self):
        cases = [((1, 1), 1), ((-1, 1), 0), ((3, 1), 2), ((-3, 1), -1),
                 ((511, 10), 0), ((512, 10), 1), ((-512, 10), 0), ((-513, 10), -1),
                 ((1535, 10), 1), ((1536, 10), 2)]
        for (value, shift), expected in cases:
            self.assertEqual(bm.rhu(value, shift), expected, (value, shift))

    def test_saturation(self):
        self.assertEqual(bm.sat(2047, 12), 2047)
        self.assertEqual(bm.sat(2048, 12), 2047)
        self.assertEqual(bm.sat(-2048, 12), -2048)
        self.assertEqual(bm.sat(-2049, 12), -2048)
        self.assertEqual(bm.sat(131072, 18), 131071)
        self.assertEqual(bm.sat(-131073, 18), -131072)


class Tables(unittest.TestCase):
    def test_cordic_angles(self):
        self.assertEqual(bm.CORDIC_ANGLES, (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5))

    def test_sine_table(self):
        self.assertEqual(len(bm.SINE_TABLE), 257)
        self.assertEqual([bm.SINE_TABLE[j] for j in (0, 64, 128, 192, 256)], [0, 6270, 11585, 15137, 16384])
        self.assertEqual([bm.sinq(b) for b in (0, 256, 512, 768, 896)], [0, 16384, 0, -16384, -11585])
        self.assertEqual([bm.cosq(b) for b in (0, 384, 896)], [16384, -11585, 11585])


class Slicer(unittest.TestCase):
    def test_cordic_traces(self):
        self.assertEqual(bm.cordic_angle(0, 100), 16397)
        self.assertEqual(bm.cordic_angle(100, 0), 65533)
        self.assertEqual(bm.cordic_angle(73, 0), 65533)
        self.assertEqual(bm.cordic_angle(-100, 0), 32765)
        self.assertEqual(bm.cordic_angle(0, 0), 18177)

    def test_point_rounding(self):
        self.assertEqual(bm.point_angle(10923, 0, 12), 10923)
        self.assertEqual(bm.point_angle(5461, 0, 12), 5461)
        self.assertEqual(bm.point_angle(60000, 0x2000, 4), 57344)

    def test_qpsk_on_point_boundaries(self):
        self.assertEqual(bm.decide(100, 0, *QPSK), (181, -181))
        self.assertEqual(bm.decide(0, 100, *QPSK), (-181, 181))
        self.assertEqual(bm.decide(0, 0, *QPSK), (-181, 181))
        self.assertEqual(bm.decide(181, 181, *QPSK), (181, 181))

    def test_ring_boundaries(self):
        apsk16 = (40, 108, 0)
        self.assertEqual(bm.ring_index(74 * 74, 2, apsk16), 1)
        self.assertEqual(bm.ring_index(70 * 70 + 24 * 24, 2, apsk16), 1)
        self.assertEqual(bm.ring_index(70 * 70 + 23 * 23, 2, apsk16), 0)
        self.assertEqual(bm.ring_index(5475, 2, apsk16), 0)
        self.assertEqual(bm.decide(74, 0, 2, apsk16, (0x2000, 0, 0)), (108, 0))
        self.assertEqual(bm.decide(73, 0, 2, apsk16, (0x2000, 0, 0)), (28, -28))
        self.assertEqual(bm.decide(50, 87, 2, apsk16, (0x2000, 0, 0)), (54, 94))

        apsk32 = (30, 80, 130)
        self.assertEqual([bm.ring_index(p, 3, apsk32) for p in (3024, 3025, 11024, 11025)], [0, 1, 1, 2])

    def test_ring_radii_out_of_order(self):
        reversed_radii = (100, 30, 0)
        self.assertEqual([bm.ring_index(p, 3, reversed_radii) for p in (224, 225, 4224, 4225)], [0, 1, 1, 2])
        self.assertEqual(bm.ring_index(0, 3, (0, 0, 0)), 2)
        self.assertEqual(bm.ring_index(10 ** 6, 0, reversed_radii), 0)
        self.assertEqual(bm.ring_index(10 ** 6, 1, reversed_radii), 0)

    def test_errors(self):
        self.assertEqual(bm.cma_error(100, 0, 0x400), (21, 0))
        self.assertEqual(bm.cma_error(-2048, -2048, 0xFFFF), (2047, 2047))
        self.assertEqual(bm.cma_error(10, 0, 0xFFFF), (40, 0))
        self.assertEqual(bm.dd_error(100, 0, *QPSK), ((81, -181), (181, -181)))
        self.assertEqual(bm.dd_error(-2048, 5, 0, (0, 0, 0), (0x2000, 0, 0)), ((2047, -5), (0, 0)))


class Filter(unittest.TestCase):
    def test_initial_set_delays(self):
        for ntaps in (12, 16):
            equalizer = bm.Equalizer(ntaps)
            equalizer.write(bm.ADDR_STEP, 0x77)
            rng = random.Random(ntaps)
            samples = [(rng.randint(-30, 30), rng.randint(-30, 30)) for _ in range(80)]
            symbols = run_dwell(equalizer, 9, samples)

            delay = ntaps // 2 - 1
            for n, symbol in enumerate(symbols):
                j = 2 * n + 1 - ntaps // 2
                expected = samples[j] if j >= 0 else (0, 0)
                self.assertEqual((symbol.i, symbol.q), expected, (ntaps, n, delay))
                self.assertEqual(symbol.first, n == 0)
                self.assertEqual(symbol.beam, 9)

    def test_sample_range(self):
        equalizer = bm.Equalizer()
        with self.assertRaises(ValueError):
            equalizer.push(True, 0, 512, 0)


class Adaptation(unittest.TestCase):
    # Symbol 0 sees y = 0, decides the 135 degree point and corrects tap 0 by
    # rhu(-181 * 400, 10) = -71 and rhu(181 * 400, 10) = 71.
    SAMPLES = [(0, 0), (400, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (500, 0),
               (0, 0), (500, 0), (0, 0), (0, 0)]

    def adapting(self, ntaps=16):
        equalizer = bm.Equalizer(ntaps)
        equalizer.write(bm.ADDR_CMA_LEN, 0)
        equalizer.write(bm.ADDR_STEP, 0x00)
        return equalizer

    def test_correction_lands_on_symbol_n_plus_4(self):
        symbols = run_dwell(self.adapting(), 1, self.SAMPLES)
        self.assertEqual([(s.i, s.q) for s in symbols[:4]], [(0, 0)] * 4)
        self.assertEqual((symbols[4].i, symbols[4].q), (399, 0))

    def test_last_four_corrections_discarded(self):
        for ntaps in (12, 16):
            taps_r, taps_i = bm.initial_taps(ntaps)

            equalizer = self.adapting(ntaps)
            run_dwell(equalizer, 1, self.SAMPLES[:8])
            equalizer.push(True, 2, 0, 0)
            self.assertEqual(equalizer.saved[1], (tuple(taps_r), tuple(taps_i), 4))

            equalizer = self.adapting(ntaps)
            run_dwell(equalizer, 1, self.SAMPLES[:10])
            equalizer.push(True, 2, 0, 0)
            taps_r[0], taps_i[0] = -71, 71
            self.assertEqual(equalizer.saved[1], (tuple(taps_r), tuple(taps_i), 5))

    def test_correction_of_a_quadrature_sample(self):
        equalizer = self.adapting()
        run_dwell(equalizer, 1, [(0, 0), (0, 400)] + [(0, 0)] * 8)
        equalizer.push(True, 2, 0, 0)
        self.assertEqual((equalizer.saved[1][0][0], equalizer.saved[1][1][0]), (71, 71))

    def test_restore_and_revisit(self):
        equalizer = self.adapting()
        run_dwell(equalizer, 1, self.SAMPLES[:10])
        run_dwell(equalizer, 2, self.SAMPLES[:2])
        equalizer.push(True, 1, 0, 0)
        self.assertEqual((equalizer.taps_r[0], equalizer.taps_i[0], equalizer.count), (-71, 71, 5))

        taps_r, taps_i = bm.initial_taps(16)
        self.assertEqual(equalizer.saved[2], (tuple(taps_r), tuple(taps_i), 1))

    def test_mode_and_step_by_count(self):
        equalizer = bm.Equalizer()
        equalizer.write(bm.ADDR_CMA_LEN, 2)
        equalizer.write(bm.ADDR_STEP, 0x53)
        details = []
        equalizer.observer = details.append
        run_dwell(equalizer, 4, [(10, 10)] * 8)
        self.assertEqual([(d.count, d.cma, d.step) for d in details],
                         [(0, True, 11), (1, True, 11), (2, False, 13), (3, False, 13)])

        details.clear()
        run_dwell(equalizer, 4, [(10, 10)] * 2)
        self.assertEqual([(d.count, d.cma, d.index) for d in details], [(4, False, 0)])

    def test_count_saturates(self):
        equalizer = bm.Equalizer()
        equalizer.write(bm.ADDR_CMA_LEN, 0xFFFF)
        details = []
        equalizer.observer = details.append
        equalizer.push(True, 0, 0, 0)
        equalizer.count = 0xFFFE
        for _ in range(5):
            equalizer.push(False, 0, 0, 0)
        self.assertEqual([(d.count, d.cma) for d in details], [(0xFFFE, True), (0xFFFF, False), (0xFFFF, False)])


class Dwells(unittest.TestCase):
    def test_samples_before_first_marker(self):
        equalizer = bm.Equalizer()
        for _ in range(3):
            self.assertEqual(equalizer.push(False, 7, 1, 1), [])
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 3)
        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0)

    def test_dwell_of_one_sample(self):
        equalizer = bm.Equalizer()
        self.assertEqual(equalizer.push(True, 63, 5, 5), [])
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 0)
        self.assertEqual(equalizer.read(bm.ADDR_STATUS), 0x13F)
        symbols = equalizer.push(True, 0, 5, 5) + equalizer.push(False, 0, 5, 5)
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 1)
        self.assertEqual([(s.first, s.beam) for s in symbols], [(True, 0)])
        taps_r, taps_i = bm.initial_taps(16)
        self.assertEqual(equalizer.saved[63], (tuple(taps_r), tuple(taps_i), 0))

    def test_dwell_of_three_samples(self):
        equalizer = bm.Equalizer()
        symbols = run_dwell(equalizer, 12, [(1, 2)] * 3)
        self.assertEqual(len(symbols), 1)
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 0)
        symbols = run_dwell(equalizer, 12, [(1, 2)] * 3)
        self.assertEqual([(s.first, s.beam) for s in symbols], [(True, 12)])
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 1)
        self.assertEqual(equalizer.saved[12][2], 1)

    def test_two_markers_in_a_row(self):
        equalizer = bm.Equalizer()
        equalizer.push(True, 3, 0, 0)
        symbols = equalizer.push(True, 4, 0, 0)
        self.assertEqual(symbols, [])
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 1)
        self.assertIn(3, equalizer.saved)

    def test_dropped_saturates_and_clears(self):
        equalizer = bm.Equalizer()
        for _ in range(0x10005):
            equalizer.push(False, 0, 0, 0)
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 0xFFFF)
        equalizer.write(bm.ADDR_DROPPED, 0x1234)
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 0)


class Registers(unittest.TestCase):
    def test_reset_values(self):
        equalizer = bm.Equalizer(12)
        expected = {0x00: 0, 0x01: 0x400, 0x02: 0x400, 0x03: 0x24, 0x04: 0x100, 0x05: 0, 0x06: 0,
                    0x08: 0x2000, 0x09: 0, 0x0A: 0, 0x10: 0, 0x11: 0, 0x12: 12, 0x07: 0, 0x3F: 0}
        for address, value in expected.items():
            self.assertEqual(equalizer.read(address), value, hex(address))

    def test_write_masks(self):
        equalizer = bm.Equalizer()
        for address in range(64):
            equalizer.write(address, 0xFFFF)
        expected = {0x00: 3, 0x01: 0xFFFF, 0x02: 0xFFFF, 0x03: 0x77, 0x04: 0x7FF, 0x05: 0x7FF,
                    0x06: 0x7FF, 0x08: 0xFFFF, 0x09: 0xFFFF, 0x0A: 0xFFFF, 0x10: 0, 0x11: 0, 0x12: 16}
        for address in range(64):
            self.assertEqual(equalizer.read(address), expected.get(address, 0), hex(address))

    def test_reset_clears_state(self):
        equalizer = bm.Equalizer()
        equalizer.write(bm.ADDR_MODE, 2)
        run_dwell(equalizer, 5, [(3, 3)] * 11)
        equalizer.push(True, 6, 0, 0)
        equalizer.reset()
        self.assertEqual((equalizer.saved, equalizer.active, equalizer.read(bm.ADDR_MODE)), ({}, False, 0))
        self.assertEqual(equalizer.read(bm.ADDR_DROPPED), 0)


if __name__ == "__main__":
    unittest.main()
