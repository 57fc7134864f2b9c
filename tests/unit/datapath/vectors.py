#!/usr/bin/env python3
"""Datapath unit test vectors from the bit-exact model."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import papr_model as pm  # noqa: E402
from tables import CLIP_SCALE  # noqa: E402

FULL_SCALE = (-32768, -32767, -1, 0, 1, 32766, 32767)


def u16(v):
    return v & 0xFFFF


def word(sample):
    return u16(sample[0]) | u16(sample[1]) << 16


def unword(value):
    return (pm.signed16(value), pm.signed16(value >> 16))


def pack(fields):
    """Concatenate (value, bits) fields, first field most significant."""
    value = 0
    bits = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
        bits += width
    return value, bits


def write_vectors(path, rows):
    with open(path, "w") as handle:
        for fields in rows:
            value, bits = pack(fields)
            handle.write("%0*x\n" % ((bits + 3) // 4, value))
    print("vectors: wrote %d vectors to %s" % (len(rows), os.path.relpath(path, ROOT)))


def component(generator):
    """A 16-bit component, biased towards full scale and small values."""
    choice = generator.random()
    if choice < 0.15:
        return generator.choice(FULL_SCALE)
    if choice < 0.3:
        return generator.randint(-64, 64)
    return generator.randint(-32768, 32767)


def sample(generator):
    return (component(generator), component(generator))


# Butterfly

def butterfly_vectors(generator, count):
    rows = []
    ties = 0
    saturated = 0
    for forward in (0, 1):
        for index in range(count):
            a = sample(generator)
            b = sample(generator)
            choice = generator.random()
            if choice < 0.6:
                w = pm.twiddle(generator.randrange(512), bool(forward))
            elif choice < 0.8:
                # A twiddle of 2^14 makes rounding ties frequent
                w = (generator.choice((16384, -16384, 0)), generator.choice((16384, -16384, 0)))
            else:
                w = (generator.choice(FULL_SCALE), generator.choice(FULL_SCALE))
            if index < 64:
                a = (generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
                b = (generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
            if forward:
                upper, lower = pm.butterfly_forward(a, b, w)
                pr = b[0] * w[0] - b[1] * w[1]
                pi = b[0] * w[1] + b[1] * w[0]
                exact = [(a[0] << 15) + pr, (a[1] << 15) + pi, (a[0] << 15) - pr, (a[1] << 15) - pi]
            else:
                upper, lower = pm.butterfly_inverse(a, b, w)
                dr, di = a[0] - b[0], a[1] - b[1]
                exact = [(a[0] + b[0]) << 15, (a[1] + b[1]) << 15, dr * w[0] - di * w[1], dr * w[1] + di * w[0]]
            ties += sum((v & 0xFFFF) == 0x8000 for v in exact)
            saturated += sum(not -32768 <= pm.rhe(v, 16) <= 32767 for v in exact)
            rows.append([(forward, 4), (word(a), 32), (word(b), 32), (word(w), 32),
                         (word(upper), 32), (word(lower), 32)])
    print("vectors: butterfly has %d rounding ties and %d saturated results" % (ties, saturated))
    return rows


# Twiddle table

def twiddle_vectors(generator, count):
    rows = []
    exponents = list(range(512))
    for conjugate in (0, 1):
        for index in range(count // 2):
            if index < 512:
                first = exponents[index]
                second = exponents[(index * 37 + 128) % 512]
            else:
                first = generator.choice((0, 128, 256, 384, 511, generator.randrange(512)))
                second = generator.randrange(512)
            rows.append([(conjugate, 4), (first, 12), (second, 12),
                         (word(pm.twiddle(first, bool(conjugate))), 32),
                         (word(pm.twiddle(second, bool(conjugate))), 32)])
    return rows


# Clip table

def clip_table_vectors(generator, count):
    indices = list(range(256)) + [generator.randrange(256) for _ in range(count - 256)]
    return [[(index, 8), (CLIP_SCALE[index], 16)] for index in indices]


# Clipper

def clipper_thresholds(generator):
    thresholds = [0, 1, 2, 3, 0xFFFF, 0x8000, 0x7FFF, 23170, 4096, 4095]
    thresholds += [1 << shift for shift in range(16)]
    thresholds += [generator.randrange(1 << shift, 1 << (shift + 1)) for shift in range(16)]
    thresholds += [generator.randrange(1 << 16) for _ in range(8)]
    return thresholds


def limit_samples(threshold):
    """Samples whose unshifted noise lies at the saturation limit or next to it."""
    shift = pm.noise_shift(threshold)
    if threshold == 0 or shift == 0:
        return []
    limit = pm.NOISE_LIMIT >> shift
    found = []
    for i in range(max(1, limit + threshold - 64), min(32768, limit + threshold + 64)):
        p = i * i
        if p <= threshold * threshold:
            continue
        n = pm.rhe(i * pm.clip_scale(p, threshold), 16) - i
        if abs(n + limit) <= 1:
            found += [(i, 0), (-i, 0), (0, i), (0, -i)]
    return found


def clipper_sample(generator, threshold, limits):
    choice = generator.random()
    if limits and choice < 0.1:
        return generator.choice(limits)
    if choice < 0.25:
        return sample(generator)
    if choice < 0.45:
        # Magnitude near the threshold
        scale = threshold * generator.uniform(0.9, 1.3)
        angle = generator.uniform(0, 2 * math.pi)
        i = max(-32768, min(32767, int(round(scale * math.cos(angle)))))
        q = max(-32768, min(32767, int(round(scale * math.sin(angle)))))
        return (i, q)
    if choice < 0.55:
        # Power exactly A^2, and one LSB above it
        i = min(threshold, 32767) * generator.choice((1, -1))
        return generator.choice(((i, 0), (0, i), (i, 1), (1, i)))
    if choice < 0.65:
        return (generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
    if choice < 0.8:
        # Powers of two make rounding ties likely
        power = generator.choice((1, -1)) << generator.randrange(16)
        return (max(-32768, min(32767, power)), component(generator))
    return (generator.randint(-2048, 2047), generator.randint(-2048, 2047))


def clipper_vectors(generator, cycles):
    rows = []
    clipped = 0
    saturated = 0
    ties = 0
    equal = 0
    at_limit = 0
    for threshold in clipper_thresholds(generator):
        shift = pm.noise_shift(threshold)
        limits = limit_samples(threshold)
        for _ in range(cycles):
            samples = [clipper_sample(generator, threshold, limits) for _ in range(4)]
            noise = [pm.clip_noise(x, threshold) for x in samples]
            for x, n in zip(samples, noise):
                p = x[0] * x[0] + x[1] * x[1]
                equal += p == threshold * threshold
                if p > threshold * threshold:
                    clipped += 1
                    k = pm.clip_scale(p, threshold)
                    ties += sum(((v * k) & 0xFFFF) == 0x8000 for v in x)
                    saturated += sum(abs(v) == pm.NOISE_LIMIT for v in n)
                    limit = pm.NOISE_LIMIT >> shift
                    at_limit += sum(abs(pm.rhe(v * k, 16) - v) == limit for v in x if v)
            # Split the draw into two vectors of two samples
            for half in (0, 2):
                packed_samples = word(samples[half]) | word(samples[half + 1]) << 32
                packed_noise = word(noise[half]) | word(noise[half + 1]) << 32
                rows.append([(threshold, 16), (packed_samples, 64), (packed_noise, 64), (shift, 4)])
    print("vectors: clipper has %d clipped samples, %d with p = A^2, %d rounding ties, %d saturated "
          "components and %d exactly at the limit" % (clipped, equal, ties, saturated, at_limit))
    return rows


# Projector

def projector_settings(generator):
    settings = []
    steps = (0, 1, 0x4000, 0x7FFF, 0x8000, 0xFFFF)
    caps = (0, 1, 0x7FFF, 0x8000, 0x8001, 0xFFFF)
    for shift in range(13):
        for final in (0, 1):
            for zero in (0, 1):
                step = generator.choice(steps + (generator.randrange(1 << 16),))
                cap = generator.choice(caps + (generator.randrange(1 << 16), generator.randrange(64)))
                settings.append((shift, step, cap, final, zero))
    return settings


def projector_vectors(generator, groups):
    rows = []
    ties = 0
    clamped = 0
    for shift, step, cap, final, zero in projector_settings(generator):
        for _ in range(groups):
            spectrum = [sample(generator) for _ in range(4)]
            if generator.random() < 0.1:
                spectrum = [(0, 0)] * 4
            corrections = [sample(generator) for _ in range(4)]
            inputs = [sample(generator) for _ in range(4)]
            reserved = generator.randrange(16)
            results = []
            for tone in range(4):
                c = (0, 0) if zero else corrections[tone]
                results.append(pm.project(spectrum[tone], c, inputs[tone], (reserved >> tone) & 1,
                                          shift, step, cap, bool(final)))
                for j in range(2):
                    d = 10 - shift
                    f = spectrum[tone][j]
                    g = pm.sat16(f << d) if d >= 0 else pm.sat16(pm.rhe(f, -d))
                    ties += ((g * step) & 0x7FFF) == 0x4000
                    v = c[j] + pm.rhe(g * step, 15)
                    clamped += pm.project(f, c[j], 0, (reserved >> tone) & 1, shift, step, cap, False) != v
            rows.append([(final << 1 | zero, 4), (shift, 4), (step, 16), (cap, 16), (reserved, 4),
                         (sum(word(c) << (32 * j) for j, c in enumerate(corrections)), 128),
                         (sum(word(x) << (32 * j) for j, x in enumerate(inputs)), 128),
                         (sum(word(f) << (32 * j) for j, f in enumerate(spectrum)), 128),
                         (sum(word(r) << (32 * j) for j, r in enumerate(results)), 128)])
    print("vectors: projector has %d rounding ties and %d clamped or saturated components" % (ties, clamped))
    return rows


def load_vectors(generator, count):
    rows = []
    for index in range(count):
        zero = index * 2 // count
        corrections = [sample(generator) for _ in range(2)]
        inputs = [sample(generator) for _ in range(2)]
        sums = [pm.load_sum(x, (0, 0) if zero else c) for x, c in zip(inputs, corrections)]
        rows.append([(zero, 4), (word(corrections[0]) | word(corrections[1]) << 32, 64),
                     (word(inputs[0]) | word(inputs[1]) << 32, 64),
                     (word(sums[0]) | word(sums[1]) << 32, 64)])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    generator = random.Random(args.seed)

    # Write one file per unit
    write_vectors(os.path.join(args.output, "butterfly.hex"), butterfly_vectors(generator, 6000))
    write_vectors(os.path.join(args.output, "twiddle.hex"), twiddle_vectors(generator, 3000))
    write_vectors(os.path.join(args.output, "clip_table.hex"), clip_table_vectors(generator, 2048))
    write_vectors(os.path.join(args.output, "clipper.hex"), clipper_vectors(generator, 60))
    write_vectors(os.path.join(args.output, "projector.hex"), projector_vectors(generator, 60))
    write_vectors(os.path.join(args.output, "load.hex"), load_vectors(generator, 2000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
