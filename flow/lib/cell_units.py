# Cell units and kinds

import collections
import re

# Units by top-level instance name
UNITS = [
    ("register file", ("u_regfile",)),
    ("lane 0", ("u_lane0", "u_lane0_gate")),
    ("lane 1", ("u_lane1", "u_lane1_gate")),
    ("twiddle table", ("u_twiddle", "u_twiddle_gate")),
    ("clipper", ("u_clipper", "u_clipper_gate")),
    ("projector", ("u_projector", "u_projector_gate")),
    ("sequencer", ("u_sequencer",)),
    ("streams", ("u_in_stream", "u_out_stream")),
    ("configuration", ("u_cfg",)),
]
OTHER = "other"
UNIT_NAMES = [name for name, _ in UNITS] + [OTHER]
UNIT_OF_INSTANCE = {instance: name for name, instances in UNITS for instance in instances}
PORT_UNITS = [("in_", "streams"), ("out_", "streams"), ("cfg_", "configuration")]
SCAN_PORT = re.compile(r"scan_(en|in|out)\b")

# Kinds in table order
KINDS = ["logic", "clock gate", "clock tree", "scan", "hold", "repair", "port", "tap"]
APART = ["fill", "decap"]

# Names that the clock tree builder and the flow's clock script give their cells
CLOCK_NAMES = re.compile(r"(clkbuf|clkload|clkinv|delaybuf|sram_tap|sram_clock|branch_delay|clk_cfg_match"
                         r"|regfile_clock_root)")
HOLD_NAMES = re.compile(r"hold\d")
PORT_NAMES = re.compile(r"(input|output)\d+$")
REPAIR_NAMES = re.compile(r"(place|load_slew|wire|rebuffer|split|gate_sizer|clone|max_length|max_cap|fanout)\d")
BUFFER_MASTERS = re.compile(r"(BUF|INV|CKINV|HB)")

# Pins off the data path
CLOCK_PINS = {"CLK", "clk"}
TEST_PINS = {"SE", "SI"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class Cell:
    __slots__ = ("name", "master", "area", "box", "macro", "physical", "inputs", "clocks", "tests", "outputs")

    def __init__(self, name, master, area=0.0, box=None, macro=False, physical=""):
        self.name = name
        self.master = master
        self.area = area
        self.box = box
        self.macro = macro
        self.physical = physical
        self.inputs = []
        self.clocks = []
        self.tests = []
        self.outputs = []

    def connect(self, pin, net, output):
        if output:
            self.outputs.append(net)
        elif pin in CLOCK_PINS:
            self.clocks.append(net)
        elif pin in TEST_PINS:
            self.tests.append(net)
        else:
            self.inputs.append(net)


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.die = None

    def add(self, cell):
        self.cells[cell.name] = cell
        return cell


def top_instance(name):
    return name.split(".")[0]


def named_unit(name):
    """Unit from the top-level instance name, None for a cell outside the units' hierarchy."""
    if "." not in name:
        return None
    return UNIT_OF_INSTANCE.get(top_instance(name), OTHER)


def port_unit(port):
    for prefix, unit in PORT_UNITS:
        if port.startswith(prefix):
            return unit
    return None


def physical_kind(master, physical):
    if physical:
        return physical
    for prefix, kind in (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap")):
        if master.startswith(prefix):
            return kind
    return None


def logic_name(name):
    """Names that synthesis writes: numbered cells, hierarchical names and flop names."""
    return name.startswith("_") or "." in name or "$" in name


def nearest(anchors, start, step):
    """Label each cell with the majority unit of the anchors nearest to it along step."""
    labels = dict(anchors)
    frontier = dict(start)
    while frontier:
        for name, votes in frontier.items():
            labels[name] = max(sorted(votes), key=votes.get)
        reached = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in step(name):
                if other not in labels:
                    reached[other][labels[name]] += 1
        frontier = reached
    return labels


def classify(netlist):
    """Kind and unit of every cell, as {name: (kind, unit)}."""
    cells = netlist.cells
    drivers = {}
    sinks = collections.defaultdict(list)
    all_sinks = collections.defaultdict(list)
    for cell in cells.values():
        for net in cell.outputs:
            drivers[net] = cell.name
        for net in cell.inputs:
            sinks[net].append(cell.name)
        for net in cell.inputs + cell.clocks + cell.tests:
            all_sinks[net].append(cell.name)

    # Trace the clock network back from every clock pin
    clock_cells = set()
    pending = [net for cell in cells.values() for net in cell.clocks]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = cells[drivers[net]]
        if driver.master.startswith("ICG"):
            pending.extend(driver.clocks)
        elif BUFFER_MASTERS.match(driver.master):
            clock_cells.add(driver.name)
            pending.extend(driver.inputs)

    # Follow the scan enable tree and the scan port buffers
    scan_cells = set()
    pending = [net for net, (port, _) in netlist.ports.items() if SCAN_PORT.match(port)]
    scan_nets = set(pending)
    while pending:
        net = pending.pop()
        for name in all_sinks.get(net, []):
            cell = cells[name]
            if BUFFER_MASTERS.match(cell.master) and name not in scan_cells:
                scan_cells.add(name)
                pending.extend(cell.outputs)
    for net in scan_nets:
        if net in drivers and BUFFER_MASTERS.match(cells[drivers[net]].master):
            scan_cells.add(drivers[net])

    # Sort cells into kinds
    kinds = {}
    for name, cell in cells.items():
        if cell.macro:
            kind = "macro"
        elif physical_kind(cell.master, cell.physical):
            kind = physical_kind(cell.master, cell.physical)
        elif cell.master.startswith("ICG"):
            kind = "clock gate"
        elif CLOCK_NAMES.match(name) or name in clock_cells:
            kind = "clock tree"
        elif HOLD_NAMES.match(name):
            kind = "hold"
        elif name in scan_cells:
            kind = "scan"
        elif PORT_NAMES.match(name):
            kind = "port"
        elif REPAIR_NAMES.match(name):
            kind = "repair"
        elif logic_name(name):
            kind = "logic"
        else:
            kind = "unknown"
        kinds[name] = kind

    # Anchor the named cells and the stream and configuration ports
    # Synthesis flattens the block, so most logic cells carry only a number. Each takes the unit of
    # the nearest named register or port that it feeds. A cell that feeds none, such as a hold buffer
    # in front of an SRAM input or a scan input, takes the unit of the nearest one that feeds it.
    anchors = {}
    for name, cell in cells.items():
        unit = named_unit(name)
        if unit and kinds[name] in ("logic", "clock gate"):
            anchors[name] = unit
    traced = {name for name, kind in kinds.items() if kind in ("logic", "clock gate", "hold", "repair", "port")}
    downstream_start = collections.defaultdict(collections.Counter)
    upstream_start = collections.defaultdict(collections.Counter)
    for net, (port, direction) in netlist.ports.items():
        unit = port_unit(port)
        if unit is None:
            continue
        if direction == "output" and drivers.get(net) in traced and drivers[net] not in anchors:
            downstream_start[drivers[net]][unit] += 1
        if direction == "input":
            for name in sinks.get(net, []):
                if name in traced and name not in anchors:
                    upstream_start[name][unit] += 1

    def backward(name):
        return [drivers[net] for net in cells[name].inputs
                if net in drivers and drivers[net] in traced and drivers[net] not in anchors]

    def forward(name):
        return [other for net in cells[name].outputs for other in sinks.get(net, [])
                if other in traced and other not in anchors]

    for name, unit in anchors.items():
        for other in backward(name):
            downstream_start[other][unit] += 1
        for other in forward(name):
            upstream_start[other][unit] += 1
    downstream = nearest(anchors, downstream_start, backward)
    upstream = nearest(anchors, upstream_start, forward)

    # Give each cell its unit
    result = {}
    for name, kind in kinds.items():
        if name in traced:
            unit = downstream.get(name) or upstream.get(name) or OTHER
        else:
            unit = OTHER
        result[name] = (kind, unit)
    return result


def read_database(block):
    """Netlist of an OpenROAD block, with the placed box of every cell in microns."""
    netlist = Netlist()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    netlist.die = (die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale)
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None:
            netlist.ports[net.getName()] = (bterm.getName(), bterm.getIoType().lower())
    physical_types = {"CORE_WELLTAP": "tap", "ENDCAP": "tap", "CORE_SPACER": "fill"}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        cell = netlist.add(Cell(inst.getName(), master.getName(),
                                master.getWidth() * master.getHeight() / scale / scale,
                                (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale),
                                master.isBlock(), physical_types.get(master.getType(), "")))
        if cell.physical == "fill" and master.getName().startswith("DECAP"):
            cell.physical = "decap"
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            cell.connect(iterm.getMTerm().getName(), net.getName(), iterm.isOutputSignal())
    return netlist


def master_areas(database):
    scale = database.getChip().getBlock().getDbUnitsPerMicron()
    return {master.getName(): master.getWidth() * master.getHeight() / scale / scale
            for library in database.getLibs() for master in library.getMasters()}


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)")
VERILOG_PIN = re.compile(r"\.(\w+)\s*\((.*)\)\s*,?\s*$")


def nets_of(expression):
    nets = []
    for escaped, plain, constant in VERILOG_TOKEN.findall(expression):
        if escaped or plain:
            nets.append(escaped or re.sub(r"\s+", "", plain))
    return nets


def read_verilog(path, areas, macros):
    """Netlist of a flat gate-level Verilog module as Yosys writes it."""
    netlist = Netlist()
    cell = None
    header = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    for number, line in enumerate(open(path), 1):
        match = declaration.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                netlist.ports[name] = (name, direction)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (f"{name}[{bit}]", direction)
            continue
        if cell is None:
            match = header.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                master, name = match.groups()
                if master not in areas:
                    raise ValueError(f"{path}:{number}: master {master} is not in the database's libraries")
                cell = netlist.add(Cell(name.lstrip("\\"), master, areas[master], macro=master in macros))
            continue
        if line.strip() == ");":
            cell = None
            continue
        match = VERILOG_PIN.match(line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line in instance {cell.name}: {line.strip()}")
        pin, expression = match.groups()
        for net in nets_of(expression):
            cell.connect(pin, net, pin in OUTPUT_PINS)
    return netlist
