"""Reference model checks"""

import unittest

from model.hsr_model import (HsrModel, UnwrittenMemoryRead, choose_shift, estimate_shift,
                             rotate_right, sad_table, split_shares,
                             subpixel_fraction)

UNIFORM = [(32, 0)] * 512
STRIPES = [(32, c // 8) for c in range(512)]


def scene(row, x):
    ripple = (7 * x) % 50
    return 300 + 4 * x + 20 * row + (ripple if row % 2 == 0 else -ripple)


def frame_at(shift, extra=None):
    """Frame whose column c sees scene column c + shift."""
    rows = []
    for row in range(16):
        values = []
        for c in range(512):
            value = scene(row, c + shift)
            if extra is not None:
                value += extra(row, c)
            values.append(value)
        rows.append(values)
    return rows


def flat_frame(value):
    return [[value] * 512 for _ in range(16)]


def scene_values(x):
    return [16 * scene(row, x) for row in range(16)]


class RotationTest(unittest.TestCase):

    def test_rotate_right(self):
        self.assertEqual(rotate_right(1, 1), 256)
        self.assertEqual(rotate_right(2, 1), 1)
        self.assertEqual(rotate_right(1, 3), 64)
        self.assertEqual(rotate_right(256, 3), 32)
        self.assertEqual(rotate_right(0b101000011, 9), 0b101000011)

    def test_ten_frames(self):
        def ripple(frame_index):
            # Alternate the sign by row so that the column profile stays a ramp.
            return lambda row, c: (1 if row % 2 else -1) * ((37 * frame_index + 11 * c) % 60)

        model = HsrModel(UNIFORM)
        frames = [frame_at(0, ripple(n)) for n in range(10)]
        rotations = []
        for n, pixels in enumerate(frames):
            rotations.append(model.state()["r"])
            model.frame(pixels)

            # check where pairs 1 and 256 of slice 0 were stored
            if n in (2, 8):
                for pair, line, column in ((1, 0, 2), (256, 1, 0)):
                    address = {2: {1: 64, 256: 32}, 8: {1: 1, 256: 256}}[n][pair]
                    word = model.delay[0][address]
                    expected = (pixels[line][column] | pixels[line][column + 1] << 12
                                | pixels[2 + line][column] << 24
                                | pixels[2 + line][column + 1] << 36)
                    self.assertEqual(word, expected, "frame %d pair %d" % (n, pair))
        self.assertEqual(rotations, [1, 2, 3, 4, 5, 6, 7, 8, 0, 1])
        self.assertTrue(all(e["shift"] == 0 for e in model.estimates))
        self.assertEqual(model.packets, [])

        # every value is the mean over the ten frames, read back through the schedule
        model.flush()
        self.assertEqual(len(model.packets), 512)
        for x, (band, column, values) in enumerate(model.packets):
            self.assertEqual((band, column), (0, x))
            for row in range(16):
                total = sum(pixels[row][x] for pixels in frames)
                self.assertEqual(values[row], 16 * total // 10, "x %d row %d" % (x, row))


class FramePairTest(unittest.TestCase):

    def test_zero_motion_uniform_table(self):
        model = HsrModel(UNIFORM)
        model.frame(frame_at(0))
        model.frame(frame_at(0))
        self.assertEqual(model.packets, [])
        self.assertEqual(model.estimates, [
            {"good": True, "first": True, "offset": 0, "shift": 0},
            {"good": True, "first": False, "offset": 0, "shift": 0}])
        self.assertEqual(model.counters["frame_done"], 1)
        self.assertTrue(model.state()["banks_valid"])

        model.flush()
        self.assertEqual(len(model.packets), 512)
        for x, packet in enumerate(model.packets):
            self.assertEqual(packet, (0, x, scene_values(x)))
        self.assertEqual(model.counters["frame_done"], 2)
        self.assertEqual(model.counters["flush_done"], 1)
        self.assertEqual(model.state(), {"frame_stored": False, "banks_valid": False,
                                         "I_last": 0, "r": 1, "s_prev": 0})

    def test_shares(self):
        self.assertEqual(split_shares(32, 0, False), (32, 0))
        self.assertEqual(split_shares(32, 8, False), (16, 16))
        self.assertEqual(split_shares(5, 8, False), (2, 3))
        self.assertEqual(split_shares(1023, 15, False), (2, 30))
        self.assertEqual(split_shares(20, 4, True), (15, 0))

    def test_half_column_split(self):
        # Force a half-column offset on the second frame to check the split alone.
        model = HsrModel(UNIFORM)
        model.frame(frame_at(0))
        model.frame(frame_at(0))
        model.stored = ("normal", 8)
        model.flush()
        self.assertEqual(len(model.packets), 512)
        self.assertEqual(model.packets[0], (0, 0, scene_values(0)))
        for x in range(1, 512):
            expected = [12 * scene(row, x) + 4 * scene(row, x - 1) for row in range(16)]
            self.assertEqual(model.packets[x], (0, x, expected), "x %d" % x)


class FinishRuleTest(unittest.TestCase):

    def expected_motion_plus_one(self):
        # Words 8, 16 .. 504 change band. Word 512 reuses the word of column 0.
        finished = [(band, 8 * band, scene_values(8 * band)) for band in range(1, 64)]
        finished.append((0, 0, scene_values(0)))
        drained = [((x - 1) // 8, x, scene_values(x)) for x in range(1, 513)]
        return finished + drained

    def test_band_change(self):
        model = HsrModel(STRIPES)
        model.frame(frame_at(0))
        model.frame(frame_at(1))
        self.assertEqual(model.estimates[1]["offset"], 16)
        self.assertEqual(model.estimates[1]["shift"], 16)
        model.flush()
        self.assertEqual(model.packets, self.expected_motion_plus_one())

    def test_two_words_at_column_zero(self):
        model = HsrModel(UNIFORM)
        model.frame(frame_at(0))
        model.frame(frame_at(-2))
        self.assertEqual(model.estimates[1]["offset"], (1 << 14) - 32)
        model.flush()
        self.assertEqual(model.packets[0], (0, 510, scene_values(510)))
        self.assertEqual(model.packets[1], (0, 511, scene_values(511)))
        self.assertEqual([p[1] for p in model.packets[2:5]], [1022, 1023, 0])
        self.assertEqual(len(model.packets), 514)


class SceneTest(unittest.TestCase):

    def test_integer_motion_returns_scene(self):
        # Each word only ever sees one scene column, so any weights give back the scene.
        weights = [32, 0, 5, 40, 1023, 20]
        table = [(weights[c % 6], 63 - c // 8 if c % 37 == 0 else c // 8) for c in range(512)]
        model = HsrModel(table)
        position = 0
        for step in (0, 1, -2, 9, 16, 0, 3, -1, -16):
            position += step
            model.frame(frame_at(position))
            self.assertEqual(model.estimates[-1]["shift"], 16 * step)
        model.flush()
        self.assertGreater(len(model.packets), 900)
        for band, x, values in model.packets:
            scene_x = x - 1024 if x >= 768 else x
            self.assertEqual(values, scene_values(scene_x), "band %d x %d" % (band, x))


class SaturationTest(unittest.TestCase):

    def test_zero_motion_past_32_frames(self):
        model = HsrModel(UNIFORM)
        pixels = frame_at(0)
        for _ in range(32):
            model.frame(pixels)
        self.assertEqual(model.counters["saturate"], 0)
        model.frame(pixels)
        self.assertEqual(model.counters["saturate"], 1024)
        model.flush()
        self.assertEqual(model.counters["saturate"], 2048)
        for x, packet in enumerate(model.packets):
            self.assertEqual(packet, (0, x, scene_values(x)))


class MotionTest(unittest.TestCase):

    def spikes(self, phase):
        return [1000 if c % 4 == phase else 0 for c in range(512)]

    def test_tie_rule(self):
        # Spikes every four columns tie at every shift of 2 mod 4.
        sads = sad_table(self.spikes(2), self.spikes(0))
        self.assertEqual(sads[2], 0)
        self.assertEqual(sads[-2], 0)
        self.assertEqual(sads[1], 240000)
        self.assertEqual(choose_shift(sads, 0), -2)
        self.assertEqual(choose_shift(sads, 4), 2)
        self.assertEqual(choose_shift(sads, 5), 6)
        self.assertEqual(choose_shift(sads, -4), -6)
        self.assertEqual(choose_shift(sads, 16), 14)
        self.assertEqual(estimate_shift(self.spikes(2), self.spikes(0), 1), (2, 0))

    def test_fraction(self):
        self.assertEqual(subpixel_fraction(100, 0, 300), -4)
        self.assertEqual(subpixel_fraction(300, 0, 100), 4)
        self.assertEqual(subpixel_fraction(50, 50, 150), -8)
        self.assertEqual(subpixel_fraction(700, 100, 100), 8)
        self.assertEqual(subpixel_fraction(5, 5, 5), 0)

    def test_end_of_range(self):
        last = [64 * c + 2000 for c in range(512)]
        ahead = [64 * (c + 20) + 2000 for c in range(512)]
        behind = [64 * (c - 20) + 2000 for c in range(512)]
        self.assertEqual(sad_table(ahead, last)[16], 122880)
        self.assertEqual(estimate_shift(ahead, last, 0), (16, 0))
        self.assertEqual(estimate_shift(behind, last, 0), (-16, 0))

    def test_flat_scene(self):
        model = HsrModel(UNIFORM)
        for _ in range(3):
            model.frame(flat_frame(500))
        self.assertEqual([e["offset"] for e in model.estimates], [0, 0, 0])
        self.assertEqual(model.state()["s_prev"], 0)


class ScanEndTest(unittest.TestCase):

    def run_scan_end(self, lengths):
        model = HsrModel(STRIPES)
        model.frame(frame_at(0))
        model.frame(frame_at(1))
        model.frame(flat_frame(4095), line_lengths=lengths)
        return model

    def test_mid_frame(self):
        expected = FinishRuleTest().expected_motion_plus_one()
        for lengths in ((512, 0), (100, 512), (511, 512), (512, 447), (512, 1)):
            model = self.run_scan_end(lengths)
            self.assertEqual(model.packets, expected, lengths)
            self.assertEqual(model.counters["scan_end"], 1)
            self.assertEqual(model.counters["flush_done"], 1)
            self.assertEqual(model.counters["frame_done"], 2)
            self.assertEqual(model.counters["bad_frames"], 0)
            self.assertEqual(len(model.estimates), 2)
            self.assertEqual(model.state()["r"], 1)

    def test_padded_line_is_bad(self):
        model = HsrModel(STRIPES)
        model.frame(frame_at(0))
        model.frame(frame_at(1), line_lengths=(512, 448))
        self.assertEqual(model.counters["scan_end"], 0)
        self.assertEqual(model.counters["bad_frames"], 1)
        self.assertFalse(model.estimates[1]["good"])

    def test_new_scan_after_end(self):
        model = self.run_scan_end((512, 0))
        model.frame(frame_at(5))
        model.frame(frame_at(7))
        self.assertEqual(model.estimates[2:], [
            {"good": True, "first": True, "offset": 0, "shift": 0},
            {"good": True, "first": False, "offset": 32, "shift": 32}])


class BadFrameTest(unittest.TestCase):

    def test_first_frame_bad(self):
        model = HsrModel(UNIFORM)
        model.frame(flat_frame(4095), lanes_agree=False)
        model.frame(frame_at(0), line_lengths=(100, 512))
        self.assertEqual(model.packets, [])
        self.assertEqual(model.counters["frame_done"], 1)
        self.assertEqual(model.counters["bad_frames"], 1)
        self.assertEqual(model.counters["scan_end"], 1)

    def test_bad_frames_before_first_good(self):
        model = HsrModel(UNIFORM)
        model.frame(flat_frame(4095), extra_lines=1)
        model.frame(flat_frame(4095), line_lengths=(600, 512))
        model.frame(frame_at(0))
        model.frame(frame_at(0))
        model.flush()
        self.assertEqual([e["first"] for e in model.estimates], [False, False, True, False])
        self.assertEqual(model.counters["bad_frames"], 2)
        self.assertEqual(model.packets, [(0, x, scene_values(x)) for x in range(512)])

    def test_unwritten_bank_is_caught(self):
        model = HsrModel(UNIFORM)
        model.frame(frame_at(0))
        model.stored = ("normal", 0)
        self.assertRaises(UnwrittenMemoryRead, model.flush)


class EnableTest(unittest.TestCase):

    def test_disable_abandons_everything(self):
        model = HsrModel(UNIFORM)
        model.frame(frame_at(0))
        model.frame(frame_at(0))
        model.disable()
        model.frame(frame_at(0))
        model.flush()
        model.enable()
        model.flush()
        self.assertEqual(model.packets, [])
        self.assertEqual(model.counters["flush_done"], 1)
        self.assertEqual(model.state()["r"], 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
