#!/usr/bin/env python3
"""Top-level smoke test: a few symbols through the RTL, compared with the model."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import papr_model  # noqa: E402

RTL = ["papr_clock_gate", "papr_reset_sync", "papr_sram_grid", "papr_sram_spectrum", "papr_twiddle",
       "papr_butterfly", "papr_clip_table", "papr_clipper", "papr_projector", "papr_regfile",
       "papr_sequencer", "papr_cfg", "papr_in_stream", "papr_out_stream", "papr"]
MODELS = ["fakeram_256x128", "fakeram7_128x64", "ICGx1_ASAP7_75t_L"]


def make_case(path, iterations, symbols, seed):
    """Write settings, input beats and the model's output beats."""
    rng = random.Random(seed)
    reserved = rng.sample(range(256), 16)
    mask = sum(1 << t for t in reserved)
    config = papr_model.Config(threshold=300, step=0x6000, spill_cap=0x0300, iterations=iterations, mask=mask)
    inputs, outputs = [], []
    for _ in range(symbols):
        level = 8192
        tones = [(0, 0) if t in reserved else (rng.choice((-level, level)), rng.choice((-level, level)))
                 for t in range(256)]
        inputs += papr_model.beats_from_tones(tones)
        outputs += papr_model.beats_from_tones(papr_model.process_symbol(tones, config))
    settings = [config.threshold, config.step, config.spill_cap, config.iterations]
    settings += [(mask >> (32 * n)) & 0xFFFFFFFF for n in range(8)]
    os.makedirs(path, exist_ok=True)
    papr_model.write_hex(os.path.join(path, "settings.hex"), settings, 8)
    papr_model.write_hex(os.path.join(path, "input.hex"), inputs, 16)
    papr_model.write_hex(os.path.join(path, "expected.hex"), outputs, 16)
    changed = sum(1 for a, b in zip(inputs, outputs) if a != b)
    print(f"smoke: case {path}: iterations {iterations}, {symbols} symbols, {changed} of {len(inputs)} beats changed by the model")


def build(depth, symbols):
    target = os.path.join(ROOT, "build", "control", f"smoke_build{depth}_{symbols}")
    files = [os.path.join(ROOT, "rtl", name + ".v") for name in RTL]
    files += [os.path.join(ROOT, "tb", "models", name + ".v") for name in MODELS]
    files.append(os.path.join(ROOT, "tests", "unit", "control", "top_smoke_tb.v"))
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-WIDTH", "-Wno-LATCH",
               "-j", "4", f"-GDEPTH={depth}", f"-GSYMBOLS={symbols}", "-I" + os.path.join(ROOT, "rtl"),
               "--top-module", "top_smoke_tb", "-Mdir", target, "-o", "top_smoke_tb"] + files
    print(f"smoke: building DEPTH {depth}")
    with open(target + ".log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(target, "top_smoke_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="16,32")
    parser.add_argument("--iterations", default="1,4")
    parser.add_argument("--symbols", type=int, default=3)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()

    depths = [int(v) for v in args.depths.split(",")]
    binaries = {depth: build(depth, args.symbols) for depth in depths}
    passed = failed = 0
    for iterations in [int(v) for v in args.iterations.split(",")]:
        case = os.path.join(ROOT, "build", "control", f"smoke_case{iterations}") + "/"
        make_case(case, iterations, args.symbols, args.seed + iterations)
        for depth in depths:
            binary = binaries[depth]
            print(f"smoke: running iterations {iterations} at DEPTH {depth}")
            result = subprocess.run([binary, f"+case={case}"], cwd=ROOT, capture_output=True, text=True)
            lines = result.stdout.splitlines()
            for line in lines:
                if line.startswith(("top_smoke_tb", "FIGURE", "ERROR")) or "Assertion" in line:
                    print("  " + line)
            if any("top_smoke_tb: PASS" in line for line in lines) and not any("Assertion" in line for line in lines):
                passed += 1
            else:
                failed += 1
    print(f"smoke: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
