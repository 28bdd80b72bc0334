#!/usr/bin/env python3
"""Pin map of a release: every pin shape of the hand-off abstracts and the hash of each pin-order file."""

import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff import read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder of the release")
    parser.add_argument("--release", required=True, help="release name for the header, such as '1.2 (commit 62fb37d)'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for level in ("lsm_bank", "lsm_top"):
        with open(os.path.join(args.handoff, f"{level}.pins"), "rb") as handle:
            rows.append(("file", f"{level}.pins", hashlib.sha256(handle.read()).hexdigest(), "", "", "", "", "", ""))
        macro = read_lef(os.path.join(args.handoff, f"{level}.lef"))
        for name, pin in sorted(macro["pins"].items()):
            for layer, x0, y0, x1, y1 in sorted(pin["shapes"]):
                rows.append(("pin", level, name, pin["direction"] or "", pin["use"], layer,
                             f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"))
    with open(args.out, "w") as handle:
        handle.write(f"# Pin map of release {args.release}, written by scripts/pin_map.py from its hand-off\n")
        handle.write("# kind\tlevel or file\tpin or sha256\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1\n")
        for row in rows:
            handle.write("\t".join(row).rstrip("\t") + "\n")
    print(f"pin map: {sum(row[0] == 'pin' for row in rows)} pin shapes and {sum(row[0] == 'file' for row in rows)} "
          f"pin-order files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
