#!/usr/bin/env python3
"""Link the kit's cell and SRAM timing views into one folder for every stage."""

import argparse
import hashlib
import os
import re
import sys

# Corner name of the cells' views and of the SRAMs' views
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

REVISION = re.compile(r'^\s*revision\s*:\s*"\$Revision:\s*([^ $]+)\s*\$"\s*;', re.MULTILINE)


def revision_of(path):
    with open(path, errors="replace") as handle:
        head = handle.read(4000)
    found = REVISION.search(head)
    return found.group(1) if found else None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="revision that every cell view must carry")
    parser.add_argument("--cells", required=True, help="folder of the kit's standard-cell Liberty")
    parser.add_argument("--srams", required=True, help="folder of the kit's SRAM Liberty")
    parser.add_argument("--sram-names", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = []
    for cell_corner, sram_corner in CORNERS.values():
        sources.append((os.path.join(args.cells, f"sg13g2_stdcell_{cell_corner}.lib"), True))
        for name in args.sram_names:
            sources.append((os.path.join(args.srams, f"{name}_{sram_corner}.lib"), False))

    # Every view must exist, and every cell view must be of the revision asked
    faults = []
    for path, is_cell in sources:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif is_cell and revision_of(path) != args.revision:
            faults.append(f"{path} is revision {revision_of(path)}, not {args.revision}")
    if faults:
        for fault in faults:
            print(f"views: {fault}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    lines = [f"cell views revision {args.revision}"]
    for path, _ in sources:
        link = os.path.join(args.out, os.path.basename(path))
        target = os.path.abspath(path)
        if not (os.path.islink(link) and os.readlink(link) == target):
            if os.path.lexists(link):
                os.remove(link)
            os.symlink(target, link)
        lines.append(f"{sha256(path)}  {target}")

    # The list is rewritten only when a view's content changes, so stages that
    # go by its date are redone for new views and not for new links.
    listing = os.path.join(args.out, "views.txt")
    text = "\n".join(lines) + "\n"
    old = open(listing).read() if os.path.exists(listing) else None
    if old != text:
        with open(listing, "w") as handle:
            handle.write(text)
    print(f"views: {len(sources)} Liberty files of cell revision {args.revision} linked in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
