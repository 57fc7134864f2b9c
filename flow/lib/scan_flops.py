#!/usr/bin/env python3
"""Scan flop replacement in a Yosys netlist."""

import argparse
import re
import sys

FLOP = re.compile(
    r"^(?P<indent>\s*)DFF(?P<edge>[HL])QNx(?P<size>\d)_ASAP7_75t_(?P<vt>\w+)\s+(?P<name>\S+)\s*\((?P<pins>.*?)\);",
    re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def replace(match, scan_enable):
    pins = dict(PIN.findall(match.group("pins")))
    if set(pins) != {"CLK", "D", "QN"}:
        sys.exit(f"scan_flops: unexpected pins on {match.group('name')}: {sorted(pins)}")
    indent = match.group("indent")
    # Hold SI on the flop's own output until the chains are stitched, so no tie cells are needed.
    lines = [f"{indent}SDF{match.group('edge')}x{match.group('size')}_ASAP7_75t_{match.group('vt')} {match.group('name')} ("]
    lines.append(",\n".join(f"{indent}  .{pin}({net})" for pin, net in [
        ("CLK", pins["CLK"]), ("D", pins["D"]), ("SE", scan_enable), ("SI", pins["QN"]), ("QN", pins["QN"])]))
    lines.append(f"{indent});")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    args = parser.parse_args()

    text = open(args.netlist_in).read()
    text, count = FLOP.subn(lambda m: replace(m, args.scan_enable), text)
    if re.search(r"\bDFF\w*_ASAP7_75t_", text):
        sys.exit("scan_flops: a flop without scan twin is left in the netlist")
    open(args.netlist_out, "w").write(text)
    falling = len(re.findall(r"^\s*SDFLx", text, re.MULTILINE))
    print(f"scan_flops: {count} flops replaced by SDFH and SDFL, {falling} of them on the falling edge")


if __name__ == "__main__":
    main()
