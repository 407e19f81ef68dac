#!/usr/bin/env python3
"""Bit-exact reference model of one Quarto-ACE job.

Every value in the result path is a Python integer. Binary32 values are held
as their 32-bit encodings and all arithmetic on them is done in exact integer
arithmetic followed by one rounding, so the model never depends on the host
floating point unit.
"""

import argparse
import os
import sys

TERMS = 20
WORDS = TERMS + 1
SAMPLES = 1024
TAPS = 5
ORDERS = 4
GRAM_ENTRIES = TERMS * (TERMS + 1) // 2
ENTRIES = GRAM_ENTRIES + TERMS
HALF_WORDS = 64
STORE_WORDS = TERMS + 1

CASE_TAG = 0x51AC0001
CASE_WORDS = 8 + 2 * SAMPLES + TERMS

DPD = 0
PIM = 1

F32_SIGN = 0x80000000
F32_POS_ZERO = 0x00000000
F32_POS_INF = 0x7F800000
F32_NEG_INF = 0xFF800000
F32_NAN = 0x7FC00000
F32_ONE = 0x3F800000
F32_HALF = 0x3F000000
F32_ONE_AND_HALF = 0x3FC00000

PIVOT_MIN_BIASED = 27
PIVOT_MAX_BIASED = 226

RSQRT_TABLE = (
    248, 234, 220, 208, 196, 186, 176, 166, 158, 150, 142, 135, 128, 121, 115, 109,
    101, 90, 81, 72, 64, 56, 49, 43, 37, 31, 25, 20, 15, 11, 6, 2,
)

ZERO = 0
NORMAL = 1
INF = 2
NAN = 3


# integer rounding

def rne_shift(value, shift):
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# binary32 encoding

def f32_unpack(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return sign, NAN if fraction else INF, 0, 0
    if exponent == 0:
        # subnormal inputs read as a zero of the same sign
        return sign, ZERO, 0, 0
    return sign, NORMAL, fraction | 0x800000, exponent - 150


def f32_round(sign, magnitude, exponent):
    """Binary32 of (-1)^sign * magnitude * 2^exponent, magnitude > 0."""
    width = magnitude.bit_length()
    if width > 24:
        magnitude = rne_shift(magnitude, width - 24)
        exponent += width - 24
        if magnitude >> 24:
            magnitude >>= 1
            exponent += 1
    else:
        magnitude <<= 24 - width
        exponent -= 24 - width

    biased = exponent + 150
    if biased >= 255:
        return F32_NEG_INF if sign else F32_POS_INF
    if biased <= 0:
        # flush after rounding
        return sign << 31
    return (sign << 31) | (biased << 23) | (magnitude & 0x7FFFFF)


def f32_from_fraction(value):
    """Nearest-even binary32 of a rational (int or fractions.Fraction)."""
    numerator = value.numerator
    denominator = value.denominator
    if numerator == 0:
        return F32_POS_ZERO
    sign = 1 if numerator < 0 else 0
    numerator = abs(numerator)

    # scale so that the quotient carries at least 26 bits, then keep a sticky bit
    shift = 26 + denominator.bit_length() - numerator.bit_length()
    if shift > 0:
        quotient, remainder = divmod(numerator << shift, denominator)
    else:
        quotient, remainder = divmod(numerator, denominator << -shift)
    quotient = (quotient << 1) | (1 if remainder else 0)
    return f32_round(sign, quotient, -shift - 1)


def f32_to_fraction(bits):
    """Exact value of a finite binary32 (subnormals read as zero)."""
    from fractions import Fraction
    sign, kind, mantissa, exponent = f32_unpack(bits)
    if kind in (INF, NAN):
        raise ValueError("not finite: %08x" % bits)
    value = Fraction(mantissa) * (Fraction(2) ** exponent)
    return -value if sign else value


def f32_negate(bits):
    return bits ^ F32_SIGN


def f32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


# arithmetic

def fma32(a_bits, b_bits, c_bits):
    sign_a, kind_a, mant_a, exp_a = f32_unpack(a_bits)
    sign_b, kind_b, mant_b, exp_b = f32_unpack(b_bits)
    sign_c, kind_c, mant_c, exp_c = f32_unpack(c_bits)
    sign_p = sign_a ^ sign_b

    if NAN in (kind_a, kind_b, kind_c):
        return F32_NAN

    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return F32_NAN
        if kind_c == INF and sign_c != sign_p:
            return F32_NAN
        return F32_NEG_INF if sign_p else F32_POS_INF
    if kind_c == INF:
        return F32_NEG_INF if sign_c else F32_POS_INF

    product_zero = kind_a == ZERO or kind_b == ZERO
    if product_zero and kind_c == ZERO:
        return (sign_p & sign_c) << 31
    if product_zero:
        return f32_round(sign_c, mant_c, exp_c)
    mant_p = mant_a * mant_b
    exp_p = exp_a + exp_b
    if kind_c == ZERO:
        return f32_round(sign_p, mant_p, exp_p)

    # exact sum on the smaller exponent
    exponent = min(exp_p, exp_c)
    product = mant_p << (exp_p - exponent)
    addend = mant_c << (exp_c - exponent)
    total = (-product if sign_p else product) + (-addend if sign_c else addend)
    if total == 0:
        return F32_POS_ZERO
    return f32_round(1 if total < 0 else 0, abs(total), exponent)


def cvt_int32(value):
    value = to_signed(value, 32)
    if value == 0:
        return F32_POS_ZERO
    return f32_round(1 if value < 0 else 0, abs(value), 0)


def rsqrt_index(s_bits):
    biased = (s_bits >> 23) & 0xFF
    odd = (biased - 127) & 1
    return (odd << 4) | ((s_bits >> 19) & 0xF)


def rsqrt_seed(s_bits):
    biased = (s_bits >> 23) & 0xFF
    unbiased = biased - 127
    odd = unbiased & 1
    exponent = 126 - (unbiased - odd) // 2
    return (exponent << 23) | (RSQRT_TABLE[rsqrt_index(s_bits)] << 15)


def rsqrt32(s_bits, fma=fma32):
    """Reciprocal square root of a positive normal binary32."""
    half = fma(s_bits, F32_HALF, F32_POS_ZERO)
    minus_half = f32_negate(half)
    estimate = rsqrt_seed(s_bits)
    for _ in range(3):
        square = fma(estimate, estimate, F32_POS_ZERO)
        correction = fma(minus_half, square, F32_ONE_AND_HALF)
        estimate = fma(estimate, correction, F32_POS_ZERO)
    return estimate


def quantize_coefficient(bits, scale):
    """Coefficient rounding: sat16(rne(v * 2^scale)) without intermediate rounding."""
    sign, kind, mantissa, exponent = f32_unpack(bits)
    if kind == NAN:
        return 0
    if kind == INF:
        return -32768 if sign else 32767
    if kind == ZERO:
        return 0
    magnitude = rne_shift(mantissa, -(exponent + scale))
    return saturate(-magnitude if sign else magnitude, 16)


# basis generator

def quantize12(value16):
    return saturate(rne_shift(to_signed(value16, 16), 4), 12)


def sample_powers(x_i, x_q):
    energy = x_i * x_i + x_q * x_q
    power2 = min(65535, rne_shift(energy, 7))
    power4 = min(65535, rne_shift(power2 * power2, 16))
    power6 = min(65535, rne_shift(power2 * power4, 16))
    return power2, power4, power6


def order_terms(x_i, x_q):
    """The four odd-order terms (I, Q) of one 12-bit sample, order index 0..3."""
    terms = [(x_i, x_q)]
    for power in sample_powers(x_i, x_q):
        terms.append((saturate(rne_shift(x_i * power, 16), 12),
                      saturate(rne_shift(x_q * power, 16), 12)))
    return terms


def term_index(delay, order):
    return ORDERS * delay + order


def basis_terms(basis, target):
    """Crossbar source words per sample: terms 0..19 and the target (word 20).

    basis and target are sequences of (i, q) 16-bit pairs. Each word is an
    (i, q) pair of 12-bit signed integers.
    """
    history = [[(0, 0)] * ORDERS for _ in range(TAPS)]
    words = []
    for (b_i, b_q), (t_i, t_q) in zip(basis, target):
        newest = order_terms(quantize12(b_i), quantize12(b_q))
        history = [newest] + history[:-1]
        sample_words = [history[delay][order] for delay in range(TAPS) for order in range(ORDERS)]
        sample_words.append((quantize12(t_i), quantize12(t_q)))
        words.append(sample_words)
    return words


def pack_word24(word):
    i, q = word
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


# entries and accumulation

def entry_index(i, j):
    """Entry of Gram (i, j), i <= j <= 19, or of cross (i, target) for j = 20."""
    if j == TERMS:
        return GRAM_ENTRIES + i
    if i > j:
        raise ValueError("entry (%d, %d) is below the diagonal" % (i, j))
    return 20 * i - i * (i - 1) // 2 + (j - i)


ENTRY_PAIRS = [(i, j) for i in range(TERMS) for j in range(i, TERMS)] + [(i, TERMS) for i in range(TERMS)]


def entry_pair(entry):
    return ENTRY_PAIRS[entry]


def conj_product(a, b):
    a_i, a_q = a
    b_i, b_q = b
    return a_i * b_i + a_q * b_q, a_i * b_q - a_q * b_i


def accumulate(words):
    """Gram and cross entries of a job with 32-bit saturation.

    Returns (entries, saturated, clipped_entries); entries is a list of
    ENTRIES (re, im) pairs in entry order.
    """
    high = (1 << 31) - 1
    low = -(1 << 31)
    real = [0] * ENTRIES
    imag = [0] * ENTRIES
    clipped = set()
    pairs = ENTRY_PAIRS
    for sample_words in words:
        for entry in range(ENTRIES):
            i, j = pairs[entry]
            a_i, a_q = sample_words[i]
            b_i, b_q = sample_words[j]
            value = real[entry] + a_i * b_i + a_q * b_q
            if value > high or value < low:
                value = high if value > high else low
                clipped.add(entry)
            real[entry] = value
            value = imag[entry] + a_i * b_q - a_q * b_i
            if value > high or value < low:
                value = high if value > high else low
                clipped.add(entry)
            imag[entry] = value
    return list(zip(real, imag)), bool(clipped), sorted(clipped)


# lane and bank mapping

def slots(lanes):
    return -(-ENTRIES // lanes)


def entry_location(entry, lanes, half):
    """(lane, bank address) of an entry of the job in bank half 0 or 1."""
    return entry % lanes, HALF_WORDS * half + entry // lanes


def store_location(word, job, lanes):
    """(lane, bank address) of coefficient store word 0..19, or 20 for the sequence word."""
    if not 0 <= word < STORE_WORDS:
        raise ValueError("store word %d out of range" % word)
    return word % lanes, HALF_WORDS * job + slots(lanes) + word // lanes


def bank_word(real, imag):
    return ((real & 0xFFFFFFFF) << 32) | (imag & 0xFFFFFFFF)


def coefficient_word(coef_i, coef_q):
    return bank_word(coef_i, coef_q)


def sequence_word(sequence):
    return bank_word(sequence, 0)


def next_sequence(sequence):
    """The global set counter counts 1, 2, ... and skips 0 when it wraps."""
    sequence = (sequence + 1) & 0xFFFFFFFF
    return sequence or 1


def store_writes(job, coefficients, sequence, lanes):
    """Solver writes of one set in order: (lane, address, 64-bit word)."""
    writes = [store_location(TERMS, job, lanes) + (sequence_word(0),)]
    for k, (coef_i, coef_q) in enumerate(coefficients):
        writes.append(store_location(k, job, lanes) + (coefficient_word(coef_i, coef_q),))
    writes.append(store_location(TERMS, job, lanes) + (sequence_word(sequence),))
    return writes


def coefficient_register(job, k, part):
    """Register word address of COEF_I (part 0) or COEF_Q (part 1)."""
    return 0x200 + 0x40 * job + 2 * k + part


def set_sequence_register(job):
    return 0x228 + 0x40 * job


# solver

def _complex_update(fma, t, a, b, conjugate):
    """t - conj(a) * b (conjugate) or t - a * b, in the fixed fma order."""
    a_re, a_im = a
    b_re, b_im = b
    t_re, t_im = t
    if conjugate:
        t_re = fma(f32_negate(a_re), b_re, t_re)
        t_re = fma(f32_negate(a_im), b_im, t_re)
        t_im = fma(f32_negate(a_re), b_im, t_im)
        t_im = fma(a_im, b_re, t_im)
    else:
        t_re = fma(f32_negate(a_re), b_re, t_re)
        t_re = fma(a_im, b_im, t_re)
        t_im = fma(f32_negate(a_re), b_im, t_im)
        t_im = fma(f32_negate(a_im), b_re, t_im)
    return t_re, t_im


def _scale(fma, t, r):
    return fma(t[0], r, F32_POS_ZERO), fma(t[1], r, F32_POS_ZERO)


def pivot_fails(s_bits):
    sign, kind, _, _ = f32_unpack(s_bits)
    if kind != NORMAL or sign == 1:
        return True

    # the seed and newton steps hold only well inside the normal range
    biased = (s_bits >> 23) & 0xFF
    return biased < PIVOT_MIN_BIASED or biased > PIVOT_MAX_BIASED


def solve(entries, load_bits, trace=None):
    """Convert, load, factor and substitute.

    entries: ENTRIES (re, im) int32 pairs in entry order. Returns a dict with
    status 'ok' or 'error', the error column, and every intermediate as
    binary32 bits. With a list as trace, every fma call is appended to it as
    (a, b, c, result).
    """
    if trace is None:
        fma = fma32
    else:
        def fma(a, b, c):
            result = fma32(a, b, c)
            trace.append((a, b, c, result))
            return result

    # convert
    converted = [(cvt_int32(re), cvt_int32(im)) for re, im in entries]

    # diagonal load
    loaded = list(converted)
    for i in range(TERMS):
        entry = entry_index(i, i)
        loaded[entry] = (fma(loaded[entry][0], F32_ONE, load_bits), loaded[entry][1])

    result = {
        "converted": converted,
        "loaded": loaded,
        "status": "ok",
        "column": 0,
        "pivots": [],
        "R": {},
        "D": [],
        "y": [],
        "w": [],
    }

    # cholesky
    factor = {}
    for i in range(TERMS):
        for j in range(i, TERMS):
            factor[i, j] = loaded[entry_index(i, j)]
    reciprocal = []
    for k in range(TERMS):
        s = factor[k, k][0]
        for m in range(k):
            a_re, a_im = factor[m, k]
            s = fma(f32_negate(a_re), a_re, s)
            s = fma(f32_negate(a_im), a_im, s)
        result["pivots"].append(s)
        if pivot_fails(s):
            result["status"] = "error"
            result["column"] = k
            result["R"] = factor
            result["D"] = reciprocal
            return result

        r = rsqrt32(s, fma)
        reciprocal.append(r)
        factor[k, k] = (r, F32_POS_ZERO)
        for j in range(k + 1, TERMS):
            t = factor[k, j]
            for m in range(k):
                t = _complex_update(fma, t, factor[m, k], factor[m, j], True)
            factor[k, j] = _scale(fma, t, r)
    result["R"] = factor
    result["D"] = reciprocal

    # forward substitution
    forward = []
    for k in range(TERMS):
        t = loaded[GRAM_ENTRIES + k]
        for m in range(k):
            t = _complex_update(fma, t, factor[m, k], forward[m], True)
        forward.append(_scale(fma, t, reciprocal[k]))
    result["y"] = forward

    # back substitution
    solution = [None] * TERMS
    for k in range(TERMS - 1, -1, -1):
        t = forward[k]
        for m in range(k + 1, TERMS):
            t = _complex_update(fma, t, factor[k, m], solution[m], False)
        solution[k] = _scale(fma, t, reciprocal[k])
    result["w"] = solution
    return result


# job

def run_job(case, trace=None):
    """Run one job. case holds job, load (binary32 bits), scale, basis, target.

    Returns a dict with outcome (0 coefficients, 1 pivot error), column,
    saturated, coefficients (20 (i, q) pairs, zeros on error) and the
    intermediates (words, entries, clipped, solve).
    """
    scale = to_signed(case["scale"], 6)
    words = basis_terms(case["basis"], case["target"])
    entries, saturated, clipped = accumulate(words)
    solution = solve(entries, case["load"] & 0xFFFFFFFF, trace)
    if solution["status"] == "ok":
        coefficients = [(quantize_coefficient(re, scale), quantize_coefficient(im, scale))
                        for re, im in solution["w"]]
        outcome = 0
    else:
        coefficients = [(0, 0)] * TERMS
        outcome = 1
    return {
        "job": case["job"],
        "load": case["load"] & 0xFFFFFFFF,
        "scale": scale,
        "outcome": outcome,
        "column": solution["column"],
        "saturated": int(saturated),
        "coefficients": coefficients,
        "words": words,
        "entries": entries,
        "clipped": clipped,
        "solve": solution,
    }


# case files

def pack_pair(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_pair(word):
    return to_signed(word >> 16, 16), to_signed(word, 16)


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            for token in line.split():
                if token.startswith("@"):
                    raise ValueError("%s: address records are not used in case files" % path)
                values.append(int(token, 16))
    return values


def read_case(path):
    values = read_hex(path)
    if len(values) != CASE_WORDS or values[0] != CASE_TAG:
        raise ValueError("%s: not a case file (%d words, tag %08x)" % (path, len(values), values[0] if values else 0))
    return {
        "job": values[1],
        "load": values[2],
        "scale": to_signed(values[3], 32),
        "outcome": values[4],
        "column": values[5],
        "saturated": values[6],
        "basis": [unpack_pair(word) for word in values[8:8 + SAMPLES]],
        "target": [unpack_pair(word) for word in values[8 + SAMPLES:8 + 2 * SAMPLES]],
        "coefficients": [unpack_pair(word) for word in values[8 + 2 * SAMPLES:]],
    }


def case_words(case, result):
    words = [CASE_TAG, case["job"], case["load"] & 0xFFFFFFFF, case["scale"] & 0xFFFFFFFF,
             result["outcome"], result["column"], result["saturated"], 0]
    words += [pack_pair(i, q) for i, q in case["basis"]]
    words += [pack_pair(i, q) for i, q in case["target"]]
    words += [pack_pair(i, q) for i, q in result["coefficients"]]
    assert len(words) == CASE_WORDS
    return words


def write_case(path, case, result, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for word in case_words(case, result):
            handle.write("%08x\n" % word)


def compare_case(case, result):
    """List of differences between the expectations in a case file and the model."""
    differences = []
    for key in ("outcome", "column", "saturated"):
        if case[key] != result[key]:
            differences.append("%s: file %d, model %d" % (key, case[key], result[key]))
    for k, (expected, actual) in enumerate(zip(case["coefficients"], result["coefficients"])):
        if expected != actual:
            differences.append("coefficient %d: file %s, model %s" % (k, expected, actual))
    return differences


# debug dumps

def _hex32(value):
    return "%08x" % (value & 0xFFFFFFFF)


def _hex24(value):
    return "%06x" % value


def write_dumps(result, directory, lanes=5, trace=None):
    os.makedirs(directory, exist_ok=True)
    solution = result["solve"]

    def path(name):
        return os.path.join(directory, name)

    with open(path("terms.hex"), "w") as handle:
        for sample_words in result["words"]:
            handle.write(" ".join(_hex24(pack_word24(word)) for word in sample_words) + "\n")

    with open(path("entries.hex"), "w") as handle:
        for entry, (re, im) in enumerate(result["entries"]):
            i, j = entry_pair(entry)
            handle.write("%3d %2d %2d %s %s\n" % (entry, i, j, _hex32(re), _hex32(im)))

    with open(path("banks_lanes%d.hex" % lanes), "w") as handle:
        for address in range(slots(lanes)):
            for lane in range(lanes):
                entry = address * lanes + lane
                if entry >= ENTRIES:
                    continue
                re, im = result["entries"][entry]
                handle.write("%d %02x %3d %016x\n" % (lane, address, entry, bank_word(re, im)))

    with open(path("converted.hex"), "w") as handle:
        for entry, ((cre, cim), (lre, lim)) in enumerate(zip(solution["converted"], solution["loaded"])):
            handle.write("%3d %s %s %s %s\n" % (entry, _hex32(cre), _hex32(cim), _hex32(lre), _hex32(lim)))

    with open(path("factor.hex"), "w") as handle:
        for (i, j), (re, im) in sorted(solution["R"].items()):
            handle.write("%2d %2d %s %s\n" % (i, j, _hex32(re), _hex32(im)))

    with open(path("pivots.hex"), "w") as handle:
        for k, pivot in enumerate(solution["pivots"]):
            reciprocal = solution["D"][k] if k < len(solution["D"]) else None
            handle.write("%2d %s %s\n" % (k, _hex32(pivot), _hex32(reciprocal) if reciprocal is not None else "-"))

    with open(path("forward.hex"), "w") as handle:
        for k, (re, im) in enumerate(solution["y"]):
            handle.write("%2d %s %s\n" % (k, _hex32(re), _hex32(im)))

    with open(path("solution.hex"), "w") as handle:
        for k, (re, im) in enumerate(solution["w"]):
            handle.write("%2d %s %s\n" % (k, _hex32(re), _hex32(im)))

    if result["outcome"] == 0:
        with open(path("store_lanes%d.hex" % lanes), "w") as handle:
            for lane, address, word in store_writes(result["job"], result["coefficients"], 1, lanes):
                handle.write("%d %02x %016x\n" % (lane, address, word))

    with open(path("result.txt"), "w") as handle:
        handle.write(format_result(result))

    if trace is not None:
        with open(path("fma_trace.hex"), "w") as handle:
            for a, b, c, out in trace:
                handle.write("%s %s %s %s\n" % (_hex32(a), _hex32(b), _hex32(c), _hex32(out)))


def format_result(result, intermediates=False):
    lines = []
    job_name = "PIM" if result["job"] == PIM else "DPD"
    lines.append("job %s  load %08x  scale %d" % (job_name, result["load"], result["scale"]))
    if result["outcome"]:
        lines.append("outcome pivot error  column %d" % result["column"])
    else:
        lines.append("outcome coefficients")
    lines.append("saturation %d%s" % (result["saturated"],
                                     "  (clipped entries %s)" % result["clipped"] if result["clipped"] else ""))
    solution = result["solve"]
    for k, (coef_i, coef_q) in enumerate(result["coefficients"]):
        line = "coef %2d  %6d %6d  %04x%04x" % (k, coef_i, coef_q, coef_i & 0xFFFF, coef_q & 0xFFFF)
        if intermediates and solution["w"]:
            line += "  w %s %s" % (_hex32(solution["w"][k][0]), _hex32(solution["w"][k][1]))
        lines.append(line)
    if intermediates:
        for k, pivot in enumerate(solution["pivots"]):
            reciprocal = _hex32(solution["D"][k]) if k < len(solution["D"]) else "-"
            lines.append("pivot %2d  s %s  D %s" % (k, _hex32(pivot), reciprocal))
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Quarto-ACE reference model on a case file.")
    parser.add_argument("case", help="case file (.hex)")
    parser.add_argument("-i", "--intermediates", action="store_true", help="also print w and the pivots")
    parser.add_argument("--dump", metavar="DIR", help="write debug dumps into DIR")
    parser.add_argument("--lanes", type=int, default=5, choices=(4, 5, 6), help="lane count for the bank dump")
    parser.add_argument("--trace", action="store_true", help="with --dump, also write the fma trace")
    options = parser.parse_args(argv)

    case = read_case(options.case)
    trace = [] if options.trace else None
    result = run_job(case, trace)
    sys.stdout.write(format_result(result, options.intermediates))
    if options.dump:
        write_dumps(result, options.dump, options.lanes, trace)

    differences = compare_case(case, result)
    if differences:
        for line in differences:
            print("MISMATCH " + line)
        return 1
    print("expected results in the file match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
