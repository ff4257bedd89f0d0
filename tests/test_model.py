"""Unit tests of the reference model (python3 -m unittest discover -s tests)."""

import os
import random
import sys
import unittest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import demura_model as model  # noqa: E402
import make_vectors  # noqa: E402

# Weight table of the specification, section Arithmetic
SPEC_WEIGHTS = [
    [0, 1024, 0, 0],
    [-49, 987, 93, -7],
    [-72, 888, 232, -24],
    [-75, 745, 399, -45],
    [-64, 576, 576, -64],
    [-45, 399, 745, -75],
    [-24, 232, 888, -72],
    [-7, 93, 987, -49],
]

LEVELS = [64, 300, 512, 700, 960]
GAPS = [139, 155, 174, 126]


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def constant_table(values):
    knot = list(values)
    row = [knot] * model.KNOT_COLS
    return [row] * model.KNOT_ROWS


def extreme_sum(weights, low, high, sign):
    # A sum of products is largest with each factor at the end that matches its weight's sign.
    total = 0
    for weight in weights:
        if (weight >= 0) == (sign > 0):
            total += weight * high
        else:
            total += weight * low
    return total


class WeightTest(unittest.TestCase):

    def test_table_matches_specification(self):
        self.assertEqual(model.WEIGHTS, SPEC_WEIGHTS)

    def test_closed_forms(self):
        for k in range(8):
            expected = [
                -k ** 3 + 16 * k ** 2 - 64 * k,
                3 * k ** 3 - 40 * k ** 2 + 1024,
                -3 * k ** 3 + 32 * k ** 2 + 64 * k,
                k ** 3 - 8 * k ** 2,
            ]
            self.assertEqual(model.WEIGHTS[k], expected, f"phase {k}")

    def test_rows_sum_to_1024(self):
        for k in range(8):
            self.assertEqual(sum(model.WEIGHTS[k]), 1024, f"phase {k}")

    def test_symmetry(self):
        for k in range(1, 8):
            for t in range(4):
                self.assertEqual(model.WEIGHTS[k][t], model.WEIGHTS[8 - k][3 - t])

    def test_fit_12_bits(self):
        for row in model.WEIGHTS:
            for weight in row:
                self.assertTrue(fits_signed(weight, 12))

    def test_absolute_sum_at_most_1280(self):
        self.assertEqual(max(sum(abs(w) for w in row) for row in model.WEIGHTS), 1280)


class RangeTest(unittest.TestCase):
    """Every stage is monotonic in each of its inputs, so the extremes bound every case."""

    def vertical_extremes(self, phase):
        weights = model.WEIGHTS[phase]
        return [extreme_sum(weights, -128, 127, sign) for sign in (-1, 1)]

    def test_vertical_sum_and_value(self):
        for phase in range(8):
            for total in self.vertical_extremes(phase):
                self.assertTrue(fits_signed(total, 19), f"Sy {total}")
                self.assertTrue(fits_signed((total + 32) >> 6, 13))

    def test_horizontal_sum_and_offset(self):
        largest = 0
        for phase_y in range(8):
            low, high = [(total + 32) >> 6 for total in self.vertical_extremes(phase_y)]
            for phase_x in range(8):
                for sign in (-1, 1):
                    total = extreme_sum(model.WEIGHTS[phase_x], low, high, sign)
                    self.assertTrue(fits_signed(total, 23), f"Sx {total}")
                    offset = (total + 2048) >> 12
                    self.assertTrue(fits_signed(offset, 11))
                    largest = max(largest, abs(offset))
        self.assertLessEqual(largest, 801)

    def test_extreme_table_through_model(self):
        # Knots at the extremes matched to the phase 4 weights give the largest offsets.
        signs = [-1, 1, 1, -1]
        for sign in (-1, 1):
            table = [[[0] for c in range(model.KNOT_COLS)] for r in range(model.KNOT_ROWS)]
            for r in range(model.KNOT_ROWS):
                for c in range(model.KNOT_COLS):
                    up = signs[r % 4] * signs[c % 4] * sign > 0
                    table[r][c][0] = 127 if up else -128
            columns = [model.vertical(table, 12, [True] * 4, c, 1) for c in range(model.KNOT_COLS)]
            offset = model.horizontal(columns, 12, 1)[0]
            self.assertLessEqual(abs(offset), 801)
            self.assertGreaterEqual(abs(offset), 795)

    def test_gray_difference_and_blend(self):
        for low in (-801, -800, 0, 800, 801):
            for high in (-801, -1, 0, 1, 801):
                for t in range(1025):
                    off = (low * 1024 + (high - low) * t + 512) >> 10
                    self.assertTrue(min(low, high) <= off <= max(low, high))
                    self.assertTrue(fits_signed(high - low, 12))


class StageTest(unittest.TestCase):

    def test_constant_table(self):
        table = constant_table([-128, -3, 0, 5, 127, 9])
        for y in (0, 1, 7, 8, 1439, 1440, 2000):
            columns = [model.vertical(table, y, [True] * 4, c, 6) for c in range(model.KNOT_COLS)]
            for x in (0, 3, 8, 2559, 2560, 4000):
                self.assertEqual(model.horizontal(columns, x, 6), [-512, -12, 0, 20, 508, 36])

    def test_invalid_rows_read_zero(self):
        table = constant_table([100] * 5)
        for mask in range(16):
            valid = [bool(mask >> t & 1) for t in range(4)]
            for y in range(8):
                total = sum(w * 100 for w, ok in zip(model.WEIGHTS[y], valid) if ok)
                self.assertEqual(model.vertical(table, y, valid, 10), [(total + 32) >> 6] * 5)

    def test_rows_and_columns_clamp(self):
        self.assertEqual(model.window_rows(0), [0, 0, 1, 2])
        self.assertEqual(model.window_rows(1439), [178, 179, 180, 180])
        self.assertEqual(model.window_rows(1440), [179, 180, 180, 180])
        self.assertEqual(model.window_rows(5000), [180, 180, 180, 180])
        self.assertEqual(model.window_columns(7), [0, 0, 1, 2])
        self.assertEqual(model.window_columns(2559), [318, 319, 320, 320])
        self.assertEqual(model.window_columns(2560), [319, 320, 320, 320])

    def test_vertical_rounding_half_up(self):
        # At phase 2 rows 1 and 2 carry weights 232 and -24, so knots -1 and -11 give Sy = 32
        table = [[[0] * 5] * model.KNOT_COLS for r in range(model.KNOT_ROWS)]
        table[1] = [[-1] * 5] * model.KNOT_COLS
        table[2] = [[-11] * 5] * model.KNOT_COLS
        self.assertEqual(model.vertical(table, 2, [True] * 4, 0), [1] * 5)
        table[1] = [[1] * 5] * model.KNOT_COLS
        table[2] = [[11] * 5] * model.KNOT_COLS
        self.assertEqual(model.vertical(table, 2, [True] * 4, 0), [0] * 5)
        table[2] = [[12] * 5] * model.KNOT_COLS
        self.assertEqual(model.vertical(table, 2, [True] * 4, 0), [-1] * 5)

    def test_phase_zero_is_the_knot(self):
        table = [[[((r * 7 + c * 3) % 256) - 128] * 5 for c in range(model.KNOT_COLS)]
                 for r in range(model.KNOT_ROWS)]
        for r in (0, 5, 180):
            columns = [model.vertical(table, 8 * r, [True] * 4, c) for c in range(model.KNOT_COLS)]
            for c in (0, 9, 319):
                self.assertEqual(model.horizontal(columns, 8 * c)[0], 4 * table[r][c][0])


class GrayTest(unittest.TestCase):

    offsets = [-400, -100, 0, 300, 800]

    def off(self, v, levels=LEVELS, gaps=GAPS, offsets=None):
        return model.gray(v, offsets or self.offsets, levels, gaps)

    def test_below_first_level(self):
        for v in (0, 1, 63):
            self.assertEqual(model.bracket(v, LEVELS), (0, v - 64))
            self.assertEqual(self.off(v), -400)

    def test_at_levels(self):
        for k, level in enumerate(LEVELS):
            self.assertEqual(self.off(level), self.offsets[k])

    def test_above_last_level(self):
        for v in (960, 961, 1023):
            self.assertEqual(model.bracket(v, LEVELS), (3, v - 700))
            self.assertEqual(self.off(v), 800)

    def test_interpolation(self):
        # v = 182 is 118 of 236 into the first gap, t = (118 * 139) >> 5 = 512
        self.assertEqual(model.blend_factor(118, 139), 512)
        self.assertEqual(self.off(182), -250)
        # v = 299, t = (235 * 139) >> 5 = 1020, off = (-400 * 1024 + 300 * 1020 + 512) >> 10
        self.assertEqual(self.off(299), -101)

    def test_t_saturation(self):
        self.assertEqual(model.blend_factor(323, 126), 1024)
        self.assertEqual(model.blend_factor(1023, 65535), 1024)
        # The product must saturate before any truncation: (1023 * 2053) >> 5 = 65631
        self.assertEqual(model.blend_factor(1023, 2053), 1024)
        self.assertEqual(model.blend_factor(1, 32768), 1024)
        self.assertEqual(model.blend_factor(1, 32767), 1023)
        self.assertEqual(model.blend_factor(0, 65535), 0)
        self.assertEqual(model.blend_factor(-5, 65535), 0)

    def test_equal_levels(self):
        levels = [64, 300, 300, 700, 960]
        gaps = [139, 0, 82, 126]
        self.assertEqual(model.bracket(299, levels), (0, 235))
        self.assertEqual(model.bracket(300, levels), (2, 0))
        self.assertEqual(self.off(300, levels, gaps), 0)
        self.assertEqual(self.off(500, levels, gaps), 150)

        levels = [0, 0, 0, 0, 0]
        self.assertEqual(model.bracket(0, levels), (3, 0))
        self.assertEqual(self.off(0, levels, [0] * 4), 300)
        self.assertEqual(self.off(1023, levels, [0] * 4), 300)
        self.assertEqual(self.off(1023, levels, [65535] * 4), 800)

    def test_unordered_levels(self):
        levels = [500, 100, 600, 700, 960]
        self.assertEqual(model.bracket(300, levels), (0, -200))
        self.assertEqual(self.off(300, levels), -400)

    def test_rounding_of_negative_offsets(self):
        levels = [0, 1023, 1023, 1023, 1023]
        # Exactly -0.5 rounds up to 0, -0.6 rounds to -1
        self.assertEqual(model.gray(256, [0, -1, 0, 0, 0], levels, [64, 0, 0, 0]), 0)
        self.assertEqual(model.gray(100, [-1, -2, 0, 0, 0], levels, [32, 0, 0, 0]), -1)


class ApplyTest(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(model.apply(500, 7), 500)
        self.assertEqual(model.apply(500, 8), 501)
        self.assertEqual(model.apply(500, -8), 500)
        self.assertEqual(model.apply(500, -9), 499)
        self.assertEqual(model.apply(500, 801), 550)
        self.assertEqual(model.apply(500, -801), 450)

    def test_clip(self):
        self.assertEqual(model.apply(1020, 801), 1023)
        self.assertEqual(model.apply(1023, 8), 1023)
        self.assertEqual(model.apply(3, -801), 0)
        self.assertEqual(model.apply(0, -9), 0)
        self.assertEqual(model.apply(0, 801), 50)

    def test_pass_through(self):
        self.assertEqual(model.apply(1020, 801, active=False), 1020)
        self.assertEqual(model.apply(3, -801, de=False), 3)


class LineTest(unittest.TestCase):

    def test_inactive_passes_pixels(self):
        table = constant_table([127] * 5)
        pixels = [(x % 1024, 1023, 0) for x in range(64)]
        cfg = model.Config(LEVELS, GAPS, active=False)
        self.assertEqual(model.correct_line(table, 3, [True] * 4, cfg, pixels), pixels)

    def test_all_rows_invalid_passes_pixels(self):
        table = constant_table([127] * 5)
        pixels = [(x % 1024, 1023, 0) for x in range(64)]
        cfg = model.Config(LEVELS, GAPS)
        self.assertEqual(model.correct_line(table, 3, [False] * 4, cfg, pixels), pixels)

    def test_constant_planes(self):
        # Plane offsets 4K in 1/16 code, so the output moves by K / 4 rounded
        table = constant_table([-40, -8, 0, 8, 40])
        pixels = [(0, 64, 1023), (300, 512, 700), (960, 1000, 5)]
        cfg = model.Config(LEVELS, GAPS)
        result = model.correct_line(table, 100, [True] * 4, cfg, pixels)
        self.assertEqual(result, [(0, 54, 1023), (298, 512, 702), (970, 1010, 0)])

    def test_planes_outside_4_to_6_rejected(self):
        with self.assertRaises(ValueError):
            model.Config([0, 100, 200], [1, 2])
        with self.assertRaises(ValueError):
            model.Config([0] * 7, [1] * 6)
        with self.assertRaises(ValueError):
            model.Config([0] * 5, [1] * 5)

    def check_planes(self, planes):
        step = 1024 // planes
        levels = [step * k for k in range(planes)]
        gaps = [round(32768 / step)] * (planes - 1)
        knots = [10 * (k + 1) * (-1) ** k for k in range(planes)]
        table = constant_table(knots + [99] * (6 - planes))
        cfg = model.Config(levels, gaps)
        pixels = [(level, level, level) for level in levels] + [(1023, 1023, 1023)]
        result = model.correct_line(table, 8, [True] * 4, cfg, pixels)
        for k, level in enumerate(levels):
            expected = model.clamp(level + ((4 * knots[k] + 8) >> 4), 0, 1023)
            self.assertEqual(result[k], (expected,) * 3)
        expected = model.clamp(1023 + ((4 * knots[-1] + 8) >> 4), 0, 1023)
        self.assertEqual(result[-1], (expected,) * 3)

    def test_planes_4(self):
        self.check_planes(4)

    def test_planes_5(self):
        self.check_planes(5)

    def test_planes_6(self):
        self.check_planes(6)

    def test_planes_6_uses_spare_byte(self):
        table = constant_table([0, 0, 0, 0, 0, 40])
        cfg = model.Config([0, 200, 400, 600, 800, 1000], [164] * 5)
        self.assertEqual(model.correct_line(table, 0, [True] * 4, cfg, [(1000, 1010, 100)]),
                         [(1010, 1020, 100)])

    def test_random_line_matches_stages(self):
        generator = random.Random(7)
        table = [[[generator.randint(-128, 127) for p in range(5)] for c in range(model.KNOT_COLS)]
                 for r in range(model.KNOT_ROWS)]
        cfg = model.Config(LEVELS, GAPS)
        y = 1437
        valid = [True, False, True, True]
        pixels = [tuple(generator.randint(0, 1023) for s in range(3)) for x in range(2600)]
        result = model.correct_line(table, y, valid, cfg, pixels)
        for x in (0, 1, 7, 8, 1283, 2558, 2559, 2599):
            offsets = []
            for p in range(5):
                columns = model.window_columns(x)
                total = 0
                for tx in range(4):
                    vertical = model.vertical(table, y, valid, columns[tx])[p]
                    total += model.WEIGHTS[x & 7][tx] * vertical
                offsets.append((total + 2048) >> 12)
            expected = tuple(model.apply(v, model.gray(v, offsets, LEVELS, GAPS)) for v in pixels[x])
            self.assertEqual(result[x], expected)


class MissingRowTest(unittest.TestCase):

    def setUp(self):
        generator = random.Random(13)
        self.table = [[[generator.randint(-128, 127) for p in range(5)] for c in range(model.KNOT_COLS)]
                      for r in range(model.KNOT_ROWS)]
        self.pixels = [tuple(generator.randint(0, 1023) for s in range(3)) for x in range(96)]
        self.cfg = model.Config(LEVELS, GAPS)

    def line(self, y, valid, pass_missing_rows):
        return model.correct_line(self.table, y, valid, self.cfg, self.pixels, pass_missing_rows=pass_missing_rows)

    def masks(self, missing):
        return [[bool(mask >> t & 1) for t in range(4)] for mask in range(16)
                if bin(mask).count("1") == 4 - missing]

    # At phase 0 three of the four rows weigh zero, so the lines are taken at other phases.
    def check_missing(self, missing):
        for valid in self.masks(missing):
            for y in (3, 12, 101, 1437):
                self.assertEqual(self.line(y, valid, True), self.pixels, f"y {y} valid {valid}")
                self.assertNotEqual(self.line(y, valid, False), self.pixels, f"y {y} valid {valid}")

    def test_one_missing_row(self):
        self.check_missing(1)

    def test_two_missing_rows(self):
        self.check_missing(2)

    def test_three_missing_rows(self):
        self.check_missing(3)

    def test_four_missing_rows_same_under_both_rules(self):
        for y in (0, 5, 8, 100, 1439):
            old = self.line(y, [False] * 4, False)
            self.assertEqual(old, self.line(y, [False] * 4, True))
            self.assertEqual(old, self.pixels)

    def test_valid_line_same_under_both_rules(self):
        for y in (0, 5, 8, 100, 1439):
            corrected = self.line(y, [True] * 4, False)
            self.assertNotEqual(corrected, self.pixels)
            self.assertEqual(corrected, self.line(y, [True] * 4, True))

    def test_default_is_release_1_2_rule(self):
        valid = [True, False, True, True]
        self.assertEqual(model.correct_line(self.table, 12, valid, self.cfg, self.pixels),
                         self.line(12, valid, False))


class CrossCheckCaseTest(unittest.TestCase):

    def test_committed_file_is_current(self):
        text = make_vectors.expected_text(make_vectors.frame_output())
        with open(make_vectors.DEFAULT_OUTPUT) as handle:
            self.assertEqual(handle.read(), text)


if __name__ == "__main__":
    unittest.main()
