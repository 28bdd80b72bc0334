#!/usr/bin/env python3
"""Take output ports off one module of a structural netlist, keeping their nets as wires."""

import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        sys.exit(f"drop_ports: module {module} not found")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]

    header_end = body.index(";")
    header = body[:header_end]
    for port in ports:
        header, count = re.subn(r",\s*\\?" + re.escape(port) + r"\b(?![\[\w])", "", header)
        if not count:
            header, count = re.subn(r"\\?" + re.escape(port) + r"\b(?![\[\w])\s*,?", "", header, count=1)
        if not count:
            sys.exit(f"drop_ports: port {port} is not in the header of {module}")
    rest = body[header_end:]
    for port in ports:
        rest, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", rest, flags=re.M)
        if not count:
            sys.exit(f"drop_ports: no output declaration of {port} in {module}")
    return text[:start.start()] + header + rest + text[end:]


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py MODULE PORT.. < NETLIST > NETLIST")
    sys.stdout.write(drop_ports(sys.stdin.read(), sys.argv[1], sys.argv[2:]))
