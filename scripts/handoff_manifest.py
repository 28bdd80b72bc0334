#!/usr/bin/env python3
"""Collect the hand-off views under their hand-off names and list them in a manifest."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys

MANIFEST = "manifest.tsv"
REPOSITORY = "repository"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    seconds = os.path.getmtime(path)
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def commit():
    """Short commit of the checkout, marked when tracked files differ from it, and those files."""
    head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError(f"no commit: {head.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    files = [line[3:] for line in changed if line.strip()]
    return head.stdout.strip() + ("+changes" if files else ""), files


def signoff_line(folder):
    """Verdict of a sign-off run, and how many of its recorded inputs differ now."""
    report_path = os.path.join(folder, "report.json")
    with open(report_path) as handle:
        report = json.load(handle)
    differing = [path for path, digest in report["inputs"].items()
                 if not os.path.exists(path) or sha256(path) != digest]
    inputs = (f"its {len(report['inputs'])} inputs as in this checkout" if not differing
              else f"{len(differing)} of its {len(report['inputs'])} inputs differ from this checkout "
                   f"({', '.join(differing[:3])})")
    return (f"sign-off {report['name']}: SIGNOFF {report['verdict']} (signoff {report['version']}), "
            f"run of {stamp(report_path)}, {inputs}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--signoff", nargs="+", default=[], help="sign-off runs that the views come from")
    parser.add_argument("--views", help="list of the cell and SRAM timing views that every run read")
    parser.add_argument("--release", required=True, help="release of the hand-off, such as 1.4")
    parser.add_argument("--logic-revision", required=True,
                        help="release that last changed the logic, which the REVISION register reads")
    parser.add_argument("--files", nargs="+", required=True,
                        help="triples: name in the hand-off, file in the build, and the log or script "
                             f"of the run that made it ('{REPOSITORY}' for a file of the checkout)")
    args = parser.parse_args()

    if len(args.files) % 3:
        print(f"handoff: --files takes triples, got {len(args.files)} words")
        return 1
    entries = [args.files[i:i + 3] for i in range(0, len(args.files), 3)]
    names = [name for name, _, _ in entries]
    if len(set(names)) != len(names):
        print("handoff: a name is given twice")
        return 1
    missing = [f"{source} (for {name})" for name, source, _ in entries if not os.path.isfile(source)]
    missing += [f"{run} (run of {name})" for name, _, run in entries
                if run != REPOSITORY and not os.path.isfile(run)]
    if missing:
        print("handoff: missing " + "; ".join(missing))
        return 1

    try:
        revision, changed_files = commit()
        major, minor = (int(part) for part in args.logic_revision.split("."))
        header = [f"release {args.release}, logic revision {args.logic_revision} "
                  f"(REVISION register at 0x18 reads 0x{(major << 8) | minor:08x})"]
        if changed_files:
            header.append("tracked files that differ from the commit: " + ", ".join(changed_files))
        header += [signoff_line(folder) for folder in args.signoff]
        if args.views:
            with open(args.views) as handle:
                lines = handle.read().splitlines()
            header.append(f"timing views read: {lines[0]}, "
                          + ", ".join(os.path.basename(line.split()[-1]) for line in lines[1:]))
    except (RuntimeError, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"handoff: {error}")
        return 1

    # A fresh folder, so that nothing of an earlier hand-off stays behind
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    rows = []
    for name, source, run in entries:
        target = os.path.join(args.out, name)
        shutil.copy2(source, target)
        rows.append([name, str(os.path.getsize(target)), sha256(target), revision, run, stamp(source)])

    with open(os.path.join(args.out, MANIFEST), "w") as handle:
        handle.write("# Celadonite-LSM hand-off, listed by scripts/handoff_manifest.py\n")
        handle.write(f"# commit {revision}\n")
        for line in header:
            handle.write(f"# {line}\n")
        handle.write("file\tbytes\tsha256\tcommit\trun\tmade\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    for line in header:
        print(line)
    print(f"handoff: {len(rows)} files and {MANIFEST} in {args.out}, commit {revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
