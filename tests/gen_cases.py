#!/usr/bin/env python3
"""Testbench case generator."""

import cmath
import math
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import papr_model  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")
DEFAULTS = dict(threshold=0xFFFF, step=0x4000, spill_cap=0x0000, iterations=0, mask=0)
REGISTER_ORDER = ("threshold", "step", "spill_cap", "iterations")


def mask_of(tones):
    mask = 0
    for tone in tones:
        mask |= 1 << tone
    return mask


def spread_tones(rng, count):
    return sorted(rng.sample(range(papr_model.TONES), count))


def stored_iterations(value):
    # The register stores a written byte above 4 as 4.
    value &= 0xFF
    return 4 if value > 4 else value


def model_config(settings):
    return papr_model.Config(settings["threshold"], settings["step"], settings["spill_cap"],
                             stored_iterations(settings["iterations"]), settings["mask"])


# Symbol generators

def qpsk_symbol(rng, level, reserved):
    tones = []
    for tone in range(papr_model.TONES):
        if tone in reserved:
            tones.append((0, 0))
        else:
            tones.append((rng.choice((-level, level)), rng.choice((-level, level))))
    return tones


def qam16_symbol(rng, level, reserved):
    points = (-3 * level, -level, level, 3 * level)
    tones = []
    for tone in range(papr_model.TONES):
        if tone in reserved:
            tones.append((0, 0))
        else:
            tones.append((rng.choice(points), rng.choice(points)))
    return tones


def random_symbol(rng, bits, extreme=0.0):
    """Uniform components, with the given share set to full scale."""
    top = 1 << (bits - 1)

    def component():
        if rng.random() < extreme:
            return rng.choice((-top, top - 1))
        return rng.randrange(-top, top)
    return [(component(), component()) for _ in range(papr_model.TONES)]


def peaks_symbol(rng):
    """Band-limited time impulses from 3,000 LSB down to 100 LSB, so that clipped samples span a wide range of magnitudes.

    Impulse i lies in quarter i mod 4 of the time axis, which after the bit-reversed inverse
    transform puts the largest ones in every sample lane of a grid word.
    """
    tones = [[0.0, 0.0] for _ in range(papr_model.TONES)]
    for index, amplitude in enumerate((12000, 8000, 5000, 3000, 2000, 1200, 700, 400)):
        position = 256 * (index % 4) + rng.randrange(256)
        phase = rng.uniform(0, 2 * math.pi)
        for tone in range(papr_model.TONES):
            angle = phase - 2 * math.pi * papr_model.bin_of_tone(tone) * position / papr_model.GRID_POINTS
            tones[tone][0] += amplitude * math.cos(angle)
            tones[tone][1] += amplitude * math.sin(angle)
    return [(max(-32768, min(32767, int(round(i)))), max(-32768, min(32767, int(round(q))))) for i, q in tones]


def comb_symbol(rng, magnitude):
    """Bins 8m + 1 of the band at the given magnitude and one phase, all others zero."""
    tones = [(0, 0)] * papr_model.TONES
    angle = rng.uniform(0, 2 * math.pi)
    for tone in range(1, papr_model.TONES, 8):
        tones[tone] = (int(round(magnitude * 32768 * math.cos(angle))),
                       int(round(magnitude * 32768 * math.sin(angle))))
    return [(max(-32768, min(32767, i)), max(-32768, min(32767, q))) for i, q in tones]


def pulse_train_symbol(rng, threshold, pulses=40, width=4, height=5, direction=-math.pi / 4):
    """Raised-cosine pulses of height x A at random times on a level of -0.95 A, with the mean removed.

    Tone 0 is then zero, but the clip takes far more from the pulses than from the level, so the
    noise has a large mean and the forward output at bin 0 exceeds full scale once it is scaled
    back. The direction turns the signal so that the excess shows in both I and Q.
    """
    level = [-0.95 * threshold] * papr_model.GRID_POINTS
    for _ in range(pulses):
        centre = rng.randrange(papr_model.GRID_POINTS)
        for offset in range(-width, width + 1):
            shape = math.cos(math.pi * offset / (2 * width + 2)) ** 2
            level[(centre + offset) % papr_model.GRID_POINTS] += height * threshold * shape
    mean = sum(level) / papr_model.GRID_POINTS
    turn = cmath.exp(1j * direction)
    tones = []
    for tone in range(papr_model.TONES):
        rate = -2j * math.pi * papr_model.bin_of_tone(tone) / papr_model.GRID_POINTS
        value = turn * sum((sample - mean) * cmath.exp(rate * time) for time, sample in enumerate(level))
        tones.append((int(round(value.real)), int(round(value.imag))))
    return [(max(-32768, min(32767, i)), max(-32768, min(32767, q))) for i, q in tones]


def word_zero_symbol(samples, rng=None, impulses=0, amplitude=0):
    """Tones whose inverse transform puts samples[j] exactly at grid position j, for j = 0 to 3.

    Grid positions 0 to 3 hold times 0, 512, 256 and 768. The band is 256 contiguous bins, so
    the kernel of a time impulse is zero at every fourth time from it, and the rotations by
    quarter turns keep every tone an integer. Optional impulses at other multiples of four
    fill the rest of the grid without moving the four samples.
    """
    quarters = (0, 2, 1, 3)
    tones = [[0.0, 0.0] for _ in range(papr_model.TONES)]
    for _ in range(impulses):
        time_index = 4 * rng.randrange(1, 64) + 256 * rng.randrange(4)
        phase = rng.uniform(0, 2 * math.pi)
        for tone in range(papr_model.TONES):
            angle = phase - 2 * math.pi * papr_model.bin_of_tone(tone) * time_index / papr_model.GRID_POINTS
            tones[tone][0] += amplitude * math.cos(angle)
            tones[tone][1] += amplitude * math.sin(angle)

    result = []
    for tone in range(papr_model.TONES):
        i = int(round(tones[tone][0]))
        q = int(round(tones[tone][1]))
        for position, (real, imag) in enumerate(samples):
            a, b = 4 * real, 4 * imag
            for _ in range(papr_model.bin_of_tone(tone) * quarters[position] % 4):
                a, b = b, -a
            i += a
            q += b
        if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
            raise SystemExit("word-zero symbol saturates tone %d" % tone)
        result.append((i, q))
    return result


def ladder_samples(threshold):
    """Word-zero samples whose kernels give unsaturated clip noise over six octaves of power above A^2."""
    def scaled(real, imag):
        return (int(round(real * threshold)), int(round(imag * threshold)))
    return [scaled(6.6, 6.6), scaled(-6.2, -6.2), scaled(4.9, 0.9), scaled(-2.5, 4.35)]


# Clip pass coverage

# Leading-one positions that a clipped sample can reach on each lane. The grid magnitude is at
# most 256 x 46,341 / 1,024, so p <= 2^27, and only time 0 (lane 0) reaches it, with every tone
# at -1 - 1j. Lane 0 takes the even grid positions and lane 1 the odd ones.
REACHABLE_LEADING = (range(1, 28), range(1, 27))

# Powers with the leading one at bit 22 and the next one at bit 16. The detector must see bit 22
# to reject bit 16 as a second leading one.
SPARSE_POWER = (0x410800, 0x420000)

# Where value * k falls against the ties of rhe(value * k, 16), and the way a fault that moves
# the product by a few LSB would change the rounded value
ROUNDING_CASES = {"below a tie": 1, "even tie": 1, "odd tie": -1, "above a tie": -1}


def rounding_case(value, scale):
    product = value * scale
    remainder = product & 0xFFFF
    if 0x7FFD <= remainder <= 0x7FFF:
        return "below a tie"
    if 0x8001 <= remainder <= 0x8003:
        return "above a tie"
    if remainder == 0x8000:
        return "odd tie" if (product >> 16) & 1 else "even tie"
    return None


def output_with_noise_step(tones, config, iteration, position, component, step):
    """Model output with one clip noise component moved by step LSB before the shift."""
    shift = papr_model.noise_shift(config.threshold)
    limit = papr_model.NOISE_LIMIT
    correction = [(0, 0)] * papr_model.TONES
    for index in range(config.iterations):
        final = index == config.iterations - 1
        grid = papr_model.inverse_transform(papr_model.load_grid(tones, correction))
        noise = [list(papr_model.clip_noise(sample, config.threshold)) for sample in grid]
        if index == iteration:
            moved = noise[position][component] + (step << shift)
            noise[position][component] = papr_model.clamp(moved, -limit, limit)
        spectrum = papr_model.forward_transform([tuple(value) for value in noise])
        correction = [papr_model.project(spectrum[papr_model.bin_of_tone(tone)], correction[tone], tones[tone],
                                         config.reserved(tone), shift, config.step, config.spill_cap, final)
                      for tone in range(papr_model.TONES)]
    return correction


def clip_coverage(symbols, all_sets):
    """Collect, per lane, what the clip passes of these symbols show in the model.

    A rounding case counts only where a one-LSB change of that noise component reaches the
    symbol's output, since sparse noise can lose it in the rounding of the forward transform.
    """
    leading = [set(), set()]
    sparse = [0, 0]
    rounding = [set(), set()]
    for tones, set_index in symbols:
        config = model_config(all_sets[set_index])
        if config.threshold == 0:
            continue
        trace = []
        output = papr_model.process_symbol(tones, config, trace)
        clip_inputs = [grid for _, name, grid in trace if name == "inverse 1"]
        for iteration, grid in enumerate(clip_inputs):
            for position, sample in enumerate(grid):
                power = sample[0] ** 2 + sample[1] ** 2
                if power <= config.threshold ** 2:
                    continue
                lane = position & 1
                noise = papr_model.clip_noise(sample, config.threshold)
                inside = [abs(component) < papr_model.NOISE_LIMIT for component in noise]
                if all(inside):
                    leading[lane].add(power.bit_length() - 1)
                    if SPARSE_POWER[0] <= power < SPARSE_POWER[1]:
                        sparse[lane] += 1

                # Check each new rounding case against the output
                scale = papr_model.clip_scale(power, config.threshold)
                for component in range(2):
                    case = rounding_case(sample[component], scale)
                    if not case or not inside[component] or (component, case) in rounding[lane]:
                        continue
                    moved = output_with_noise_step(tones, config, iteration, position, component,
                                                   ROUNDING_CASES[case])
                    if moved != output:
                        rounding[lane].add((component, case))
    return leading, sparse, rounding


# Cases whose clip passes must show all of the above
CLIP_COVERAGE_CASES = ("threshold",)


def check_clip_coverage(name, sets, symbols):
    leading, sparse, rounding = clip_coverage(symbols, [DEFAULTS] + list(sets))
    missing = []
    for lane in range(2):
        gaps = sorted(set(REACHABLE_LEADING[lane]) - leading[lane])
        if gaps:
            missing.append("lane %d leading ones at %s" % (lane, gaps))
        if not sparse[lane]:
            missing.append("lane %d sparse power" % lane)
        for component, part in enumerate(("I", "Q")):
            for case in ROUNDING_CASES:
                if (component, case) not in rounding[lane]:
                    missing.append("lane %d %s %s" % (lane, part, case))
        print("%s: clip lane %d sees leading ones %d to %d, %d sparse powers, %d of 8 rounding cases"
              % (name, lane, min(leading[lane]), max(leading[lane]), sparse[lane], len(rounding[lane])))
    if missing:
        raise SystemExit("%s: clip coverage misses %s" % (name, ", ".join(missing)))


# Projection scale-back

def scaled_back_saturation(tones, config):
    """Return the signs (+1, -1) with which a reserved tone's forward output saturates in G = sat16(F x 2^d)."""
    trace = []
    papr_model.process_symbol(tones, config, trace)
    shift = 10 - papr_model.noise_shift(config.threshold)
    signs = set()
    for _, name, spectrum in trace:
        if name != "forward 512" or shift < 0:
            continue
        for tone in range(papr_model.TONES):
            if not config.reserved(tone):
                continue
            for value in spectrum[papr_model.bin_of_tone(tone)]:
                raised = value << shift
                if raised > 32767:
                    signs.add(1)
                elif raised < -32768:
                    signs.add(-1)
    return signs


# Cases whose projections must saturate the scale-back both ways on a reserved tone
SCALE_BACK_CASES = ("saturation",)


def check_scale_back(name, sets, symbols):
    all_sets = [DEFAULTS] + list(sets)
    signs = set()
    for tones, set_index in symbols:
        signs |= scaled_back_saturation(tones, model_config(all_sets[set_index]))
    ways = [way for sign, way in ((1, "upwards"), (-1, "downwards")) if sign in signs]
    print("%s: the scale-back saturates %s" % (name, " and ".join(ways) or "nowhere"))
    if signs != {1, -1}:
        raise SystemExit("%s: the scale-back of the forward output must saturate both ways on a reserved tone" % name)


# Cases

def build_cases():
    """Return {name: (sets, [(tones, set index)], [(symbol, other set)])}.

    Set 0 is always the reset set. Each contrast names a symbol whose output must differ under
    another set, so that the run can tell which set the block used.
    """
    cases = {}

    rng = random.Random(1001)
    reserved = spread_tones(rng, 16)
    realistic = dict(threshold=700, step=0x4000, spill_cap=0x0100, iterations=4, mask=mask_of(reserved))
    cases["workload"] = ([realistic], [(qpsk_symbol(rng, 16384, reserved), 1) for _ in range(4)])

    rng = random.Random(1002)
    reserved = spread_tones(rng, 16)
    passthrough = dict(threshold=400, step=0x6000, spill_cap=0x0200, iterations=0, mask=mask_of(reserved))
    four = dict(threshold=450, step=0x4000, spill_cap=0x0100, iterations=7, mask=mask_of(reserved))
    symbols = [(qpsk_symbol(rng, 16384, reserved), 1) for _ in range(3)]
    symbols.append((qam16_symbol(rng, 5461, reserved), 2))
    cases["iterations"] = ([passthrough, four], symbols, [(3, 1)])

    rng = random.Random(1003)
    reserved = spread_tones(rng, 16)
    one = dict(threshold=650, step=0x5000, spill_cap=0x0180, iterations=1, mask=mask_of(reserved))
    cases["grids_full"] = ([one], [(qpsk_symbol(rng, 16384, reserved), 1) for _ in range(5)])

    rng = random.Random(1004)
    first = spread_tones(rng, 16)
    second = spread_tones(rng, 24)
    set1 = dict(threshold=600, step=0x4000, spill_cap=0x0100, iterations=1, mask=mask_of(first))
    set2 = dict(threshold=520, step=0x7fff, spill_cap=0x0400, iterations=1, mask=mask_of(second))
    cases["apply_set"] = ([set1, set2], [(qpsk_symbol(rng, 16384, first), 1),
                                         (qpsk_symbol(rng, 16384, second), 2)], [(0, 2), (1, 1)])

    rng = random.Random(1005)
    reserved = spread_tones(rng, 16)
    one = dict(threshold=620, step=0x4800, spill_cap=0x0140, iterations=1, mask=mask_of(reserved))
    cases["core_reset"] = ([one], [(qpsk_symbol(rng, 16384, reserved), 1) for _ in range(4)], [(3, 0)])

    rng = random.Random(1006)
    reserved = spread_tones(rng, 16)
    one = dict(threshold=640, step=0x4000, spill_cap=0x0100, iterations=1, mask=mask_of(reserved))
    staged = dict(threshold=500, step=0x6000, spill_cap=0x0155, iterations=1, mask=mask_of(reserved[:8]))
    cases["cfg_reset"] = ([one, staged], [(qpsk_symbol(rng, 16384, reserved), 1),
                                          (qpsk_symbol(rng, 16384, reserved), 0)], [(0, 0), (1, 1), (1, 2)])

    rng = random.Random(1007)
    reserved = spread_tones(rng, 16)
    passthrough = dict(threshold=500, step=0x4000, spill_cap=0x0100, iterations=0, mask=mask_of(reserved))
    cases["ready_drops"] = ([passthrough], [(random_symbol(rng, 16), 1) for _ in range(4)])

    rng = random.Random(1008)
    reserved = spread_tones(rng, 20)
    sets = [dict(threshold=threshold, step=0x4000, spill_cap=0x0200, iterations=1, mask=mask_of(reserved))
            for threshold in (0x0000, 0x0001, 0xFFFF, 1500)]
    symbols = [(qpsk_symbol(rng, 16384, reserved), 1), (peaks_symbol(rng), 2),
               (qpsk_symbol(rng, 16384, reserved), 3), (peaks_symbol(rng), 4)]

    # Exact samples in grid word 0 for the clipper's leading-one detect and scale rounding.
    # Ladders and the full-scale corner cover every reachable leading one on both lanes, and
    # the sparse powers sit at even and odd positions. At A = 34 the samples round exact ties
    # of both parities, and at A = 46 they land just below and above a tie, in I and Q of both
    # lanes. Their impulses elsewhere make the noise dense, so that a one-LSB change survives
    # the forward transform, and STEP and SPILL_CAP near full scale carry it to the output.
    corner = [(-8192, -8192), (0, 0), (0, 0), (0, 0)]
    sparse = [(-2070, 0), (-2070, 0), (-3217, -2700), (2700, -3217)]
    ties = [(-67, 11), (-67, 11), (11, -67), (11, -67)]
    near_ties = [(43, -43), (43, -43), (-43, 43), (-43, 43)]
    exact = [(1, word_zero_symbol(ladder_samples(1))),
             (8, word_zero_symbol(ladder_samples(8))),
             (34, word_zero_symbol(ties, rng, 6, 2000)),
             (46, word_zero_symbol(near_ties, rng, 6, 2000)),
             (64, word_zero_symbol(ladder_samples(64))),
             (512, word_zero_symbol(sparse)),
             (2048, word_zero_symbol(corner))]
    for threshold, tones in exact:
        sets.append(dict(threshold=threshold, step=0x7FFF, spill_cap=0x7FFF, iterations=1, mask=mask_of(reserved)))
        symbols.append((tones, len(sets)))
    cases["threshold"] = (sets, symbols, [(0, 2), (1, 3), (2, 1), (3, 3)])

    rng = random.Random(1009)
    sets = []
    symbols = []
    # Symbols 1 and 3 carry full-scale random data, and their spill caps of 0x8000 and above
    # let data tone corrections grow until the load sum X + C saturates.
    for index, iterations in enumerate((2, 3, 4, 1)):
        reserved = spread_tones(rng, rng.randrange(8, 40))
        noisy = index % 2 == 1
        low, high = (700, 900) if noisy else (300, 560)
        cap = (0xFFFF, 0x8000)[index // 2] if noisy else rng.randrange(0, 0x800)
        step = rng.randrange(0x6000, 0x10000) if noisy else rng.randrange(0, 0x10000)
        sets.append(dict(threshold=rng.randrange(low, high), step=step, spill_cap=cap,
                         iterations=iterations, mask=mask_of(reserved)))
        data = random_symbol(rng, 16, 0.25) if noisy else qam16_symbol(rng, 6000, [])
        symbols.append((data, index + 1))
    cases["random"] = (sets, symbols)

    rng = random.Random(1010)
    first = spread_tones(rng, 16)
    second = spread_tones(rng, 32)
    set1 = dict(threshold=640, step=0x5000, spill_cap=0x0100, iterations=1, mask=mask_of(first))
    set2 = dict(set1, mask=mask_of(second))
    data = [qpsk_symbol(rng, 16384, []) for _ in range(3)]
    cases["mask"] = ([set1, set2], [(data[0], 1), (data[1], 1), (data[2], 2)], [(1, 2), (2, 1)])

    rng = random.Random(1011)
    reserved = spread_tones(rng, 16)
    saturating = dict(threshold=120, step=0x4000, spill_cap=0x0800, iterations=1, mask=mask_of(reserved))

    # At A = 128 the forward output is scaled back by 2^5, and the pulse train drives it past full
    # scale at tone 0, downwards in I and upwards in Q. Tone 0 is reserved and STEP is 0x7FFF, so
    # the saturated value reaches the output.
    scaled_back = dict(threshold=128, step=0x7FFF, spill_cap=0x0400, iterations=1, mask=mask_of([0] + reserved))
    cases["saturation"] = ([saturating, scaled_back], [(comb_symbol(rng, 0.99), 1),
                                                       (pulse_train_symbol(rng, 128), 2)], [(1, 1)])

    rng = random.Random(1012)
    reserved = spread_tones(rng, 16)
    passthrough = dict(threshold=600, step=0x4000, spill_cap=0x0100, iterations=0, mask=mask_of(reserved))
    clipping = dict(threshold=300, step=0x7000, spill_cap=0x0300, iterations=1, mask=mask_of(reserved))
    other = dict(threshold=800, step=0x2000, spill_cap=0x0000, iterations=0, mask=0)
    symbols = [(qpsk_symbol(rng, 16384, reserved), 1) for _ in range(3)]
    symbols.append((qpsk_symbol(rng, 16384, reserved), 3))
    cases["stream"] = ([passthrough, clipping, other], symbols, [(2, 2), (3, 2)])
    return cases


# Output files

def register_words(settings):
    words = [settings[name] for name in REGISTER_ORDER]
    words += [(settings["mask"] >> (32 * index)) & 0xFFFFFFFF for index in range(8)]
    return words


def write_lines(path, name, what, lines):
    with open(path, "w") as handle:
        handle.write("// %s for case %s\n" % (what, name))
        handle.write("// Generated by tests/gen_cases.py from model/papr_model.py. Do not edit.\n")
        handle.write("\n".join(lines) + "\n")


def papr_db(tones):
    """Peak-to-average power of the oversampled time signal, from a plain DFT."""
    bins = [(papr_model.bin_of_tone(tone), complex(i, q)) for tone, (i, q) in enumerate(tones) if i or q]
    if not bins:
        return float("-inf")
    power = []
    for n in range(papr_model.GRID_POINTS):
        turn = 2j * math.pi * n / papr_model.GRID_POINTS
        power.append(abs(sum(value * cmath.exp(turn * k) for k, value in bins)) ** 2)
    return 10 * math.log10(max(power) / (sum(power) / len(power)))


def write_case(name, sets, symbols, contrasts=()):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    all_sets = [DEFAULTS] + list(sets)

    lines = []
    for index, settings in enumerate(all_sets):
        lines.append("// set %d" % index)
        lines += ["%08x" % word for word in register_words(settings)]
    write_lines(os.path.join(folder, "sets.hex"), name, "Register sets (THRESHOLD, STEP, SPILL_CAP, "
                "ITERATIONS as written, MASK0 to MASK7)", lines)

    inputs = []
    outputs = []
    plan = []
    for index, (tones, set_index) in enumerate(symbols):
        started = time.time()
        config = model_config(all_sets[set_index])
        result = papr_model.process_symbol(tones, config)
        changed = sum(1 for a, b in zip(tones, result) if a != b)
        print("%s: symbol %d, set %d, %d iterations, %d tones changed, PAPR %.2f -> %.2f dB (%.1f s)"
              % (name, index, set_index, config.iterations, changed,
                 papr_db(tones), papr_db(result), time.time() - started))
        inputs.append("// symbol %d" % index)
        inputs += ["%016x" % beat for beat in papr_model.beats_from_tones(tones)]
        outputs.append("// symbol %d" % index)
        outputs += ["%016x" % beat for beat in papr_model.beats_from_tones(result)]
        plan.append("%02x" % set_index)

    # Check that each contrast tells the sets apart
    for index, other in contrasts:
        tones, set_index = symbols[index]
        mine = papr_model.process_symbol(tones, model_config(all_sets[set_index]))
        theirs = papr_model.process_symbol(tones, model_config(all_sets[other]))
        differing = sum(1 for a, b in zip(mine, theirs) if a != b)
        if not differing:
            raise SystemExit("%s: symbol %d gives the same output under sets %d and %d" % (name, index, set_index, other))
        print("%s: symbol %d, set %d against set %d: %d tones differ" % (name, index, set_index, other, differing))

    # Check what the clip passes see
    if name in CLIP_COVERAGE_CASES:
        check_clip_coverage(name, sets, symbols)
    if name in SCALE_BACK_CASES:
        check_scale_back(name, sets, symbols)

    write_lines(os.path.join(folder, "input.hex"), name, "Input beats, 128 a symbol", inputs)
    write_lines(os.path.join(folder, "expected.hex"), name, "Expected output beats, 128 a symbol", outputs)
    write_lines(os.path.join(folder, "plan.hex"), name, "Register set of each symbol", plan)


def main(argv):
    cases = build_cases()
    names = argv or sorted(cases)
    for name in names:
        if name not in cases:
            print("unknown case %s" % name)
            return 1
        write_case(name, *cases[name])
    print("wrote %d cases to %s" % (len(names), os.path.relpath(CASES_DIR, ROOT)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
