#!/usr/bin/env python3
"""Splice the wiring of an ECO's routed nets into its edited DEF.

The edited DEF holds the ECO's netlist and placement with every unchanged
net's wiring as it was. The routed DEF comes from the session that routed
the changed nets alone, and holds their wiring, the cells it added and the
vias it made. The result takes each changed net from the routed DEF and
everything else from the edited one. Against the start DEF, every net whose
wiring differs must be a changed net, a new net or a removed one.
"""

import argparse
import re
import sys


def read_def(path):
    """Header lines, and the sections in order as (name, opening line, entries, closing line)."""
    with open(path) as def_file:
        lines = def_file.read().split("\n")
    parts = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|REGIONS|GROUPS)\s+\d+\s*;", line)
        if not match:
            parts.append(("line", line))
            index += 1
            continue
        name = match.group(1)
        entries = []
        index += 1
        current = []
        while not lines[index].startswith(f"END {name}"):
            text = lines[index]
            if re.match(r"^\s*- ", text) and current:
                entries.append("\n".join(current))
                current = []
            current.append(text)
            index += 1
        if current:
            entries.append("\n".join(current))
        parts.append(("section", (name, entries)))
        index += 1
    return parts


def section(parts, name):
    for kind, value in parts:
        if kind == "section" and value[0] == name:
            return value[1]
    sys.exit(f"eco_splice: no {name} section")


def entry_name(entry):
    return entry.split()[1]


def by_name(entries):
    table = {}
    for entry in entries:
        table[entry_name(entry)] = entry
    return table


def connections(entry):
    """The net's name and pins, without its attributes and wiring."""
    head = entry.split(" + ")[0]
    return " ".join(head.split())


def write_def(parts, path):
    with open(path, "w") as out:
        for index, (kind, value) in enumerate(parts):
            if kind == "line":
                out.write(value)
                if index < len(parts) - 1:
                    out.write("\n")
                continue
            name, entries = value
            out.write(f"{name} {len(entries)} ;\n")
            for entry in entries:
                out.write(entry + "\n")
            out.write(f"END {name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the routed DEF that the ECO starts from")
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True, help="nets whose wiring differs from the start")
    args = parser.parse_args()

    with open(args.nets) as nets_file:
        changed = set(line.strip() for line in nets_file if line.strip())
    start = read_def(args.start)
    edited = read_def(args.edited)
    routed = read_def(args.routed)
    failures = []

    # Sections that routing must not change
    for name in ("NONDEFAULTRULES", "PINS", "SPECIALNETS"):
        if section(edited, name) != section(routed, name):
            failures.append(f"the routing session changed the {name} section")
    edited_vias = section(edited, "VIAS")
    routed_vias = section(routed, "VIAS")
    if routed_vias[:len(edited_vias)] != edited_vias:
        failures.append("the routing session changed a via of the edited DEF")

    # Nets
    edited_nets = by_name(section(edited, "NETS"))
    routed_nets = by_name(section(routed, "NETS"))
    if set(edited_nets) != set(routed_nets):
        failures.append("the routing session added or removed nets: "
                        + " ".join(sorted(set(edited_nets) ^ set(routed_nets))))
    missing = sorted(changed - set(edited_nets))
    if missing:
        failures.append("changed nets not in the edited DEF: " + " ".join(missing))
    spliced = []
    for entry in section(edited, "NETS"):
        name = entry_name(entry)
        if name in changed:
            spliced.append(routed_nets.get(name, entry))
            continue
        if name in routed_nets and connections(routed_nets[name]) != connections(entry):
            failures.append(f"held net {name} has other pins after routing")
        spliced.append(entry)

    # Cells that the routing session placed
    edited_cells = by_name(section(edited, "COMPONENTS"))
    routed_cells = section(routed, "COMPONENTS")
    for entry in routed_cells:
        name = entry_name(entry)
        if name in edited_cells and edited_cells[name] != entry:
            failures.append(f"cell {name} moved in the routing session")

    result = []
    for kind, value in edited:
        if kind == "section" and value[0] == "NETS":
            result.append((kind, ("NETS", spliced)))
        elif kind == "section" and value[0] == "COMPONENTS":
            result.append((kind, ("COMPONENTS", routed_cells)))
        elif kind == "section" and value[0] == "VIAS":
            result.append((kind, ("VIAS", routed_vias)))
        else:
            result.append((kind, value))

    # Against the start
    start_nets = by_name(section(start, "NETS"))
    result_nets = by_name(spliced)
    rerouted = sorted(name for name in result_nets if name in start_nets and result_nets[name] != start_nets[name])
    added = sorted(set(result_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(result_nets))
    moved = [name for name in rerouted if name not in changed]
    if moved:
        failures.append("nets whose wiring moved without being changed: " + " ".join(moved))
    start_clock_nets = {entry_name(entry) for entry in start_nets.values() if "+ USE CLOCK" in entry}
    clock_changed = sorted(start_clock_nets & (set(rerouted) | set(removed)))
    if clock_changed:
        failures.append("clock nets changed: " + " ".join(clock_changed))

    with open(args.report, "w") as report:
        report.write(f"# nets of the ECO against the start DEF {args.start}\n")
        report.write(f"rerouted {len(rerouted)}\nadded {len(added)}\nremoved {len(removed)}\n")
        report.write(f"held {len(result_nets) - len(rerouted) - len(added)}\n")
        report.write(f"moved_without_change {len(moved)}\nclock_nets_changed {len(clock_changed)}\n")
        for label, names in (("rerouted", rerouted), ("added", added), ("removed", removed)):
            for name in names:
                report.write(f"{label} {name}\n")

    if failures:
        for failure in failures:
            print(f"eco_splice: {failure}")
        sys.exit(1)
    write_def(result, args.output)
    print(f"eco_splice: {len(rerouted)} nets rerouted, {len(added)} added, {len(removed)} removed, "
          f"{len(result_nets) - len(rerouted) - len(added)} held as they were; clock nets unchanged")


if __name__ == "__main__":
    main()
