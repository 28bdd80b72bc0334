"""Cells, nets and pins of a DEF, and cell sizes from LEF, for the ECO scripts."""

import re
import sys


def unescape(name):
    return name.replace("\\", "")


def def_sections(path):
    """Each section of interest as a list of entries, and the DEF's units per micron."""
    wanted = ("COMPONENTS", "PINS", "NETS")
    sections = {name: [] for name in wanted}
    units = None
    current = None
    entry = []
    try:
        def_file = open(path)
    except OSError as error:
        sys.exit(f"eco: cannot read {path}: {error.strerror}")
    with def_file:
        for line in def_file:
            if current is None:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^(\w+)\s+\d+\s*;", line)
                if match and match.group(1) in wanted:
                    current = match.group(1)
                continue
            if line.startswith(f"END {current}"):
                if entry:
                    sections[current].append(" ".join(entry))
                current = None
                entry = []
                continue
            if re.match(r"^\s*- ", line) and entry:
                sections[current].append(" ".join(entry))
                entry = []
            entry.append(line.strip())
    if units is None:
        sys.exit(f"eco: {path} has no UNITS line")
    for name in wanted:
        if not sections[name]:
            sys.exit(f"eco: {path} has no {name} section")
    return sections, units


class Layout:
    """Placement and connectivity of a DEF; positions in microns."""

    def __init__(self, path, sizes=None):
        self.path = path
        sections, self.units = def_sections(path)
        self.sizes = sizes or {}
        self.cells = {}
        for entry in sections["COMPONENTS"]:
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", entry)
            if not match:
                sys.exit(f"eco: cannot read the component {entry[:80]!r} in {path}")
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            else:
                status, x, y, orient = "UNPLACED", None, None, None
            self.cells[name] = {"master": master, "x": x, "y": y, "orient": orient, "status": status,
                                "text": " ".join(entry.split())}
        self.ports = {}
        for entry in sections["PINS"]:
            name = unescape(entry.split()[1])
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.ports[name] = (int(place.group(1)), int(place.group(2))) if place else None
        self.nets = {}
        self.net_of = {}
        self.clock_nets = set()
        for entry in sections["NETS"]:
            head = entry.split(" + ")[0]
            name = unescape(head.split()[1])
            pins = []
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                inst = unescape(inst)
                pins.append((inst, unescape(pin)))
                self.net_of[(inst, unescape(pin))] = name
            self.nets[name] = pins
            if "+ USE CLOCK" in entry:
                self.clock_nets.add(name)

    def center(self, name):
        """Center of a cell, or the place of a port given as ('PIN', name), in microns."""
        if isinstance(name, tuple):
            place = self.ports.get(name[1])
            if place is None:
                sys.exit(f"eco: port {name[1]} has no place in {self.path}")
            return place[0] / self.units, place[1] / self.units
        cell = self.cells[name]
        if cell["x"] is None:
            sys.exit(f"eco: {name} is not placed in {self.path}")
        width, height = self.sizes.get(cell["master"], (0.0, 0.0))
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return cell["x"] / self.units + width / 2, cell["y"] / self.units + height / 2

    def pin_place(self, inst, pin):
        if inst == "PIN":
            return self.center(("PIN", pin))
        return self.center(inst)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def spare_island(name, master):
    """The island of a spare cell named spare_<island>_<type> or spare_<island>_<type>_<k>, else None."""
    kind = master.removeprefix("sg13g2_")
    match = re.fullmatch(rf"spare_(.+)_{re.escape(kind)}(?:_\d+)?", name)
    return match.group(1) if match else None
