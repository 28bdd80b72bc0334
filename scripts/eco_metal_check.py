#!/usr/bin/env python3
"""Check that an ECO in metal alone left every cell as it was and kept its spares in reach.

Every cell of the start DEF, fill included, must be in the final DEF with the
same master, place, orientation and status, and no cell may be added. A spare
whose pins changed counts as taken: none of its inputs may stay on a tie-low
net, its output must have a load, and it must lie within the reach of every
register that it feeds, through other spares or directly.
"""

import argparse
import sys

import eco_cones
import eco_layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, Manhattan, from each register fed")
    parser.add_argument("--report", help="the spares taken, with their registers and distances")
    args = parser.parse_args()

    cells = eco_cones.read_liberty(args.liberty)
    sizes = eco_layout.read_lef_sizes(args.lef)
    start = eco_layout.Layout(args.start, sizes)
    final = eco_layout.Layout(args.final, sizes)
    failures = []

    # Cells
    added = sorted(set(final.cells) - set(start.cells))
    removed = sorted(set(start.cells) - set(final.cells))
    resized = []
    moved = []
    for name in sorted(set(start.cells) & set(final.cells)):
        before, after = start.cells[name], final.cells[name]
        if before["master"] != after["master"]:
            resized.append(name)
        if any(before[key] != after[key] for key in ("x", "y", "orient", "status")):
            moved.append(name)
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            shown = " ".join(names[:10]) + (" ..." if len(names) > 10 else "")
            failures.append(f"{len(names)} cells {label}: {shown}")

    # Spares taken
    def pins_of(layout, name):
        master = layout.cells[name]["master"]
        if master not in cells:
            sys.exit(f"eco_metal_check: {master} is not in the Liberty files")
        return {pin: layout.net_of.get((name, pin)) for pin in cells[master]["pins"]}

    def tie_low(layout, net):
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                continue
            master = layout.cells[inst]["master"]
            if cells.get(master, {}).get("functions", {}).get(pin) == "0":
                return True
        return False

    spares = [name for name, cell in final.cells.items()
              if name in start.cells and eco_layout.spare_island(name, cell["master"])]
    taken = sorted(name for name in spares if pins_of(start, name) != pins_of(final, name))
    taken_set = set(taken)
    rows = []
    for name in taken:
        master = final.cells[name]["master"]
        directions = cells[master]["pins"]
        pins = pins_of(final, name)
        for pin, net in sorted(pins.items()):
            if directions[pin] == "input" and (net is None or tie_low(final, net)):
                failures.append(f"{name}/{pin} is still tied or open")
        outputs = [net for pin, net in pins.items() if directions[pin] == "output"]
        if not any(net and len(final.nets[net]) > 1 for net in outputs):
            failures.append(f"{name} drives nothing")
            continue

        # Registers fed, through other spares taken
        registers = set()
        seen = set()
        queue = [net for net in outputs if net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in final.nets[net]:
                if inst == "PIN" or inst == name:
                    continue
                load_master = final.cells[inst]["master"]
                if cells.get(load_master, {}).get("pins", {}).get(pin) != "input":
                    continue
                if inst in taken_set:
                    queue.extend(value for key, value in pins_of(final, inst).items()
                                 if cells[load_master]["pins"][key] == "output" and value)
                elif cells.get(load_master, {}).get("sequential"):
                    registers.add(inst)
        if not registers:
            failures.append(f"{name} feeds no register")
        for register in sorted(registers):
            reach = eco_layout.distance(final.center(name), final.center(register))
            rows.append((name, master, register, reach))
            if reach > args.reach:
                failures.append(f"{name} lies {reach:.1f} um from {register}, over the reach of {args.reach:g} um")

    if args.report:
        with open(args.report, "w") as report:
            report.write("spare\tmaster\tregister\tdistance_um\n")
            for name, master, register, reach in rows:
                report.write(f"{name}\t{master}\t{register}\t{reach:.2f}\n")

    if failures:
        for failure in failures:
            print(f"eco_metal_check: {failure}")
        print(f"eco_metal_check: FAIL, {len(failures)} findings")
        sys.exit(1)
    farthest = max((row[3] for row in rows), default=0.0)
    print(f"eco_metal_check: {len(start.cells)} cells as at the start, fill included; "
          f"{len(taken)} spares taken, the farthest {farthest:.1f} um from its register (reach {args.reach:g} um)")


if __name__ == "__main__":
    main()
