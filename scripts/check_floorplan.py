#!/usr/bin/env python3
# Floorplan and scan checks

import argparse
import fnmatch
import os
import re
import sys

try:
    import odb
except ImportError:
    # Restart under OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", __file__, *sys.argv[1:]])

# Targets
# The released block's start, tolerance, die and core below are fixed with its outline. Settings
# that give a utilization_tolerance are a derivative's, and their own values replace these four.
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RATIO = 1.6
FROZEN_DIE_UM = (0.0, 0.0, 178.848, 111.780)
FROZEN_CORE_UM = (2.160, 2.160, 176.688, 109.620)
OUTLINE_TOLERANCE_UM = 0.001
ASPECT_TOLERANCE = 0.02
HALO_UM = 1.0
HALO_RANGE_UM = (0.5, 2.0)
ROW_MIN_WIDTH_UM = 14.0
FLUSH_TOLERANCE_UM = 0.5
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
PIN_SIDES = [("in_", "west"), ("out_", "east"), ("cfg_", "north"), ("clk_", "north"), ("rst_", "north"), ("scan_", "south")]
GRID_ORIENTATIONS = {"u_grid0": "MY", "u_grid1": "R0"}
FACING_PAIRS = [("u_input0", "u_input1", "west"), ("u_corr0", "u_corr1", "east")]
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
CHAIN_CLOCKS = {chain: "clk_core" for chain in range(7)} | {7: "clk_cfg"}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def skip(name, detail):
    print(f"SKIP {name}: {detail}", flush=True)


def sourced_file(line, path):
    """The file that a Tcl source line names, as a plain path or joined to the folder of its own script."""
    text = line.split("#")[0].strip()
    match = re.fullmatch(r"source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.-]+)+)\]", text)
    if match:
        return os.path.join(os.path.dirname(path), *match[1].split())
    match = re.fullmatch(r"source\s+([\w./-]+)", text)
    if match:
        return match[1]
    sys.exit(f"FAIL read: {path}: cannot follow '{text}'")


def read_settings(path, settings=None):
    """Tcl 'set name value' lines of the flow settings, braces and quotes removed, with sourced files read in place."""
    settings = {} if settings is None else settings
    with open(path) as file:
        for line in file:
            if re.match(r"\s*source\s", line):
                base = sourced_file(line, path)
                if not os.path.exists(base):
                    sys.exit(f"FAIL read: {base}, sourced by {path}, does not exist")
                read_settings(base, settings)
                continue
            match = re.match(r"\s*set\s+(?:::)?(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match[1]] = match[2].strip("{}\"")
    return settings


def read_targets(settings, path):
    """Utilization, tolerance, die and core that the layout is held to."""
    if "utilization_tolerance" not in settings:
        return {"utilization": UTILIZATION_PCT, "tolerance": UTILIZATION_TOLERANCE_PCT,
                "die": FROZEN_DIE_UM, "core": FROZEN_CORE_UM, "frozen": True}
    try:
        targets = {"utilization": 100 * float(settings["utilization"]), "tolerance": 100 * float(settings["utilization_tolerance"]),
                   "die": tuple(float(value) for value in settings["die_area"].split()),
                   "core": tuple(float(value) for value in settings["core_area"].split()), "frozen": False}
    except (KeyError, ValueError) as error:
        sys.exit(f"FAIL read: {path} sets utilization_tolerance but no readable utilization, die_area or core_area ({error})")
    if len(targets["die"]) != 4 or len(targets["core"]) != 4 or not 0 < targets["utilization"] < 100 or targets["tolerance"] <= 0:
        sys.exit(f"FAIL read: {path} has no usable die_area, core_area, utilization or utilization_tolerance")
    return targets


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"FAIL read: {path} is no readable database")
    return database, database.getChip().getBlock()


def layer_level(database, name):
    layer = database.getTech().findLayer(name)
    return layer.getRoutingLevel() if layer else None


def layer_range(database, text):
    """Lowest and highest routing level of a setting such as M2-M7."""
    names = re.split(r"\s*-\s*|\s+", text.strip())
    levels = [layer_level(database, name) for name in names]
    return (None, None) if None in levels else (min(levels), max(levels))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def short_name(instance):
    return re.split(r"[./]", instance.getName().lstrip("\\"))[0]


def box_microns(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def is_macro(instance):
    return instance.getMaster().isBlock()


def counts_as_cell(master):
    return master.getType().startswith("CORE") and master.getType() != "CORE_SPACER" and not re.match(r"(DECAP|FILLER)", master.getName())


def check_settings(settings, database, targets):
    utilization = float(settings.get("utilization", "nan")) * 100
    if targets["frozen"]:
        report("settings/utilization", abs(utilization - UTILIZATION_PCT) < 0.05, f"utilization {utilization:.1f}% (planned {UTILIZATION_PCT:g}%)")
    else:
        limit = float(settings.get("utilization_max", "nan")) * 100
        report("settings/utilization", utilization + targets["tolerance"] <= limit + 1e-6,
               f"utilization {utilization:.1f}% +- {targets['tolerance']:g}% (own start, inside utilization_max {limit:g}%)")
    aspect = float(settings.get("aspect_ratio", "nan"))
    report("settings/aspect_ratio", abs(aspect - ASPECT_RATIO) < 1e-6, f"aspect_ratio {aspect:g} (planned {ASPECT_RATIO:g})")
    halo = float(settings.get("macro_halo", "nan"))
    report("settings/macro_halo", HALO_RANGE_UM[0] <= halo <= HALO_RANGE_UM[1], f"macro_halo {halo:g} um (about {HALO_UM:g} um)")
    width = float(settings.get("row_min_width", "nan"))
    report("settings/row_min_width", width >= ROW_MIN_WIDTH_UM, f"row_min_width {width:g} um (at least {ROW_MIN_WIDTH_UM:g} um)")
    top = layer_level(database, TOP_SIGNAL_LAYER)
    low, high = layer_range(database, settings.get("signal_layers", ""))
    report("settings/signal_layers", low is not None and high == top,
           f"signal_layers {settings.get('signal_layers', 'missing')} (signals on M1 to {TOP_SIGNAL_LAYER})")
    low, high = layer_range(database, settings.get("clock_layers", ""))
    report("settings/clock_layers", low is not None and high <= top,
           f"clock_layers {settings.get('clock_layers', 'missing')} (at most {TOP_SIGNAL_LAYER})")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        level = layer_level(database, settings.get(key, ""))
        report(f"settings/{key}", level is not None and level <= top, f"{key} {settings.get(key, 'missing')} (at most {TOP_SIGNAL_LAYER})")
    return halo


def check_utilization(block, targets):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    core_box = box_microns(block, core)
    macro_area = cell_area = 0.0
    for instance in block.getInsts():
        box = box_microns(block, instance.getBBox())
        if is_macro(instance):
            inside = (max(box[0], core_box[0]), max(box[1], core_box[1]), min(box[2], core_box[2]), min(box[3], core_box[3]))
            macro_area += max(0.0, inside[2] - inside[0]) * max(0.0, inside[3] - inside[1])
        elif counts_as_cell(instance.getMaster()):
            master = instance.getMaster()
            cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    free = core_area - macro_area
    utilization = 100 * cell_area / free if free > 0 else float("inf")
    report("utilization", abs(utilization - targets["utilization"]) <= targets["tolerance"],
           f"{utilization:.1f}% ({cell_area:.0f} um2 of cells and taps over {free:.0f} um2 of core outside the macros; "
           f"target {targets['utilization']:g} +- {targets['tolerance']:g}%)")


def check_outline(block, targets, settings_path):
    die = box_microns(block, block.getDieArea())
    core = box_microns(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report("outline", abs(aspect / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE and width > height,
           f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT_RATIO:g} within {ASPECT_TOLERANCE:.0%}, long side west to east)")
    for name, box, fixed_box in (("die", die, targets["die"]), ("core", core, targets["core"])):
        text = " ".join(f"{value:.3f}" for value in box)
        planned = " ".join(f"{value:.3f}" for value in fixed_box)
        matches = all(abs(value - fixed) <= OUTLINE_TOLERANCE_UM for value, fixed in zip(box, fixed_box))
        if targets["frozen"]:
            report(f"outline/frozen_{name}", matches, f"{name} {text} um (frozen at {planned})")
        else:
            report(f"outline/{name}", matches, f"{name} {text} um (set at {planned} in {settings_path})")


def pin_side(block, instance):
    """The macro edge, west or east, that its signal pins lie on."""
    box = box_microns(block, instance.getBBox())
    centres = [(box_microns(block, iterm.getBBox())[0] + box_microns(block, iterm.getBBox())[2]) / 2
               for iterm in instance.getITerms() if iterm.getSigType() == "SIGNAL"]
    if not centres:
        return None
    middle = sum(centres) / len(centres)
    return "west" if middle < (box[0] + box[2]) / 2 else "east"


def check_macros(block):
    macros = {short_name(instance): instance for instance in block.getInsts() if is_macro(instance)}
    expected = {"u_grid0": "fakeram_256x128", "u_grid1": "fakeram_256x128", "u_input0": "fakeram7_128x64",
                "u_input1": "fakeram7_128x64", "u_corr0": "fakeram7_128x64", "u_corr1": "fakeram7_128x64"}
    found = {name: instance.getMaster().getName() for name, instance in macros.items()}
    report("macros/set", found == expected, f"{len(found)} macros: " + ", ".join(f"{name} {master}" for name, master in sorted(found.items())))
    if found != expected:
        return macros
    unplaced = [name for name, instance in macros.items() if not instance.isPlaced()]
    report("macros/placed", not unplaced, "all placed" if not unplaced else "unplaced: " + ", ".join(unplaced))
    turned = [f"{name} {instance.getOrient()}" for name, instance in macros.items() if instance.getOrient() in ROTATED]
    report("macros/not_rotated", not turned, "no macro turned by 90 degrees" if not turned else ", ".join(turned))
    for name, orient in GRID_ORIENTATIONS.items():
        actual = macros[name].getOrient()
        report(f"macros/{name}/orientation", actual == orient, f"{actual} (planned {orient})")

    core = box_microns(block, block.getCoreArea())
    boxes = {name: box_microns(block, instance.getBBox()) for name, instance in macros.items()}
    grid0, grid1 = boxes["u_grid0"], boxes["u_grid1"]
    report("macros/u_grid0/place", abs(grid0[0] - core[0]) <= FLUSH_TOLERANCE_UM and abs(grid0[1] - core[1]) <= FLUSH_TOLERANCE_UM,
           f"lower left at ({grid0[0]:.2f}, {grid0[1]:.2f}), core corner ({core[0]:.2f}, {core[1]:.2f}); flush west and south")
    report("macros/u_grid1/place", abs(grid1[2] - core[2]) <= FLUSH_TOLERANCE_UM and abs(grid1[1] - core[1]) <= FLUSH_TOLERANCE_UM,
           f"lower right at ({grid1[2]:.2f}, {grid1[1]:.2f}), core corner ({core[2]:.2f}, {core[1]:.2f}); flush east and south")
    for name, side in (("u_grid0", "east"), ("u_grid1", "west")):
        actual = pin_side(block, macros[name])
        report(f"macros/{name}/pins", actual == side, f"pins on the {actual} edge (facing inward, {side})")

    middle = (core[0] + core[2]) / 2
    for west, east, half in FACING_PAIRS:
        first, second = boxes[west], boxes[east]
        north = all(abs(box[3] - core[3]) <= FLUSH_TOLERANCE_UM for box in (first, second))
        between = all(box[0] >= grid0[2] and box[2] <= grid1[0] for box in (first, second))
        in_half = all(((box[0] + box[2]) / 2 < middle) == (half == "west") for box in (first, second))
        report(f"macros/{west}+{east}/place", north and between and in_half and first[2] <= second[0],
               f"{west} x {first[0]:.2f} to {first[2]:.2f}, {east} x {second[0]:.2f} to {second[2]:.2f}, tops at {first[3]:.2f} and {second[3]:.2f} "
               f"(flush north at {core[3]:.2f}, between the grid macros, in the {half} half, {west} to the west)")
        sides = (pin_side(block, macros[west]), pin_side(block, macros[east]))
        report(f"macros/{west}+{east}/facing", sides == ("east", "west"), f"pins on the {sides[0]} and {sides[1]} edges (facing each other)")
    return macros


def open_sides(box, rows, others):
    """The gap from each macro edge to the nearest row segment across it, leaving out rows behind another macro."""
    gaps = {}
    for side in ("west", "east", "south", "north"):
        horizontal = side in ("west", "east")
        candidates = []
        for row in rows:
            if horizontal and row[1] < box[3] and box[1] < row[3]:
                gap = box[0] - row[2] if side == "west" else row[0] - box[2]
                span = (row[2], box[1], box[0], box[3]) if side == "west" else (box[2], box[1], row[0], box[3])
            elif not horizontal and row[0] < box[2] and box[0] < row[2]:
                gap = box[1] - row[3] if side == "south" else row[1] - box[3]
                span = (box[0], row[3], box[2], box[1]) if side == "south" else (box[0], box[3], box[2], row[1])
            else:
                continue
            if gap >= -1e-6 and not any(overlaps(other, span) for other in others):
                candidates.append(gap)
        if candidates:
            gaps[side] = min(candidates)
    return gaps


def check_keepouts(block, macros, halo):
    rows = [box_microns(block, row.getBBox()) for row in block.getRows()]
    narrow = sorted({round(row[2] - row[0], 3) for row in rows if row[2] - row[0] < ROW_MIN_WIDTH_UM - 1e-6})
    report("keepout/row_width", not narrow, f"{len(rows)} row segments, narrowest {min(row[2] - row[0] for row in rows):.2f} um"
           if not narrow else f"row segments of {narrow[:5]} um, under {ROW_MIN_WIDTH_UM:g} um")
    for name, instance in sorted(macros.items()):
        box = box_microns(block, instance.getBBox())
        own_halo = instance.getHalo()
        if own_halo is not None:
            values = [microns(block, value) for value in (own_halo.xMin(), own_halo.yMin(), own_halo.xMax(), own_halo.yMax())]
            report(f"keepout/{name}/halo", all(HALO_RANGE_UM[0] <= value <= HALO_RANGE_UM[1] for value in values),
                   "halo " + " ".join(f"{value:g}" for value in values) + f" um (about {HALO_UM:g})")
        intruding = [row for row in rows if overlaps(row, grown(box, HALO_RANGE_UM[0]))]
        others = [box_microns(block, other.getBBox()) for other in macros.values() if other is not instance]
        gaps = open_sides(box, rows, others)
        wide = {side: gap for side, gap in gaps.items() if gap > halo + HALO_RANGE_UM[0]}
        detail = "gap to the rows " + ", ".join(f"{side} {gap:.2f}" for side, gap in sorted(gaps.items())) + " um" if gaps else "no row faces it"
        report(f"keepout/{name}/rows", not intruding and not wide,
               detail + (f"; {len(intruding)} rows inside {HALO_RANGE_UM[0]:g} um" if intruding else "")
               + (f"; wider than the {halo:g} um halo on the {', '.join(wide)}" if wide else ""))
    cells = [instance for instance in block.getInsts() if not is_macro(instance) and instance.isPlaced()]
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    on_rows = sum(instance.getLocation()[1] in row_origins for instance in cells)
    if not cells or on_rows < 0.99 * len(cells):
        skip("keepout/cells", f"{on_rows} of {len(cells)} placed cells stand on a row, so the placement is not legalized yet")
        return
    keepouts = [grown(box_microns(block, instance.getBBox()), HALO_RANGE_UM[0]) for instance in macros.values()]
    inside = [instance.getName() for instance in cells if any(overlaps(box_microns(block, instance.getBBox()), keepout) for keepout in keepouts)]
    report("keepout/cells", not inside, f"no placed cell within {HALO_RANGE_UM[0]:g} um of a macro" if not inside
           else f"{len(inside)} cells within {HALO_RANGE_UM[0]:g} um of a macro, such as {', '.join(inside[:3])}")


def check_pins(block, database):
    die = box_microns(block, block.getDieArea())
    top = layer_level(database, TOP_SIGNAL_LAYER)
    wrong, unplaced, unknown, high, count = [], [], [], [], 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        boxes = [box for bpin in bterm.getBPins() if bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for box in bpin.getBoxes()]
        if wanted is None:
            unknown.append(name)
            continue
        if not boxes:
            unplaced.append(name)
            continue
        count += 1
        box = box_microns(block, boxes[0])
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(distances, key=distances.get)
        if side != wanted:
            wrong.append(f"{name} {side}")
        if any(box.getTechLayer().getRoutingLevel() > top for box in boxes):
            high.append(name)
    report("pins/sides", not wrong and not unplaced and not unknown and count > 0,
           f"{count} signal pins on their edges (in_ west, out_ east, cfg_ clk_ rst_ north, scan_ south)" if not (wrong or unplaced or unknown)
           else "; ".join(part for part in (f"on the wrong edge: {', '.join(wrong[:6])}" if wrong else "",
                                            f"unplaced: {', '.join(unplaced[:6])} ({len(unplaced)})" if unplaced else "",
                                            f"no edge planned: {', '.join(unknown)}" if unknown else "") if part))
    report("pins/layers", not high, f"signal pins at or below {TOP_SIGNAL_LAYER}" if not high else f"above {TOP_SIGNAL_LAYER}: {', '.join(high[:6])}")


def check_supply(block, database):
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            report(f"supply/{name}", False, "no such net")
            continue
        layers = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        highest = max((layer_level(database, layer) for layer in layers), default=0)
        report(f"supply/{name}", set(SUPPLY_LAYERS) <= layers and highest == layer_level(database, SUPPLY_LAYERS[-1]) and pins == {SUPPLY_LAYERS[-1]},
               f"straps on {', '.join(sorted(layers, key=lambda layer: layer_level(database, layer))) or 'nothing'}, "
               f"pins on {', '.join(sorted(pins)) or 'nothing'} (mesh on {' and '.join(SUPPLY_LAYERS)}, pins on {SUPPLY_LAYERS[-1]})")
    level = block.getMaxRoutingLayer()
    if level > 0:
        report("routing/max_layer", level <= layer_level(database, TOP_SIGNAL_LAYER), f"database routing layers end at level {level}")


def is_flop(master):
    return re.match(r"(S?DF|DFF)", master.getName()) is not None


def is_scan_flop(master):
    return master.getName().startswith(("SDFH", "SDFL"))


def passes_through(master):
    """(input, output, inverts) for buffers, hold buffers and inverters."""
    name = master.getName()
    if re.match(r"(BUF|HB\d)", name):
        return "A", "Y", False
    if re.match(r"(CK)?INV", name):
        return "A", "Y", True
    return None


def forward(net, pin_name):
    """The ITerms of that pin name reached from a net through buffers and inverters, each with its inversion."""
    found, waiting, seen = [], [(net, False)], set()
    while waiting:
        net, inverted = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            master = iterm.getInst().getMaster()
            through = passes_through(master)
            if through and iterm.getMTerm().getName() == through[0]:
                waiting.append((iterm.getInst().findITerm(through[1]).getNet(), inverted != through[2]))
            elif iterm.getMTerm().getName() == pin_name:
                found.append((iterm, inverted))
    return found, seen


def tie_low_driven(instance):
    net = instance.findITerm("SE").getNet()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith("TIELO")


def check_scan(block, tied_low):
    flops = [instance for instance in block.getInsts() if is_flop(instance.getMaster())]
    plain = sorted({instance.getMaster().getName() for instance in flops if not is_scan_flop(instance.getMaster())})
    report("scan/flops", flops and not plain, f"{len(flops)} flops, all SDFH or SDFL" if not plain
           else f"{sum(not is_scan_flop(instance.getMaster()) for instance in flops)} of {len(flops)} flops are no scan flop ({', '.join(plain[:4])})")
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        report("scan/enable", False, "no scan_en port or net")
        return
    reached, _ = forward(port.getNet(), "SE")
    upright = {iterm.getInst().getName() for iterm, inverted in reached if not inverted}
    enables = [instance for instance in block.getInsts() if instance.findITerm("SE") is not None]
    tied = [instance for instance in enables if any(fnmatch.fnmatchcase(instance.getName(), pattern) for pattern in tied_low)]
    enables = [instance for instance in enables if instance not in tied]
    missing = [instance.getName() for instance in enables if instance.getName() not in upright]
    report("scan/enable", enables and not missing, f"scan_en reaches all {len(enables)} SE pins through buffers"
           if not missing else f"{len(missing)} of {len(enables)} SE pins are not driven by scan_en, such as {', '.join(missing[:3])}")
    if tied_low:
        loose = [instance.getName() for instance in tied if not tie_low_driven(instance)]
        report("scan/tied_low", tied and not loose, f"{len(tied)} SE pins of {', '.join(tied_low)} are tied low"
               if tied and not loose else f"{len(loose)} of {len(tied)} SE pins of {', '.join(tied_low)} are not tied low, such as {', '.join(loose[:3])}")
    check_chains(block, flops)


def clock_root(iterm):
    """The port that clocks a pin, traced back through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        instance = drivers[0].getInst()
        through = passes_through(instance.getMaster())
        source = instance.findITerm(through[0]) if through else instance.findITerm("CLK")
        if source is None:
            return None
        net = source.getNet()
    return None


def source_of(net):
    """The port name or the instance that drives a net, traced back through buffers and inverters."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        instance = drivers[0].getInst()
        through = passes_through(instance.getMaster())
        if not through:
            return instance
        net = instance.findITerm(through[0]).getNet()
    return None


def is_stitched(iterm):
    """Whether a scan input is driven by a port or by a cell other than a tie or its own flop."""
    source = source_of(iterm.getNet())
    if source is None or isinstance(source, str):
        return source is not None
    return source.getId() != iterm.getInst().getId() and not source.getMaster().getName().startswith("TIE")


def check_chains(block, flops):
    scan_flops = {instance.getName(): instance for instance in flops if is_scan_flop(instance.getMaster())}
    stitched = [name for name, instance in scan_flops.items() if is_stitched(instance.findITerm("SI"))]
    if not stitched:
        skip("scan/chains", "no SI pin is stitched yet")
        return
    on_chain, lengths, faults = {}, {}, []
    for chain in range(8):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        net, clocks, length = start.getNet(), set(), 0
        while True:
            sinks, seen = forward(net, "SI")
            sinks = [(iterm, inverted) for iterm, inverted in sinks if iterm.getInst().getName() in scan_flops]
            if any(end.getNet() is not None and end.getNet().getId() == number for number in seen):
                break
            if len(sinks) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops")
                break
            instance = sinks[0][0].getInst()
            if instance.getName() in on_chain:
                faults.append(f"{instance.getName()} is on chains {on_chain[instance.getName()]} and {chain}")
                break
            on_chain[instance.getName()] = chain
            clocks.add(clock_root(instance.findITerm("CLK")))
            length += 1
            net = instance.findITerm("QN").getNet()
        lengths[chain] = length
        if clocks != {CHAIN_CLOCKS[chain]}:
            faults.append(f"chain {chain} is clocked by {', '.join(sorted(map(str, clocks)))}, not {CHAIN_CLOCKS[chain]} alone")
    missed = len(scan_flops) - len(on_chain)
    if missed:
        faults.append(f"{missed} scan flops are on no chain")
    report("scan/chains", not faults, ", ".join(f"chain {chain} {length}" for chain, length in sorted(lengths.items())) + " flops"
           if not faults else "; ".join(faults[:4]))


def main():
    parser = argparse.ArgumentParser(description="Checks a floorplan and a placed database against the floorplan and scan targets.")
    parser.add_argument("--floorplan", help="database after the floorplan stage, for the utilization figure")
    parser.add_argument("--placed", help="placed database, for every other check")
    parser.add_argument("--settings", default="flow/papr/setup.tcl", help="flow settings (Tcl)")
    parser.add_argument("--tied-low", action="append", default=[], metavar="PATTERN",
                        help="instances whose SE pin must be tied low instead of reached by scan_en")
    arguments = parser.parse_args()
    primary = arguments.placed or arguments.floorplan
    if primary is None:
        parser.error("give --floorplan, --placed or both")
    for path in (arguments.floorplan, arguments.placed, arguments.settings):
        if path and not os.path.exists(path):
            sys.exit(f"FAIL read: {path} does not exist")

    print(f"Checking {primary} with {arguments.settings}", flush=True)
    database, block = read_block(primary)
    settings = read_settings(arguments.settings)
    targets = read_targets(settings, arguments.settings)
    halo = check_settings(settings, database, targets)
    if arguments.floorplan and arguments.floorplan != primary:
        _, floorplan = read_block(arguments.floorplan)
        check_utilization(floorplan, targets)
    else:
        check_utilization(block, targets)
    check_outline(block, targets, arguments.settings)
    macros = check_macros(block)
    check_keepouts(block, macros, halo)
    check_pins(block, database)
    check_supply(block, database)
    check_scan(block, arguments.tied_low)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} of the checks above", flush=True)
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED", flush=True)


main()
