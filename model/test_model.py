#!/usr/bin/env python3
# ==========================================================================
# test_model.py - unit tests of the reference model
# ==========================================================================

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fgs_model as m


def constant_set(scale=1, shift=0, limits=(0, 1023, 0, 1023), seed=0x1234, bank=0, count=1):
    luma = [m.pack_interval(0, 1023, scale, bank)] + [0] * 15
    empty = [0] * 16
    descriptors = [m.pack_descriptor(0, 0, 1)] * 8
    control = m.pack_control(seed, shift, (count, 0, 0), 0)
    return m.pack_set([luma, empty, empty], descriptors, control, m.pack_limits(*limits))


def clip12(value):
    return m.clip(value, -2048, 2047)


def ready_pipe(pattern, words):
    pipe = m.Pipe([0] * 256)
    pipe.content[0] = pattern
    pipe.built[0] = True
    pipe.commit(words)
    return pipe


def stripe_rows(value, blocks, comp=0, sop=True, eop=True):
    rows = []
    for b in range(blocks):
        for i in range(8):
            last = b == blocks - 1 and i == 7
            rows.append(m.Row(m.pack_samples([value] * 8), comp, int(last and eop), int(last),
                              int(sop and b == 0 and i == 0)))
    return rows


# --------------------------------------------------------------------------
# Tables and generator
# --------------------------------------------------------------------------

class TablesTest(unittest.TestCase):
    def test_cosine_entries(self):
        self.assertEqual(m.COSINE[1], 90)
        self.assertEqual(m.COSINE[7], 89)
        self.assertEqual(m.COSINE[32], 64)
        self.assertEqual(m.COSINE[50], 30)
        self.assertEqual(m.COSINE[63], 2)
        for k in range(1, 64):
            self.assertEqual(m.COSINE[k], m.cosine_formula(k))

    def test_transform(self):
        self.assertEqual(m.TRANSFORM[0], (64,) * 64)
        self.assertEqual(m.TRANSFORM[1][0], 90)
        self.assertEqual(m.TRANSFORM[1][63], -90)
        self.assertEqual(m.TRANSFORM[2][32], -90)
        self.assertEqual(m.TRANSFORM[3][21], -90)
        self.assertEqual(m.TRANSFORM[63][0], 2)
        self.assertEqual(m.TRANSFORM[32][0], 64)
        for k in range(1, 64):
            for n in range(64):
                exact = 64 * math.sqrt(2) * math.cos(math.pi * (2 * n + 1) * k / 128)
                self.assertEqual(m.TRANSFORM[k][n], round(exact))

    def test_generator_from_seed_1(self):
        expected = [0x0002, 0x0004, 0x0008, 0x0011, 0x0022, 0x0044, 0x0088, 0x0111,
                    0x0222, 0x0444, 0x0888, 0x1111, 0x2223, 0x4446, 0x888D, 0x111A]
        state, seen = m.load_seed(1), []
        for _ in expected:
            state = m.step(state)
            seen.append(state)
        self.assertEqual(seen, expected)

    def test_generator_period(self):
        state, period = 1, 0
        while True:
            state = m.step(state)
            period += 1
            if state == 1:
                break
        self.assertEqual(period, 65535)

    def test_zero_seed_loads_one(self):
        self.assertEqual(m.load_seed(0), 1)
        self.assertEqual(m.load_seed(0x10000), 1)
        self.assertEqual(m.load_seed(0x8000), 0x8000)

    def test_gauss_entry(self):
        word = m.pack_gauss_word([-2048, 2047, -1, 0, 5, -5, 1000, -1000],
                                 [0xF, 0xA, 0x5, 0xF, 0, 0x8, 0x7, 0x1])
        table = [word] + [0] * 255
        self.assertEqual([m.gauss_entry(table, i) for i in range(8)],
                         [-2048, 2047, -1, 0, 5, -5, 1000, -1000])
        self.assertEqual((word >> 12) & 0xF, 0xF)


# --------------------------------------------------------------------------
# Pattern generation
# --------------------------------------------------------------------------

class PatternTest(unittest.TestCase):
    def test_single_coefficient(self):
        # seed 1: the first column starts at entry 8 * 2
        table = [0] * 256
        table[2] = m.pack_gauss_word([0, 512, 0, 0, 0, 0, 0, 0])
        pattern = m.build_pattern(m.pack_descriptor(0, 0, 1), table)
        self.assertEqual(pattern[0], [11] * 64)
        self.assertEqual(pattern[63], [-11] * 64)
        for y in range(64):
            self.assertEqual(set(pattern[y]), {(64 * m.TRANSFORM[1][y] + 256) >> 9})

    def test_dc_coefficient_is_dropped(self):
        table = [0] * 256
        table[2] = m.pack_gauss_word([2047, 0, 0, 0, 0, 0, 0, 0])
        pattern = m.build_pattern(m.pack_descriptor(0, 0, 1), table)
        self.assertEqual({x for row in pattern for x in row}, {0})

    def test_cutoffs(self):
        self.assertEqual(m.cutoffs(m.pack_descriptor(0, 0, 7)), (4, 4))
        self.assertEqual(m.cutoffs(m.pack_descriptor(15, 1, 7)), (64, 8))
        block = m.coefficients(m.pack_descriptor(1, 2, 99), [0x7FF07FF07FF07FF07FF07FF07FF07FF] * 256)
        self.assertEqual((len(block), len(block[0])), (12, 8))
        self.assertEqual(block[0][0], 0)
        self.assertEqual(block[11][7], 2047)

    def test_middle_bound(self):
        weight = max(sum(abs(m.TRANSFORM[v][y]) for v in range(64)) for y in range(64))
        self.assertEqual(weight, 3707)
        self.assertLessEqual((2048 * weight + 256) >> 9, 23296)
        worst = 0
        for sign in (1, -1):
            for y in range(64):
                column = [[clip12(sign * 2048 * (1 if m.TRANSFORM[v][y] > 0 else -1))]
                          for v in range(64)]
                middle = m.vertical_pass(column)
                worst = max(worst, max(abs(row[0]) for row in middle))
        self.assertGreater(worst, 14800)
        self.assertLessEqual(worst, 23296)

    def test_random_patterns_in_range(self):
        rng = random.Random(7)
        table = [m.pack_gauss_word([rng.randint(-2048, 2047) for _ in range(8)]) for _ in range(256)]
        for hcode, vcode in ((15, 15), (0, 15), (15, 0), (3, 5)):
            descriptor = m.pack_descriptor(hcode, vcode, rng.randint(0, 0xFFFF))
            middle = m.vertical_pass(m.coefficients(descriptor, table))
            self.assertLessEqual(max(abs(q) for row in middle for q in row), 23296)
            pattern = m.horizontal_pass(middle)
            self.assertEqual((len(pattern), len(pattern[0])), (64, 64))
            self.assertTrue(all(-128 <= x <= 127 for row in pattern for x in row))

    def test_bank_word_layout(self):
        pattern = [[((7 * y + 3 * x) % 256) - 128 for x in range(64)] for y in range(64)]
        for address in range(256):
            word = m.pattern_word(pattern, address)
            for j in range(16):
                byte = (word >> (8 * j)) & 0xFF
                self.assertEqual(byte - (256 if byte > 127 else 0),
                                 pattern[address >> 2][16 * (address % 4) + j])
        for line in range(64):
            for group in range(8):
                samples = m.grain_row(pattern, line * 4 + group // 2, group & 1)
                self.assertEqual(samples, pattern[line][8 * group:8 * group + 8])


# --------------------------------------------------------------------------
# Blocks
# --------------------------------------------------------------------------

class BlockTest(unittest.TestCase):
    def test_deblock_example(self):
        columns = [7, -9, 0, 0, 0, 0, -7, -3]
        pattern = [[columns[x % 8] for x in range(64)] for _ in range(64)]
        pipe = ready_pipe(pattern, constant_set())
        out = pipe.feed(stripe_rows(512, 2))
        self.assertEqual(m.unpack_samples(out[0].data), [519, 503, 512, 512, 512, 512, 505, 511])
        self.assertEqual(m.unpack_samples(out[8].data), [513, 503, 512, 512, 512, 512, 505, 509])

    def test_no_filter_across_stripes(self):
        columns = [7, -9, 0, 0, 0, 0, -7, -3]
        pattern = [[columns[x % 8] for x in range(64)] for _ in range(64)]
        pipe = ready_pipe(pattern, constant_set())
        out = pipe.feed(stripe_rows(512, 1, eop=False) + stripe_rows(512, 1, sop=False))
        self.assertEqual(m.unpack_samples(out[0].data), [519, 503, 512, 512, 512, 512, 505, 509])
        self.assertEqual(m.unpack_samples(out[8].data), [519, 503, 512, 512, 512, 512, 505, 509])

    def test_blend_example(self):
        pattern = [[-77] * 64 for _ in range(64)]
        pipe = ready_pipe(pattern, constant_set(scale=200, shift=6, limits=(64, 940, 0, 1023)))
        for x, expected in ((500, 259), (100, 64), (1000, 759)):
            out = pipe.feed(stripe_rows(x, 1))
            self.assertEqual(m.unpack_samples(out[3].data), [expected] * 8)

    def test_blend_without_shift(self):
        pattern = [[3] * 64 for _ in range(64)]
        pipe = ready_pipe(pattern, constant_set(scale=5, shift=0, limits=(0, 1023, 0, 1023)))
        out = pipe.feed(stripe_rows(1010, 1))
        self.assertEqual(m.unpack_samples(out[0].data), [1023] * 8)
        out = pipe.feed(stripe_rows(700, 1))
        self.assertEqual(m.unpack_samples(out[0].data), [715] * 8)

    def test_lookup(self):
        luma = [m.pack_interval(100, 200, 10, 1), m.pack_interval(150, 300, 20, 2),
                m.pack_interval(300, 100, 30, 3)] + [m.pack_interval(0, 1023, 99, 4)] * 13
        empty = [0] * 16
        control = m.pack_control(0, 0, (3, 0, 0), 0)
        param = m.ParamSet(m.pack_set([luma, empty, empty], [0] * 8, control, 0))
        self.assertEqual(param.lookup(0, 99), (0, None))
        self.assertEqual(param.lookup(0, 160), (10, 1))
        self.assertEqual(param.lookup(0, 250), (20, 2))
        self.assertEqual(param.lookup(0, 400), (0, None))
        self.assertEqual(param.used_banks(), {1, 2, 3})
        control = m.pack_control(0, 0, (31, 0, 0), 0)
        param = m.ParamSet(m.pack_set([luma, empty, empty], [0] * 8, control, 0))
        self.assertEqual(param.counts[0], 16)
        self.assertEqual(param.lookup(0, 400), (99, 4))

    def test_sideband_passes_through(self):
        pattern = [[0] * 64 for _ in range(64)]
        pipe = ready_pipe(pattern, constant_set())
        rows = stripe_rows(300, 3, comp=3)
        rows[5] = rows[5]._replace(comp=1)
        out = pipe.feed(rows)
        self.assertEqual([(r.comp, r.eop, r.eos, r.sop) for r in out],
                         [(r.comp, r.eop, r.eos, r.sop) for r in rows])


# --------------------------------------------------------------------------
# Offsets
# --------------------------------------------------------------------------

class OffsetTest(unittest.TestCase):
    def areas(self, pipe, rows):
        words = []
        for start in range(0, len(rows), 8):
            pipe.feed(rows[start:start + 8])
            words.append(pipe.area)
        return words

    def test_band_save_and_restore(self):
        seed = 0x0BEE
        pattern = [[0] * 64 for _ in range(64)]
        pipe = ready_pipe(pattern, constant_set(seed=seed))
        rows = []
        for s in range(6):
            rows += stripe_rows(0, 5, sop=s == 0, eop=s == 5)
        words = self.areas(pipe, rows)
        first = m.step(m.load_seed(seed))
        second = m.step(first)
        band = [first] * 4 + [second]
        self.assertEqual(words[:20], band * 4)
        third = m.step(second)
        self.assertEqual(words[20:30], [third] * 4 + [m.step(third)] + [third] * 4 + [m.step(third)])

    def test_components_are_independent(self):
        seed = 0x4000
        pattern = [[0] * 64 for _ in range(64)]
        pipe = ready_pipe(pattern, constant_set(seed=seed))
        rows = (stripe_rows(0, 1, comp=0, eop=False) + stripe_rows(0, 1, comp=1, sop=False, eop=False)
                + stripe_rows(0, 1, comp=3, sop=False))
        words = self.areas(pipe, rows)
        self.assertEqual(words, [m.step(0x4000), m.step(1), m.step(0xC000)])

    def test_grain_position(self):
        pattern = [[y * 64 + x for x in range(64)] for y in range(64)]
        pattern = [[(v % 251) - 125 for v in row] for row in pattern]
        pipe = ready_pipe(pattern, constant_set(seed=0x0BEE))
        rows = []
        for s in range(2):
            rows += stripe_rows(0, 6, sop=s == 0, eop=s == 1)
        pipe.feed(rows[:8])
        word = pipe.area
        ox, oy = 8 * (word & 7), (word >> 3) & 63
        block = pipe.stripe[0].grain
        self.assertEqual(block[0], pattern[oy][ox:ox + 8])
        self.assertEqual(block[7], pattern[(oy + 7) % 64][ox:ox + 8])
        pipe.feed(rows[8:24])
        third = pipe.stripe[2].grain
        column = (ox + 16) % 64
        self.assertEqual(third[0], pattern[oy][column:column + 8])
        pipe.feed(rows[24:48])
        pipe.feed(rows[48:56])
        restored = pipe.stripe[0].grain
        self.assertEqual(restored[0], pattern[(oy + 8) % 64][ox:ox + 8])
        pipe.feed(rows[56:88])
        fifth = pipe.stripe[4].grain
        word = pipe.area
        ox, oy = 8 * (word & 7), (word >> 3) & 63
        self.assertEqual(fifth[0], pattern[(oy + 8) % 64][ox:ox + 8])


# --------------------------------------------------------------------------
# Sets, builds and registers
# --------------------------------------------------------------------------

def build_set(banks, mask, seed=0x55):
    luma = [m.pack_interval(0, 1023, 64, b) for b in banks] + [0] * (16 - len(banks))
    empty = [0] * 16
    descriptors = [m.pack_descriptor(0, 0, 100 + b) for b in range(8)]
    control = m.pack_control(seed, 6, (len(banks), 0, 0), mask)
    return m.pack_set([luma, empty, empty], descriptors, control, m.pack_limits(0, 1023, 0, 1023))


class SetTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(3)
        self.table = [m.pack_gauss_word([rng.randint(-300, 300) for _ in range(8)])
                      for _ in range(256)]

    def test_reset_state(self):
        pipe = m.Pipe(self.table)
        self.assertEqual(pipe.current.used_banks(), set())
        self.assertTrue(pipe.pic_ready)
        self.assertFalse(pipe.flag)
        self.assertEqual(pipe.built_mask(), 0)

    def test_take_and_release(self):
        pipe = m.Pipe(self.table)
        pipe.commit(build_set([0, 1], 0x03))
        self.assertTrue(pipe.building)
        self.assertFalse(pipe.pic_ready)
        pipe.finish_builds()
        self.assertEqual(pipe.built_mask(), 0x03)
        pipe.feed(stripe_rows(500, 2, eop=False))
        self.assertEqual((pipe.taken, pipe.flag), (1, False))

        # bank 1 is used by the current set, bank 2 is not
        pipe.commit(build_set([1, 2], 0x06))
        self.assertEqual(pipe.built_mask(), 0x01)
        self.assertFalse(pipe.eligible(1))
        self.assertTrue(pipe.eligible(2))
        pipe.finish_builds()
        self.assertEqual(pipe.built_mask(), 0x05)
        pipe.feed(stripe_rows(500, 1, sop=False))
        self.assertTrue(pipe.eligible(1))
        pipe.feed(stripe_rows(500, 1))
        self.assertEqual((pipe.taken, pipe.built_mask()), (2, 0x07))

    def test_no_take_without_release(self):
        pipe = m.Pipe(self.table)
        pipe.commit(build_set([0], 0x01))
        pipe.feed(stripe_rows(500, 1, eop=False))
        pipe.commit(build_set([0], 0x01))
        pipe.feed(stripe_rows(500, 1))
        self.assertEqual((pipe.taken, pipe.flag), (1, True))

    def test_pattern_from_requesting_set(self):
        pipe = m.Pipe(self.table)
        first = build_set([0], 0x01)
        pipe.commit(first)
        pipe.feed(stripe_rows(500, 1))
        pattern = pipe.content[0]
        second = list(build_set([0], 0x00))
        second[24] ^= 0xFFFF00
        pipe.commit(second)
        pipe.feed(stripe_rows(500, 1))
        self.assertEqual(pipe.taken, 2)
        self.assertIs(pipe.content[0], pattern)
        self.assertEqual(pattern, m.build_pattern(m.ParamSet(first).descriptors[0], self.table))

    def test_unmatched_block_has_no_grain(self):
        pattern = [[50] * 64 for _ in range(64)]
        luma = [m.pack_interval(600, 1023, 1, 0)] + [0] * 15
        empty = [0] * 16
        control = m.pack_control(9, 0, (1, 0, 0), 0)
        words = m.pack_set([luma, empty, empty], [0] * 8, control, m.pack_limits(0, 1023, 0, 1023))
        pipe = ready_pipe(pattern, words)
        rows = stripe_rows(100, 1, eop=False)[:8] + stripe_rows(700, 1, sop=False)
        rows[7] = rows[7]._replace(eos=0)
        out = pipe.feed(rows)
        self.assertEqual(m.unpack_samples(out[0].data), [100] * 8)
        # column 0 of the matched block is filtered against the zero grain
        self.assertEqual(m.unpack_samples(out[8].data), [738] + [750] * 7)


class RegisterTest(unittest.TestCase):
    def test_id_and_unmapped(self):
        top = m.Top()
        self.assertEqual(top.read(0x000), 0x46475331)
        for address in (0x004, 0x0FF, 0x183, 0x500, 0xFFF):
            top.write(address, 0xFFFFFFFF)
            self.assertEqual(top.read(address), 0)

    def test_gauss_writes(self):
        top = m.Top()
        top.write(m.GAUSS_ADDR, 0xFF)
        for quarter in (1, 2, 3, 4):
            top.write(m.GAUSS_DATA, quarter)
        self.assertEqual(top.table[255], 1 | 2 << 32 | 3 << 64 | 4 << 96)
        self.assertEqual(top.read(m.GAUSS_ADDR), 0)
        top.write(m.GAUSS_DATA, 9)
        top.write(m.GAUSS_ADDR, 7)
        for quarter in (5, 6, 7, 8):
            top.write(m.GAUSS_DATA, quarter)
        self.assertEqual(top.table[7], 5 | 6 << 32 | 7 << 64 | 8 << 96)
        self.assertIsNone(top.table[0])

    def test_next_staging_and_refusal(self):
        top = m.Top()
        base = m.window(0)
        top.write(base + 0, 0x11111111)
        top.write(m.window(2) + 1, 0x22222222)
        self.assertEqual(top.read(m.window(2) + 0), 0x11111111)
        self.assertEqual(top.read(m.window(2) + 1), 0x22222222)
        words = build_set([], 0)
        for w in range(32):
            top.write(base + 2 * w, words[w] & 0xFFFFFFFF)
            top.write(base + 2 * w + 1, words[w] >> 32)
        top.write(base + m.COMMIT, 1)
        self.assertEqual(top.read(base + m.PIPE_STATUS) & 0x107FF, 0x5)
        top.write(m.window(2) + 4, 0x11111111)
        top.write(base + 2, 0x33333333)
        self.assertEqual(top.read(base + m.PIPE_STATUS) >> 16, 1)
        top.write(m.window(1) + 3, 0x44444444)
        self.assertEqual(top.read(m.window(1) + 2), 0x11111111)
        top.write(base + m.PIPE_STATUS, 1 << 16)
        self.assertEqual(top.read(base + m.PIPE_STATUS) >> 16, 0)
        self.assertEqual(top.read(base + m.CURRENT + 57), words[28] >> 32)

    def test_gauss_refused_while_building(self):
        top = m.Top()
        top.write_gauss_table([0] * 256)
        words = build_set([0], 0x01)
        for w in range(32):
            top.write(m.window(3) + 2 * w, words[w] & 0xFFFFFFFF)
            top.write(m.window(3) + 2 * w + 1, words[w] >> 32)
        top.write(m.window(3) + m.COMMIT, 1)
        self.assertEqual(top.read(m.STATUS), 1 << 4)
        top.write(m.GAUSS_ADDR, 3)
        for _ in range(4):
            top.write(m.GAUSS_DATA, 0xFFFFFFFF)
        self.assertEqual(top.read(m.STATUS), 1 << 4 | 1)
        self.assertEqual((top.table[3], top.read(m.GAUSS_ADDR)), (0, 3))


if __name__ == "__main__":
    unittest.main()
