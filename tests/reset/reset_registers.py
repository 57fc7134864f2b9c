#!/usr/bin/env python3
"""Reset registers of the netlist"""

import argparse
import collections
import json
import os
import re
import sys


def fail(message):
    print(f"reset: {message}")
    sys.exit(1)


def load(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    modules = json.load(open(path))["modules"]
    if "papr" not in modules:
        fail(f"{path} has no module papr")
    return modules["papr"]


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                label = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                names[bit].append(label)
    return names


# List each flop bit by its names with its D input and whether a forced-open clock gate drives it
def flop_inputs(module):
    names = bit_names(module)
    open_clocks = set()
    for cell in module["cells"].values():
        if cell["type"].startswith("ICG") and cell["connections"]["ENA"] == ["1"]:
            open_clocks.update(cell["connections"]["GCLK"])
    inputs = []
    for cell in module["cells"].values():
        if cell["type"] != "$dff":
            continue
        opened = cell["connections"]["CLK"][0] in open_clocks
        for data, output in zip(cell["connections"]["D"], cell["connections"]["Q"]):
            if names.get(output):
                inputs.append((names[output], data if isinstance(data, str) else names.get(data, []), opened))
    return inputs


parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--include", required=True)
arguments = parser.parse_args()

# Name every flop bit of the RTL
registers = load(os.path.join(arguments.work, "registers.json"))
flop_of = {}
for outputs, _, _ in flop_inputs(registers):
    register = max(outputs, key=lambda name: (-name.count("["), name.count(".")))
    for name in outputs:
        flop_of[name] = register

# Find the pin behind each reset synchronizer
pins = {}
for port, net in registers["ports"].items():
    if net["direction"] == "input" and len(net["bits"]) == 1:
        pins[net["bits"][0]] = port
domains = {}
for line in open(os.path.join(arguments.work, "synchronizers.txt")):
    prefix = line.strip().split("/")[-1][:-len(".reset_n")]
    bits = registers["netnames"][f"{prefix}.reset_n"]["bits"]
    if len(bits) != 1 or bits[0] not in pins:
        fail(f"{prefix}.reset_n is not driven by an input pin")
    domains[prefix] = pins[bits[0]]
if not domains:
    fail("no reset synchronizer found in the RTL")

# Drop flops that are constant without any reset
constant = set()
for outputs, data, _ in flop_inputs(load(os.path.join(arguments.work, "reset_none.json"))):
    if data in ("0", "1"):
        constant.update(flop_of[name] for name in outputs if name in flop_of)

# Collect flops that take a constant with one reset asserted
value_of = {}
pins_of = collections.defaultdict(set)
followers = []
for prefix, pin in sorted(domains.items()):
    for outputs, data, opened in flop_inputs(load(os.path.join(arguments.work, f"reset_{prefix}.json"))):
        merged = {flop_of[name] for name in outputs if name in flop_of} - constant
        if not merged and not any(name in flop_of for name in outputs):
            fail(f"{outputs[0]} with {prefix} asserted is not a flop of the RTL")
        for flop in merged:
            if data in ("0", "1"):
                if value_of.get(flop, data) != data:
                    fail(f"{flop} takes different values under different resets")
                value_of[flop] = data
                pins_of[flop].add(pin)
            elif opened and isinstance(data, list):
                followers.append((flop, next((flop_of[name] for name in data if name in flop_of), None), pin))

# Add copies of another domain's reset register
# A configuration copy loads the applied set through a clock gate that its own reset opens, so it
# holds the applied set's reset value as long as that set has not been written.
copied = set()
for flop, source, pin in followers:
    if source in value_of and pin not in pins_of[source] and flop not in value_of:
        value_of[flop] = value_of[source]
        pins_of[flop].add(pin)
        copied.add(flop)
print(f"reset: {len(value_of)} reset register bits in the RTL, {len(copied)} of them copies of another domain")

# Read the flops and clock drivers of the netlist
text = open(arguments.netlist).read()
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
driver = {}
flops = []
for master, instance, body in statement.findall(text):
    if master in ("module", "input", "output", "wire"):
        continue
    ports = {pin: net.strip() for pin, net in connection.findall(body)}
    instance = instance.strip().lstrip("\\")
    for pin in ("Y", "GCLK"):
        if pin in ports:
            driver[ports[pin]] = (master, ports)
    if master.startswith(("SDFH", "SDFL")):
        flops.append((instance, ports.get("CLK")))
if not flops:
    fail(f"no scan flops in {arguments.netlist}")


def gated(net):
    for _ in range(100):
        if net not in driver:
            return False
        master, ports = driver[net]
        if master.startswith("ICG"):
            return True
        if "A" not in ports:
            return False
        net = ports["A"]
    return False


# Match the netlist flops to the RTL
judged = []
unmatched = []
found = set()
for instance, clock in flops:
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    flop = flop_of.get(name)
    if flop is None:
        unmatched.append(instance)
        continue
    if flop in value_of:
        judged.append((instance, name, value_of[flop], pins_of[flop], gated(clock), flop in copied))
        found.add(flop)
if unmatched:
    fail(f"{len(unmatched)} netlist flops have no register in the RTL, first {' '.join(unmatched[:4])}")
missing = sorted(set(value_of) - found)
print(f"reset: {len(judged)} of {len(flops)} netlist flops are reset registers, "
      f"{sum(entry[4] for entry in judged)} of them behind clock gates")
print(f"reset: {len(missing)} reset register bits have no flop of their own in the netlist (merged or constant in synthesis)"
      + (f", first {' '.join(missing[:6])}" if missing else ""))
if not judged:
    fail("no reset registers to judge")

# Write the bench include
# Vectors are written with the register of index 0 at the right.
def vector(bits):
    return f"{len(bits)}'b{''.join(reversed(bits))}"


with open(arguments.include, "w") as out:
    out.write(f"localparam integer REGISTERS = {len(judged)};\n")
    out.write(f"localparam [REGISTERS-1:0] REGISTER_VALUE = {vector([entry[2] for entry in judged])};\n")
    out.write(f"localparam [REGISTERS-1:0] REGISTER_GATED = {vector(['1' if entry[4] else '0' for entry in judged])};\n")
    out.write(f"localparam [REGISTERS-1:0] REGISTER_COPY = {vector(['1' if entry[5] else '0' for entry in judged])};\n")
    for pin in sorted(set(domains.values())):
        bits = ["1" if pin in entry[3] else "0" for entry in judged]
        out.write(f"localparam [REGISTERS-1:0] RESET_BY_{pin.upper()} = {vector(bits)};\n")
    out.write("\nwire [REGISTERS-1:0] register_state;\n\n")
    for index, entry in enumerate(judged):
        out.write(f"assign register_state[{index}] = ~dut.\\{entry[0]} .QN;\n")
    out.write("\nfunction string register_name(input integer index);\n  case (index)\n")
    for index, entry in enumerate(judged):
        out.write(f"    {index}: register_name = \"{entry[1]}\";\n")
    out.write("    default: register_name = \"none\";\n  endcase\nendfunction\n")
print(f"reset: wrote {arguments.include}")
