#!/usr/bin/env python3
"""Sequencer schedule check against the pass tables."""

import argparse
import sys

PASS_LENGTH = {"load": 261, "wide": 267, "narrow": 265, "clip": 525, "project": 268}

WORD_SOURCES = ["g0.{k}", "g0.{x}", "g1.{k}", "g1.{x}", "sum.{h}"]
RESULT_SOURCES = [
    ["l0a", "l0b", "l1a", "l1b"],
    ["l0a", "l1a", "l0b", "l1b"],
    ["l0b", "l1b", "l0a", "l1a"],
    ["n0", "n1", "n0", "n1"],
    ["p0", "p1", "p2", "p3"],
]


def pass_list(iterations):
    if iterations == 0:
        return [dict(kind="project", zero=True, first=True, final=True)]
    passes = []
    for i in range(1, iterations + 1):
        passes.append(dict(kind="load", first=i == 1))
        for level in range(9, -1, -1):
            passes.append(dict(kind="butterfly", span=1 << level, forward=False))
        passes.append(dict(kind="clip"))
        for level in range(10):
            passes.append(dict(kind="butterfly", span=1 << level, forward=True))
        passes.append(dict(kind="project", zero=False, first=i == 1, final=i == iterations))
    return passes


class Schedule:
    def __init__(self):
        self.events = {}

    def add(self, cycle, key, value):
        slot = self.events.setdefault(cycle, {})
        if key in slot:
            raise AssertionError(f"schedule builds two events {key} in cycle {cycle}")
        slot[key] = value


def exponent(n, span):
    return (n % span) * 512 // span


def build_pass(schedule, base, spec, source, target, mask, tag_prefix):
    kind = spec["kind"]
    add = lambda c, k, v: schedule.add(base + c, k, v)

    if kind == "load":
        for j in range(128):
            add(j, ("sram", "input"), ("r", j))
            if not spec["first"]:
                add(j, ("sram", "corr"), ("r", j))
            add(j + 1, ("capture0",), 1)
            ports = (0, 1) if j % 2 == 0 else (2, 3)
            for h, port in enumerate(ports):
                add(j + 2, ("write", port), ((tag_prefix, "S", j, h), f"sum.{h}"))
        for m in range(64):
            for j in range(4):
                add(2 * m + 4, ("read", 4 + j), (tag_prefix, "S", 2 * m + j // 2, j % 2))
        for i in range(256):
            if i < 128 and i % 2 == 0:
                m = i // 2
                address = m if m < 32 else m + 192
            elif i < 128:
                address = 32 + (i - 1) // 2
            else:
                address = i - 32
            add(5 + i, ("sram", "grid0"), ("w", address))
        return PASS_LENGTH["load"]

    if kind == "butterfly" and spec["span"] >= 4:
        span = spec["span"]
        d = span // 4
        bit = d.bit_length() - 1
        for p in range(128):
            a = ((p >> bit) << (bit + 1)) | (p & (d - 1))
            b = a + d
            t = 2 * p
            add(t, ("sram", f"grid{source}"), ("r", a))
            add(t + 1, ("sram", f"grid{source}"), ("r", b))
            for j in range(4):
                add(t + 1, ("write", j), ((tag_prefix, "A", p, j), f"g{source}.{j}"))
                add(t + 2, ("write", (j + 2) % 4), ((tag_prefix, "B", p, j), f"g{source}.{j}"))
            for half, cycle in ((0, t + 3), (1, t + 4)):
                j0 = 2 * half
                add(cycle, ("read", 0), (tag_prefix, "A", p, j0))
                add(cycle, ("read", 1), (tag_prefix, "B", p, j0))
                add(cycle, ("read", 2), (tag_prefix, "A", p, j0 + 1))
                add(cycle, ("read", 3), (tag_prefix, "B", p, j0 + 1))
                add(cycle, ("exponent", 0), exponent(4 * a + j0, span))
                add(cycle, ("exponent", 1), exponent(4 * a + j0 + 1, span))
            add(t + 8, ("write", 4), ((tag_prefix, "A'", p, 0), "l0a"))
            add(t + 8, ("write", 5), ((tag_prefix, "A'", p, 1), "l1a"))
            add(t + 8, ("write", 6), ((tag_prefix, "B'", p, 0), "l0b"))
            add(t + 8, ("write", 7), ((tag_prefix, "B'", p, 1), "l1b"))
            add(t + 9, ("write", 6), ((tag_prefix, "A'", p, 2), "l0a"))
            add(t + 9, ("write", 7), ((tag_prefix, "A'", p, 3), "l1a"))
            add(t + 9, ("write", 4), ((tag_prefix, "B'", p, 2), "l0b"))
            add(t + 9, ("write", 5), ((tag_prefix, "B'", p, 3), "l1b"))
            for j in range(4):
                add(t + 10, ("read", 4 + j), (tag_prefix, "A'", p, j))
                add(t + 11, ("read", 4 + j), (tag_prefix, "B'", p, j))
            add(t + 11, ("sram", f"grid{target}"), ("w", a))
            add(t + 12, ("sram", f"grid{target}"), ("w", b))
        return PASS_LENGTH["wide"]

    if kind == "butterfly":
        span = spec["span"]
        pairs = [(0, 2), (1, 3)] if span == 2 else [(0, 1), (2, 3)]
        for w in range(256):
            add(w, ("sram", f"grid{source}"), ("r", w))
            for j in range(4):
                add(w + 1, ("write", j), ((tag_prefix, "W", w, j), f"g{source}.{j}"))
            for lane, (upper, lower) in enumerate(pairs):
                add(w + 2, ("read", 2 * lane), (tag_prefix, "W", w, upper))
                add(w + 2, ("read", 2 * lane + 1), (tag_prefix, "W", w, lower))
                add(w + 2, ("exponent", lane), exponent(4 * w + upper, span))
            outputs = {}
            for lane, (upper, lower) in enumerate(pairs):
                outputs[upper] = (lane, "a")
                outputs[lower] = (lane, "b")
            names = {(0, "a"): 4, (0, "b"): 5, (1, "a"): 6, (1, "b"): 7}
            for (lane, side), port in names.items():
                add(w + 7, ("write", port), ((tag_prefix, "L", w, lane, side), f"l{lane}{side}"))
            for sample in range(4):
                lane, side = outputs[sample]
                add(w + 8, ("read", 4 + sample), (tag_prefix, "L", w, lane, side))
            add(w + 9, ("sram", f"grid{target}"), ("w", w))
        return PASS_LENGTH["narrow"]

    if kind == "clip":
        for w in range(256):
            t = 2 * w
            add(t, ("sram", f"grid{source}"), ("r", w))
            for j in range(4):
                half = j // 2
                add(t + 1, ("write", j), ((tag_prefix, "W", w, j), f"g{source}.{j}"))
                add(t + 2 + half, ("read", j % 2), (tag_prefix, "W", w, j))
                add(t + 11 + half, ("write", 4 + j), ((tag_prefix, "N", w, j), f"n{j % 2}"))
                add(t + 13, ("read", 4 + j), (tag_prefix, "N", w, j))
            add(t + 14, ("sram", f"grid{target}"), ("w", w))
        return PASS_LENGTH["clip"]

    if kind == "project":
        for q in range(64):
            t = 4 * q
            word = q if q < 32 else q + 192
            if not spec["zero"]:
                add(t, ("sram", f"grid{source}"), ("r", word))
                for j in range(4):
                    add(t + 1, ("write", j), ((tag_prefix, "P", q, j), f"g{source}.{j}"))
                    add(t + 2, ("read", j), (tag_prefix, "P", q, j))
            for r in range(2):
                if not spec["first"]:
                    add(t + r, ("sram", "corr"), ("r", 2 * q + r))
                if spec["final"]:
                    add(t + r, ("sram", "input"), ("r", 2 * q + r))
            add(t + 1, ("capture0",), 1)
            add(t + 2, ("capture1",), 1)
            add(t + 3, ("reserved",), (mask >> (4 * q)) & 15)
            for j in range(4):
                add(t + 10, ("write", 4 + j), ((tag_prefix, "R", q, j), f"p{j}"))
            add(t + 13, ("read", 4), (tag_prefix, "R", q, 0))
            add(t + 13, ("read", 5), (tag_prefix, "R", q, 1))
            add(t + 14, ("read", 4), (tag_prefix, "R", q, 2))
            add(t + 14, ("read", 5), (tag_prefix, "R", q, 3))
            add(t + 14, ("sram", "corr"), ("w", 2 * q))
            add(t + 15, ("sram", "corr"), ("w", 2 * q + 1))
        return PASS_LENGTH["project"]

    raise ValueError(kind)


def parse_trace(stream, depth):
    rows = {}
    for line in stream:
        fields = line.split()
        if not fields or fields[0] != "T":
            continue
        values = fields[1:]
        row = dict(
            cycle=int(values[0]), reset=int(values[1]),
            grid0=(int(values[2]), int(values[3]), int(values[4], 16)),
            grid1=(int(values[5]), int(values[6]), int(values[7], 16)),
            input=(int(values[8]), int(values[9], 16)),
            corr=(int(values[10]), int(values[11]), int(values[12], 16)),
            write_select=int(values[13], 16), read_select=int(values[14], 16),
            word_source=int(values[15], 16), result_source=int(values[16], 16),
            forward=int(values[17]), exponent0=int(values[18], 16), exponent1=int(values[19], 16),
            load=int(values[20]), final=int(values[21]), czero=int(values[22]),
            capture0=int(values[23]), capture1=int(values[24]), reserved=int(values[25], 16),
            butterfly_enable=int(values[26]), clipper_enable=int(values[27]), projector_enable=int(values[28]),
            grid_release=int(values[29], 16), correction_full=int(values[30], 16), busy=int(values[31]),
            grid_full=int(values[32], 16), process_grid=int(values[33]),
        )
        rows[row["cycle"]] = row
    return rows


def one_hot_entries(value, depth):
    return [e for e in range(depth) if (value >> e) & 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--depth", type=int, default=32)
    parser.add_argument("--iterations", default="1,0,2,0,0,1")
    parser.add_argument("--mask", default="0123456789abcdeffedcba98765432108000000000000001" "5a5aa5a53c3cc3c3")
    args = parser.parse_args()

    depth = args.depth
    mask = int(args.mask, 16)
    symbol_iterations = [int(v) for v in args.iterations.split(",")]
    with open(args.trace) as stream:
        rows = parse_trace(stream, depth)
    cycles = sorted(rows)
    print(f"check_schedule: {len(cycles)} cycles traced, depth {depth}, symbols {symbol_iterations}")

    errors = []

    def fail(message):
        errors.append(message)
        if len(errors) <= 30:
            print("  ERROR", message)

    # Find each symbol's start from its first SRAM access, then check the start rule
    schedule = Schedule()
    pass_spans = []
    symbol_spans = []
    search = min(c for c in cycles if not rows[c]["reset"])
    previous_end = None
    for index, iterations in enumerate(symbol_iterations):
        grid = index % 2
        start = next((c for c in cycles if c >= search and rows[c]["input"][0]), None)
        ready = next((c for c in cycles if c >= (previous_end if previous_end is not None else search)
                      and (rows[c]["grid_full"] >> grid) & 1 and not (rows[c]["correction_full"] >> grid) & 1), None)
        if start is None or ready is None:
            fail(f"symbol {index} never starts")
            break
        if start != ready + 2:
            fail(f"symbol {index} starts in cycle {start}, expected {ready + 2} (ready in {ready})")
        base = start
        grid_written = 0
        for number, spec in enumerate(pass_list(iterations)):
            kind = spec["kind"]
            if kind == "load":
                source, target = None, 0
            else:
                source = grid_written
                target = 1 - source
            length = build_pass(schedule, base, spec, source, target, mask, (index, number))
            if kind in ("load", "butterfly", "clip"):
                grid_written = target
            name = kind if kind != "butterfly" else ("wide" if spec["span"] >= 4 else "narrow")
            pass_spans.append((base, base + length, spec, name, grid))
            base += length
        symbol_spans.append((start, base, grid))
        previous_end = base - 1
        search = base
        print(f"  symbol {index}: iterations {iterations}, grid {grid}, cycles {start} to {base - 1}, {base - start} cycles")

    # Compare the traced events with the schedule
    entry_tag = {}
    entry_live = {}
    live_peak = [0] * 8
    checked = 0
    for c in cycles:
        row = rows[c]
        if row["reset"]:
            continue
        expected = schedule.events.get(c, {})
        symbol = next((s for s in symbol_spans if s[0] <= c < s[1]), None)

        seen = {}
        for name in ("grid0", "grid1"):
            enable, write, address = row[name]
            if enable:
                seen[("sram", name)] = ("w" if write else "r", address)
            elif write:
                fail(f"cycle {c}: {name} write without enable")
        if row["input"][0]:
            seen[("sram", "input")] = ("r", row["input"][1])
        if row["corr"][0]:
            seen[("sram", "corr")] = ("w" if row["corr"][1] else "r", row["corr"][2])
        for key in set(k for k in expected if k[0] == "sram") | set(seen):
            if expected.get(key) != seen.get(key):
                fail(f"cycle {c}: {key[1]} expected {expected.get(key)} saw {seen.get(key)}")

        for key, name in ((("capture0",), "capture0"), (("capture1",), "capture1")):
            if expected.get(key, 0) != row[name]:
                fail(f"cycle {c}: {name} expected {expected.get(key, 0)} saw {row[name]}")
        if ("reserved",) in expected and expected[("reserved",)] != row["reserved"]:
            fail(f"cycle {c}: reserved expected {expected[('reserved',)]:x} saw {row['reserved']:x}")
        for lane in range(2):
            key = ("exponent", lane)
            if key in expected and expected[key] != row[f"exponent{lane}"]:
                fail(f"cycle {c}: exponent{lane} expected {expected[key]} saw {row[f'exponent{lane}']}")

        # Reads first, since an entry read in a cycle can be written in the same cycle
        reads = {}
        for port in range(8):
            entries = one_hot_entries((row["read_select"] >> (depth * port)) & ((1 << depth) - 1), depth)
            if len(entries) > 1:
                fail(f"cycle {c}: read port {port} selects {entries}")
            if entries:
                reads[port] = entries[0]
        for port in range(8):
            key = ("read", port)
            if (key in expected) != (port in reads):
                fail(f"cycle {c}: read port {port} expected {expected.get(key)} saw entry {reads.get(port)}")
                continue
            if port in reads:
                entry = reads[port]
                if entry_tag.get(entry) != expected[key]:
                    fail(f"cycle {c}: read port {port} entry {entry} holds {entry_tag.get(entry)}, expected {expected[key]}")
                entry_live[entry] = False
                checked += 1

        word_sources = [i for i in range(5) if (row["word_source"] >> i) & 1]
        result_sources = [i for i in range(5) if (row["result_source"] >> i) & 1]
        if len(word_sources) > 1 or len(result_sources) > 1:
            fail(f"cycle {c}: source codes not one-hot")
        for port in range(8):
            entries = one_hot_entries((row["write_select"] >> (depth * port)) & ((1 << depth) - 1), depth)
            key = ("write", port)
            if len(entries) > 1:
                fail(f"cycle {c}: write port {port} selects {entries}")
            if (key in expected) != bool(entries):
                fail(f"cycle {c}: write port {port} expected {expected.get(key)} saw entries {entries}")
                continue
            if not entries:
                continue
            entry = entries[0]
            tag, source = expected[key]
            if entry % 8 != port:
                fail(f"cycle {c}: write port {port} uses entry {entry} outside its bank")
            if entry_live.get(entry):
                fail(f"cycle {c}: write port {port} overwrites live entry {entry} holding {entry_tag[entry]}")
            if port < 4:
                code = word_sources[0] if word_sources else None
                actual = WORD_SOURCES[code].format(k=port, x=port ^ 2, h=port & 1) if code is not None else None
            else:
                code = result_sources[0] if result_sources else None
                actual = RESULT_SOURCES[code][port - 4] if code is not None else None
            if actual != source:
                fail(f"cycle {c}: write port {port} source {actual}, expected {source}")
            entry_tag[entry] = tag
            entry_live[entry] = True
            checked += 1
        for bank in range(8):
            live = sum(1 for e, v in entry_live.items() if v and e % 8 == bank)
            live_peak[bank] = max(live_peak[bank], live)

        # Static controls inside each pass
        span = next((p for p in pass_spans if p[0] <= c < p[1]), None)
        name = span[3] if span else None
        if row["butterfly_enable"] != (name in ("wide", "narrow")):
            fail(f"cycle {c}: butterfly_enable {row['butterfly_enable']} in {name}")
        if row["clipper_enable"] != (name == "clip"):
            fail(f"cycle {c}: clipper_enable {row['clipper_enable']} in {name}")
        if row["projector_enable"] != (name in ("load", "project")):
            fail(f"cycle {c}: projector_enable {row['projector_enable']} in {name}")
        if span:
            spec = span[2]
            if name in ("wide", "narrow") and row["forward"] != spec["forward"]:
                fail(f"cycle {c}: forward {row['forward']} in {spec}")
            if name == "load" and (row["load"] != 1 or row["czero"] != spec["first"]):
                fail(f"cycle {c}: load controls {row['load']} {row['czero']} in {spec}")
            if name == "project" and (row["load"] != 0 or row["czero"] != spec["first"] or row["final"] != spec["final"]):
                fail(f"cycle {c}: projection controls {row['load']} {row['czero']} {row['final']} in {spec}")
            if row["process_grid"] != span[4]:
                fail(f"cycle {c}: process_grid {row['process_grid']} for grid {span[4]}")

        # Hand-over of finished symbols
        released = [s for s in symbol_spans if s[1] == c]
        expected_release = (1 << released[0][2]) if released else 0
        if row["grid_release"] != expected_release:
            fail(f"cycle {c}: grid_release {row['grid_release']:b}, expected {expected_release:b}")
        previous = rows.get(c - 1)
        if previous is not None and not previous["reset"]:
            busy = previous["grid_full"] or previous["correction_full"] or any(s[0] - 1 <= c - 1 < s[1] for s in symbol_spans)
            if bool(row["busy"]) != bool(busy):
                fail(f"cycle {c}: busy {row['busy']}, expected {int(bool(busy))}")

    for s in symbol_spans:
        if not (rows[s[1]]["correction_full"] >> s[2]) & 1:
            fail(f"correction_full[{s[2]}] not set after the symbol ending in {s[1] - 1}")
    still_live = [e for e, v in entry_live.items() if v]
    if still_live:
        fail(f"entries still live at the end: {still_live}")

    print(f"  {checked} register file accesses matched, live entries per bank at most {max(live_peak)}")
    if errors:
        print(f"check_schedule: FAIL, {len(errors)} mismatches")
        return 1
    print("check_schedule: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
