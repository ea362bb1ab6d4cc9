#!/usr/bin/env python3
"""Checks of the reference model; runs under pytest or on its own."""

import os
import random
import sys
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mmse_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def bits(value):
    return model.float_bits(value)


# Hand-worked fma results

FMA_VALUES = [
    # a, b, c, result
    (0x40000000, 0x40400000, 0x3F800000, 0x40E00000),  # 2 x 3 + 1 = 7
    (0x3F800800, 0x3F7FF000, 0xBF800000, 0xB3800000),  # (1 + 2^-12)(1 - 2^-12) - 1 = -2^-24, one rounding
    (0x3F800000, 0x3F800000, 0x33800000, 0x3F800000),  # 1 + 2^-24 ties to even 1.0
    (0x3F800001, 0x3F800000, 0x33800000, 0x3F800002),  # 1 + 2^-23 + 2^-24 ties to even 1 + 2^-22
    (0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),  # exact cancellation gives +0
    (0x0D800000, 0x30800000, 0x00000000, 0x00000000),  # 2^-100 x 2^-30 = 2^-130 is flushed
    (0x9A000000, 0x1A000000, 0x00800000, 0x00000000),  # 2^-126 - 2^-150 is below 2^-126, flushed
    (0x9A000000, 0x19800000, 0x00800000, 0x00800000),  # 2^-126 - 2^-151 rounds up to 2^-126
    (0x00400000, 0x71800000, 0x00000000, 0x00000000),  # subnormal input reads as zero
    (0x00000001, 0x3F800000, 0x3F800000, 0x3F800000),  # subnormal product term vanishes
    (0x3F800000, 0x00400000, 0x3F800000, 0x3F800000),  # subnormal addend vanishes
    (0x3F800000, 0x3F800000, 0x00400000, 0x3F800000),
    (0x7F000000, 0x40000000, 0x00000000, 0x7F800000),  # 2^127 x 2 overflows
    (0x7F7FFFFF, 0x3F800000, 0x73000000, 0x7F800000),  # max + half an ulp ties up to 2^128
    (0x7F7FFFFF, 0x3F800000, 0x72800000, 0x7F7FFFFF),  # max + a quarter ulp stays
    (0xFF000000, 0x40000000, 0x00000000, 0xFF800000),  # negative overflow
    (0x7F800000, 0x00400000, 0x3F800000, 0x7FC00000),  # inf x subnormal is invalid
    (0x7F800000, 0x3F800000, 0xFF800000, 0x7FC00000),  # inf - inf
    (0x7F800000, 0xBF800000, 0xFF800000, 0xFF800000),  # -inf - inf
    (0x3F800000, 0x3F800000, 0x7F800000, 0x7F800000),
    (0x7FC00000, 0x00000000, 0x3F800000, 0x7FC00000),
]


def test_fma_hand_values():
    for a, b, c, expected in FMA_VALUES:
        result = model.fma(a, b, c)
        assert result == expected, f"fma({a:08x}, {b:08x}, {c:08x}) = {result:08x}, expected {expected:08x}"


def exact(bits_value):
    mantissa, scale = model.significand(bits_value)
    value = Fraction(mantissa) * Fraction(2) ** scale
    return -value if model.field_sign(bits_value) else value


def nearest_float(value):
    """Independent RNE rounding of a rational in the normal range, by search among neighbours."""
    guess = numpy.float32(float(value))
    candidates = [numpy.nextafter(guess, numpy.float32(-numpy.inf)), guess,
                  numpy.nextafter(guess, numpy.float32(numpy.inf))]
    best = None
    for candidate in candidates:
        pattern = int(numpy.array(candidate, dtype=numpy.float32).view(numpy.uint32))
        distance = abs(exact(pattern) - value)
        key = (distance, pattern & 1)
        if best is None or key < best[0]:
            best = (key, pattern)
    return best[1]


def test_fma_random_against_rationals():
    rng = random.Random(7)
    checked = 0
    for trial in range(3000):
        a = rng.getrandbits(23) | rng.randrange(100, 150) << 23 | rng.getrandbits(1) << 31
        b = rng.getrandbits(23) | rng.randrange(100, 150) << 23 | rng.getrandbits(1) << 31
        if trial % 3 == 0:
            c = model.negate(model.mul(a, b)) ^ rng.getrandbits(3)
        else:
            c = rng.getrandbits(23) | rng.randrange(60, 190) << 23 | rng.getrandbits(1) << 31
        value = exact(a) * exact(b) + exact(c)
        if value == 0 or not Fraction(2) ** -125 < abs(value) < Fraction(2) ** 127:
            continue
        assert model.fma(a, b, c) == nearest_float(value), f"fma({a:08x}, {b:08x}, {c:08x})"
        checked += 1
    assert checked > 2500


# Reciprocal and seed

def test_seed_table():
    assert model.SEED_TABLE[0] == 252
    assert model.SEED_TABLE[63] == 1
    assert len(model.SEED_TABLE) == 64


def test_reciprocal():
    # Seed 127/128, then 16383/16384, then 1 - 2^-28 rounds to 1.0
    assert model.reciprocal(0x3F800000) == 0x3F800000
    assert model.reciprocal(0x40000000) == 0x3F000000
    assert model.reciprocal(0x7F000000) == 0x00000000

    rng = random.Random(3)
    for _ in range(2000):
        d = rng.getrandbits(23) | rng.randrange(1, 253) << 23
        x = model.reciprocal(d)
        error = abs(exact(x) * exact(d) - 1)
        assert error <= Fraction(2) ** -23, f"reciprocal({d:08x})"


# Inversion against numpy

def random_gram(rng, n):
    channel = [[(rng.randrange(-12000, 12000), rng.randrange(-12000, 12000)) for _ in range(model.ANTENNAS)]
               for _ in range(n)]
    sums = model.gram_sums(channel, n)
    return sums, model.gram_floats(sums, n)


def reference_matrix(sums, sigma2, n):
    matrix = numpy.zeros((n, n), dtype=complex)
    for i in range(n):
        for j in range(i, n):
            g_re, g_im = sums[i][j]
            matrix[i][j] = complex(g_re, g_im) * 2.0 ** -30
            matrix[j][i] = numpy.conj(matrix[i][j])
        matrix[i][i] += sigma2
    return matrix


def model_inverse(inversion, n):
    result = numpy.zeros((n, n), dtype=complex)
    for i in range(n):
        for j in range(i, n):
            re, im = inversion.inverse[i][j]
            result[i][j] = complex(model.float_value(re), model.float_value(im))
            result[j][i] = numpy.conj(result[i][j])
    return result


def test_inverse_against_numpy():
    rng = random.Random(11)
    n = 8
    sums, gram = random_gram(rng, n)
    sigma2 = model.float_bits(0.05 * model.float_value(gram[0][0][0]))
    inversion = model.invert(gram, sigma2, n)
    assert not inversion.pivot_error

    reference = numpy.linalg.inv(reference_matrix(sums, model.float_value(sigma2), n))
    error = numpy.max(numpy.abs(model_inverse(inversion, n) - reference)) / numpy.max(numpy.abs(reference))
    assert error < 1e-4, error


def test_silent_user():
    rng = random.Random(12)
    n = 4
    sums, gram = random_gram(rng, n)
    for k in range(n):
        gram[min(1, k)][max(1, k)] = (model.POSITIVE_ZERO, model.POSITIVE_ZERO)
    inversion = model.invert(gram, model.float_bits(0.01), n)
    assert inversion.silent == [False, True, False, False]
    assert inversion.dinv[1] == model.POSITIVE_ZERO and not inversion.pivot_error

    inversion = model.invert(gram, model.POSITIVE_ZERO, n)
    assert inversion.pivot_error and inversion.dinv[1] == model.POSITIVE_ZERO
    assert all(model.is_positive_normal(inversion.dinv[p]) for p in (0, 2, 3))


def test_fma_count():
    for n in range(1, 9):
        total = sum(model.fma_count(n).values())
        squares = (n - 1) * n * (2 * n - 1) // 6
        assert total == 5 * n + 2 * n * (n - 1) + 6 * squares


# Block floating point

def test_block_float_bump():
    # (2 - 2^-16) x 2^14 = 32767.75 rounds to 32768, so E rises to 1
    block = model.to_block_float([0x3FFFFF80, 0xBF400000])
    assert block.exponent == 1 and block.bumped
    assert block.parts == [16384, -6144]

    # 32767.5 ties to even 32768 and bumps too
    block = model.to_block_float([0x3FFFFF00, 0x00000000])
    assert block.exponent == 1 and block.parts == [16384, 0]

    # 32767 needs no bump
    block = model.to_block_float([0x3FFFFE00, 0x00000000])
    assert block.exponent == 0 and not block.bumped and block.parts == [32767, 0]


def test_block_float_limits():
    block = model.to_block_float([bits(2.0 ** -40), bits(-3 * 2.0 ** -44)])
    assert block.exponent == -32 and block.parts == [64, -12] and not block.range_error

    block = model.to_block_float([bits(2.0 ** 32), bits(2.0 ** 16)])
    assert block.exponent == 31 and block.parts == [32767, 0] and block.range_error

    # Bump from 31 to 32 then saturates
    block = model.to_block_float([0xCF7FFF00, bits(2.0 ** 29)])
    assert block.bumped and block.largest_exponent == 31
    assert block.exponent == 31 and block.parts == [-32767, 4096] and block.range_error

    block = model.to_block_float([bits(0.5), model.QUIET_NAN, 0xFF800000])
    assert block.exponent == 31 and block.parts == [0, 0, -32767] and block.range_error

    block = model.to_block_float([model.POSITIVE_ZERO, 0x80000000])
    assert block.exponent == -32 and block.parts == [0, 0] and not block.range_error


# Integer stages

def test_fixed_to_float():
    rng = random.Random(5)
    assert model.fixed_to_float(0) == model.POSITIVE_ZERO
    assert model.fixed_to_float(1 << 30) == 0x3F800000
    # Ties to even, down then up
    assert model.fixed_to_float((1 << 25) + 2) == 0x3D000000
    assert model.fixed_to_float((1 << 25) + 6) == 0x3D000002
    for _ in range(5000):
        value = rng.randrange(-(1 << 38), 1 << 38) >> rng.randrange(0, 38)
        if value:
            expected = int(numpy.array(numpy.float32(value * 2.0 ** -30)).view(numpy.uint32))
            assert model.fixed_to_float(value) == expected, value


def test_fusion_rounding():
    assert model.fuse(1, 0, 16384, 0) == 1
    assert model.fuse(-1, 0, 16384, 0) == 0
    assert model.fuse(-3, 0, 16384, 0) == -1
    assert model.fuse(-32768, 0, -32768, 0) == 32767
    assert model.fuse(32767, 32767, 32767, 32767) == 32767
    assert model.fuse(-32768, -32768, 32767, 32767) == -32768


def test_sigma2_sanitizing():
    assert model.sanitize_sigma2(0x3DCCCCCD) == (0x3DCCCCCD, False)
    assert model.sanitize_sigma2(0x00000123) == (0x00000123, False)
    assert model.sanitize_sigma2(0x80000000) == (0x80000000, False)
    for pattern in (0x80000001, 0xBF800000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFFFFFFF):
        assert model.sanitize_sigma2(pattern) == (model.POSITIVE_ZERO, True)


def test_output_scaling_and_packing():
    assert model.rhu(-3, 1) == -1 and model.rhu(3, 1) == 2 and model.rhu(-1, 1) == 0
    weights = [[(k, -j) for j in range(3)] for k in range(model.ANTENNAS)]
    beats = model.pack(weights, 3)
    assert len(beats) == 48
    assert beats[0] == (model.join_sample(1, 0) << 96 | model.join_sample(0, -2) << 64
                        | model.join_sample(0, -1) << 32 | model.join_sample(0, 0))


# Whole block

def test_cases_match_model():
    names = sorted(os.listdir(CASES))
    assert "workload" in names and "numeric" in names
    for name in names:
        directory = os.path.join(CASES, name)
        if os.path.exists(os.path.join(directory, "meta.hex")):
            assert model.check_case(directory, verbose=False) == 0, name


def test_workload_against_floating_point():
    directory = os.path.join(CASES, "workload")
    meta = model.read_meta(os.path.join(directory, "meta.hex"))
    results = model.run_streams(model.read_stream(os.path.join(directory, "srs.hex")),
                                model.read_stream(os.path.join(directory, "csi.hex")),
                                [(record[0], record[1]) for record in meta])
    for result in results:
        n = result.users
        channel = numpy.array([[complex(*sample) for sample in row] for row in result.detail["channel"]]) / 32768
        sigma2 = model.float_value(result.detail["sigma2"])
        reference = channel.conj().T @ numpy.linalg.inv(channel @ channel.conj().T + sigma2 * numpy.eye(n))

        unit = 2.0 ** (result.exponent + result.scale - 29)
        words = [result.beats[t // 4] >> (32 * (t % 4)) for t in range(64 * n)]
        produced = numpy.array([complex(*model.split_sample(word)) for word in words]).reshape(64, n) * unit
        error = numpy.max(numpy.abs(produced - reference)) / numpy.max(numpy.abs(reference))
        assert error < 2e-3, error


# Register ring

def carry_between_reads(registers):
    for _ in range(255):
        registers.subband_sent()
    registers.renew_snapshot()
    low = registers.read_low()
    registers.subband_sent()
    registers.renew_snapshot()
    return registers.read_high() << 8 | low


def test_subbands_pair_across_carry():
    registers = model.SubbandsRegisters()
    assert carry_between_reads(registers) == 0x00FF
    assert registers.read_pair() == 0x0100
    assert carry_between_reads(model.SubbandsRegisters(hold=False)) == 0x01FF


def test_subbands_high_after_resets():
    registers = model.SubbandsRegisters()
    for _ in range(0x0102):
        registers.subband_sent()
    registers.renew_snapshot()
    assert registers.read_high() == 0

    assert registers.read_pair() == 0x0102
    registers.ring_reset()
    assert registers.read_high() == 0
    assert registers.read_pair() == 0x0102

    registers.core_reset()
    assert registers.read_high() == 1
    registers.renew_snapshot()
    assert registers.read_high() == 1
    assert registers.read_pair() == 0



def test_status_errors_stay_set():
    status = model.StatusRegister()
    status.loaded = True
    assert status.read() == 0x01
    status.count_error("frame")
    assert status.read() == 0x01
    status.renew_snapshot()
    assert status.read() == 0x03
    status.count_error("pivot")
    status.renew_snapshot()
    assert status.read() == 0x03
    assert status.snapshot["frame"] == 1 and status.snapshot["pivot"] == 1

    # The ring's copy keeps the old counts until the next snapshot.
    status.core_reset()
    status.loaded = True
    assert status.read() == 0x03
    status.renew_snapshot()
    assert status.read() == 0x01


def test_status_rejected_writes():
    status = model.StatusRegister()
    for value in range(1, 9):
        status.write_users(value)
        assert status.read() == 0
    for value in (0, 9, 255):
        status.write_users(value)
        assert status.read() == 0x04
        assert status.read() == 0
    status.write_users(0)
    status.core_reset()
    assert status.read() == 0x04
    status.write_users(9)
    status.ring_reset()
    assert status.read() == 0

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except AssertionError as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
