#!/usr/bin/env python3
# ECO wiring splice

import argparse
import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"eco_hold_splice: FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def find_section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " ") and line.rstrip().endswith(";"):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    return start, end


def section_entries(lines, name):
    start, end = find_section(lines, name)
    entries = {}
    if start is None:
        return entries, start, end
    current = None
    for line in lines[start + 1:end]:
        if re.match(r"\s*- ", line):
            current = line.split()[1]
            if current in entries:
                fail(f"{name} entry {current} appears twice")
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
    return entries, start, end


def outside(lines, names):
    spans = [find_section(lines, name) for name in names]
    spans = [(start, end) for start, end in spans if start is not None]
    return [line for index, line in enumerate(lines)
            if not any(start <= index <= end for start, end in spans)]


def members(entry):
    return sorted(" ".join(entry).split()) if entry else None


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def routing_start(entry):
    text = "\n".join(entry)
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    return text, (match.start() if match else None)


# List the RECT patches of the regular nets
# A RECT is an offset box around the point before it. Only a RECT that follows a point on the
# statement's own layer, with no via between, is accepted, because odb writes no other form.
def patches(args):
    entries, start, _ = section_entries(read_lines(args.def_file), "NETS")
    if start is None:
        fail(f"{args.def_file} has no NETS section")
    count = 0
    with open(args.out, "w") as out:
        for name, entry in entries.items():
            text, offset = routing_start(entry)
            if offset is None or "RECT" not in text:
                continue
            tokens = text[offset:].replace("(", " ( ").replace(")", " ) ").split()
            layer = None
            point = None
            via_seen = False
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == ";":
                    break
                if token == "+":
                    if index + 1 < len(tokens) and tokens[index + 1] in ROUTING_KEYWORDS:
                        index += 1
                        token = "NEW"
                    else:
                        break
                if token == "NEW":
                    layer = tokens[index + 1]
                    point = None
                    via_seen = False
                    index += 2
                    continue
                if token == "TAPER":
                    index += 1
                    continue
                if token in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) >= 2:
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        point = (x, y)
                    index = close + 1
                    continue
                if token == "RECT":
                    if via_seen or point is None:
                        fail(f"net {name} has a RECT that does not follow a plain point")
                    offsets = [int(value) for value in tokens[index + 2:index + 6]]
                    out.write(f"{name} {layer} {point[0] + offsets[0]} {point[1] + offsets[1]} "
                              f"{point[0] + offsets[2]} {point[1] + offsets[3]}\n")
                    count += 1
                    index += 7
                    continue
                if token == "VIRTUAL":
                    fail(f"net {name} has a VIRTUAL wire")
                via_seen = True
                index += 1
    print(f"eco_hold_splice: {count} RECT patches in {len(entries)} nets")


# Splice the routed nets into the patched DEF
def splice(args):
    names = read_names(args.nets)
    patched = read_lines(args.def_file)
    routed = read_lines(args.routed)
    patched_nets, nets_start, nets_end = section_entries(patched, "NETS")
    routed_nets, _, _ = section_entries(routed, "NETS")

    for name in names:
        if name not in patched_nets:
            fail(f"net {name} is not in {args.def_file}")
        if name not in routed_nets:
            fail(f"net {name} is not among the regular nets of {args.routed}")
        before, before_offset = routing_start(patched_nets[name])
        after, after_offset = routing_start(routed_nets[name])
        if after_offset is None:
            fail(f"net {name} is left unrouted")
        header_before = before if before_offset is None else before[:before_offset]
        if header_before.rstrip(" ;\n") != after[:after_offset].rstrip(" \n"):
            fail(f"net {name} has other pins in the routed DEF")

    # Take the router's new vias
    patched_vias, vias_start, vias_end = section_entries(patched, "VIAS")
    routed_vias, _, _ = section_entries(routed, "VIAS")
    new_vias = []
    for name, entry in routed_vias.items():
        if name not in patched_vias:
            new_vias.append(entry)
        elif [line.strip() for line in patched_vias[name]] != [line.strip() for line in entry]:
            fail(f"via {name} differs between the patched and the routed DEF")
    added = len(new_vias)

    wanted = set(names)
    out = []
    index = 0
    while index < len(patched):
        line = patched[index]
        if index == vias_start and new_vias:
            out.append(f"VIAS {len(patched_vias) + len(new_vias)} ;")
            out.extend(patched[vias_start + 1:vias_end])
            for entry in new_vias:
                out.extend(entry)
            index = vias_end
            continue
        if vias_start is None and new_vias and re.match(r"(NONDEFAULTRULES|REGIONS|COMPONENTS) ", line):
            out.append(f"VIAS {len(new_vias)} ;")
            for entry in new_vias:
                out.extend(entry)
            out.append("END VIAS")
            new_vias = []
        if index == nets_start:
            out.append(line)
            for name, entry in patched_nets.items():
                out.extend(routed_nets[name] if name in wanted else entry)
            index = nets_end
            continue
        out.append(line)
        index += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"eco_hold_splice: {len(names)} nets and {added} new vias spliced into {args.out}")


# Compare the held nets and the other sections
def compare(args):
    names = set(read_names(args.nets))
    before = read_lines(args.before)
    after = read_lines(args.after)
    failed = False

    before_nets, _, _ = section_entries(before, "NETS")
    after_nets, _, _ = section_entries(after, "NETS")
    missing = [name for name in before_nets if name not in after_nets]
    added = [name for name in after_nets if name not in before_nets]
    changed = [name for name in before_nets
               if name not in names and name in after_nets and before_nets[name] != after_nets[name]]
    held = len(before_nets) - len(names)
    print(f"eco_hold_splice: held nets compared {held}, differing {len(changed)}, "
          f"missing {len(missing)}, added {len(added)}")
    for name in (changed + missing + added)[:10]:
        print(f"eco_hold_splice:   {name}")
    if changed or missing or added:
        failed = True

    # Compare the other sections
    # odb writes a group's members in another order than it read them, so groups compare as sets.
    # The router's new vias may extend the VIAS section.
    rest_before = outside(before, ("NETS", "VIAS", "GROUPS"))
    rest_after = outside(after, ("NETS", "VIAS", "GROUPS"))
    differing = sum(1 for first, second in zip(rest_before, rest_after) if first != second)
    differing += abs(len(rest_before) - len(rest_after))
    print(f"eco_hold_splice: other lines compared {len(rest_before)}, differing {differing}")
    vias_before, _, _ = section_entries(before, "VIAS")
    vias_after, _, _ = section_entries(after, "VIAS")
    lost = [name for name, entry in vias_before.items() if vias_after.get(name) != entry]
    groups_before, _, _ = section_entries(before, "GROUPS")
    groups_after, _, _ = section_entries(after, "GROUPS")
    regrouped = [name for name in set(groups_before) | set(groups_after)
                 if members(groups_before.get(name)) != members(groups_after.get(name))]
    print(f"eco_hold_splice: vias changed {len(lost)}, groups changed {len(regrouped)}")
    if differing or lost or regrouped:
        failed = True

    if failed:
        fail(f"{args.after} does not hold the wiring of {args.before}")
    print("eco_hold_splice: held wiring unchanged")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("patches")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--nets", required=True)
    args = parser.parse_args()
    {"patches": patches, "splice": splice, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
