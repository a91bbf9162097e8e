import math
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import cid_model as cm  # noqa: E402


def flat_code_model(revision=cm.LAYOUT_REVISION):
    model = cm.CidModel(revision=revision)
    for word in range(256):
        model.write(cm.CODE + word, 0)
    return model


def offer(model, carrier, samples, freq=0, stamp=0, follows=False, last=True):
    for n, (i, q) in enumerate(samples):
        word = cm.sample_word(i, q, freq, carrier, first=int(n == 0),
                              last=int(last and n == len(samples) - 1))
        model.sample(word, stamp + n, follows and n == 0)
    return stamp + len(samples)


class SineTable(unittest.TestCase):

    def test_quarter_against_list(self):
        self.assertEqual(cm.SINE[:65], cm.SINE_QUARTER)
        self.assertEqual(cm.SINE[:8], [0, 50, 100, 151, 201, 251, 300, 350])
        self.assertEqual(cm.SINE[60:65], [2037, 2041, 2045, 2046, 2047])

    def test_against_formula(self):
        for k in range(256):
            self.assertEqual(cm.SINE[k], round(2047 * math.sin(2 * math.pi * k / 256)), k)

    def test_symmetry(self):
        self.assertEqual(cm.SINE[96], cm.SINE[32])
        self.assertEqual(cm.SINE[128], 0)
        self.assertEqual(cm.SINE[192], -2047)
        self.assertEqual(cm.sine_cosine(0), (0, 2047))
        self.assertEqual(cm.sine_cosine(64), (2047, 0))


class Arithmetic(unittest.TestCase):

    def test_saturation(self):
        self.assertEqual(cm.sat(40000, 16), 32767)
        self.assertEqual(cm.sat(-40000, 16), -32768)
        self.assertEqual(cm.sat(2 ** 31 + 7, 32), 2 ** 31 - 1)
        self.assertEqual(cm.sat(-5, 12), -5)

    def test_nco_index(self):
        # quarter cycle of PHASE, then 128 samples of 2^-16 cycle each
        self.assertEqual(cm.nco_index(0x4000, 0, 0, 0), 64)
        self.assertEqual(cm.nco_index(0x4000, 0, 1, 128), 65)
        self.assertEqual(cm.nco_index(0, 0, 0, 0), 0)
        # a negative FREQ word wraps the 24-bit accumulator
        self.assertEqual(cm.nco_index(0, -1, 0, 1), 0)
        self.assertEqual(cm.nco_index(0, 0, -128, 1), 0)
        self.assertEqual(cm.nco_index(0, 0, -129, 1), 255)

    def test_derotation_rounding_and_saturation(self):
        # (1000 * 2047 + 1024) >> 11 = 1000
        self.assertEqual(cm.derotate_sample(1000, 0, 0), (1000, 0))
        # -2048 * 1447 * 2 + 1024 >> 11 = -2894, clipped to 12 bits
        self.assertEqual(cm.derotate_sample(-2048, -2048, 32), (-2048, 0))
        # a quarter turn takes Q into I
        self.assertEqual(cm.derotate_sample(0, 500, 64), (500, 0))

    def test_partial_saturates(self):
        chips = [1] * 512
        partials = cm.correlate([(2047, -2048)] * 64, chips, lags=2)
        self.assertEqual(partials, [[(32767, -32768), (32767, -32768)]])
        partials = cm.correlate([(100, 0)] * 65, chips, lags=1)
        self.assertEqual(partials, [[(6400, 0)], [(100, 0)]])

    def test_partials_per_lag_count(self):
        chips = [1] * 512
        partials = cm.correlate([(1, 0)] * 130, chips)
        self.assertEqual([len(row) for row in partials], [cm.LAGS] * 3)

    def test_code_chips(self):
        words = [0] * 256
        words[16 * 3 + 1] = 0x80000001
        chips = cm.code_chips(words, 3)
        self.assertEqual(chips[31], 1)
        self.assertEqual(chips[32], -1)
        self.assertEqual(chips[63], -1)
        self.assertEqual(chips.count(-1), 2)


class Reference(unittest.TestCase):

    def test_floor(self):
        self.assertIsNone(cm.normalize_reference(3, 0, 256, True))
        self.assertEqual(cm.normalize_reference(200, -56, 256, True), (200, -56))
        # 300000 has 19 bits, so it is shifted right by four
        self.assertEqual(cm.normalize_reference(300000, -5, 256, True), (18750, -1))
        self.assertIsNone(cm.normalize_reference(300000, -5, 256, False))

    def test_normalization_edges(self):
        self.assertEqual(cm.normalize_reference(-32768, 0, 0, True), (-16384, 0))
        self.assertEqual(cm.normalize_reference(32767, 1, 0, True), (32767, 1))
        self.assertEqual(cm.normalize_reference(-2 ** 31, 2 ** 31 - 1, 0, True),
                         (-16384, 16383))
        # the magnitudes are summed to 33 bits, where 2^32 passes the largest floor
        self.assertIsNotNone(cm.normalize_reference(-2 ** 31, -2 ** 31, 0xFFFFFFFF, True))


class Cordic(unittest.TestCase):

    def test_conjugate_product(self):
        self.assertEqual(cm.conjugate_product((1000, 0), (0, 8192)), (0, -1000))
        self.assertEqual(cm.conjugate_product((-3, 0), (8192, 0)), (-3, 0))

    def test_zero_angle(self):
        # Y = 0 counts as positive, so the first step goes up and the
        # iterations settle 12 units above zero
        self.assertEqual(cm.cordic_angle(1000, 0), 12)

    def test_quarter_turn(self):
        self.assertEqual(cm.cordic_angle(0, 1000), 16392)

    def test_half_turn(self):
        self.assertEqual(cm.cordic_angle(-1000, 0), 32780 - 65536)

    def test_accuracy(self):
        for degrees in range(-175, 180, 5):
            angle = math.radians(degrees)
            x = round(200000 * math.cos(angle))
            y = round(200000 * math.sin(angle))
            expected = degrees / 360 * 65536
            self.assertLess(abs(cm.cordic_angle(x, y) - expected), 16, degrees)


class LineFit(unittest.TestCase):

    def test_one_segment(self):
        mean8, slope8 = cm.line_fit([1000])
        self.assertEqual((mean8, slope8), (256000, 0))
        self.assertEqual(cm.rotation_angles(mean8, slope8, 1, 0), [1000])
        self.assertEqual(cm.rotation_angles(mean8, slope8, 1, 16), [1000, 1000])
        self.assertEqual(cm.angle_index(1000), 4)

    def test_two_segments(self):
        mean8, slope8 = cm.line_fit([100, 300])
        self.assertEqual((mean8, slope8), (51200, 51200))
        self.assertEqual(cm.rotation_angles(mean8, slope8, 2, 0), [100, 300])
        # a one-sample last segment: 51200 + (51200 * 129 >> 7) = 102800
        self.assertEqual(cm.rotation_angles(mean8, slope8, 2, 1), [100, 300, 402])

    def test_two_segments_unwrap(self):
        self.assertEqual(cm.unwrap([32000, -32000]), [32000, 33536])
        self.assertEqual(cm.line_fit([32000, -32000]), (8388608, 393216))

    def test_eight_segments(self):
        thetas = [10 * k for k in range(8)]
        mean8, slope8 = cm.line_fit(thetas)
        # Sy = 280, N = 2 * 1400 - 7 * 280 = 840, 840 * 390 >> 7 = 2559
        self.assertEqual((mean8, slope8), (8960, 2559))
        angles = cm.rotation_angles(mean8, slope8, 8, 0)
        self.assertEqual(angles[7], 70)
        self.assertEqual(angles[0], 0)

    def test_factors(self):
        for full in range(1, 9):
            self.assertEqual(cm.MEAN_FACTOR[full], round(65536 / full))
        for full in range(2, 9):
            self.assertEqual(cm.SLOPE_FACTOR[full],
                             round(196608 / (full * (full * full - 1))))

    def test_loop_update(self):
        self.assertEqual(cm.loop_update(0, 0, 8960, 2559, 8, 0x12), (17, 9))
        self.assertEqual(cm.loop_update(0, 100, 8960, 2559, 1, 0x12), (17, 100))
        self.assertEqual(cm.loop_update(65535, 0, 512, 0, 1, 0x00), (1, 0))
        self.assertEqual(cm.loop_update(0, 2 ** 23 - 2, 0, 2 ** 20, 2, 0), (0, 2 ** 23 - 1))
        self.assertEqual(cm.loop_update(0, 5, -4096, -64, 2, 0x00), (65520, 4))


class Combine(unittest.TestCase):

    def test_rotation(self):
        self.assertEqual(cm.rotate_partial((1000, 0), 64), (0, -1000))
        self.assertEqual(cm.rotate_partial((6400, 0), 0), (6397, 0))

    def test_fresh_and_not_fresh(self):
        acc = [(100, -50), (2 ** 31 - 5, -2 ** 31 + 1)]
        delta = [(10, 20), (10, -10)]
        self.assertEqual(cm.accumulate(acc, delta, True), delta)
        self.assertEqual(cm.accumulate(acc, delta, False),
                         [(110, -30), (2 ** 31 - 1, -2 ** 31)])
        self.assertEqual(cm.accumulate(acc, delta, False, 1),
                         cm.accumulate(acc, delta, False, 0))

    def test_magnitude_and_peak(self):
        self.assertEqual(cm.magnitude(-2 ** 31, -2 ** 31), 2 ** 32 - 1)
        self.assertEqual(cm.find_peak([(5, 0), (4, -5), (0, 9), (3, 0)]), (1, 9))

    def test_write_order(self):
        order = cm.write_order(5)
        self.assertEqual(order[:3], [5, 0, 1])
        self.assertEqual(sorted(order), list(range(cm.LAGS)))
        self.assertEqual(cm.write_order(23), [23] + list(range(23)))
        self.assertEqual(cm.write_order(0, 32), list(range(32)))

    def test_event_word(self):
        self.assertEqual(cm.event_word(5, 17, 0, 258, 0x12345678), 0x5011010212345678)


class Stream(unittest.TestCase):

    def test_framing_counters(self):
        model = flat_code_model()
        offer(model, 2, [(0, 0)] * 63)
        offer(model, 2, [(0, 0)] * 600, last=False)
        model.sample(cm.sample_word(1, 1))
        offer(model, 3, [(0, 0)] * 100, last=False)
        offer(model, 4, [(0, 0)] * 1)
        counters = model.counters
        self.assertEqual((counters["short"], counters["long"], counters["trunc"],
                          counters["stray"]), (2, 1, 1, 89))
        self.assertEqual(model.read(cm.COUNT_COMB), (0, 2))
        self.assertEqual([s.length for s in model.snippets], [63, 512, 100, 1])

    def test_last_on_512th_is_not_long(self):
        model = flat_code_model()
        offer(model, 0, [(0, 0)] * 512)
        self.assertEqual(model.counters["long"], 0)

    def test_one_snippet_by_hand(self):
        model = flat_code_model()
        model.write(cm.INTEG + 6, 1)
        model.write(cm.THRESH + 6, 6397)
        offer(model, 6, [(100, 0)] * 64)
        model.finish_combine()
        # x_i = 100, partial 6400 at every lag, rotated by zero to 6397
        self.assertEqual(len(model.carriers[6].acc), 24)
        self.assertEqual(model.carriers[6].acc[23], (6397, 0))
        self.assertEqual(model.read(cm.ACC_I + 32 * 6 + 23), (0, 6397))
        self.assertEqual(model.read(cm.ACC_I + 32 * 6 + 24), (0, 0))
        self.assertEqual(model.events, [cm.event_word(6, 0, 1, 0, 6397)])
        self.assertEqual(model.read(cm.PEAK + 6), (0, 0x00030000))
        self.assertEqual(model.read(cm.PEAKMAG + 6), (0, 6397))
        self.assertEqual(model.read(cm.FREQ + 6), (0, 0))

    def test_weak_reference(self):
        # each snippet adds 192 to every lag, judged against the floor unnormalized
        model = flat_code_model()
        offer(model, 1, [(3, 0)] * 64)
        offer(model, 1, [(3, 0)] * 64, stamp=5000)
        self.assertFalse(model.snippets[1].has_reference)
        model.write(cm.FLOOR, 385)
        offer(model, 1, [(3, 0)] * 64, stamp=10000)
        self.assertFalse(model.snippets[2].has_reference)
        model.write(cm.FLOOR, 576)
        offer(model, 1, [(3, 0)] * 64, stamp=15000)
        self.assertTrue(model.snippets[3].has_reference)
        self.assertEqual(model.read(cm.ACC_I + 32 + 5), (0, 768))


class TimingRule(unittest.TestCase):

    def setUp(self):
        rng = random.Random(5)
        self.model = cm.CidModel()
        for word in range(256):
            self.model.write(cm.CODE + word, rng.getrandbits(32))
        chips = cm.code_chips(self.model.code, 9)
        self.burst = [(400 * chips[(n + 7) % 512], 0) for n in range(128)]

    def test_close_takes_lag_before_previous_combine(self):
        end = offer(self.model, 9, self.burst)
        offer(self.model, 9, self.burst, stamp=end + 23, follows=True)
        self.assertEqual(self.model.snippets[1].reference_lag, 0)
        self.assertTrue(self.model.snippets[1].close)

    def test_wide_takes_new_lag(self):
        end = offer(self.model, 9, self.burst)
        offer(self.model, 9, self.burst, stamp=end + cm.WIDE)
        self.assertEqual(self.model.snippets[1].reference_lag, 7)

    def test_open_spacing_is_refused(self):
        end = offer(self.model, 9, self.burst)
        with self.assertRaises(cm.ModelError):
            offer(self.model, 9, self.burst, stamp=end + 300)

    def test_clear_during_combine(self):
        self.model.write(cm.INTEG + 9, 1)
        self.model.write(cm.THRESH + 9, 0)
        offer(self.model, 9, self.burst)
        self.model.write(cm.CLEAR, 1 << 9, during_combine=True)
        self.assertEqual(self.model.read(cm.PEAK + 9), (0, 0x00010000))
        self.assertEqual(self.model.read(cm.PEAKMAG + 9), (0, 0))
        self.assertEqual(self.model.events, [])
        offer(self.model, 9, self.burst, stamp=10000)
        self.assertFalse(self.model.snippets[1].has_reference)
        self.model.finish_combine()
        self.assertEqual(len(self.model.events), 1)


class Registers(unittest.TestCase):

    def test_reset_values_and_status(self):
        model = cm.CidModel()
        self.assertEqual(model.read(cm.ID), (0, 0x43494431))
        self.assertEqual(model.read(cm.CONFIG), (0, 0x218))
        self.assertEqual(model.read(cm.STATUS), (0, 1))
        self.assertEqual(model.read(cm.FLOOR), (0, 0x100))
        self.assertEqual(model.read(cm.THRESH + 15), (0, 0xFFFFFFFF))
        self.assertEqual(model.read(cm.INTEG), (0, 8))
        self.assertEqual(model.read(cm.GAINS + 3), (0, 0x12))
        self.assertEqual(model.read(cm.PEAK + 4), (0, 0x00010000))
        self.assertEqual(model.write(cm.STATUS, 1), 0)
        self.assertEqual(model.read(cm.STATUS), (0, 0))

    def test_access_status(self):
        model = cm.CidModel()
        self.assertEqual(model.read(0x0005), (2, 0))
        self.assertEqual(model.read(0x0080), (2, 0))
        self.assertEqual(model.read(0x0600), (2, 0))
        self.assertEqual(model.write(cm.ID, 1), 3)
        self.assertEqual(model.write(cm.COUNT_STRAY, 1), 3)
        self.assertEqual(model.write(cm.PEAKMAG + 2, 1), 3)
        self.assertEqual(model.write(cm.ACC_Q + 5, 1), 3)
        self.assertEqual(model.write(0x00FF, 1), 2)
        self.assertEqual(model.read(cm.CLEAR), (0, 0))

    def test_lag_count(self):
        self.assertEqual(cm.LAGS, 24)
        self.assertEqual(cm.CidModel(lags=32).read(cm.CONFIG), (0, 0x220))
        for lags in (0, 33):
            with self.assertRaises(cm.ModelError):
                cm.CidModel(lags=lags)

    def test_layout_revisions(self):
        self.assertEqual(cm.LAYOUT_REVISION, 2)
        self.assertEqual(cm.CidModel(revision=0).read(cm.CONFIG), (0, 0x18))
        self.assertEqual(cm.CidModel(revision=1).read(cm.CONFIG), (0, 0x118))
        self.assertEqual(cm.CidModel(revision=2).read(cm.CONFIG), (0, 0x218))
        self.assertEqual(cm.CidModel(revision=0).write(cm.CONFIG, 0x118), 3)
        self.assertEqual(cm.CidModel(revision=2).write(cm.CONFIG, 0x218), 3)
        with self.assertRaises(cm.ModelError):
            cm.CidModel(revision=3)

    def test_accumulators_beyond_lag_count(self):
        # never written, yet lags 24 to 31 read 0 with status 0
        model = cm.CidModel()
        for carrier in (0, 7, 15):
            for lag in (24, 27, 31):
                self.assertEqual(model.read(cm.ACC_I + 32 * carrier + lag), (0, 0))
                self.assertEqual(model.read(cm.ACC_Q + 32 * carrier + lag), (0, 0))
            self.assertEqual(model.write(cm.ACC_I + 32 * carrier + 24, 1), 3)
            self.assertEqual(model.write(cm.ACC_Q + 32 * carrier + 31, 1), 3)
        with self.assertRaises(cm.ModelError):
            model.read(cm.ACC_Q + 32 * 15 + 23)

    def test_accumulator_stride(self):
        model = flat_code_model()
        offer(model, 4, [(0, 100)] * 64)
        offer(model, 5, [(100, 0)] * 64)
        model.finish_combine()
        self.assertEqual(model.read(cm.ACC_Q + 32 * 4 + 23), (0, 6397))
        self.assertEqual(model.read(cm.ACC_Q + 32 * 4 + 24), (0, 0))
        self.assertEqual(model.read(cm.ACC_I + 32 * 5), (0, 6397))
        self.assertEqual(model.read(cm.ACC_Q + 32 * 5), (0, 0))
        self.assertEqual(model.read(cm.ACC_I + 32 * 5 + 31), (0, 0))
        wide = cm.CidModel(lags=32)
        for word in range(256):
            wide.write(cm.CODE + word, 0)
        offer(wide, 5, [(100, 0)] * 64)
        wide.finish_combine()
        self.assertEqual(wide.read(cm.ACC_I + 32 * 5 + 31), (0, 6397))

    def test_every_word_mapped_at_32_lags(self):
        model = cm.CidModel(lags=32)
        for word in range(256):
            model.write(cm.CODE + word, 0)
        offer(model, 15, [(100, 0)] * 512)
        model.finish_combine()
        self.assertEqual(len(model.carriers[15].acc), 32)
        self.assertEqual(cm.write_order(31, 32)[:2], [31, 0])
        for lag in (0, 24, 31):
            status, value = model.read(cm.ACC_I + 32 * 15 + lag)
            self.assertEqual(status, cm.DONE)
            self.assertGreater(value, 0)
        with self.assertRaises(cm.ModelError):
            model.read(cm.ACC_I + 32 * 14 + 31)

    def test_widths(self):
        model = cm.CidModel()
        model.write(cm.FREQ + 1, 0x00800000)
        self.assertEqual(model.read(cm.FREQ + 1), (0, 0xFF800000))
        model.write(cm.PHASE + 1, 0x12345678)
        self.assertEqual(model.read(cm.PHASE + 1), (0, 0x5678))
        model.write(cm.INTEG + 1, 0x1FF)
        self.assertEqual(model.read(cm.INTEG + 1), (0, 0xFF))

    def test_core_reset_keeps_code(self):
        model = flat_code_model()
        model.write(cm.CODE + 17, 0xDEADBEEF)
        model.write(cm.FLOOR, 5)
        model.write(cm.STATUS, 1)
        offer(model, 1, [(100, 0)] * 64)
        model.core_reset()
        self.assertEqual(model.read(cm.CODE + 17), (0, 0xDEADBEEF))
        self.assertEqual(model.read(cm.FLOOR), (0, 0x100))
        self.assertEqual(model.read(cm.STATUS), (0, 1))
        self.assertEqual(model.read(cm.COUNT_COMB), (0, 0))
        with self.assertRaises(cm.ModelError):
            model.read(cm.ACC_I + 32)


class EventPending(unittest.TestCase):

    def held_model(self, revision=cm.LAYOUT_REVISION):
        model = flat_code_model(revision)
        for carrier in range(1, 6):
            model.write(cm.INTEG + carrier, 1)
            model.write(cm.THRESH + carrier, 0)
        model.write(cm.STATUS, 1)
        model.set_evt_ready(0)
        return model

    def queue(self, model, carriers):
        for carrier in carriers:
            offer(model, carrier, [(100, 0)] * 64, stamp=10000 * carrier)
        model.finish_combine()

    def test_follows_the_queue(self):
        model = self.held_model()
        self.assertEqual(model.read(cm.STATUS), (0, 0))
        self.queue(model, [1])
        self.assertEqual(model.read(cm.STATUS), (0, 4))
        self.queue(model, [2, 3])
        self.assertEqual(model.read(cm.STATUS), (0, 4))
        self.queue(model, [4])
        self.assertEqual(model.read(cm.STATUS), (0, 6))
        self.queue(model, [5])
        self.assertEqual(model.read(cm.STATUS), (0, 6))
        model.set_evt_ready(1)
        self.assertEqual(model.read(cm.STATUS), (0, 0))
        self.assertEqual(len(model.events), 5)

    def test_writes_ignored(self):
        model = self.held_model()
        self.assertEqual(model.write(cm.STATUS, 4), 0)
        self.assertEqual(model.read(cm.STATUS), (0, 0))
        self.queue(model, [1, 2, 3, 4])
        self.assertEqual(model.write(cm.STATUS, 0xFFFFFFFF), 0)
        self.assertEqual(model.read(cm.STATUS), (0, 6))
        self.assertEqual(model.write(cm.STATUS, 0), 0)
        self.assertEqual(model.read(cm.STATUS), (0, 6))

    def test_core_reset_empties_the_queue(self):
        model = self.held_model()
        self.queue(model, [1, 2])
        self.assertEqual(model.read(cm.STATUS), (0, 4))
        model.core_reset()
        self.assertEqual(model.read(cm.STATUS), (0, 1))
        model.set_evt_ready(1)
        self.assertEqual(model.read(cm.STATUS), (0, 1))

    def test_revision_zero_has_no_bit(self):
        model = self.held_model(revision=0)
        self.queue(model, [1, 2, 3, 4])
        self.assertEqual(model.read(cm.STATUS), (0, 2))
        self.queue(model, [5])
        self.assertEqual(model.read(cm.STATUS), (0, 2))


if __name__ == "__main__":
    unittest.main()
