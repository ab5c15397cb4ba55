# -----------------------------------------------------------------------------
# test_sdm_model.py : reference model tests against hand-derived figures
# -----------------------------------------------------------------------------
import os
import unittest

import gen_vectors
import sdm_model as model
from sdm_model import Format, round_llr

# Hand-worked figures are at METRIC_W = 10; the vector files follow the
# width that the RTL package sets.
HAND_WIDTH = 10


def demap(symbol, fmt, width=HAND_WIDTH):
    return model.demap(symbol, fmt, width)


# Worked example alphabet, both polarizations. Subset s holds points 4s to
# 4s+3, one quadrant each; doubled coordinates 2a are in the comments.
WORKED_ALPHABET = [
    (2, 2), (6, 2), (2, 6), (6, 6),            # 2a (4,4) (12,4) (4,12) (12,12)
    (-2, 2), (-6, 2), (-2, 6), (-6, 6),        # (-4,4) (-12,4) (-4,12) (-12,12)
    (-2, -2), (-6, -2), (-2, -6), (-6, -6),    # (-4,-4) (-12,-4) (-4,-12) (-12,-12)
    (2, -2), (6, -2), (2, -6), (6, -6),        # (4,-4) (12,-4) (4,-12) (12,-12)
]

# Slots 0, 1, 2 and 5 valid. Slot 3 is invalid but would win if read
WORKED_PAIRS = [(1, 0, 2), (1, 1, 1), (1, 3, 0), (0, 0, 1),
                (0, 0, 0), (1, 2, 1), (0, 0, 0), (0, 0, 0)]

WORKED_SYMBOL = (5, 3, -9, 14)


def worked_format(shift=2, pairs=None):
    return Format(list(WORKED_ALPHABET), list(WORKED_ALPHABET), list(pairs or WORKED_PAIRS), shift)


def uniform_format(point_x, point_y, pairs, shift):
    return Format([point_x] * 16, [point_y] * 16, pairs, shift)


# -----------------------------------------------------------------------------
# Worked example
# -----------------------------------------------------------------------------

class WorkedExample(unittest.TestCase):
    """XI, XQ, YI, YQ = 5, 3, -9, 14; METRIC_W 10; LLR_SHIFT 2.

    X metrics, d = y - 2a, m = (dI^2 + dQ^2) >> 2:
      p0  d (1,-1)    2 -> 0      p8  d (9,7)     130 -> 32
      p1  d (-7,-1)  50 -> 12     p9  d (17,7)    338 -> 84
      p2  d (1,-9)   82 -> 20     p10 d (9,15)    306 -> 76
      p3  d (-7,-9) 130 -> 32     p11 d (17,15)   514 -> 128
      p4  d (9,-1)   82 -> 20     p12 d (1,7)      50 -> 12
      p5  d (17,-1) 290 -> 72     p13 d (-7,7)     98 -> 24
      p6  d (9,-9)  162 -> 40     p14 d (1,15)    226 -> 56
      p7  d (17,-9) 370 -> 92     p15 d (-7,15)   274 -> 68
    Y metrics:
      p0  d (-13,10) 269 -> 67    p8  d (-5,18)   349 -> 87
      p1  d (-21,10) 541 -> 135   p9  d (3,18)    333 -> 83
      p2  d (-13,2)  173 -> 43    p10 d (-5,26)   701 -> 175
      p3  d (-21,2)  445 -> 111   p11 d (3,26)    685 -> 171
      p4  d (-5,10)  125 -> 31    p12 d (-13,18)  493 -> 123
      p5  d (3,10)   109 -> 27    p13 d (-21,18)  765 -> 191
      p6  d (-5,2)    29 -> 7     p14 d (-13,26)  845 -> 211
      p7  d (3,2)     13 -> 3     p15 d (-21,26) 1117 -> 279
    Subsets: min; cond[j][v] as (j0v0, j0v1, j1v0, j1v1); argmin
      X0 [0,12,20,32]     0; (0,12,0,20);      0
      X1 [20,72,40,92]   20; (20,72,20,40);    0
      X2 [32,84,76,128]  32; (32,84,32,76);    0
      X3 [12,24,56,68]   12; (12,24,12,56);    0
      Y0 [67,135,43,111] 43; (43,111,67,43);   2
      Y1 [31,27,7,3]      3; (7,3,27,3);       3
      Y2 [87,83,175,171] 83; (87,83,83,171);   1
      Y3 [123,191,211,279] 123; (123,191,123,211); 0
    Slots, M; CX (j0v0, j0v1, j1v0, j1v1); CY likewise:
      c0 (X0,Y2)  83; (83,95,83,103);  (87,83,83,171)
      c1 (X1,Y1)  23; (23,75,23,43);   (27,23,47,23)
      c2 (X3,Y0)  55; (55,67,55,99);   (55,123,79,55)
      c3 (X0,Y1)   3, invalid
      c5 (X2,Y1)  35; (35,87,35,79);   (39,35,59,35)
    Trees over c in {0,1,2,5}, D0 / D1 / D1-D0:
      bit 0 iY0  min CY j0v0 = 27, j0v1 = 23   -4
      bit 1 iY1  47, 23                       -24
      bit 2 iX0  min CX j0v0 = 23, j0v1 = 67   44
      bit 3 iX1  23, 43                        20
      bit 4 c0   c{0,2} 55, c{1,5} 23         -32
      bit 5 c1   c{0,1,5} 23, c{2} 55          32
      bit 6 c2   c{0,1,2} 23, c{5} 35          12
    LLR = floor((D + 2) / 4): -2/4, -22/4, 46/4, 22/4, -30/4, 34/4, 14/4
      = -1, -6, 11, 5, -8, 8, 3
    Decision: least M is c1 (23), iX* = 0 (X1), iY* = 3 (Y1); label
      {001, 00, 11} = 19.
    llr_out, LLR 6 to 0 as 6-bit fields:
      000011 001000 111000 000101 001011 111010 111111 = 0x0323814BEBF
    """

    def setUp(self):
        self.result = demap(WORKED_SYMBOL, worked_format())

    def test_point_metrics(self):
        self.assertEqual(self.result.metrics_x,
                         [0, 12, 20, 32, 20, 72, 40, 92, 32, 84, 76, 128, 12, 24, 56, 68])
        self.assertEqual(self.result.metrics_y,
                         [67, 135, 43, 111, 31, 27, 7, 3, 87, 83, 175, 171, 123, 191, 211, 279])

    def test_subset_minima(self):
        expected_x = [(0, [[0, 12], [0, 20]], 0), (20, [[20, 72], [20, 40]], 0),
                      (32, [[32, 84], [32, 76]], 0), (12, [[12, 24], [12, 56]], 0)]
        expected_y = [(43, [[43, 111], [67, 43]], 2), (3, [[7, 3], [27, 3]], 3),
                      (83, [[87, 83], [83, 171]], 1), (123, [[123, 191], [123, 211]], 0)]
        for subset, (minimum, conditional, argmin) in zip(self.result.subsets_x, expected_x):
            self.assertEqual((subset.minimum, subset.conditional, subset.argmin),
                             (minimum, conditional, argmin))
        for subset, (minimum, conditional, argmin) in zip(self.result.subsets_y, expected_y):
            self.assertEqual((subset.minimum, subset.conditional, subset.argmin),
                             (minimum, conditional, argmin))

    def test_slot_sums(self):
        expected = {
            0: (83, [[83, 95], [83, 103]], [[87, 83], [83, 171]]),
            1: (23, [[23, 75], [23, 43]], [[27, 23], [47, 23]]),
            2: (55, [[55, 67], [55, 99]], [[55, 123], [79, 55]]),
            5: (35, [[35, 87], [35, 79]], [[39, 35], [59, 35]]),
        }
        for slot, (joint, sums_x, sums_y) in expected.items():
            self.assertEqual(self.result.joint[slot], joint)
            self.assertEqual(self.result.sums_x[slot], sums_x)
            self.assertEqual(self.result.sums_y[slot], sums_y)
        self.assertEqual(self.result.joint[3], 3)

    def test_trees(self):
        self.assertEqual(self.result.minimum_0, [27, 47, 23, 23, 55, 23, 23])
        self.assertEqual(self.result.minimum_1, [23, 23, 67, 43, 23, 55, 35])
        self.assertEqual(self.result.differences, [-4, -24, 44, 20, -32, 32, 12])

    def test_outputs(self):
        self.assertEqual(self.result.llrs, [-1, -6, 11, 5, -8, 8, 3])
        self.assertEqual(self.result.best_slot, 1)
        self.assertEqual(self.result.label, 19)
        self.assertEqual(self.result.dec_out, 0b0010011)
        self.assertEqual(self.result.llr_out, 0x0323814BEBF)

    def test_packed_symbol_gives_same_result(self):
        # 5 | 3 << 6 | (64 - 9) << 12 | 14 << 18 = 0x3B70C5
        result = demap(0x3B70C5, worked_format())
        self.assertEqual(result.label, 19)
        self.assertEqual(result.llr_out, 0x0323814BEBF)

    def test_llr_shift_0(self):
        # sat6(D): -4, -24, 44 -> 31, 20, -32, 32 -> 31, 12
        result = demap(WORKED_SYMBOL, worked_format(shift=0))
        self.assertEqual(result.llrs, [-4, -24, 31, 20, -32, 31, 12])
        self.assertEqual(result.label, 19)

    def test_llr_shift_7(self):
        # floor((D + 64) / 128) for D in -32..44 is 0 throughout
        result = demap(WORKED_SYMBOL, worked_format(shift=7))
        self.assertEqual(result.llrs, [0] * 7)
        self.assertEqual(result.llr_out, 0)
        self.assertEqual(result.label, 19)


# -----------------------------------------------------------------------------
# Words, symbols and packing
# -----------------------------------------------------------------------------

class Packing(unittest.TestCase):

    def test_format_words(self):
        words = model.format_to_words(worked_format())
        self.assertEqual(len(words), 41)

        # ALPHA_X[0] (2,2): 2 << 5 | 2; ALPHA_X[4] (-2,2): 2 << 5 | 30
        self.assertEqual(words[0], 0x042)
        self.assertEqual(words[4], 0x05E)

        # ALPHA_Y[11] (-6,-6): 26 << 5 | 26 = 0x35A
        self.assertEqual(words[16 + 11], 0x35A)

        # PAIR[0] {1, 00, 10}, PAIR[3] {0, 00, 01}, PAIR[5] {1, 10, 01}
        self.assertEqual(words[32], 0x012)
        self.assertEqual(words[35], 0x001)
        self.assertEqual(words[37], 0x019)
        self.assertEqual(words[40], 2)

    def test_unused_bits_ignored(self):
        words = [0] * 41
        words[0] = 0x3E1      # I = 00001, Q = 11111
        words[32] = 0x3F5     # valid 1, sX 01, sY 01, bits 9:5 unused
        words[40] = 0x3FE     # LLR_SHIFT 110
        fmt = model.words_to_format(words)
        self.assertEqual(fmt.alpha_x[0], (1, -1))
        self.assertEqual(fmt.pair[0], (1, 1, 1))
        self.assertEqual(fmt.llr_shift, 6)

    def test_broadcast_write(self):
        words = [0] * 41
        model.write_format_word(words, 40, 0x7FF)
        model.write_format_word(words, 41, 0x155)
        model.write_format_word(words, 63, 0x155)
        self.assertEqual(words[40], 0x3FF)
        self.assertEqual(len(words), 41)
        self.assertEqual(sum(words[:40]), 0)

    def test_symbol_extremes(self):
        # XI -32 = 0x20, XQ 31 << 6, YI -32 << 12, YQ 31 << 18
        self.assertEqual(model.pack_symbol(-32, 31, -32, 31), 0x7E07E0)
        self.assertEqual(model.unpack_symbol(0x7E07E0), (-32, 31, -32, 31))
        self.assertEqual(model.unpack_symbol(0xFFFFFF), (-1, -1, -1, -1))

    def test_range_checks(self):
        with self.assertRaises(ValueError):
            model.pack_symbol(32, 0, 0, 0)
        with self.assertRaises(ValueError):
            demap((0, -33, 0, 0), worked_format())
        with self.assertRaises(ValueError):
            demap(WORKED_SYMBOL, Format([(16, 0)] * 16, [(0, 0)] * 16, WORKED_PAIRS, 0))
        with self.assertRaises(ValueError):
            demap(WORKED_SYMBOL, worked_format(), width=8)
        with self.assertRaises(ValueError):
            demap(WORKED_SYMBOL, worked_format(), width=13)

    def test_llr_field_order(self):
        # LLR k at [6k+5:6k]: 1 at LLR 0, -32 at LLR 6
        self.assertEqual(model.pack_llrs([1, 0, 0, 0, 0, 0, -32]), (32 << 36) | 1)
        self.assertEqual(model.unpack_llrs((32 << 36) | 1), [1, 0, 0, 0, 0, 0, -32])


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

class Rounding(unittest.TestCase):

    def test_shift_0(self):
        cases = [(31, 31), (32, 31), (-32, -32), (-33, -32), (0, 0), (1023, 31), (-1023, -32)]
        for difference, expected in cases:
            self.assertEqual(round_llr(difference, 0), expected, difference)

    def test_shift_1_half_up(self):
        # (D + 1) >> 1: -1 -> 0, -3 -> -1, 1 -> 1, -63 -> -31 (-31.5 up),
        # -64 -> -32, -66 -> -33 clamps to -32, 62 -> 31, 63 -> 32 clamps to 31
        cases = [(-1, 0), (-3, -1), (1, 1), (-63, -31), (-64, -32), (-66, -32), (62, 31), (63, 31)]
        for difference, expected in cases:
            self.assertEqual(round_llr(difference, 1), expected, difference)

    def test_shift_7(self):
        # (D + 64) >> 7: 63 -> 0, 64 -> 1, -64 -> 0, -65 -> -1,
        # 1023 -> 1087/128 = 8.49 -> 8, -1023 -> -959/128 = -7.49 -> -8
        cases = [(63, 0), (64, 1), (-64, 0), (-65, -1), (1023, 8), (-1023, -8)]
        for difference, expected in cases:
            self.assertEqual(round_llr(difference, 7), expected, difference)

    def test_shift_range(self):
        with self.assertRaises(ValueError):
            round_llr(0, 8)


# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------

class Ties(unittest.TestCase):

    def test_all_points_equal(self):
        # Every point (0,0). X (1,2): 5 >> 2 = 1; Y (3,4): 25 >> 2 = 6.
        # Every M is 7 and every tree sees 7 on both sides.
        pairs = [(1, c % 4, (c * 3) % 4) for c in range(8)]
        result = demap((1, 2, 3, 4), uniform_format((0, 0), (0, 0), pairs, 3))
        self.assertEqual(result.joint, [7] * 8)
        self.assertEqual(result.label, 0)
        self.assertEqual(result.llrs, [0] * 7)

    def test_subset_argmin_lowest_index(self):
        # X subset 0 [(5,5), (0,0), (0,0), (5,5)], symbol X (0,0):
        # d (-10,-10) 200 -> 50, 0, 0, 50: argmin 1 (tie with 2).
        # Y subset 0 [(5,5), (5,5), (0,0), (0,0)]: 50, 50, 0, 0: argmin 2.
        # Only slot 0 valid: label {000, 01, 10} = 6.
        alpha_x = [(5, 5), (0, 0), (0, 0), (5, 5)] + [(15, 15)] * 12
        alpha_y = [(5, 5), (5, 5), (0, 0), (0, 0)] + [(15, 15)] * 12
        pairs = [(1, 0, 0)] + [(0, 0, 0)] * 7
        result = demap((0, 0, 0, 0), Format(alpha_x, alpha_y, pairs, 0))
        self.assertEqual(result.metrics_x[:4], [50, 0, 0, 50])
        self.assertEqual(result.subsets_x[0].argmin, 1)
        self.assertEqual(result.subsets_y[0].argmin, 2)
        self.assertEqual(result.label, 6)

    def test_slot_tie_lowest_class(self):
        # Worked alphabet and symbol. M: c0 (X2,Y2) 32+83 = 115,
        # c1 (X2,Y3) 32+123 = 155, c2 (X3,Y3) 12+123 = 135, c3 (X1,Y1) 23,
        # c4 invalid, c5 (X2,Y2) 115, c6 (X1,Y1) 23, c7 (X0,Y3) 0+123 = 123.
        # c3 and c6 tie at 23: c* = 3, iX* 0, iY* 3, label 48 + 3 = 51.
        # Class trees: bit 4 c{0,2,6} 23 vs c{1,3,5,7} 23 -> 0;
        # bit 5 c{0,1,5} 115 vs c{2,3,6,7} 23 -> -92, (-90) >> 2 = -23;
        # bit 6 c{0,1,2,3} 23 vs c{5,6,7} 23 -> 0.
        pairs = [(1, 2, 2), (1, 2, 3), (1, 3, 3), (1, 1, 1),
                 (0, 0, 0), (1, 2, 2), (1, 1, 1), (1, 0, 3)]
        result = demap(WORKED_SYMBOL, worked_format(pairs=pairs))
        self.assertEqual([result.joint[c] for c in (0, 1, 2, 3, 5, 6, 7)],
                         [115, 155, 135, 23, 115, 23, 123])
        self.assertEqual(result.best_slot, 3)
        self.assertEqual(result.label, 51)
        self.assertEqual(result.llrs[4:], [0, -23, 0])


# -----------------------------------------------------------------------------
# Saturation
# -----------------------------------------------------------------------------

class Saturation(unittest.TestCase):

    def test_point_metric(self):
        # (-32,-32) against (15,15): d -62, 3844 * 2 = 7688 >> 2 = 1922
        self.assertEqual(model.point_metric((-32, -32), (15, 15), 9), 511)
        self.assertEqual(model.point_metric((-32, -32), (15, 15), 10), 1023)
        self.assertEqual(model.point_metric((-32, -32), (15, 15), 11), 1922)
        self.assertEqual(model.point_metric((-32, -32), (15, 15), 12), 1922)

    def test_extreme_coordinates(self):
        # d = y - 2a per coordinate: (-32, -16) 0, (-32, 15) -62,
        # (31, -16) 63, (31, 15) 1
        self.assertEqual(model.point_metric((-32, -32), (-16, -16), 12), 0)
        self.assertEqual(model.point_metric((31, 31), (15, 15), 12), 0)     # 2 >> 2
        self.assertEqual(model.point_metric((31, 31), (-16, -16), 12), 1984)  # 7938 >> 2
        self.assertEqual(model.point_metric((31, -32), (-16, 15), 12), 1953)  # 3969 + 3844
        self.assertEqual(model.point_metric((31, 31), (-16, -16), 10), 1023)

    def test_combiner_sum(self):
        # Every point (-5,0), symbol (30,30) on both: d (40,30),
        # 1600 + 900 = 2500 >> 2 = 625. M = 1250 saturates at W 10.
        pairs = [(1, 0, 0)] + [(0, 0, 0)] * 7
        fmt = uniform_format((-5, 0), (-5, 0), pairs, 0)
        result = demap((30, 30, 30, 30), fmt, width=10)
        self.assertEqual(result.metrics_x[0], 625)
        self.assertEqual(result.joint[0], 1023)
        self.assertEqual(result.sums_x[0], [[1023, 1023], [1023, 1023]])
        self.assertEqual(result.sums_y[0], [[1023, 1023], [1023, 1023]])

    def test_saturated_best_slot(self):
        # X subset 0 [(15,15), (0,0), (15,15), (15,15)], symbol (-32,-32):
        # 1922 -> 1023, 2048 >> 2 = 512, 1023, 1023: min 512, argmin 1.
        # Y subset 0 [(15,15), (15,15), (0,0), (15,15)]: argmin 2, min 512.
        # Slots 2 and 6 valid, both (0,0): M = 1024 -> 1023 saturated.
        # c* = 2 and iX* = iY* = 0: label 32, not 32 + 4 + 2.
        # Every sum saturates, so every D1 - D0 is 0.
        alpha_x = [(15, 15), (0, 0), (15, 15), (15, 15)] + [(15, 15)] * 12
        alpha_y = [(15, 15), (15, 15), (0, 0), (15, 15)] + [(15, 15)] * 12
        pairs = [(0, 0, 0)] * 8
        pairs[2] = (1, 0, 0)
        pairs[6] = (1, 0, 0)
        result = demap((-32, -32, -32, -32), Format(alpha_x, alpha_y, pairs, 0))
        self.assertEqual(result.metrics_x[:4], [1023, 512, 1023, 1023])
        self.assertEqual(result.subsets_x[0].argmin, 1)
        self.assertEqual(result.subsets_y[0].argmin, 2)
        self.assertEqual(result.joint[2], 1023)
        self.assertEqual(result.best_slot, 2)
        self.assertEqual(result.label, 32)
        self.assertEqual(result.llrs, [0] * 7)

    def test_label_metric_agrees_on_saturated_slot(self):
        # Label 32 and label 38 both carry the saturated metric 1023
        alpha_x = [(15, 15), (0, 0), (15, 15), (15, 15)] + [(15, 15)] * 12
        alpha_y = [(15, 15), (15, 15), (0, 0), (15, 15)] + [(15, 15)] * 12
        pairs = [(0, 0, 0)] * 8
        pairs[2] = (1, 0, 0)
        fmt = Format(alpha_x, alpha_y, pairs, 0)
        self.assertEqual(model.label_metric((-32, -32, -32, -32), fmt, 32, HAND_WIDTH), 1023)
        self.assertEqual(model.label_metric((-32, -32, -32, -32), fmt, 38, HAND_WIDTH), 1023)


# -----------------------------------------------------------------------------
# Empty sets and no valid slot
# -----------------------------------------------------------------------------

class EmptySets(unittest.TestCase):

    def test_class_bit_with_no_slot_at_one(self):
        # Worked example with slots 0 and 1 valid. Bit 4: c0 83 vs c1 23,
        # D -60, (-58) >> 2 = -15. Bits 5 and 6: 23 vs empty 1023, D 1000,
        # 1002 >> 2 = 250 -> 31. Decision still c1, label 19.
        pairs = [(1, 0, 2), (1, 1, 1)] + [(0, 0, 0)] * 6
        result = demap(WORKED_SYMBOL, worked_format(pairs=pairs))
        self.assertEqual(result.minimum_1[5], 1023)
        self.assertEqual(result.minimum_1[6], 1023)
        self.assertEqual(result.llrs[4:], [-15, 31, 31])
        self.assertEqual(result.label, 19)

    def test_class_bit_with_no_slot_at_zero(self):
        # Only slot 7 valid, (X1,Y1): M 23. Class bits: D0 empty 1023, D1 23,
        # D -1000. LLR_SHIFT 2: -998 >> 2 -> -32. LLR_SHIFT 7: -936 >> 7 = -8.
        # Label {111, 00, 11} = 115.
        pairs = [(0, 0, 0)] * 7 + [(1, 1, 1)]
        result = demap(WORKED_SYMBOL, worked_format(shift=2, pairs=pairs))
        self.assertEqual(result.llrs[4:], [-32, -32, -32])
        self.assertEqual(result.label, 115)
        result = demap(WORKED_SYMBOL, worked_format(shift=7, pairs=pairs))
        self.assertEqual(result.llrs[4:], [-8, -8, -8])

    def test_no_valid_slot(self):
        # Subsets set on every entry, none valid: label 0, LLRs 0
        pairs = [(0, c % 4, 3 - c % 4) for c in range(8)]
        for shift in (0, 2, 7):
            result = demap(WORKED_SYMBOL, worked_format(shift=shift, pairs=pairs))
            self.assertEqual(result.label, 0)
            self.assertEqual(result.llrs, [0] * 7)
            self.assertEqual(result.llr_out, 0)
            self.assertIsNone(result.best_slot)

    def test_reset_format(self):
        # All format registers zero: no valid slot
        result = demap((31, -32, 31, -32), Format(), width=9)
        self.assertEqual((result.label, result.llr_out), (0, 0))


# -----------------------------------------------------------------------------
# Extremes and widths
# -----------------------------------------------------------------------------

EXTREME_SUBSET = [(-16, -16), (15, -16), (-16, 15), (15, 15)]


class Extremes(unittest.TestCase):
    """Every subset [(-16,-16), (15,-16), (-16,15), (15,15)], all 8 slots valid.

    X (31,-32): d (63,0) 3969 -> 992; (1,0) -> 0; (63,-62) 7813 -> 1953;
    (1,-62) 3845 -> 961. Y (-32,31): (0,63) 992; (-62,63) 1953; (0,1) 0;
    (-62,1) 961. W 10 clamps 1953 to 1023; W 9 clamps 992, 1953, 961 to 511.
    M = 0 everywhere: c* 0, iX* 1, iY* 2, label 6; class D all 0.
    """

    def setUp(self):
        pairs = [(1, c % 4, (c + 1) % 4) for c in range(8)]
        self.symbol = (31, -32, -32, 31)
        self.fmt = Format(EXTREME_SUBSET * 4, EXTREME_SUBSET * 4, pairs, 7)

    def test_width_10(self):
        # X [992, 0, 1023, 961]: cond j0 (992, 0), j1 (0, 961)
        # Y [992, 1023, 0, 961]: cond j0 (0, 961), j1 (992, 0)
        # D: bit0 961, bit1 -992, bit2 -992, bit3 961
        # (961 + 64) >> 7 = 8; (-992 + 64) >> 7 = -928/128 -> -8
        result = demap(self.symbol, self.fmt, width=10)
        self.assertEqual(result.metrics_x[:4], [992, 0, 1023, 961])
        self.assertEqual(result.metrics_y[:4], [992, 1023, 0, 961])
        self.assertEqual(result.differences, [961, -992, -992, 961, 0, 0, 0])
        self.assertEqual(result.llrs, [8, -8, -8, 8, 0, 0, 0])
        self.assertEqual(result.label, 6)

    def test_width_9(self):
        # X [511, 0, 511, 511], Y [511, 511, 0, 511]: D 511 / -511;
        # (511 + 64) >> 7 = 4, (-511 + 64) >> 7 = -447/128 -> -4
        result = demap(self.symbol, self.fmt, width=9)
        self.assertEqual(result.metrics_x[:4], [511, 0, 511, 511])
        self.assertEqual(result.differences, [511, -511, -511, 511, 0, 0, 0])
        self.assertEqual(result.llrs, [4, -4, -4, 4, 0, 0, 0])
        self.assertEqual(result.label, 6)

    def test_width_12(self):
        # Nothing clamps: X [992, 0, 1953, 961]; the minima are unchanged
        result = demap(self.symbol, self.fmt, width=12)
        self.assertEqual(result.metrics_x[:4], [992, 0, 1953, 961])
        self.assertEqual(result.metrics_y[:4], [992, 1953, 0, 961])
        self.assertEqual(result.llrs, [8, -8, -8, 8, 0, 0, 0])
        self.assertEqual(result.label, 6)

    def test_shift_0_saturates(self):
        # sat6 of 961 and -992
        self.fmt.llr_shift = 0
        result = demap(self.symbol, self.fmt)
        self.assertEqual(result.llrs, [31, -32, -32, 31, 0, 0, 0])


class Widths(unittest.TestCase):

    def test_combiner_limit_by_width(self):
        # Point metric 625 on both (see Saturation): M 1250 clamps at
        # W 10 (1023), not at 11 or 12; at W 9 each metric clamps to 511
        # and M to 511.
        pairs = [(1, 0, 0)] + [(0, 0, 0)] * 7
        fmt = uniform_format((-5, 0), (-5, 0), pairs, 0)
        expected = {9: 511, 10: 1023, 11: 1250, 12: 1250}
        for width, joint in expected.items():
            self.assertEqual(demap((30, 30, 30, 30), fmt, width).joint[0], joint, width)

    def test_largest_sum(self):
        # 1984 + 1984 = 3968: under 4095 at W 12, 2047 at W 11
        pairs = [(1, 0, 0)] + [(0, 0, 0)] * 7
        fmt = uniform_format((-16, -16), (-16, -16), pairs, 0)
        self.assertEqual(demap((31, 31, 31, 31), fmt, 12).joint[0], 3968)
        self.assertEqual(demap((31, 31, 31, 31), fmt, 11).joint[0], 2047)

    def test_empty_set_value_by_width(self):
        # Worked example, slot 0 only (M 83). Class bits: D1 empty.
        # LLR_SHIFT 7: W 9 (511 - 83 + 64) >> 7 = 492 >> 7 = 3;
        # W 10 1004 >> 7 = 7; W 12 (4095 - 83 + 64) = 4076 >> 7 = 31.
        # Label {000, 00, 01}: X0 argmin 0, Y2 argmin 1 -> 1.
        pairs = [(1, 0, 2)] + [(0, 0, 0)] * 7
        fmt = worked_format(shift=7, pairs=pairs)
        for width, llr in ((9, 3), (10, 7), (12, 31)):
            result = demap(WORKED_SYMBOL, fmt, width)
            self.assertEqual(result.llrs[4:], [llr] * 3, width)
            self.assertEqual(result.label, 1)


# -----------------------------------------------------------------------------
# Tile at its ports
# -----------------------------------------------------------------------------

class TileBench:
    """Drives TileCycleModel; outputs[k] holds the ports in cycle k."""

    def __init__(self):
        self.tile = model.TileCycleModel(HAND_WIDTH)
        self.outputs = [None]
        self.cycle = 0
        self.reset(4)

    def step(self, **ports):
        self.outputs.append(self.tile.step(**ports))
        self.cycle += 1

    def reset(self, cycles):
        for _ in range(cycles):
            self.step(rst_n=0)

    def load(self, fmt):
        for address, word in enumerate(model.format_to_words(fmt)):
            self.step(cfg_we=1, cfg_addr=address, cfg_wdata=word)

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def symbol(self, symbol, **ports):
        start = self.cycle
        self.step(sym_in=model.pack_symbol(*symbol), sym_vld=1, **ports)
        return start


class TileCycles(unittest.TestCase):

    def setUp(self):
        self.bench = TileBench()
        self.bench.load(worked_format())
        self.bench.step(cfg_apply=1)
        self.bench.idle(8)

    def test_latency_and_hold(self):
        start = self.bench.symbol(WORKED_SYMBOL)
        self.bench.idle(12)
        outputs = self.bench.outputs
        for cycle in range(start + 1, start + 8):
            self.assertEqual(outputs[cycle].dec_vld, 0, cycle)
        self.assertEqual(outputs[start + 8].dec_vld, 1)
        self.assertEqual(outputs[start + 8].llr_vld, 1)
        self.assertEqual(outputs[start + 8].dec_out, 19)
        self.assertEqual(outputs[start + 8].llr_out, 0x0323814BEBF)
        self.assertEqual(outputs[start + 9].dec_vld, 0)
        self.assertEqual(outputs[start + 12].dec_out, 19)
        self.assertEqual(outputs[start + 12].llr_out, 0x0323814BEBF)

    def test_outputs_unknown_before_first_symbol(self):
        self.assertIsNone(self.bench.outputs[-1].dec_out)
        self.assertIsNone(self.bench.outputs[-1].llr_out)

    def switch(self, new_format):
        """Symbols in cycles n-1, n, n+1 with cfg_apply in cycle n."""
        self.bench.load(new_format)
        self.bench.idle(2)
        first = self.bench.symbol(WORKED_SYMBOL)
        self.bench.symbol(WORKED_SYMBOL, cfg_apply=1)
        self.bench.symbol(WORKED_SYMBOL)
        self.bench.idle(10)
        return [self.bench.outputs[first + 8 + k] for k in range(3)]

    def test_shift_switch_at_token(self):
        # T7 copy: the symbol with the token keeps LLR_SHIFT 2, the next
        # one gets 0 (worked example LLRs at each shift)
        outputs = self.switch(worked_format(shift=0))
        self.assertEqual(outputs[0].llr_out, 0x0323814BEBF)
        self.assertEqual(outputs[1].llr_out, 0x0323814BEBF)
        self.assertEqual(model.unpack_llrs(outputs[2].llr_out), [-4, -24, 31, 20, -32, 31, 12])

    def test_pair_switch_at_token(self):
        # T4 copy: slot 1 dropped. M over {0, 2, 5} = 83, 55, 35: c* 5,
        # iX* X2 argmin 0, iY* Y1 argmin 3: label 80 + 3 = 83
        pairs = list(WORKED_PAIRS)
        pairs[1] = (0, 1, 1)
        outputs = self.switch(worked_format(pairs=pairs))
        self.assertEqual([output.dec_out for output in outputs], [19, 19, 83])

    def test_alphabet_switch_at_token(self):
        # T1 copy: ALPHA_X[5] to (3,2), 2a (6,4), d (-1,-1) -> 0. X1 becomes
        # [20, 0, 40, 92], argmin 1, M[1] = 3: label {001, 01, 11} = 23
        fmt = worked_format()
        fmt.alpha_x[5] = (3, 2)
        outputs = self.switch(fmt)
        self.assertEqual([output.dec_out for output in outputs], [19, 19, 23])

    def test_apply_without_symbols(self):
        # Format loaded and applied with sym_vld low throughout, then a
        # stream: the new format holds, and the valids fall after it
        pairs = list(WORKED_PAIRS)
        pairs[1] = (0, 1, 1)
        self.bench.load(worked_format(pairs=pairs))
        self.bench.step(cfg_apply=1)
        self.bench.idle(8)
        start = self.bench.symbol(WORKED_SYMBOL)
        self.bench.symbol(WORKED_SYMBOL)
        self.bench.idle(12)
        outputs = self.bench.outputs
        self.assertEqual([outputs[start + 8].dec_out, outputs[start + 9].dec_out], [83, 83])
        self.assertEqual([outputs[start + 10].dec_vld, outputs[-1].dec_vld], [0, 0])

    def test_reset_clears_format(self):
        # After reset no slot is valid: label 0 and LLRs 0
        self.bench.reset(3)
        self.bench.idle(1)
        start = self.bench.symbol(WORKED_SYMBOL)
        self.bench.idle(9)
        output = self.bench.outputs[start + 8]
        self.assertEqual((output.dec_vld, output.dec_out, output.llr_out), (1, 0, 0))

    def test_first_symbol_after_reset(self):
        # rst_n is registered: a symbol in the first cycle with rst_n high
        # is dropped, the one in the next cycle is accepted
        self.bench.reset(3)
        dropped = self.bench.symbol(WORKED_SYMBOL)
        accepted = self.bench.symbol(WORKED_SYMBOL)
        self.bench.idle(10)
        outputs = self.bench.outputs
        self.assertEqual(outputs[dropped + 8].dec_vld, 0)
        self.assertEqual(outputs[accepted + 8].dec_vld, 1)

    def test_reset_stops_valids(self):
        start = self.bench.symbol(WORKED_SYMBOL)
        self.bench.reset(2)
        self.bench.idle(10)
        outputs = self.bench.outputs
        self.assertEqual([outputs[cycle].dec_vld for cycle in range(start, start + 12)], [0] * 12)


# -----------------------------------------------------------------------------
# LLR buffer order and frames
# -----------------------------------------------------------------------------

def tagged_frame():
    """LLR n of word t is (t + n) mod 64 - 32."""
    return [[(t + n) % 64 - 32 for n in range(56)] for t in range(64)]


class BufferOrder(unittest.TestCase):

    def test_slices_on_llr_boundaries(self):
        # 10, 10, 9, 9, 9, 9 LLRs; LLRs 9, 18, 37 and 46 whole in one SRAM
        sizes = [end - first for first, end in model.SRAM_SLICES]
        self.assertEqual(sizes, [10, 10, 9, 9, 9, 9])
        self.assertEqual([model.sram_of_llr(n) for n in (9, 10, 18, 19, 20, 37, 46, 47, 55)],
                         [0, 1, 1, 1, 2, 3, 4, 5, 5])

    def test_source_words(self):
        # (r + 11k) mod 64
        order = model.frame_read_order(tagged_frame())
        self.assertEqual(order[0].source_words, (0, 11, 22, 33, 44, 55))
        self.assertEqual(order[9].source_words, (9, 20, 31, 42, 53, 0))
        self.assertEqual(order[63].source_words, (63, 10, 21, 32, 43, 54))
        self.assertEqual([cycle.llr_sof for cycle in order[:3]], [1, 0, 0])
        self.assertEqual(len(order), 64)

    def test_contents(self):
        # r = 9: LLR 0 from word 9 (9 - 32 = -23), LLR 19 from word 20
        # (39 - 32 = 7), LLR 47 from word 0 (47 - 32 = 15)
        order = model.frame_read_order(tagged_frame())
        self.assertEqual(order[9].llrs[0], -23)
        self.assertEqual(order[9].llrs[19], 7)
        self.assertEqual(order[9].llrs[47], 15)

        # r = 0: LLR 0 from word 0 is -32, field [5:0] = 0x20;
        # LLR 55 from word 55: (110 mod 64) - 32 = 14, field [335:330]
        self.assertEqual(order[0].llr_out & 0x3F, 0x20)
        self.assertEqual(order[0].llr_out >> 330, 14)

    def test_lane_order(self):
        lanes = [[lane * 7 + k - 28 for k in range(7)] for lane in range(8)]
        word = model.lane_llrs_to_word(lanes)
        self.assertEqual(word[0], -28)
        self.assertEqual(word[13], -15)    # lane 1, LLR 6
        self.assertEqual(word[55], 27)     # lane 7, LLR 6


def valid_cycles(count, first_sof=False, base=0):
    return [(1, int(first_sof and k == 0), base + k) for k in range(count)]


class Frames(unittest.TestCase):

    def test_stream_joined_mid_frame(self):
        # 44 valid cycles without sym_sof (the equalizer's frame from its
        # valid cycle 20), then a sym_sof and 64 valid cycles: one frame,
        # no error
        cycles = valid_cycles(44, base=1000) + valid_cycles(64, first_sof=True)
        log = model.collect_frames(cycles)
        self.assertEqual(log.errors, [])
        self.assertEqual(len(log.frames), 1)
        self.assertEqual(log.frames[0], list(range(64)))
        self.assertEqual(log.completed_at, [44 + 63])

    def test_sof_inside_frame(self):
        # A frame restarts at its valid cycle 10: error at input cycle 10
        cycles = valid_cycles(10, first_sof=True, base=500) + valid_cycles(64, first_sof=True)
        log = model.collect_frames(cycles)
        self.assertEqual(log.errors, [10])
        self.assertEqual(log.frames, [list(range(64))])

    def test_sof_on_last_cycle_of_frame(self):
        # sym_sof on valid cycle 63 of a frame: partial frame of 63 words
        # discarded, new frame from that cycle, error
        cycles = valid_cycles(63, first_sof=True, base=500) + valid_cycles(64, first_sof=True)
        log = model.collect_frames(cycles)
        self.assertEqual(log.errors, [63])
        self.assertEqual(log.frames, [list(range(64))])

    def test_back_to_back_frames(self):
        cycles = valid_cycles(64, first_sof=True) + valid_cycles(64, first_sof=True, base=64)
        log = model.collect_frames(cycles)
        self.assertEqual(log.errors, [])
        self.assertEqual(log.frames, [list(range(64)), list(range(64, 128))])

    def test_invalid_cycles(self):
        # sym_sof with sym_vld low is ignored; idle cycles inside a frame
        # do not count
        cycles = [(0, 1, 900)] + valid_cycles(30, first_sof=True)
        cycles += [(0, 1, 901), (0, 0, 902)] + valid_cycles(34, base=30)
        log = model.collect_frames(cycles)
        self.assertEqual(log.errors, [])
        self.assertEqual(log.frames, [list(range(64))])
        self.assertEqual(log.completed_at, [1 + 30 + 2 + 33])


# -----------------------------------------------------------------------------
# Committed vector files
# -----------------------------------------------------------------------------

class VectorFiles(unittest.TestCase):
    """The committed files equal the generator's output and keep the format."""

    def test_files_current(self):
        for case in gen_vectors.CASES:
            path = os.path.join(gen_vectors.DEFAULT_OUTPUT, f"tile_vec_{case}.mem")
            with open(path, encoding="ascii") as handle:
                text = handle.read()
            self.assertEqual(text, gen_vectors.case_text(case), path)

            lines = text.splitlines()
            self.assertTrue(lines[0].startswith("// "))
            self.assertIn("gen_vectors.py", lines[0])
            self.assertEqual(len(lines), 1 + 41 + 1024)
            self.assertTrue(all(len(line) == 3 for line in lines[1:42]))
            self.assertTrue(all(len(line) == 19 and int(line, 16) >> 73 == 0 for line in lines[42:]))

    def test_case_d_all_zero(self):
        lines = gen_vectors.case_lines("d")
        self.assertTrue(all(int(line, 16) & ((1 << 49) - 1) == 0 for line in lines[42:]))

    def records(self, case):
        lines = gen_vectors.case_lines(case)
        fmt = model.words_to_format([int(line, 16) for line in lines[1:42]])
        decoded = []
        for line in lines[42:]:
            value = int(line, 16)
            decoded.append((value >> 49, (value >> 42) & 0x7F, value & ((1 << 42) - 1)))
        return fmt, decoded

    def test_metrics_not_all_saturated(self):
        # Cases a to c: most decisions carry an unsaturated metric
        for case in ("a", "b", "c"):
            fmt, decoded = self.records(case)
            ceiling = (1 << model.METRIC_W) - 1
            unsaturated = sum(model.label_metric(sym_in, fmt, dec_out) < ceiling
                              for sym_in, dec_out, _ in decoded)
            self.assertGreater(unsaturated, 512, case)

    def test_empty_class_trees(self):
        # Cases b and c: the valid slots share a class bit, so one class
        # tree is empty
        for case in ("b", "c"):
            fmt, _ = self.records(case)
            valid = [c for c in range(8) if fmt.pair[c][0]]
            shared = [bit for bit in range(3) if len({(c >> bit) & 1 for c in valid}) == 1]
            self.assertTrue(shared, case)

    def test_case_a_covers_labels(self):
        _, decoded = self.records("a")
        self.assertEqual(len({dec_out for _, dec_out, _ in decoded}), 128)

    def test_case_c_ties(self):
        # At least a quarter of the symbols have two or more slots at the
        # least metric
        fmt, decoded = self.records("c")
        tied = 0
        for sym_in, _, _ in decoded:
            joint = model.demap(sym_in, fmt).joint
            tied += joint.count(min(joint)) > 1
        self.assertGreater(tied, 256)

if __name__ == "__main__":
    unittest.main()
