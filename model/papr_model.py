#!/usr/bin/env python3
"""Vasteras-PAPR bit-exact model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tables import CLIP_SCALE, TWIDDLE_COS, TWIDDLE_SIN  # noqa: E402

GRID_POINTS = 1024
TONES = 256
BEATS = 128
NOISE_LIMIT = 23100
INVERSE_SPANS = (512, 256, 128, 64, 32, 16, 8, 4, 2, 1)
FORWARD_SPANS = INVERSE_SPANS[::-1]


class Config:
    """One configuration set, as the applied set carries it."""

    def __init__(self, threshold=0xFFFF, step=0x4000, spill_cap=0, iterations=0, mask=0):
        self.threshold = threshold & 0xFFFF
        self.step = step & 0xFFFF
        self.spill_cap = spill_cap & 0xFFFF
        # The ITERATIONS register stores any value above 4 as 4.
        self.iterations = min(iterations & 7, 4)
        self.mask = mask & ((1 << TONES) - 1)

    @classmethod
    def defaults(cls):
        return cls()

    def reserved(self, tone):
        return (self.mask >> tone) & 1

    def pack(self):
        """Return the 307-bit configuration set bus word."""
        return (self.threshold | self.step << 16 | self.spill_cap << 32
                | self.iterations << 48 | self.mask << 51)

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF,
                   (word >> 48) & 7, word >> 51)

    def __repr__(self):
        return ("Config(threshold=0x%04x, step=0x%04x, spill_cap=0x%04x, iterations=%d, mask=0x%064x)"
                % (self.threshold, self.step, self.spill_cap, self.iterations, self.mask))


# Rounding and saturation

def rhe(v, k):
    """Divide v by 2^k, rounding to nearest with ties to even."""
    if k == 0:
        return v
    q = v >> k
    r = v & ((1 << k) - 1)
    half = 1 << (k - 1)
    if r > half or (r == half and q & 1):
        q += 1
    return q


def sat16(v):
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def clamp(v, low, high):
    return low if v < low else high if v > high else v


# Twiddles and butterflies

def twiddle(e, conjugate=False):
    """Return (cos, sin) of exponent e (0..511), with sin negated if conjugate."""
    if e <= 128:
        cos, sin = TWIDDLE_COS[e], TWIDDLE_SIN[e]
    elif e <= 256:
        cos, sin = TWIDDLE_SIN[256 - e], TWIDDLE_COS[256 - e]
    elif e <= 384:
        cos, sin = -TWIDDLE_SIN[e - 256], TWIDDLE_COS[e - 256]
    else:
        cos, sin = -TWIDDLE_COS[512 - e], TWIDDLE_SIN[512 - e]
    return (cos, -sin) if conjugate else (cos, sin)


def butterfly_inverse(a, b, w):
    """DIF butterfly. w is the twiddle as it reaches the lane."""
    (ar, ai), (br, bi), (wc, ws) = a, b, w
    dr = ar - br
    di = ai - bi
    upper = (sat16(rhe(ar + br, 1)), sat16(rhe(ai + bi, 1)))
    lower = (sat16(rhe(dr * wc - di * ws, 16)), sat16(rhe(dr * ws + di * wc, 16)))
    return upper, lower


def butterfly_forward(a, b, w):
    """DIT butterfly. w is the twiddle as it reaches the lane, already conjugated."""
    (ar, ai), (br, bi), (wc, ws) = a, b, w
    pr = br * wc - bi * ws
    pi = br * ws + bi * wc
    ar <<= 15
    ai <<= 15
    upper = (sat16(rhe(ar + pr, 16)), sat16(rhe(ai + pi, 16)))
    lower = (sat16(rhe(ar - pr, 16)), sat16(rhe(ai - pi, 16)))
    return upper, lower


def exponent(n, span):
    return (n & (span - 1)) * 512 // span


def transform_pass(grid, span, forward):
    """Run one butterfly pass of the given span and return the new grid."""
    butterfly = butterfly_forward if forward else butterfly_inverse
    weights = [twiddle(k * 512 // span, forward) for k in range(span)]
    out = list(grid)
    for n in range(GRID_POINTS):
        if n & span:
            continue
        out[n], out[n + span] = butterfly(grid[n], grid[n + span], weights[n & (span - 1)])
    return out


def inverse_transform(grid, passes=None):
    """Scaled inverse DFT, natural order in, bit-reversed order out.

    If passes is a list, (name, grid) of every pass is appended to it.
    """
    for span in INVERSE_SPANS:
        grid = transform_pass(grid, span, False)
        if passes is not None:
            passes.append(("inverse %d" % span, grid))
    return grid


def forward_transform(grid, passes=None):
    """Scaled forward DFT, bit-reversed order in, natural order out."""
    for span in FORWARD_SPANS:
        grid = transform_pass(grid, span, True)
        if passes is not None:
            passes.append(("forward %d" % span, grid))
    return grid


def bit_reverse(n, bits=10):
    return int(format(n, "0%db" % bits)[::-1], 2)


# Clip

def noise_shift(threshold):
    if threshold == 0:
        return 0
    return max(12 - (threshold.bit_length() - 1), 0)


def clip_scale(p, threshold):
    """Return the Q0.16 scale k for a sample of power p above the threshold."""
    leading = p.bit_length() - 1
    parity = leading & 1
    half_exponent = (leading - parity) >> 1
    fraction = ((p << 7) >> leading) - 128
    scale = CLIP_SCALE[128 * parity + fraction]
    return min(65535, (threshold * scale) >> half_exponent)


def clip_noise(x, threshold, limit=NOISE_LIMIT):
    """Return the shifted clipping noise of sample x, saturated at +-limit."""
    i, q = x
    p = i * i + q * q
    if p <= threshold * threshold:
        return (0, 0)
    k = clip_scale(p, threshold)
    shift = noise_shift(threshold)
    noise_i = (rhe(i * k, 16) - i) << shift
    noise_q = (rhe(q * k, 16) - q) << shift
    return (clamp(noise_i, -limit, limit), clamp(noise_q, -limit, limit))


# Load and projection

def bin_of_tone(tone):
    return tone if tone < 128 else tone + 768


def load_sum(x, c):
    return (sat16(x[0] + c[0]), sat16(x[1] + c[1]))


def project_component(f, c, x, reserved, shift, step, cap, final):
    d = 10 - shift
    g = sat16(f << d) if d >= 0 else sat16(rhe(f, -d))
    v = c + rhe(g * step, 15)
    if reserved:
        v = sat16(v)
    else:
        v = clamp(v, -min(cap, 32768), min(cap, 32767))
    return sat16(x + v) if final else v


def project(f, c, x, reserved, shift, step, cap, final):
    """Projection of one tone. f, c, x are (re, im) tuples or single components."""
    if isinstance(f, tuple):
        return tuple(project_component(f[j], c[j], x[j], reserved, shift, step, cap, final)
                     for j in range(2))
    return project_component(f, c, x, reserved, shift, step, cap, final)


# Symbol

def load_grid(tones, correction):
    grid = [(0, 0)] * GRID_POINTS
    for tone in range(TONES):
        grid[bin_of_tone(tone)] = load_sum(tones[tone], correction[tone])
    return grid


def process_symbol(tones, config, trace=None):
    """Return the 256 output tones of one symbol.

    If trace is a list, (iteration, pass name, data) is appended for every pass.
    Grids are 1,024 samples in grid-position order, and projections 256 tones.
    """
    tones = [tuple(t) for t in tones]
    correction = [(0, 0)] * TONES
    shift = noise_shift(config.threshold)

    def record(iteration, name, data):
        if trace is not None:
            trace.append((iteration, name, data))

    # ITERATIONS 0 runs one projection with the forward output forced to zero.
    if config.iterations == 0:
        output = [project((0, 0), correction[t], tones[t], config.reserved(t), shift,
                          config.step, config.spill_cap, True) for t in range(TONES)]
        record(0, "projection", output)
        return output

    for iteration in range(config.iterations):
        final = iteration == config.iterations - 1
        grid = load_grid(tones, correction)
        record(iteration, "load", grid)

        passes = []
        grid = inverse_transform(grid, passes)
        for name, data in passes:
            record(iteration, name, data)

        grid = [clip_noise(x, config.threshold) for x in grid]
        record(iteration, "clip", grid)

        passes = []
        grid = forward_transform(grid, passes)
        for name, data in passes:
            record(iteration, name, data)

        correction = [project(grid[bin_of_tone(t)], correction[t], tones[t], config.reserved(t),
                              shift, config.step, config.spill_cap, final) for t in range(TONES)]
        record(iteration, "projection", correction)
    return correction


# Word formats

def signed16(v):
    v &= 0xFFFF
    return v - 0x10000 if v & 0x8000 else v


def sample_word(x):
    return (x[0] & 0xFFFF) | (x[1] & 0xFFFF) << 16


def sample_from_word(word):
    return (signed16(word), signed16(word >> 16))


def beats_from_tones(tones):
    return [sample_word(tones[2 * b]) | sample_word(tones[2 * b + 1]) << 32 for b in range(BEATS)]


def tones_from_beats(beats):
    tones = []
    for beat in beats:
        tones.append(sample_from_word(beat))
        tones.append(sample_from_word(beat >> 32))
    return tones


def grid_words(grid):
    """Return the 256 time-grid words (128 bits, position 4w + j in bits 32j + 31 to 32j)."""
    words = []
    for w in range(GRID_POINTS // 4):
        word = 0
        for j in range(4):
            word |= sample_word(grid[4 * w + j]) << (32 * j)
        words.append(word)
    return words


def grid_from_words(words):
    return [sample_from_word(word >> (32 * j)) for word in words for j in range(4)]


# Command line

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].split("#")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run symbols through the Vasteras-PAPR bit-exact model. The input file "
                    "holds 64-bit beats in hex, one a line, 128 a symbol, and the output file "
                    "gets the output beats in the same form.")
    parser.add_argument("input", help="input beats, hex")
    parser.add_argument("output", help="output beats, hex")
    parser.add_argument("--threshold", type=lambda v: int(v, 0), default=0xFFFF)
    parser.add_argument("--step", type=lambda v: int(v, 0), default=0x4000)
    parser.add_argument("--spill-cap", type=lambda v: int(v, 0), default=0)
    parser.add_argument("--iterations", type=int, default=0)
    parser.add_argument("--mask", type=lambda v: int(v, 16), default=0,
                        help="reserved-tone mask in hex, bit t is tone t")
    parser.add_argument("--trace", help="write every pass of every symbol to this file "
                                        "(grid words in 32 hex digits, projections as beats)")
    args = parser.parse_args(argv)

    config = Config(args.threshold, args.step, args.spill_cap, args.iterations, args.mask)
    beats = read_hex(args.input)
    if len(beats) % BEATS:
        parser.error("%s holds %d beats, not a multiple of %d" % (args.input, len(beats), BEATS))
    symbols = len(beats) // BEATS
    print("model: %d symbols, %r" % (symbols, config))

    # Process every symbol
    output = []
    trace_lines = []
    for index in range(symbols):
        trace = [] if args.trace else None
        tones = tones_from_beats(beats[index * BEATS:(index + 1) * BEATS])
        output.extend(beats_from_tones(process_symbol(tones, config, trace)))
        for iteration, name, data in trace or []:
            trace_lines.append("// symbol %d iteration %d %s" % (index, iteration, name))
            if name == "projection":
                trace_lines.extend("%016x" % word for word in beats_from_tones(data))
            else:
                trace_lines.extend("%032x" % word for word in grid_words(data))
        print("model: symbol %d done" % index)

    write_hex(args.output, output, 16)
    print("model: wrote %d beats to %s" % (len(output), args.output))
    if args.trace:
        with open(args.trace, "w") as handle:
            handle.write("\n".join(trace_lines) + "\n")
        print("model: wrote trace to %s" % args.trace)
    return 0


if __name__ == "__main__":
    sys.exit(main())
