#!/usr/bin/env python3
"""Spare cells and nets of a routed layout for an ECO in metal alone, as Tcl data.

Each gate of the cones, as synthesized from the islands' cell types, takes the
nearest free spare of its type to the register that its cone feeds, within
the reach. A free spare has its output open and every input on a tie-low net.
Each input of a cone is taken from the copy of its net, behind the layout's
buffers and inverter pairs, that passes nearest to the spare that reads it. Tie cells of the
reference netlist whose loaded output moved to the other cell of a pair are
listed as moves of that net.
"""

import argparse
import re
import sys

import eco_cones
import eco_layout


def read_ports(path):
    leaves = {}
    roots = {}
    with open(path) as table:
        for line in table:
            if not line.strip() or line.startswith("#"):
                continue
            port, kind, instance, pin = line.split()
            if kind == "root":
                roots[port] = (instance, pin)
            elif kind in ("pin", "port"):
                leaves[port] = (kind, instance, pin)
            else:
                sys.exit(f"eco_spares: unknown kind {kind} in {path}")
    return leaves, roots


def buffer_copies(layout, cells, net):
    """The net and every net that carries its value through buffers and inverter pairs."""
    found = {net: True}
    queue = [net]
    while queue:
        current = queue.pop(0)
        for inst, pin in layout.nets.get(current, []):
            if inst == "PIN":
                continue
            master = layout.cells[inst]["master"]
            if re.fullmatch(r"sg13g2_buf_\d+", master):
                inverting = False
            elif re.fullmatch(r"sg13g2_inv_\d+", master):
                inverting = True
            else:
                continue
            if cells[master]["pins"].get(pin) != "input":
                continue
            driven = layout.net_of.get((inst, output_pin(cells, master)))
            if driven and driven not in found and driven not in layout.clock_nets:
                found[driven] = found[current] != inverting
                queue.append(driven)
    return [name for name, same in found.items() if same]


def net_distance(layout, net, place):
    return min(eco_layout.distance(layout.pin_place(inst, pin), place) for inst, pin in layout.nets[net])


def output_pin(cells, master):
    outputs = [pin for pin, direction in cells[master]["pins"].items() if direction == "output"]
    if len(outputs) != 1:
        sys.exit(f"eco_spares: {master} has {len(outputs)} outputs")
    return outputs[0]


def tie_value(cells, master):
    cell = cells.get(master)
    if not cell:
        return None
    for pin, function in cell.get("functions", {}).items():
        if cell["pins"].get(pin) == "output" and function in ("0", "1"):
            return function
    return None


def free_spares(layout, cells):
    """Free spare gates by master, and the islands' tie-low nets."""
    tie_nets = set()
    for name, cell in layout.cells.items():
        island = eco_layout.spare_island(name, cell["master"])
        if island and tie_value(cells, cell["master"]) == "0":
            net = layout.net_of.get((name, output_pin(cells, cell["master"])))
            if net:
                tie_nets.add(net)
    spares = {}
    for name, cell in layout.cells.items():
        master = cell["master"]
        island = eco_layout.spare_island(name, master)
        if not island or master not in cells or tie_value(cells, master) or cells[master]["sequential"]:
            continue
        pins = cells[master]["pins"]
        output_net = layout.net_of.get((name, output_pin(cells, master)))
        if output_net and len(layout.nets[output_net]) > 1:
            continue
        inputs = [layout.net_of.get((name, pin)) for pin, direction in pins.items() if direction == "input"]
        if all(net in tie_nets for net in inputs):
            spares.setdefault(master, []).append(name)
    return spares, tie_nets


def tie_moves(reference_path, layout, cells):
    """Tie cells of the reference whose loaded output moved to the other cell of their pair.

    Only tie cells that the layout holds under the same name and master are
    compared. Synthesis numbers the tie cells that it makes for constants of
    its own, and such a number can fall on a layout cell of another type.
    """
    ports, instances = eco_cones.read_netlist(reference_path)
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells.get(master, {}).get("pins", {}).get(pin) == "input":
                loads[net] = loads.get(net, 0) + 1
    changes = {}
    for name, (master, pins) in instances.items():
        if tie_value(cells, master) is None:
            continue
        if name not in layout.cells or layout.cells[name]["master"] != master:
            continue
        pin = output_pin(cells, master)
        net = pins.get(pin)
        wanted = bool(net) and (loads.get(net, 0) > 0 or net in ports)
        start_net = layout.net_of.get((name, pin))
        present = bool(start_net) and len(layout.nets[start_net]) > 1
        if wanted != present:
            changes[name] = (pin, wanted, start_net)
    moves = []
    takers = {name: value for name, value in changes.items() if value[1]}
    givers = {name: value for name, value in changes.items() if not value[1]}
    for taker, (taker_pin, _, _) in sorted(takers.items()):
        group = taker.rsplit(".", 1)[0]
        partners = [name for name in givers if name.rsplit(".", 1)[0] == group]
        if len(partners) != 1:
            sys.exit(f"eco_spares: tie cell {taker} must drive a net, and its pair has no cell that gives one up")
        giver = partners[0]
        giver_pin, _, net = givers.pop(giver)
        moves.append((giver, giver_pin, taker, taker_pin, net))
    if givers:
        sys.exit("eco_spares: tie cells lose their net with no other cell to take it: " + " ".join(sorted(givers)))
    return moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF that the ECO starts from")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cone", help="the cones as synthesized from the islands' cells")
    parser.add_argument("--ports", help="the port table of the cones' module")
    parser.add_argument("--reference", required=True, help="the resynthesized netlist, for the tie cells")
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, from the register fed")
    parser.add_argument("--prefix", required=True, help="prefix of new net names")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if bool(args.cone) != bool(args.ports):
        sys.exit("eco_spares: --cone and --ports go together")

    cells = eco_cones.read_liberty(args.liberty)
    layout = eco_layout.Layout(args.def_path, eco_layout.read_lef_sizes(args.lef))
    spares, tie_nets = free_spares(layout, cells)
    taken = []
    pins_out = []
    roots_out = []
    leaf_nets = {}
    failures = []

    if args.cone:
        leaves, roots = read_ports(args.ports)
        cone_ports, gates = eco_cones.read_netlist(args.cone)
        for port in cone_ports:
            if port not in leaves and port not in roots:
                sys.exit(f"eco_spares: port {port} of {args.cone} is not in {args.ports}")

        # Root of each gate: the register that its output reaches
        drivers = eco_cones.find_drivers(cells, gates)
        readers = {}
        for name, (master, pins) in gates.items():
            if master not in cells:
                sys.exit(f"eco_spares: {name} is a {master}, which the Liberty files lack")
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin) == "input":
                    readers.setdefault(net, []).append(name)
        depth = {}
        register_of = {}
        queue = []
        for port, (register, pin) in roots.items():
            if port not in drivers:
                sys.exit(f"eco_spares: no gate drives {port}")
            name = drivers[port][0]
            if name not in depth:
                depth[name] = 0
                register_of[name] = register
                queue.append(name)
        while queue:
            name = queue.pop(0)
            for pin, net in gates[name][1].items():
                if cells[gates[name][0]]["pins"].get(pin) == "input" and net in drivers:
                    source = drivers[net][0]
                    if source not in depth:
                        depth[source] = depth[name] + 1
                        register_of[source] = register_of[name]
                        queue.append(source)
        unused = sorted(set(gates) - set(depth))
        if unused:
            sys.exit("eco_spares: gates that reach no register: " + " ".join(unused))
        for register, pin in roots.values():
            if register not in layout.cells:
                sys.exit(f"eco_spares: register {register} is not in {args.def_path}")

        # Spares, nearest to the register first
        spare_of = {}
        for name in sorted(gates, key=lambda gate: (depth[gate], gate)):
            master = gates[name][0]
            register_place = layout.center(register_of[name])
            free = [spare for spare in spares.get(master, []) if spare not in spare_of.values()]
            if not free:
                failures.append(f"no free {master} left for {name}")
                continue
            best = min(free, key=lambda spare: (eco_layout.distance(layout.center(spare), register_place), spare))
            reach = eco_layout.distance(layout.center(best), register_place)
            if reach > args.reach:
                failures.append(f"no free {master} within {args.reach:g} um of {register_of[name]} for {name}, "
                                f"the nearest is {best} at {reach:.1f} um")
                continue
            spare_of[name] = best
            island = eco_layout.spare_island(best, master)
            taken.append((best, master, name, island, register_of[name], reach))
        if failures:
            for failure in failures:
                print(f"eco_spares: {failure}")
            sys.exit(1)

        # Nets
        new_nets = {}
        for port, (register, pin) in sorted(roots.items()):
            new_nets[port] = f"{args.prefix}net{len(new_nets)}"
            roots_out.append((register, pin, new_nets[port]))
        for name in sorted(gates, key=lambda gate: (depth[gate], gate)):
            for pin, net in gates[name][1].items():
                if net not in leaves and net not in new_nets:
                    new_nets[net] = f"{args.prefix}net{len(new_nets)}"
        for name in sorted(gates, key=lambda gate: (depth[gate], gate)):
            master, pins = gates[name]
            spare = spare_of[name]
            for pin in sorted(pins):
                net = pins[pin]
                if net in new_nets:
                    pins_out.append((spare, pin, new_nets[net]))
                    continue
                kind, source, source_pin = leaves[net]
                if kind == "port":
                    start = next((wire for wire, members in layout.nets.items() if ("PIN", source) in members), None)
                else:
                    start = layout.net_of.get((source, source_pin))
                if start is None:
                    sys.exit(f"eco_spares: {source} {source_pin} drives no net in {args.def_path}")
                copies = buffer_copies(layout, cells, start)
                place = layout.center(spare)
                chosen = min(copies, key=lambda copy: (net_distance(layout, copy, place), copy))
                leaf_nets.setdefault(net, []).append((spare, pin, chosen, net_distance(layout, chosen, place),
                                                      len(copies)))
                pins_out.append((spare, pin, chosen))

    moves = tie_moves(args.reference, layout, cells)

    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/eco_spares.py from {args.def_path}\n")
        if args.cone:
            out.write(f"# and {args.cone}\n")
        out.write("\n# spare master gate\nset eco_spares {\n")
        for spare, master, name, island, register, reach in taken:
            out.write(f"  {{{spare} {master} {name}}}\n")
        out.write("}\n\n# spare pin net\nset eco_pins {\n")
        for spare, pin, net in pins_out:
            out.write(f"  {{{spare} {pin} {eco_cones.tcl_word(net)}}}\n")
        out.write("}\n\n# register pin net\nset eco_roots {\n")
        for register, pin, net in roots_out:
            out.write(f"  {{{eco_cones.tcl_word(register)} {pin} {net}}}\n")
        out.write("}\n\n# tie cell pin, to tie cell pin\nset eco_ties {\n")
        for giver, giver_pin, taker, taker_pin, net in moves:
            out.write(f"  {{{eco_cones.tcl_word(giver)} {giver_pin} {eco_cones.tcl_word(taker)} {taker_pin}}}\n")
        out.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"# spares taken from {args.def_path}, within {args.reach:g} um of the register fed\n")
        report.write("spare\tmaster\tgate\tisland\tregister\tdistance_um\n")
        for spare, master, name, island, register, reach in taken:
            report.write(f"{spare}\t{master}\t{name}\t{island}\t{register}\t{reach:.2f}\n")
        report.write("\n# inputs: cone net, spare pin, net taken, its distance in um, copies of the same value\n")
        for net, uses in sorted(leaf_nets.items()):
            for spare, pin, chosen, near, copies in uses:
                report.write(f"{net}\t{spare}/{pin}\t{chosen}\t{near:.2f}\t{copies}\n")
        report.write("\n# tie moves: net, from, to\n")
        for giver, giver_pin, taker, taker_pin, net in moves:
            report.write(f"{net}\t{giver}/{giver_pin}\t{taker}/{taker_pin}\n")
    free_count = sum(len(names) for names in spares.values())
    print(f"eco_spares: {len(taken)} of {free_count} free spares taken, {len(leaf_nets)} inputs, "
          f"{len(moves)} tie moves, {len(tie_nets)} island tie nets")


if __name__ == "__main__":
    main()
