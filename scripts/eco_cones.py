#!/usr/bin/env python3
"""Fan-in cones of chosen registers in a synthesized netlist, as Tcl data.

The cone of a register is every combinational cell behind its D pin, up to
the outputs of registers, clock gates, macros and ports. The Tcl file lists
the cells with new names, the connection of each of their pins, and the
register pins that the cones end on and start from, for the layout's ECO
stage to build the same logic in a routed database.

For an ECO in metal alone the cones are also written as a plain module, with
a table of its ports, so that they can be synthesized again from the cell
types of the spare islands.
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
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin:
                    cell.setdefault("functions", {})[pin] = match.group(1)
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


def find_drivers(cells, instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        library_cell = cells.get(master)
        for pin, net in pins.items():
            direction = library_cell["pins"].get(pin) if library_cell else None
            if direction == "output":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


def trace_cones(cells, ports, instances, registers):
    """The cells of the cones, the nets that enter them, and the register pins that they feed."""
    drivers = find_drivers(cells, instances)

    def combinational(name):
        master = instances[name][0]
        return master in cells and not cells[master]["sequential"]

    cone = []
    leaves = {}
    roots = []
    for register in registers:
        if register not in instances:
            sys.exit(f"eco_cones: no register {register} in the netlist")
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
    cone.sort(key=lambda name: (len(name), name))
    return cone, leaves, roots


def verilog_expression(function, pins):
    """A Liberty function as a Verilog expression of the nets on the cell's pins."""
    def net_of(match):
        pin = match.group(0)
        if pin not in pins:
            sys.exit(f"eco_cones: function {function!r} names pin {pin}, which is not connected")
        return pins[pin]
    text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    if re.search(r"\w\s+\w", text) or "'" in text:
        sys.exit(f"eco_cones: cannot read the function {function!r}")
    return re.sub(r"\b[A-Za-z_]\w*\b", net_of, text)


def write_module(path, netlist, registers, cells, instances, cone, leaves, roots):
    """The cones as a module of assignments, and a table of its ports."""
    used = set()

    def identifier(prefix, net):
        base = prefix + re.sub(r"[^0-9A-Za-z]+", "_", net).strip("_")
        name = base
        count = 1
        while name in used:
            name = f"{base}_{count}"
            count += 1
        used.add(name)
        return name

    names = {}
    for net in sorted(leaves):
        names[net] = identifier("leaf_", net)
    root_ports = []
    for register, pin, net in roots:
        root_ports.append(identifier("root_", register))
    for name in cone:
        for net in instances[name][1].values():
            if net not in names:
                names[net] = identifier("n_", net)

    assignments = []
    for name in cone:
        master, pins = instances[name]
        library_cell = cells[master]
        nets = {pin: names[net] for pin, net in pins.items()}
        for pin, direction in sorted(library_cell["pins"].items()):
            if direction != "output" or pin not in pins:
                continue
            function = library_cell.get("functions", {}).get(pin)
            if function is None:
                sys.exit(f"eco_cones: {master} has no function on {pin}")
            assignments.append(f"  assign {nets[pin]} = {verilog_expression(function, nets)};  // {name} {master}")

    with open(path, "w") as out:
        out.write(f"// Generated by scripts/eco_cones.py from {netlist}: the fan-in cones of\n")
        for register in registers:
            out.write(f"// {register}\n")
        out.write("module eco_cone (\n")
        declarations = [f"  input  logic {names[net]}" for net in sorted(leaves)]
        declarations += [f"  output logic {port}" for port in root_ports]
        out.write(",\n".join(declarations) + "\n);\n\n")
        inner = sorted(set(names[net] for name in cone for net in instances[name][1].values())
                       - set(names[net] for net in leaves))
        for net in inner:
            out.write(f"  logic {net};\n")
        out.write("\n" + "\n".join(assignments) + "\n\n")
        for port, (register, pin, net) in zip(root_ports, roots):
            out.write(f"  assign {port} = {names[net]};\n")
        out.write("\nendmodule\n")

    table_path = re.sub(r"\.s?v$", "", path) + ".ports"
    with open(table_path, "w") as table:
        table.write(f"# Generated by scripts/eco_cones.py: ports of {path}\n")
        table.write("# port kind instance pin (kind port: the design's input port)\n")
        for net in sorted(leaves):
            kind, source, source_pin = leaves[net]
            table.write(f"{names[net]} {kind} {source} {source_pin or '-'}\n")
        for port, (register, pin, net) in zip(root_ports, roots):
            table.write(f"{port} root {register} {pin}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", action="append", required=True, help="instance name, without escape")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--verilog", help="also write the cones as a module, and its port table beside it (.ports)")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)
    cone, leaves, roots = trace_cones(cells, ports, instances, args.register)

    # New names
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
    if args.verilog:
        write_module(args.verilog, args.netlist, args.register, cells, instances, cone, leaves, roots)
    print(f"eco_cones: {len(cone)} cells, {len(new_net)} nets, {len(leaves)} nets from outside the cones")


if __name__ == "__main__":
    main()
