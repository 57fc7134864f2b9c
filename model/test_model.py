"""Vasteras-PAPR model tests."""

import math
import os
import random
import subprocess
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import float_reference as fr  # noqa: E402
import papr_model as pm  # noqa: E402
import tables  # noqa: E402

RESERVED_TONES = (19, 24, 29, 35, 37, 44, 46, 48, 77, 109, 123, 165, 187, 202, 214, 222)
RESERVED_MASK = sum(1 << t for t in RESERVED_TONES)
BIT_REVERSED = np.array([pm.bit_reverse(p) for p in range(pm.GRID_POINTS)])


def as_complex(samples):
    return np.array([complex(*x) for x in samples])


def as_samples(values):
    return [(int(v.real), int(v.imag)) for v in values]


def qpsk_symbol(seed):
    generator = random.Random(seed)
    return [(0, 0) if t in RESERVED_TONES else
            (generator.choice((-16384, 16384)), generator.choice((-16384, 16384)))
            for t in range(pm.TONES)]


def fixed_peak_power(tones):
    """Peak power of the block's own inverse transform of the tones, in LSB^2."""
    grid = pm.inverse_transform(pm.load_grid(tones, [(0, 0)] * pm.TONES))
    return max(i * i + q * q for i, q in grid)


def float_peak_power(values):
    return float(np.max(np.abs(fr.time_signal(values) * fr.FULL_SCALE) ** 2))


def exact_forward(grid):
    """Forward transform with the model's rounding and no saturation.

    Returns the grid and, for every pass, the number of results outside
    16 bits and the largest magnitude of a result component.
    """
    passes = []
    for span in pm.FORWARD_SPANS:
        out = list(grid)
        outside = 0
        largest = 0
        for n in range(pm.GRID_POINTS):
            if n & span:
                continue
            (ar, ai), (br, bi) = grid[n], grid[n + span]
            wc, ws = pm.twiddle(pm.exponent(n, span), True)
            pr = br * wc - bi * ws
            pi = br * ws + bi * wc
            out[n] = (pm.rhe((ar << 15) + pr, 16), pm.rhe((ai << 15) + pi, 16))
            out[n + span] = (pm.rhe((ar << 15) - pr, 16), pm.rhe((ai << 15) - pi, 16))
            for v in out[n] + out[n + span]:
                largest = max(largest, abs(v))
                outside += not -32768 <= v <= 32767
        passes.append((span, outside, largest))
        grid = out
    return grid, passes


# Tables

def test_twiddle_fold():
    print("\ntwiddle: checking 512 exponents against cos and sin")
    worst = 0.0
    for e in range(512):
        angle = 2 * math.pi * e / 1024
        cos, sin = pm.twiddle(e)
        assert pm.twiddle(e, True) == (cos, -sin)
        worst = max(worst, abs(cos - 32768 * math.cos(angle)), abs(sin - 32768 * math.sin(angle)))
    print("twiddle: largest error %.3f LSB" % worst)
    assert worst <= 1.0
    assert pm.twiddle(0) == (32767, 0)
    assert pm.twiddle(256) == (0, 32767)
    assert pm.twiddle(128) == (23170, 23170)


def test_clip_table():
    print("\nclip table: monotonic and centred")
    scale = tables.CLIP_SCALE
    assert len(scale) == 256
    assert all(scale[i] > scale[i + 1] for i in range(255))
    worst = 0.0
    for i, g in enumerate(scale):
        q = 2 ** (i >> 7) * (1 + ((i & 127) + 0.5) / 128)
        worst = max(worst, abs(g - 65536 / math.sqrt(q)))
    print("clip table: G[0] %d, G[255] %d, largest rounding %.4f LSB" % (scale[0], scale[255], worst))
    assert worst <= 0.5


def test_roms_match_tables():
    print("\nroms: generated includes match model/tables.py")
    for path, text in ((tables.TWIDDLE_ROM, tables.twiddle_rom_text()),
                       (tables.CLIP_ROM, tables.clip_rom_text())):
        with open(path) as handle:
            assert handle.read() == text, "%s is stale, run python3 model/tables.py" % path
        print("roms: %s up to date" % os.path.basename(path))


# Operators and formats

def test_rounding_and_saturation():
    print("\noperators: rhe and sat16")
    assert [pm.rhe(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, 0, 0, 0, 1, 2]
    assert [pm.rhe(v, 2) for v in (-6, -5, 5, 6, 10)] == [-2, -1, 1, 2, 2]
    assert pm.rhe(-32768, 16) == 0
    assert pm.rhe(-98304, 16) == -2
    assert pm.sat16(40000) == 32767
    assert pm.sat16(-40000) == -32768


def test_formats_round_trip():
    print("\nformats: beats, grid words and configuration bus")
    tones = qpsk_symbol(3)
    tones[5] = (-32768, 32767)
    beats = pm.beats_from_tones(tones)
    assert len(beats) == 128
    assert (beats[2] >> 32) == (0x7FFF << 16 | 0x8000)
    assert pm.tones_from_beats(beats) == tones
    grid = pm.load_grid(tones, [(0, 0)] * 256)
    assert pm.grid_from_words(pm.grid_words(grid)) == grid
    config = pm.Config(0x1234, 0x5678, 0x9ABC, 7, RESERVED_MASK)
    assert config.iterations == 4
    word = config.pack()
    assert word & 0xFFFF == 0x1234 and (word >> 48) & 7 == 4
    assert pm.Config.unpack(word).pack() == word
    defaults = pm.Config.defaults()
    assert (defaults.threshold, defaults.step, defaults.spill_cap, defaults.iterations, defaults.mask) == \
        (0xFFFF, 0x4000, 0, 0, 0)


# R2: transforms against the DFT

def transform_cases():
    generator = np.random.default_rng(2)
    cases = []
    for bin_index, value in ((0, 32767), (1, 16384), (37, complex(-20000, 12345)), (1023, complex(0, -32768))):
        impulse = np.zeros(pm.GRID_POINTS, dtype=complex)
        impulse[bin_index] = value
        cases.append(("impulse at %d" % bin_index, impulse))
    for index in range(3):
        radius = generator.uniform(0, 32767, pm.GRID_POINTS)
        phase = generator.uniform(0, 2 * np.pi, pm.GRID_POINTS)
        cases.append(("random grid %d" % index, np.round(radius * np.exp(1j * phase))))
    return cases


def test_inverse_transform_against_dft():
    print("\nR2: inverse transform against numpy's inverse DFT, bit-reversed")
    worst = 0.0
    for name, values in transform_cases():
        result = as_complex(pm.inverse_transform(as_samples(values)))
        expected = np.fft.ifft(values)[BIT_REVERSED]
        error = max(np.abs(result.real - expected.real).max(), np.abs(result.imag - expected.imag).max())
        print("R2: inverse %-18s largest error %.3f LSB" % (name, error))
        worst = max(worst, error)
    assert worst <= 2.0


def test_forward_transform_against_dft():
    print("\nR2: forward transform of a bit-reversed grid against numpy's DFT")
    worst = 0.0
    for name, values in transform_cases():
        result = as_complex(pm.forward_transform(as_samples(values[BIT_REVERSED])))
        expected = np.fft.fft(values) / pm.GRID_POINTS
        error = max(np.abs(result.real - expected.real).max(), np.abs(result.imag - expected.imag).max())
        print("R2: forward %-18s largest error %.3f LSB" % (name, error))
        worst = max(worst, error)
    assert worst <= 2.0


def test_impulse_at_time_one():
    print("\nR2: time 1 lies at grid position 512 after the inverse, and the forward reads it there")
    tones = [(0, 0)] * 256
    tones[41] = (32767, 0)
    grid = pm.inverse_transform(pm.load_grid(tones, [(0, 0)] * 256))
    time_one = 32 * np.exp(2j * np.pi * 41 / 1024)
    print("R2: grid[1] %r (time 512), grid[512] %r (time 1)" % (grid[1], grid[512]))
    assert abs(complex(*grid[1]) + 32) <= 1.0
    assert abs(complex(*grid[512]) - time_one) <= 1.0

    noise = [(0, 0)] * pm.GRID_POINTS
    noise[512] = (4096, 0)
    spectrum = as_complex(pm.forward_transform(noise))
    expected = 4 * np.exp(-2j * np.pi * np.arange(pm.GRID_POINTS) / pm.GRID_POINTS)
    print("R2: forward of a pulse at position 512, error %.3f LSB against time 1" % np.abs(spectrum - expected).max())
    assert np.abs(spectrum - expected).max() <= 1.0


# R9: threshold limits

def clip_samples():
    generator = random.Random(9)
    samples = [(0, 0), (1, 0), (1, 1), (-1, 1), (2, -3), (7, 0), (-32768, -32768), (32767, 32767),
               (-32768, 32767), (32767, 0), (0, -32768), (23100, 23100), (1000, -1000)]
    samples += [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(2000)]
    samples += [(generator.randint(-300, 300), generator.randint(-300, 300)) for _ in range(500)]
    return samples


def test_threshold_limits():
    print("\nR9: thresholds 0, 1 and 0xFFFF")
    samples = clip_samples()
    assert [pm.noise_shift(a) for a in (0, 1, 2, 3, 4095, 4096, 8191, 8192, 32768, 0xFFFF)] == \
        [0, 12, 11, 11, 1, 0, 0, 0, 0, 0]

    # Clip everything at A = 0
    for x in samples:
        expected = tuple(pm.clamp(-v, -23100, 23100) for v in x)
        assert pm.clip_noise(x, 0) == expected
    print("R9: A = 0, s = 0, every sample replaced by -x within +-23,100")

    # Clip to one LSB at A = 1
    saturated = 0
    for x in samples:
        noise = pm.clip_noise(x, 1)
        assert all(abs(v) <= 23100 for v in noise)
        if x[0] * x[0] + x[1] * x[1] <= 1:
            assert noise == (0, 0)
            continue
        clipped = tuple(v + (n >> 12) for v, n in zip(x, noise) if abs(n) < 23100)
        assert all(abs(v) <= 1 for v in clipped)
        for v, n in zip(x, noise):
            if abs(v) >= 7:
                assert abs(n) == 23100
                saturated += 1
    print("R9: A = 1, s = 12, clipped samples within 1 LSB, %d components saturated" % saturated)

    # Clip nothing at A = 0xFFFF
    assert all(pm.clip_noise(x, 0xFFFF) == (0, 0) for x in samples)
    print("R9: A = 0xFFFF, s = 0, no sample clipped (A^2 = %d > 2^31)" % (0xFFFF ** 2))


def test_clip_magnitude():
    # The table leaves 0.2% of A, and the floor of k and the rounding of c add up to 1.5 LSB.
    print("\nclip: clipped magnitude against A for thresholds 2 to 0xFFFE")
    generator = random.Random(11)
    worst = 0.0
    for _ in range(3000):
        threshold = generator.choice((generator.randint(2, 64), generator.randint(64, 0xFFFE)))
        x = (generator.randint(-32768, 32767), generator.randint(-32768, 32767))
        magnitude = math.hypot(*x)
        noise = pm.clip_noise(x, threshold, limit=1 << 40)
        if magnitude <= threshold:
            assert noise == (0, 0)
            continue
        shift = pm.noise_shift(threshold)
        clipped = math.hypot(*(v + (n >> shift) for v, n in zip(x, noise)))
        worst = max(worst, abs(clipped - threshold) / (0.0025 * threshold + 1.5))
    print("clip: largest error %.2f of the 0.25%% + 1.5 LSB bound" % worst)
    assert worst <= 1.0


# Saturated noise and the forward transform

@pytest.mark.parametrize("tone", [(32440, 32440), (22938, 22938)], ids=["both 0.99", "magnitude 0.99"])
def test_noise_saturation_keeps_forward_exact(tone):
    print("\nnoise saturation: tones 8m+1 at %r, A = 120" % (tone,))
    tones = [(0, 0)] * 256
    for m in range(32):
        tones[8 * m + 1] = tone
    grid = pm.inverse_transform(pm.load_grid(tones, [(0, 0)] * 256))
    shift = pm.noise_shift(120)
    peak = max(math.hypot(*x) for x in grid)
    print("noise saturation: time peak %.0f LSB, s = %d" % (peak, shift))

    for limit in (pm.NOISE_LIMIT, 32767):
        noise = [pm.clip_noise(x, 120, limit) for x in grid]
        clipped = sum(x != (0, 0) for x in noise)
        saturated = sum(abs(v) == limit for x in noise for v in x)
        result = pm.forward_transform(noise)
        exact, passes = exact_forward(noise)
        mismatches = sum(a != b for a, b in zip(result, exact))
        largest = max(p[2] for p in passes)
        print("noise saturation: limit %d, %d samples clipped, %d components saturated, "
              "largest butterfly component %d, %d bins differ from exact"
              % (limit, clipped, saturated, largest, mismatches))
        if limit == pm.NOISE_LIMIT:
            assert saturated > 0
            assert mismatches == 0
            assert largest <= 32767
        else:
            span, outside, value = next(p for p in passes if p[1])
            wrapped = ((value + 32768) & 0xFFFF) - 32768
            print("noise saturation: full scale overflows in span %d (%d results, %d clamps to 32767, "
                  "wraps to %d without saturation)" % (span, outside, value, wrapped))
            assert mismatches > 0


# R1: peak power against the floating-point reference

R1_CASES = [
    ("reserved tones only", pm.Config(700, 0xFFFF, 0, 4, RESERVED_MASK), 0.2),
    ("spill cap 0x0400", pm.Config(600, 0x8000, 0x0400, 4, RESERVED_MASK), 1.0),
]


@pytest.mark.parametrize("name,config,least_drop", R1_CASES, ids=[c[0] for c in R1_CASES])
def test_peak_power_falls(name, config, least_drop):
    # The forward transform leaves about 0.6 LSB rms of rounding on F, and the
    # projection multiplies it by 2^(10 - s) mu, the step q below. Four iterations
    # accumulate 1 to 2.5 q rms on a reserved tone, so the correction is held to
    # 3 q rms and 5 q at most. The peak power averages these errors and tracks the
    # reference within 0.1 dB.
    step = 2 ** (10 - pm.noise_shift(config.threshold)) * config.step / 32768
    print("\nR1: 240 QPSK tones at +-0.5, 16 reserved, %s, %r, q = %.0f LSB" % (name, config, step))
    drops = []
    for seed in range(8):
        tones = qpsk_symbol(seed)
        fixed = pm.process_symbol(tones, config)
        floating = fr.process_symbol(tones, config)

        before = fixed_peak_power(tones)
        after = fixed_peak_power(fixed)
        drop_fixed = 10 * math.log10(before / after)
        drop_float = 10 * math.log10(float_peak_power(fr.to_complex(tones)) / float_peak_power(floating))
        correction_fixed = as_complex(fixed) - as_complex(tones)
        correction_float = (floating - fr.to_complex(tones)) * fr.FULL_SCALE
        error = np.abs(correction_fixed - correction_float)[list(RESERVED_TONES)]
        rms = math.sqrt(np.mean(error ** 2)) / step
        print("R1: symbol %d peak %.0f -> %.0f LSB^2 (%.2f dB), float %.2f dB, "
              "reserved-tone error %.2f q rms, %.2f q at most"
              % (seed, before, after, drop_fixed, drop_float, rms, error.max() / step))

        for t in range(pm.TONES):
            if t not in RESERVED_TONES:
                assert all(abs(y - x) <= config.spill_cap for y, x in zip(fixed[t], tones[t]))
        assert after < before
        assert abs(drop_fixed - drop_float) <= 0.1
        assert rms <= 3.0
        assert error.max() <= 5.0 * step
        drops.append(drop_fixed)
    print("R1: mean peak power drop %.2f dB" % (sum(drops) / len(drops)))
    assert sum(drops) / len(drops) >= least_drop


# Symbol flow

def test_zero_iterations_returns_input():
    print("\nsymbol: ITERATIONS 0 returns the input")
    tones = qpsk_symbol(5)
    tones[3] = (-32768, 32767)
    trace = []
    assert pm.process_symbol(tones, pm.Config(0, 0xFFFF, 0xFFFF, 0, RESERVED_MASK), trace) == tones
    assert [entry[1] for entry in trace] == ["projection"]


def test_trace_passes():
    print("\nsymbol: trace holds 23 passes an iteration")
    trace = []
    pm.process_symbol(qpsk_symbol(1), pm.Config(600, 0x8000, 0x400, 2, RESERVED_MASK), trace)
    names = [entry[1] for entry in trace if entry[0] == 0]
    assert len(trace) == 46 and len(names) == 23
    assert names[0] == "load" and names[1] == "inverse 512" and names[11] == "clip"
    assert names[12] == "forward 1" and names[-1] == "projection"


def test_command_line(tmp_path):
    print("\ncommand line: one symbol through model/papr_model.py")
    tones = qpsk_symbol(4)
    source = tmp_path / "in.hex"
    source.write_text("".join("%016x\n" % beat for beat in pm.beats_from_tones(tones)))
    target = tmp_path / "out.hex"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "papr_model.py")
    subprocess.run([sys.executable, script, str(source), str(target), "--threshold", "600",
                    "--step", "0x8000", "--spill-cap", "0x400", "--iterations", "1",
                    "--mask", "%x" % RESERVED_MASK], check=True)
    beats = [int(line, 16) for line in target.read_text().split()]
    expected = pm.process_symbol(tones, pm.Config(600, 0x8000, 0x400, 1, RESERVED_MASK))
    assert pm.tones_from_beats(beats) == expected
