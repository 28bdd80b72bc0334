#!/usr/bin/env python3
"""Compare the partition's hand-off files with the hashes of an earlier release.

Each line of the hash file names a hand-off file, its sha256 and what was
hashed: the whole file, or the file without the lines that start with a
given word, such as the date that an extraction writes into a SPEF header.
"""

import argparse
import hashlib
import os
import sys


def digest(path, skipped):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skipped and line.startswith(skipped.encode()):
                continue
            hasher.update(line)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hashes", required=True)
    parser.add_argument("--handoff", required=True)
    args = parser.parse_args()

    rows = []
    with open(args.hashes) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[2] not in ("whole",) and not fields[2].startswith("without "):
                print(f"partition: {args.hashes} line {number} is not 'name<TAB>sha256<TAB>whole|without WORD'")
                return 1
            rows.append(fields)
    if not rows:
        print(f"partition: no hashes in {args.hashes}")
        return 1

    failures = 0
    for name, wanted, scope in rows:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path):
            print(f"partition: {name} is not in the hand-off")
            failures += 1
            continue
        skipped = scope.removeprefix("without ") if scope != "whole" else ""
        if digest(path, skipped) != wanted:
            print(f"partition: {name} differs from the earlier release ({scope})")
            failures += 1
    if failures:
        print(f"partition: {failures} of {len(rows)} files differ")
        return 1
    whole = sum(1 for row in rows if row[2] == "whole")
    print(f"partition: {len(rows)} files equal the earlier release, {whole} of them byte for byte, "
          f"{len(rows) - whole} without their {', '.join(sorted({row[2][8:] for row in rows if row[2] != 'whole'}))} line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
