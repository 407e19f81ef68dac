#!/usr/bin/env python3
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import quarto_ace_model as model

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
TWO = 0x40000000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000
MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def bits(value):
    return model.f32_from_fraction(Fraction(value))


def f32neg(word):
    return word ^ 0x80000000


def value(word):
    return model.f32_to_fraction(word)


class Fma(unittest.TestCase):

    def test_exact_products(self):
        self.assertEqual(model.fma32(bits(3), bits(5), bits(-1)), bits(14))
        self.assertEqual(model.fma32(bits(Fraction(1, 4)), bits(-6), POS_ZERO), bits(Fraction(-3, 2)))
        self.assertEqual(model.fma32(bits(1 << 20), bits(1 << 20), bits(1)), bits(1 << 40))

    def test_ties_to_even(self):
        ulp = Fraction(1, 1 << 23)
        self.assertEqual(model.fma32(ONE, ONE, bits(ulp / 2)), ONE)
        self.assertEqual(model.fma32(bits(1 + ulp), ONE, bits(ulp / 2)), bits(1 + 2 * ulp))
        self.assertEqual(model.fma32(ONE, ONE, bits(ulp / 2 + ulp / 1024)), bits(1 + ulp))
        self.assertEqual(model.fma32(MINUS_ONE, ONE, bits(-ulp / 2)), MINUS_ONE)
        self.assertEqual(model.fma32(bits(-1 - ulp), ONE, bits(-ulp / 2)), bits(-1 - 2 * ulp))

    def test_single_rounding(self):
        # (1 + 2^-12)^2 - 1 needs the exact product, a separate rounding loses 2^-24
        a = bits(1 + Fraction(1, 1 << 12))
        self.assertEqual(model.fma32(a, a, MINUS_ONE), bits(Fraction(1, 1 << 11) + Fraction(1, 1 << 24)))

    def test_flush_to_zero(self):
        tiny = bits(Fraction(1, 1 << 63))
        self.assertEqual(model.fma32(tiny, tiny, POS_ZERO), MIN_NORMAL)
        self.assertEqual(model.fma32(tiny, bits(Fraction(1, 1 << 64)), POS_ZERO), POS_ZERO)
        self.assertEqual(model.fma32(f32neg(tiny), bits(Fraction(1, 1 << 64)), POS_ZERO), NEG_ZERO)

        # 2^-126 (1 - 2^-24) is exact in 24 bits, so it stays below 2^-126 and flushes
        below = bits(Fraction(1, 1 << 63) * (1 - Fraction(1, 1 << 24)))
        self.assertEqual(model.fma32(tiny, below, POS_ZERO), POS_ZERO)

        # results of a subtraction below 2^-126 keep their sign
        one_and_half_min = bits(Fraction(3, 1 << 127))
        self.assertEqual(model.fma32(one_and_half_min, ONE, f32neg(MIN_NORMAL)), POS_ZERO)
        self.assertEqual(model.fma32(MIN_NORMAL, MINUS_ONE, one_and_half_min), POS_ZERO)
        self.assertEqual(model.fma32(MIN_NORMAL, ONE, f32neg(one_and_half_min)), NEG_ZERO)

    def test_round_up_to_min_normal(self):
        # (1 + 2^-23)(1 - 2^-23) 2^-126 rounds up to 2^-126 before the flush
        a = bits(Fraction(1, 1 << 63) * (1 + Fraction(1, 1 << 23)))
        b = bits(Fraction(1, 1 << 63) * (1 - Fraction(1, 1 << 23)))
        self.assertEqual(model.fma32(a, b, POS_ZERO), MIN_NORMAL)
        self.assertEqual(model.fma32(f32neg(a), b, POS_ZERO), f32neg(MIN_NORMAL))

    def test_subnormal_inputs(self):
        subnormal = 0x00000001
        self.assertEqual(model.fma32(subnormal, bits(1 << 100), POS_ZERO), POS_ZERO)
        self.assertEqual(model.fma32(ONE, ONE, subnormal), ONE)
        self.assertEqual(model.fma32(0x80000001, ONE, NEG_ZERO), NEG_ZERO)
        self.assertEqual(model.fma32(0x807FFFFF, ONE, NEG_ZERO), NEG_ZERO)
        self.assertEqual(model.fma32(0x00000001, ONE, NEG_ZERO), POS_ZERO)

    def test_zero_signs(self):
        self.assertEqual(model.fma32(ONE, ONE, MINUS_ONE), POS_ZERO)
        self.assertEqual(model.fma32(MINUS_ONE, ONE, ONE), POS_ZERO)
        self.assertEqual(model.fma32(NEG_ZERO, ONE, NEG_ZERO), NEG_ZERO)
        self.assertEqual(model.fma32(POS_ZERO, MINUS_ONE, NEG_ZERO), NEG_ZERO)
        self.assertEqual(model.fma32(POS_ZERO, ONE, NEG_ZERO), POS_ZERO)
        self.assertEqual(model.fma32(NEG_ZERO, ONE, POS_ZERO), POS_ZERO)
        self.assertEqual(model.fma32(NEG_ZERO, MINUS_ONE, NEG_ZERO), POS_ZERO)
        self.assertEqual(model.fma32(NEG_ZERO, ONE, MINUS_ONE), MINUS_ONE)
        self.assertEqual(model.fma32(ONE, ONE, NEG_ZERO), ONE)

    def test_cancellation_sign(self):
        a = bits(1 + Fraction(1, 1 << 23))
        self.assertEqual(model.fma32(a, MINUS_ONE, ONE), bits(-Fraction(1, 1 << 23)))
        self.assertEqual(model.fma32(a, ONE, MINUS_ONE), bits(Fraction(1, 1 << 23)))

    def test_inf_and_nan(self):
        self.assertEqual(model.fma32(POS_INF, POS_ZERO, ONE), NAN)
        self.assertEqual(model.fma32(POS_ZERO, NEG_INF, ONE), NAN)
        self.assertEqual(model.fma32(POS_INF, 0x00000005, ONE), NAN)
        self.assertEqual(model.fma32(POS_INF, ONE, NEG_INF), NAN)
        self.assertEqual(model.fma32(POS_INF, MINUS_ONE, NEG_INF), NEG_INF)
        self.assertEqual(model.fma32(POS_INF, MINUS_ONE, MAX_NORMAL), NEG_INF)
        self.assertEqual(model.fma32(ONE, ONE, NEG_INF), NEG_INF)
        self.assertEqual(model.fma32(POS_ZERO, ONE, POS_INF), POS_INF)
        self.assertEqual(model.fma32(0x7F800001, ONE, ONE), NAN)
        self.assertEqual(model.fma32(ONE, 0xFFC12345, ONE), NAN)
        self.assertEqual(model.fma32(POS_ZERO, ONE, 0x7FA00000), NAN)
        self.assertEqual(model.fma32(POS_INF, POS_ZERO, 0x7FA00000), NAN)

    def test_overflow(self):
        self.assertEqual(model.fma32(MAX_NORMAL, TWO, POS_ZERO), POS_INF)
        self.assertEqual(model.fma32(MAX_NORMAL, bits(-2), POS_ZERO), NEG_INF)
        half_ulp = bits(Fraction(1 << 103))
        self.assertEqual(model.fma32(MAX_NORMAL, ONE, half_ulp), POS_INF)
        self.assertEqual(model.fma32(MAX_NORMAL, ONE, bits(Fraction(1 << 102))), MAX_NORMAL)
        self.assertEqual(model.fma32(MAX_NORMAL, ONE, MINUS_ONE), MAX_NORMAL)

    def test_host_exact_products(self):
        import numpy
        generator = random.Random(7)
        for _ in range(3000):
            a = generator.randrange(1 << 11, 1 << 12) * generator.choice((1, -1))
            b = generator.randrange(1 << 11, 1 << 12) * generator.choice((1, -1))
            a_bits = bits(Fraction(a, 1 << generator.randrange(0, 30)))
            b_bits = bits(Fraction(b, 1 << generator.randrange(0, 30)))
            c_bits = generator.getrandbits(32) & 0x9FFFFFFF | 0x20000000
            host = numpy.array([a_bits, b_bits, c_bits], dtype=numpy.uint32).view(numpy.float32)
            with numpy.errstate(all="ignore"):
                expected = (host[0] * host[1] + host[2]).astype(numpy.float32)
            expected_bits = int(numpy.array([expected]).view(numpy.uint32)[0])
            if expected_bits & 0x7F800000 in (0, 0x7F800000):
                continue
            self.assertEqual(model.fma32(a_bits, b_bits, c_bits), expected_bits,
                             "%08x %08x %08x" % (a_bits, b_bits, c_bits))


class Convert(unittest.TestCase):

    def test_cvt(self):
        self.assertEqual(model.cvt_int32(0), POS_ZERO)
        self.assertEqual(model.cvt_int32(1), ONE)
        self.assertEqual(model.cvt_int32(-1), MINUS_ONE)
        self.assertEqual(model.cvt_int32((1 << 31) - 1), 0x4F000000)
        self.assertEqual(model.cvt_int32(-(1 << 31)), 0xCF000000)
        self.assertEqual(model.cvt_int32(0x80000000), 0xCF000000)
        self.assertEqual(model.cvt_int32((1 << 24) + 1), 0x4B800000)
        self.assertEqual(model.cvt_int32((1 << 24) + 3), 0x4B800002)
        self.assertEqual(model.cvt_int32(-((1 << 24) + 3)), 0xCB800002)
        self.assertEqual(model.cvt_int32((1 << 25) + 6), 0x4C000002)

    def test_coefficient_rounding(self):
        step = Fraction(1, 1 << 14)
        self.assertEqual(model.quantize_coefficient(bits(step / 2), 14), 0)
        self.assertEqual(model.quantize_coefficient(bits(3 * step / 2), 14), 2)
        self.assertEqual(model.quantize_coefficient(bits(-5 * step / 2), 14), -2)
        self.assertEqual(model.quantize_coefficient(bits(-7 * step / 2), 14), -4)
        self.assertEqual(model.quantize_coefficient(bits(Fraction(3, 2)), 14), 24576)
        self.assertEqual(model.quantize_coefficient(bits(2), 14), 32767)
        self.assertEqual(model.quantize_coefficient(bits(-2), 14), -32768)
        self.assertEqual(model.quantize_coefficient(bits(-3), 14), -32768)
        self.assertEqual(model.quantize_coefficient(bits(1000), -3), 125)
        self.assertEqual(model.quantize_coefficient(bits(1004), -3), 126)
        self.assertEqual(model.quantize_coefficient(bits(1012), -3), 126)
        self.assertEqual(model.quantize_coefficient(POS_INF, 14), 32767)
        self.assertEqual(model.quantize_coefficient(NEG_INF, 14), -32768)
        self.assertEqual(model.quantize_coefficient(NAN, 14), 0)
        self.assertEqual(model.quantize_coefficient(NEG_ZERO, 14), 0)


class Rsqrt(unittest.TestCase):

    def test_table(self):
        for odd in (0, 1):
            for f4 in range(16):
                # round(512 / sqrt(m)), m = (33 + 2 f4) / 32 * 2^odd, exactly
                square = Fraction(512 * 512 * 32, (33 + 2 * f4) << odd)
                rounded = 0
                while Fraction((2 * rounded + 1) ** 2, 4) <= square:
                    rounded += 1
                self.assertEqual(model.RSQRT_TABLE[(odd << 4) | f4], rounded - 256)

    def test_seed(self):
        self.assertEqual(model.rsqrt_seed(ONE), (126 << 23) | (248 << 15))
        self.assertEqual(model.rsqrt_seed(TWO), (126 << 23) | (101 << 15))
        self.assertEqual(model.rsqrt_seed(bits(4)), (125 << 23) | (248 << 15))
        self.assertEqual(model.rsqrt_seed(MIN_NORMAL), (189 << 23) | (248 << 15))
        self.assertEqual(model.rsqrt_seed(MAX_NORMAL), (63 << 23) | (2 << 15))

    def test_accuracy(self):
        import math
        generator = random.Random(3)
        samples = [ONE, TWO, bits(4), bits(3), 0x01000000, 0x7DFFFFFF]
        samples += [generator.randrange(0x01000000, 0x7E000000) for _ in range(2000)]
        worst = 0
        for s in samples:
            result = value(model.rsqrt32(s))
            exact = 1 / math.sqrt(float(value(s)))
            ulp = 2.0 ** (math.floor(math.log2(exact)) - 23)
            worst = max(worst, abs(float(result) - exact) / ulp)
        self.assertLess(worst, 2)

    def test_exponent_edges(self):
        # below 2^-125 the half flushes to zero and the square overflows in the third step
        self.assertEqual(model.rsqrt32(MIN_NORMAL), NAN)
        # near 2^126 the square of the estimate can flush, and the result is far off
        self.assertEqual(model.rsqrt32(0x7E7FFFFF), 0x1F9010E9)
        self.assertLess(value(model.rsqrt32(MAX_NORMAL)), 0)

    def test_pivot_range(self):
        # pivots where the steps break down are refused by the check
        self.assertTrue(model.pivot_fails(MIN_NORMAL))
        self.assertTrue(model.pivot_fails(MAX_NORMAL))
        self.assertTrue(model.pivot_fails(bits(Fraction(1, 1 << 101))))
        self.assertFalse(model.pivot_fails(bits(Fraction(1, 1 << 100))))
        self.assertFalse(model.pivot_fails(bits((1 << 100) - (1 << 76))))
        self.assertTrue(model.pivot_fails(bits(1 << 100)))
        self.assertTrue(model.pivot_fails(bits(-1)))

    def test_powers_of_four(self):
        self.assertEqual(model.rsqrt32(bits(4)), bits(Fraction(1, 2)))
        self.assertEqual(model.rsqrt32(bits(1 << 20)), bits(Fraction(1, 1 << 10)))


class Basis(unittest.TestCase):

    def test_quantize(self):
        self.assertEqual(model.quantize12(32767), 2047)
        self.assertEqual(model.quantize12(-32768), -2048)
        self.assertEqual(model.quantize12(-32767), -2048)
        self.assertEqual(model.quantize12(8), 0)
        self.assertEqual(model.quantize12(24), 2)
        self.assertEqual(model.quantize12(-8), 0)
        self.assertEqual(model.quantize12(-24), -2)
        self.assertEqual(model.quantize12(0xFFE8), -2)

    def test_powers_at_range_edge(self):
        self.assertEqual(model.sample_powers(-2048, -2048), (65535, 65534, 65533))
        self.assertEqual(model.order_terms(-2048, -2048)[1], (-2048, -2048))
        self.assertEqual(model.order_terms(2047, -2048)[1], (2046, -2047))

    def test_delay_line(self):
        basis = [(0, 0)] * 8
        basis[2] = (16000, -16000)
        words = model.basis_terms(basis, [(32767, -32768)] * 8)
        for n in range(8):
            for delay in range(model.TAPS):
                expected = (1000, -1000) if n - delay == 2 else (0, 0)
                self.assertEqual(words[n][model.term_index(delay, 0)], expected)
            self.assertEqual(words[n][20], (2047, -2048))

    def test_accumulator_saturates(self):
        words = [[(2047, 2047)] * model.WORDS] * 300
        entries, saturated, clipped = model.accumulate(words)
        self.assertTrue(saturated)
        self.assertEqual(entries[0], ((1 << 31) - 1, 0))
        words = [[(2047, -2048)] * model.WORDS] * 2
        entries, saturated, clipped = model.accumulate(words)
        self.assertFalse(saturated)
        self.assertEqual(entries[0], (2 * (2047 * 2047 + 2048 * 2048), 0))
        self.assertEqual(entries[1], (2 * (2047 * 2047 + 2048 * 2048), 0))


class Mapping(unittest.TestCase):

    def test_entry_order(self):
        for entry, (i, j) in enumerate(model.ENTRY_PAIRS):
            self.assertEqual(model.entry_index(i, j), entry)
        self.assertEqual(model.entry_index(19, 19), 209)
        self.assertEqual(model.entry_index(0, 20), 210)

    def test_banks(self):
        for lanes, slots in ((4, 58), (5, 46), (6, 39)):
            self.assertEqual(model.slots(lanes), slots)
            seen = set()
            for half in (0, 1):
                for entry in range(model.ENTRIES):
                    lane, address = model.entry_location(entry, lanes, half)
                    self.assertLess(address, 64 * half + slots)
                    seen.add((lane, address))
                for word in range(model.STORE_WORDS):
                    lane, address = model.store_location(word, half, lanes)
                    self.assertTrue(64 * half + slots <= address < 64 * (half + 1))
                    self.assertNotIn((lane, address), seen)
                    seen.add((lane, address))
        self.assertEqual(model.store_location(20, 1, 5), (0, 114))

    def test_sequence(self):
        self.assertEqual(model.next_sequence(0), 1)
        self.assertEqual(model.next_sequence(0xFFFFFFFF), 1)
        writes = model.store_writes(0, [(-1, 2)] * 20, 7, 5)
        self.assertEqual(writes[0], (0, 50, 0))
        self.assertEqual(writes[1], (0, 46, 0xFFFFFFFF00000002))
        self.assertEqual(writes[-1], (0, 50, 7 << 32))


if __name__ == "__main__":
    unittest.main()
