# Reference model self-test

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import huia_model as hm  # noqa: E402


class DrainArithmetic(unittest.TestCase):
    def element(self, x, bias, scale, shift, relu=0):
        return hm.signed(hm.drain_element(x & hm.MASK32, hm.table_entry(bias, scale, shift), relu), 8)

    def test_plain_scale(self):
        self.assertEqual(self.element(10, 5, 3, 0), 45)
        self.assertEqual(self.element(-10, 0, 2, 0), -20)

    def test_round_half_up(self):
        self.assertEqual(self.element(3, 0, 1, 1), 2)
        self.assertEqual(self.element(-3, 0, 1, 1), -1)
        self.assertEqual(self.element(-5, 0, 1, 1), -2)
        self.assertEqual(self.element(5, 0, 3, 2), 4)

    def test_saturation_and_relu(self):
        self.assertEqual(self.element(1000, 0, 1, 0), 127)
        self.assertEqual(self.element(-1000, 0, 1, 0), -127)
        self.assertEqual(self.element(-7, 0, 1, 0, relu=1), 0)
        self.assertEqual(self.element(7, 0, 1, 0, relu=1), 7)

    def test_symmetric_saturation(self):
        # Results with ReLU off and on, for r from an identity entry
        cases = [
            (-(1 << 31), -127, 0),
            (-(1 << 20), -127, 0),
            (-129, -127, 0),
            (-128, -127, 0),
            (-127, -127, 0),
            (-126, -126, 0),
            (126, 126, 126),
            (127, 127, 127),
            (128, 127, 127),
            (1 << 20, 127, 127),
            ((1 << 31) - 1, 127, 127),
        ]
        for r, plain, relu in cases:
            with self.subTest(r=r):
                self.assertEqual(self.element(r, 0, 1, 0), plain)
                self.assertEqual(self.element(r, 0, 1, 0, relu=1), relu)

    def test_no_code_0x80(self):
        # Take r to -128 and -129 through the rounding shift as well
        entry = hm.table_entry(0, 1, 1)
        self.assertEqual(hm.lane_value(-257 & hm.MASK32, entry), -128)
        self.assertEqual(hm.lane_value(-258 & hm.MASK32, entry), -129)
        for x in (-255, -256, -257, -258, -259):
            with self.subTest(x=x):
                self.assertEqual(hm.drain_element(x & hm.MASK32, entry, 0), 0x81)
        self.assertEqual(hm.drain_element(-(1 << 31) & hm.MASK32, hm.table_entry(-(1 << 31), 0xFFFF, 0), 0), 0x81)

    def test_bias_does_not_wrap(self):
        self.assertEqual(self.element(0x7FFFFFFF, 0x7FFFFFFF, 1, 32), 1)
        self.assertEqual(self.element(-0x80000000, -0x80000000, 1, 32), -1)

    def test_wide_shift(self):
        # Every product is below 2^49 in magnitude, so shifts from 50 up round to zero.
        self.assertEqual(self.element(-0x80000000, -0x80000000, 0xFFFF, 63), 0)
        self.assertEqual(self.element(-0x80000000, -0x80000000, 0xFFFF, 48), -1)
        self.assertEqual(self.element(-0x80000000, -0x80000000, 0xFFFF, 49), 0)
        self.assertEqual(self.element(0x7FFFFFFF, 0x7FFFFFFF, 0xFFFF, 50), 0)

    def test_ignored_entry_bits(self):
        entry = hm.table_entry(4, 2, 1) | (0x3FF << 54)
        self.assertEqual(hm.drain_element(3, entry, 0), 7)


class Packing(unittest.TestCase):
    def test_byte_order(self):
        words = [[8 * w + lane for lane in range(4)] for w in range(8)]
        entries = [hm.table_entry(0, 1, 0)] * 4
        data = hm.pack_write(words, entries, 0)
        for j in range(32):
            self.assertEqual((data >> (8 * j)) & 0xFF, 8 * (j // 4) + j % 4)

    def test_address(self):
        self.assertEqual(hm.spad_addr(0x100, 2, 3, 5), 0x100 + 128 + 48 + 5)
        self.assertEqual(hm.spad_addr(0xFFC0, 1, 0, 0), 0x0000)


class Counters(unittest.TestCase):
    def sequence(self, order, count):
        counters = hm.BandCounters(groups_m1=2, order=order, rows_m1=1)
        return [counters.take() for _ in range(count)]

    def test_group_major(self):
        groups = [g for _s, g, _r in self.sequence(0, 7)]
        self.assertEqual(groups, [0, 0, 1, 1, 2, 2, 0])

    def test_row_major(self):
        result = [(g, r) for _s, g, r in self.sequence(1, 7)]
        self.assertEqual(result, [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1), (0, 0)])


class Accumulation(unittest.TestCase):
    def test_wrap_and_release(self):
        table = [hm.table_entry(0, 1, 0)] * 256
        strip = hm.Strip(hm.Layer(), table)
        big = [0x7FFFFFFF, 0xFFFFFFFF, 1, 0]
        strip.beat(0, hm.DEST_OWN, 5, big, 0)
        strip.beat(0, hm.DEST_OWN, 5, big, 1)
        self.assertEqual(strip.bands[(0, 0, 0)][5], [0xFFFFFFFE, 0xFFFFFFFE, 2, 0])
        self.assertEqual(strip.released, [])
        strip.beat(1, hm.DEST_WEST, 5, [1, 0, 0, 0], 1)
        self.assertEqual([key for key, *_ in strip.released], [(0, 0, 0)])
        self.assertEqual(strip.bands[(0, 0, 0)][5][0], 0xFFFFFFFF)

    def test_drops(self):
        strip = hm.Strip(hm.Layer(), [0] * 256)
        strip.beat(0, hm.DEST_WEST, 0, [1, 1, 1, 1], 0)
        strip.beat(3, hm.DEST_EAST, 0, [1, 1, 1, 1], 0)
        self.assertEqual(strip.drops, 2)


if __name__ == "__main__":
    unittest.main()
