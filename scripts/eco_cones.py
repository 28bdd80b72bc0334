#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a synthesized netlist, as Tcl data.

The cone of a register is every combinational cell behind its D pin, up to
the outputs of registers, clock gates, macros and ports. The Tcl file lists
the cells with new names, the connection of each of their pins, and the
register pins that the cones end on and start from, for the layout's ECO
stage to build the same logic in a routed database.
"""

import argparse
import re
import sys


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and pin:
                    cell["pins"][pin] = match.group(1)
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"eco_cones: {path} has assign statements, which this reader does not follow")
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            pins[pin] = unescape(net.strip())
        instances[unescape(name)] = (master, pins)
    return ports, instances


def tcl_word(text):
    if re.fullmatch(r"[\w.:/-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        sys.exit(f"eco_cones: cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", action="append", required=True, help="instance name, without escape")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        library_cell = cells.get(master)
        for pin, net in pins.items():
            direction = library_cell["pins"].get(pin) if library_cell else None
            if direction == "output":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    def combinational(name):
        master = instances[name][0]
        return master in cells and not cells[master]["sequential"]

    # Cones, register by register
    cone = []
    leaves = {}
    roots = []
    for register in args.register:
        if register not in instances:
            sys.exit(f"eco_cones: no register {register} in {args.netlist}")
        master, pins = instances[register]
        if "D" not in pins:
            sys.exit(f"eco_cones: {register} ({master}) has no D pin")
        roots.append((register, "D", pins["D"]))
        stack = [pins["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in drivers:
                if ports.get(net) == "input":
                    leaves[net] = ("port", net, "")
                    continue
                sys.exit(f"eco_cones: net {net} in the cone of {register} has no driver")
            driver, pin = drivers[net]
            if not combinational(driver):
                leaves[net] = ("pin", driver, pin)
                continue
            if driver not in cone:
                cone.append(driver)
            driver_master, driver_pins = instances[driver]
            for input_pin, input_net in driver_pins.items():
                if cells[driver_master]["pins"].get(input_pin) == "input":
                    stack.append(input_net)

    # New names
    cone.sort(key=lambda name: (len(name), name))
    new_cell = {name: f"{args.prefix}cell{name.strip('_')}" for name in cone}
    new_net = {}
    for name in cone:
        for net in instances[name][1].values():
            if net not in leaves and net not in new_net:
                new_net[net] = f"{args.prefix}net{re.sub(r'[^0-9A-Za-z]+', '_', net).strip('_')}"

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.netlist}: the fan-in cones of\n")
        for register in args.register:
            out.write(f"# {register}\n")
        out.write(f"# {len(cone)} cells, {len(new_net)} nets, {len(leaves)} nets from outside the cones\n\n")
        out.write("set eco_cells {\n")
        for name in cone:
            out.write(f"  {{{new_cell[name]} {instances[name][0]} {tcl_word(name)}}}\n")
        out.write("}\n\n")
        out.write("# cell pin net, or cell pin {register pin} for a net from outside the cones\n")
        out.write("set eco_pins {\n")
        for name in cone:
            master, pins = instances[name]
            for pin in sorted(pins):
                net = pins[pin]
                if net in new_net:
                    target = new_net[net]
                else:
                    kind, source, source_pin = leaves[net]
                    target = "{" + f"{kind} {tcl_word(source)} {source_pin}".strip() + "}"
                out.write(f"  {{{new_cell[name]} {pin} {target}}}\n")
        out.write("}\n\n")
        out.write("# register pin net\n")
        out.write("set eco_roots {\n")
        for register, pin, net in roots:
            out.write(f"  {{{tcl_word(register)} {pin} {new_net[net]}}}\n")
        out.write("}\n\n")
        out.write("# cells that hold state\n")
        out.write("set sequential_masters {\n")
        for master in sorted(name for name, cell in cells.items() if cell["sequential"]):
            out.write(f"  {master}\n")
        out.write("}\n")
    print(f"eco_cones: {len(cone)} cells, {len(new_net)} nets, {len(leaves)} nets from outside the cones")


if __name__ == "__main__":
    main()
