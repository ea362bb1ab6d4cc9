#!/usr/bin/env python3
"""Bit-exact reference model of the Urubamba-MMSE precoder."""

import argparse
import os
import struct
import sys
from dataclasses import dataclass, field

ANTENNAS = 64
HEADER_BEATS = 5
SAMPLE_MASK = 0xFFFF

FLAG_FRAMING = 1
FLAG_HEADER = 2
FLAG_PIVOT = 4
FLAG_RANGE = 8

EXPONENT_MIN = -32
EXPONENT_MAX = 31


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rhu(x, s):
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def split_sample(word):
    return signed(word, 16), signed(word >> 16, 16)


def join_sample(re, im):
    return ((im & SAMPLE_MASK) << 16) | (re & SAMPLE_MASK)


# FP32 encoding

POSITIVE_ZERO = 0x00000000
ONE = 0x3F800000
POSITIVE_INFINITY = 0x7F800000
QUIET_NAN = 0x7FC00000
SIGN_BIT = 0x80000000


def field_sign(bits):
    return bits >> 31


def field_exponent(bits):
    return (bits >> 23) & 0xFF


def field_fraction(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return field_exponent(bits) == 255 and field_fraction(bits) != 0


def is_infinite(bits):
    return field_exponent(bits) == 255 and field_fraction(bits) == 0


def reads_as_zero(bits):
    return field_exponent(bits) == 0


def is_positive_normal(bits):
    return field_sign(bits) == 0 and 0 < field_exponent(bits) < 255


def negate(bits):
    return bits ^ SIGN_BIT


def significand(bits):
    """Finite nonzero value as (integer significand, power of two)."""
    return (1 << 23) | field_fraction(bits), field_exponent(bits) - 150


def round_to_float(sign, magnitude, scale):
    """FP32 nearest to (-1)^sign x magnitude x 2^scale, ties to even.

    Rounding is to 24 significant bits with an unbounded exponent, and only
    then is a result below 2^-126 flushed and one of 2^128 or more made
    infinite.
    """
    if magnitude == 0:
        return sign << 31

    length = magnitude.bit_length()
    if length > 24:
        shift = length - 24
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        scale += shift
        if kept == 1 << 24:
            kept >>= 1
            scale += 1
    else:
        kept = magnitude << (24 - length)
        scale -= 24 - length

    biased = scale + 150
    if biased >= 255:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept - (1 << 23))


def fma(a, b, c):
    """round(a x b + c) with one rounding, subnormal inputs read as zero."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QUIET_NAN

    product_sign = field_sign(a) ^ field_sign(b)
    product_zero = reads_as_zero(a) or reads_as_zero(b)
    if is_infinite(a) or is_infinite(b):
        if product_zero:
            return QUIET_NAN
        if is_infinite(c) and field_sign(c) != product_sign:
            return QUIET_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if is_infinite(c):
        return c

    terms = []
    if not product_zero:
        a_mantissa, a_scale = significand(a)
        b_mantissa, b_scale = significand(b)
        product = a_mantissa * b_mantissa
        terms.append((-product if product_sign else product, a_scale + b_scale))
    if not reads_as_zero(c):
        c_mantissa, c_scale = significand(c)
        terms.append((-c_mantissa if field_sign(c) else c_mantissa, c_scale))

    # Exact zero sums keep IEEE signs
    if not terms:
        return (product_sign & field_sign(c)) << 31

    base = min(scale for _, scale in terms)
    total = sum(value << (scale - base) for value, scale in terms)
    if total == 0:
        return POSITIVE_ZERO
    return round_to_float(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, POSITIVE_ZERO)


def fixed_to_float(value):
    """40-bit Gram sum in units of 2^-30 to FP32."""
    if value == 0:
        return POSITIVE_ZERO
    return round_to_float(1 if value < 0 else 0, abs(value), -30)


def float_value(bits):
    """FP32 pattern as a Python float (for reports and tests)."""
    exponent = field_exponent(bits)
    sign = -1.0 if field_sign(bits) else 1.0
    if exponent == 255:
        return float("nan") if field_fraction(bits) else sign * float("inf")
    if exponent == 0:
        return sign * 0.0
    mantissa, scale = significand(bits)
    return sign * mantissa * 2.0 ** scale


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Newton reciprocal

SEED_TABLE = [((65536 + (129 + 2 * i) // 2) // (129 + 2 * i)) - 256 for i in range(64)]


def reciprocal_seed(d):
    exponent = field_exponent(d)
    if exponent >= 253:
        return POSITIVE_ZERO
    return ((253 - exponent) << 23) | (SEED_TABLE[field_fraction(d) >> 17] << 15)


def reciprocal(d, counter=None):
    x = reciprocal_seed(d)
    for _ in range(2):
        r = fma(negate(d), x, ONE)
        x = fma(x, r, x)
    if counter is not None:
        counter["newton"] += 4
    return x


# Inversion

def new_counter():
    return {"regularize": 0, "newton": 0, "scale": 0, "update": 0, "solve": 0, "diagonal": 0}


@dataclass
class Inversion:
    inverse: list
    dinv: list
    silent: list
    pivot_error: bool
    pivots: list


def invert(gram, sigma2, n, counter=None, silent_rule=True):
    """Upper triangle of (G + sigma2 I)^-1 as FP32 pairs, following the fixed fma order.

    gram[i][j] is (re, im) in FP32 for i <= j. Only the upper triangle is read.
    """
    count = counter if counter is not None else new_counter()
    zero_pair = (POSITIVE_ZERO, POSITIVE_ZERO)

    # Regularize
    matrix = [[zero_pair] * n for _ in range(n)]
    silent = [False] * n
    for i in range(n):
        for j in range(i + 1, n):
            matrix[i][j] = gram[i][j]
    for j in range(n):
        diagonal = gram[j][j][0]
        matrix[j][j] = (fma(ONE, sigma2, diagonal), POSITIVE_ZERO)
        silent[j] = reads_as_zero(diagonal)
        count["regularize"] += 1

    # Factor
    dinv = [POSITIVE_ZERO] * n
    upper = [[zero_pair] * n for _ in range(n)]
    pivots = []
    pivot_error = False
    for p in range(n):
        d = matrix[p][p][0]
        pivots.append(d)
        if not is_positive_normal(d):
            dinv[p] = POSITIVE_ZERO
            pivot_error = True
        elif silent[p] and silent_rule:
            dinv[p] = POSITIVE_ZERO
        else:
            dinv[p] = reciprocal(d, count)

        for j in range(p + 1, n):
            a_re, a_im = matrix[p][j]
            upper[p][j] = (mul(a_re, dinv[p]), mul(a_im, dinv[p]))
            count["scale"] += 2

        for i in range(p + 1, n):
            x_re, x_im = matrix[p][i]
            for j in range(i, n):
                u_re, u_im = upper[p][j]
                a_re, a_im = matrix[i][j]
                a_re = fma(negate(x_im), u_im, fma(negate(x_re), u_re, a_re))
                count["update"] += 2
                if i < j:
                    a_im = fma(x_im, u_re, fma(negate(x_re), u_im, a_im))
                    count["update"] += 2
                matrix[i][j] = (a_re, a_im)

    # Back substitution
    inverse = [[zero_pair] * n for _ in range(n)]
    for i in range(n - 1, -1, -1):
        for j in range(i + 1, n):
            t_re = POSITIVE_ZERO
            t_im = POSITIVE_ZERO
            for k in range(i + 1, n):
                u_re, u_im = upper[i][k]
                if k <= j:
                    y_re, y_im = inverse[k][j]
                else:
                    y_re, y_im = inverse[j][k]
                    y_im = negate(y_im)
                t_re = fma(u_im, y_im, fma(negate(u_re), y_re, t_re))
                t_im = fma(negate(u_im), y_re, fma(negate(u_re), y_im, t_im))
                count["solve"] += 4
            inverse[i][j] = (t_re, t_im)

        t_re = dinv[i]
        for k in range(i + 1, n):
            u_re, u_im = upper[i][k]
            y_re, y_im = inverse[i][k]
            y_im = negate(y_im)
            t_re = fma(u_im, y_im, fma(negate(u_re), y_re, t_re))
            count["diagonal"] += 2
        inverse[i][i] = (t_re, POSITIVE_ZERO)

    return Inversion(inverse, dinv, silent, pivot_error, pivots)


def fma_count(n):
    """fma operations of one inversion of n users, by step (Newton on every pivot)."""
    count = new_counter()
    gram = [[(ONE if i == j else POSITIVE_ZERO, POSITIVE_ZERO) for j in range(n)] for i in range(n)]
    invert(gram, ONE, n, count)
    return count


# Block floating point

def scaled_integer(bits, exponent):
    """round(v x 2^(14 - exponent)) to nearest even, for a finite v."""
    if reads_as_zero(bits):
        return 0
    mantissa, scale = significand(bits)
    shift = scale + 14 - exponent
    if shift >= 0:
        magnitude = mantissa << shift
    else:
        kept = mantissa >> -shift
        rest = mantissa - (kept << -shift)
        half = 1 << (-shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        magnitude = kept
    return -magnitude if field_sign(bits) else magnitude


@dataclass
class BlockFloat:
    parts: list
    exponent: int
    largest_exponent: object
    bumped: bool
    clamped: bool
    range_error: bool


def to_block_float(parts):
    """Shared exponent and 16-bit mantissas of a list of FP32 parts."""
    finite = [bits for bits in parts if field_exponent(bits) not in (0, 255)]
    special = any(field_exponent(bits) == 255 for bits in parts)
    largest = None
    bumped = False
    clamped = False

    if finite:
        largest = max(field_exponent(bits) for bits in finite) - 127
        exponent = largest
        if any(abs(scaled_integer(bits, exponent)) == 32768 for bits in finite):
            exponent += 1
            bumped = True
        if exponent < EXPONENT_MIN:
            exponent = EXPONENT_MIN
            clamped = True
    else:
        exponent = EXPONENT_MIN

    range_error = exponent > EXPONENT_MAX or special
    if range_error:
        exponent = EXPONENT_MAX

    # Saturation only applies in the range error case
    mantissas = []
    for bits in parts:
        if is_nan(bits):
            mantissas.append(0)
        elif is_infinite(bits):
            mantissas.append(-32767 if field_sign(bits) else 32767)
        elif range_error:
            mantissas.append(max(-32767, min(32767, scaled_integer(bits, exponent))))
        else:
            mantissas.append(scaled_integer(bits, exponent))

    return BlockFloat(mantissas, exponent, largest, bumped, clamped, range_error)


def coefficients(inverse, n):
    """Coefficient store C (full n x n, lower half conjugated) and its BFP record."""
    parts = []
    for i in range(n):
        for j in range(i, n):
            parts.extend(inverse[i][j])
    block = to_block_float(parts)

    store = [[(0, 0)] * n for _ in range(n)]
    position = 0
    for i in range(n):
        for j in range(i, n):
            re = block.parts[position]
            im = block.parts[position + 1]
            position += 2
            store[i][j] = (re, im)
            store[j][i] = (re, -im)
    return store, block


# Fusion, Gram and precoder

def fuse(a, b, w_s, w_t):
    return sat16(rhu(w_s * a + w_t * b, 15))


def fuse_channel(srs_data, csi_data, weights, n):
    """Fused channel H[u][k] = (re, im) from the data beats of both streams."""
    channel = []
    for u in range(n):
        w_s, w_t = weights[u]
        row = []
        for m in range(ANTENNAS // 2):
            beat = 32 * u + m
            for half in range(2):
                a_re, a_im = split_sample(srs_data[beat] >> (32 * half))
                b_re, b_im = split_sample(csi_data[beat] >> (32 * half))
                row.append((fuse(a_re, b_re, w_s, w_t), fuse(a_im, b_im, w_s, w_t)))
        channel.append(row)
    return channel


def gram_sums(channel, n):
    sums = [[(0, 0)] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            g_re = 0
            g_im = 0
            for k in range(ANTENNAS):
                hi_re, hi_im = channel[i][k]
                hj_re, hj_im = channel[j][k]
                g_re += hi_re * hj_re + hi_im * hj_im
                g_im += hi_im * hj_re - hi_re * hj_im
            sums[i][j] = (g_re, g_im)
    return sums


def gram_floats(sums, n):
    gram = [[(POSITIVE_ZERO, POSITIVE_ZERO)] * n for _ in range(n)]
    for i in range(n):
        for j in range(i, n):
            g_re, g_im = sums[i][j]
            gram[i][j] = (fixed_to_float(g_re), POSITIVE_ZERO if i == j else fixed_to_float(g_im))
    return gram


def precode(channel, store, n, scale):
    """Output weights W[k][j] = (re, im) after scaling."""
    weights = []
    for k in range(ANTENNAS):
        row = []
        for j in range(n):
            w_re = 0
            w_im = 0
            for i in range(n):
                h_re, h_im = channel[i][k]
                c_re, c_im = store[i][j]
                w_re += h_re * c_re + h_im * c_im
                w_im += h_re * c_im - h_im * c_re
            if scale > 0:
                w_re = rhu(w_re, scale)
                w_im = rhu(w_im, scale)
            row.append((sat16(w_re), sat16(w_im)))
        weights.append(row)
    return weights


def pack(weights, n):
    flat = [weights[k][j] for k in range(ANTENNAS) for j in range(n)]
    beats = []
    for c in range(16 * n):
        word = 0
        for q in range(4):
            re, im = flat[4 * c + q]
            word |= join_sample(re, im) << (32 * q)
        beats.append(word)
    return beats


# Subband

def sanitize_sigma2(bits):
    """sigma2 as the inversion takes it, and whether a header error is counted."""
    if field_exponent(bits) == 255:
        return POSITIVE_ZERO, True
    if field_sign(bits) and bits & 0x7FFFFFFF:
        return POSITIVE_ZERO, True
    return bits, False


def parse_header(header):
    sigma2 = header[0] & 0xFFFFFFFF
    weights = []
    for h in range(4):
        word = header[1 + h]
        weights.append((signed(word, 16), signed(word >> 16, 16)))
        weights.append((signed(word >> 32, 16), signed(word >> 48, 16)))
    return sigma2, weights


@dataclass
class Subband:
    users: int
    scale: int
    srs_beats: int
    csi_beats: int
    flags: int
    exponent: int
    beats: list
    detail: dict = field(default_factory=dict)


def discarded_subband(n, scale, srs_beats, csi_beats):
    return Subband(n, scale, srs_beats, csi_beats, FLAG_FRAMING, EXPONENT_MIN, [0] * (16 * n))


def process_subband(header, srs_data, csi_data, n, scale, silent_rule=True):
    sigma2_raw, weights = parse_header(header)
    sigma2, header_error = sanitize_sigma2(sigma2_raw)

    channel = fuse_channel(srs_data, csi_data, weights, n)
    sums = gram_sums(channel, n)
    gram = gram_floats(sums, n)
    inversion = invert(gram, sigma2, n, silent_rule=silent_rule)
    store, block = coefficients(inversion.inverse, n)
    beats = pack(precode(channel, store, n, scale), n)

    flags = 0
    if header_error:
        flags |= FLAG_HEADER
    if inversion.pivot_error:
        flags |= FLAG_PIVOT
    if block.range_error:
        flags |= FLAG_RANGE

    detail = {
        "sigma2_raw": sigma2_raw,
        "sigma2": sigma2,
        "channel": channel,
        "sums": sums,
        "gram": gram,
        "inversion": inversion,
        "store": store,
        "block": block,
    }
    return Subband(n, scale, HEADER_BEATS + 32 * n, 32 * n, flags, block.exponent, beats, detail)


def take_subband(stream, position):
    """Beats of one stream's subband: up to and including the first last flag."""
    end = position
    while end < len(stream) and not stream[end][0]:
        end += 1
    if end == len(stream):
        raise ValueError("stream ends inside a subband")
    return [data for _, data in stream[position:end + 1]], end + 1


def run_streams(srs_stream, csi_stream, configuration):
    """Subbands of two beat streams of (last, data), with (n, S) per subband."""
    results = []
    srs_position = 0
    csi_position = 0
    for n, scale in configuration:
        srs, srs_position = take_subband(srs_stream, srs_position)
        csi, csi_position = take_subband(csi_stream, csi_position)
        if len(srs) != HEADER_BEATS + 32 * n or len(csi) != 32 * n:
            results.append(discarded_subband(n, scale, len(srs), len(csi)))
        else:
            results.append(process_subband(srs[:HEADER_BEATS], srs[HEADER_BEATS:], csi, n, scale))
    if srs_position != len(srs_stream) or csi_position != len(csi_stream):
        raise ValueError("beats left over after the last subband")
    return results


# Register ring

class SubbandsRegisters:
    """SUBBANDS as the ring reads it: the core's count, the snapshot that
    reaches the ring, and the high byte held at each read of SUBBANDS_LO.
    With hold=False, SUBBANDS_HI reads the snapshot as release 1.0 did."""

    def __init__(self, hold=True):
        self.hold = hold
        self.count = 0
        self.snapshot = 0
        self.held_high = 0

    def subband_sent(self):
        self.count = (self.count + 1) % 65536

    def renew_snapshot(self):
        self.snapshot = self.count

    def read_low(self):
        self.held_high = self.snapshot >> 8
        return self.snapshot & 0xFF

    def read_high(self):
        return self.held_high if self.hold else self.snapshot >> 8

    def ring_reset(self):
        self.held_high = 0

    # The snapshot keeps the old count until the next one arrives.
    def core_reset(self):
        self.count = 0

    def read_pair(self):
        low = self.read_low()
        return self.read_high() << 8 | low


class StatusRegister:
    """STATUS as the ring reads it: bit 0 from the snapshot, bit 1 while any
    error counter of the ring's copy is nonzero, and bit 2 from an ignored
    USERS write until this node carries out a read of STATUS."""

    def __init__(self):
        self.loaded = False
        self.counters = {"frame": 0, "header": 0, "pivot": 0, "range": 0}
        self.snapshot = dict(self.counters)
        self.rejected = False

    def count_error(self, kind):
        self.counters[kind] = min(255, self.counters[kind] + 1)

    def renew_snapshot(self):
        self.snapshot = dict(self.counters)

    def write_users(self, value):
        if not 1 <= value <= 8:
            self.rejected = True

    # The read returns the flag from before its clear.
    def read(self):
        value = int(self.loaded) | int(any(self.snapshot.values())) << 1 | int(self.rejected) << 2
        self.rejected = False
        return value

    def ring_reset(self):
        self.rejected = False

    def core_reset(self):
        self.counters = {kind: 0 for kind in self.counters}
        self.loaded = False


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_stream(path):
    return [(word >> 64 & 1, word & ((1 << 64) - 1)) for word in read_hex(path)]


def read_meta(path):
    words = read_hex(path)
    records = []
    for base in range(0, len(words), 8):
        record = words[base:base + 8]
        if record[0] == 0:
            break
        records.append(record)
    return records


def meta_record(result):
    return [result.users, result.scale, result.srs_beats, result.csi_beats,
            result.flags, result.exponent & 0x3F, 16 * result.users, 0]


def describe(index, result):
    names = [("framing", FLAG_FRAMING), ("header", FLAG_HEADER), ("pivot", FLAG_PIVOT), ("range", FLAG_RANGE)]
    flags = ",".join(name for name, bit in names if result.flags & bit) or "-"
    text = f"{index:2d}  n={result.users}  S={result.scale:2d}  E={result.exponent:3d}  flags={flags}"
    block = result.detail.get("block")
    if block is not None:
        text += f"  E0={block.largest_exponent}"
        if block.bumped:
            text += "  bumped"
        if block.clamped:
            text += "  clamped"
    return text


def check_case(directory, verbose=True):
    """Run the model on a case directory's streams and compare with its expected files."""
    if not os.path.exists(os.path.join(directory, "meta.hex")):
        print(f"{directory}: no meta.hex, not a case directory")
        return 1
    if verbose:
        print(f"{directory}:")
    meta = read_meta(os.path.join(directory, "meta.hex"))
    configuration = [(record[0], record[1]) for record in meta]
    results = run_streams(read_stream(os.path.join(directory, "srs.hex")),
                          read_stream(os.path.join(directory, "csi.hex")), configuration)
    expected = read_hex(os.path.join(directory, "prec.hex"))
    produced = [beat for result in results for beat in result.beats]

    failures = 0
    for index, (record, result) in enumerate(zip(meta, results)):
        if record != meta_record(result):
            print(f"{directory}: subband {index} meta {record} differs from model {meta_record(result)}")
            failures += 1
        if verbose:
            print(describe(index, result))
    if produced != expected:
        mismatched = sum(1 for a, b in zip(produced, expected) if a != b) + abs(len(produced) - len(expected))
        print(f"{directory}: {mismatched} output beats differ from the model")
        failures += 1
    return failures


# Command line

def parse_float(text):
    if text.lower().startswith("0x"):
        return int(text, 16)
    return float_bits(float(text))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Urubamba-MMSE reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare case directories with the model")
    check.add_argument("directories", nargs="+")
    check.add_argument("--quiet", action="store_true")

    single = commands.add_parser("fma", help="one fma; operands as 0x pattern or decimal")
    single.add_argument("operands", nargs=3)

    commands.add_parser("fma-count", help="fma operations of the inversion for n = 1 to 8")

    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        failures = 0
        for directory in arguments.directories:
            failures += check_case(directory, verbose=not arguments.quiet)
        print("PASS" if failures == 0 else f"FAIL ({failures})")
        return 0 if failures == 0 else 1

    if arguments.command == "fma":
        a, b, c = (parse_float(text) for text in arguments.operands)
        result = fma(a, b, c)
        print(f"{result:08x}  {float_value(result)!r}")
        return 0

    if arguments.command == "fma-count":
        print(" n  regularize  newton  scale  update  solve  diagonal  total")
        for n in range(1, 9):
            count = fma_count(n)
            print(f"{n:2d}  {count['regularize']:10d}  {count['newton']:6d}  {count['scale']:5d}  "
                  f"{count['update']:6d}  {count['solve']:5d}  {count['diagonal']:8d}  {sum(count.values()):5d}")
        return 0

    return 1


if __name__ == "__main__":
    sys.exit(main())
