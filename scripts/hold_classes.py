#!/usr/bin/env python3
"""Hold buffers of a database by the class of path that they delay."""

import argparse
import collections
import os
import re
import sys

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])

CLASSES = ("scan", "sram", "input", "configuration", "status", "functional")
CLOCK_PORTS = {"clk_core", "clk_cfg"}
CONE_LEVELS = 6


def is_buffer(instance):
    return re.match(r"(BUF|HB\d)", instance.getMaster().getName()) is not None


def is_hold(instance):
    return instance.getName().startswith("hold") and is_buffer(instance)


def output_net(instance):
    term = instance.findITerm("Y")
    return term.getNet() if term else None


def input_net(instance):
    term = instance.findITerm("A")
    return term.getNet() if term else None


def loads(net):
    """Pins and ports reached from a net through buffers."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            instance = iterm.getInst()
            if is_buffer(instance) and iterm.getMTerm().getName() == "A":
                waiting.append(output_net(instance))
            else:
                found.append(("pin", iterm))
    return found


def source(net):
    """The input port or the driving pin of a net, traced back through buffers."""
    for _ in range(256):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ("port", ports[0])
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        instance = drivers[0].getInst()
        if not is_buffer(instance):
            return ("pin", drivers[0])
        net = input_net(instance)
    return None


def clock_port(instance, cache):
    """The clock port that reaches a flop's clock pin through buffers, inverters and gates."""
    term = instance.findITerm("CLK")
    net = term.getNet() if term else None
    trail = []
    for _ in range(256):
        if net is None:
            break
        if net.getId() in cache:
            break
        trail.append(net.getId())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            cache[net.getId()] = ports[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            cache[net.getId()] = None
            break
        driver = drivers[0].getInst()
        upstream = driver.findITerm("A") or driver.findITerm("CLK")
        net = upstream.getNet() if upstream else None
    result = cache.get(net.getId()) if net is not None else None
    for net_id in trail:
        cache[net_id] = result
    return result


def startpoints(net, depth):
    """Input ports and flops in the fan-in cone of a net, up to a number of logic levels."""
    ports, flops, waiting, seen = set(), set(), [(net, 0)], set()
    while waiting:
        net, level = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT")
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            instance = iterm.getInst()
            if instance.findITerm("CLK") is not None:
                flops.add(instance.getId())
                continue
            if level >= depth and not is_buffer(instance):
                continue
            for term in instance.getITerms():
                if term.isInputSignal() and term.getNet() is not None:
                    waiting.append((term.getNet(), level if is_buffer(instance) else level + 1))
    return ports, flops


def endpoints(net, depth):
    """Flops reached from a net through buffers and up to a number of logic levels."""
    flops, waiting, seen = [], [(net, 0)], set()
    while waiting:
        net, level = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            instance = iterm.getInst()
            if instance.findITerm("CLK") is not None:
                flops.append(instance)
                continue
            if instance.getMaster().isBlock() or (level >= depth and not is_buffer(instance)):
                continue
            for term in instance.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    waiting.append((term.getNet(), level if is_buffer(instance) else level + 1))
    return flops


def classify(buffer, cache, block):
    reached = loads(output_net(buffer))
    pins = [item for kind, item in reached if kind == "pin"]
    if any(pin.getMTerm().getName() == "SI" for pin in pins):
        return "scan"
    if any(pin.getInst().getMaster().isBlock() for pin in pins):
        return "sram"
    ports, flops = startpoints(input_net(buffer), CONE_LEVELS)
    captures = {clock_port(instance, cache) for instance in endpoints(output_net(buffer), CONE_LEVELS)}
    launches = {clock_port(instance, cache) for instance in block_instances(block, flops)}
    if "clk_cfg" in launches and "clk_core" in captures:
        return "configuration"
    if "clk_core" in launches and "clk_cfg" in captures:
        return "status"
    if ports - CLOCK_PORTS:
        return "input"
    return "functional"


def block_instances(block, identifiers):
    return [odb.dbInst.getInst(block, identifier) for identifier in identifiers]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    arguments = parser.parse_args()
    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.database) is None or database.getChip() is None:
        sys.exit(f"hold_classes: {arguments.database} is no readable database")
    block = database.getChip().getBlock()

    # Classify each chain of hold buffers once, at its first buffer
    counts = collections.Counter()
    cache = {}
    total = 0
    for instance in block.getInsts():
        if not is_hold(instance):
            continue
        total += 1
        counts[classify(instance, cache, block)] += 1
    cells = sum(1 for instance in block.getInsts()
                if instance.getMaster().getType().startswith("CORE") and not re.match(r"(DECAP|FILLER|TAPCELL)", instance.getMaster().getName())
                and instance.getMaster().getType() != "CORE_SPACER")
    print(f"hold_classes: {arguments.database}")
    for name in CLASSES:
        print(f"hold_classes: {name:14s} {counts[name]:6d}")
    print(f"hold_classes: {'total':14s} {total:6d} of {cells} placed cells (taps, fill and decaps left out)")
    if total != sum(counts.values()):
        sys.exit("hold_classes: a buffer fell into no class")


main()
