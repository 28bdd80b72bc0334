#!/usr/bin/env python3
"""Set a filled DEF's metal fill aside for an ECO, and put the kept layers back after it.

split writes the DEF without its FILLS section and the fill of the kept
layers on its own. Every layer of the FILLS must be named as kept or
dropped, so that fill of a layer that nobody expected is never lost quietly.
join adds the kept layers to the FILLS of a DEF that was filled again on the
other layers.
"""

import argparse
import re
import sys


def fills_section(text):
    """Start and end of the FILLS section (with the blank line after it) and its layer blocks."""
    match = re.search(r"^FILLS (\d+) ;\n(.*?)^END FILLS\n\n?", text, re.S | re.M)
    if not match:
        return None
    blocks = re.findall(r"^    - LAYER (\S+)\n(.*?^    ;\n)", match.group(2), re.S | re.M)
    layers = {}
    for name, body in blocks:
        if name in layers:
            raise ValueError(f"layer {name} twice in the FILLS")
        if not re.fullmatch(r"(      RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\n)*    ;\n", body):
            raise ValueError(f"FILLS of {name} holds more than rectangles")
        layers[name] = f"    - LAYER {name}\n{body}"
    if len(layers) != int(match.group(1)) or sum(map(len, layers.values())) != len(match.group(2)):
        raise ValueError("FILLS section not read whole")
    return match.start(), match.end(), layers


def rectangles(block):
    return block.count("RECT")


def split(args):
    text = open(args.def_file).read()
    section = fills_section(text)
    if section is None:
        print(f"eco_fill: {args.def_file} has no FILLS")
        return 1
    start, end, layers = section
    named = set(args.keep) | set(args.drop)
    unnamed = sorted(set(layers) - named)
    missing = sorted(set(args.keep) - set(layers))
    if unnamed or missing:
        print(f"eco_fill: layers neither kept nor dropped: {' '.join(unnamed) or 'none'}; "
              f"kept layers without fill: {' '.join(missing) or 'none'}")
        return 1

    with open(args.out, "w") as out:
        out.write(text[:start] + text[end:])
    with open(args.kept, "w") as out:
        out.write("".join(layers[name] for name in args.keep))
    for name in layers:
        verb = "kept" if name in args.keep else "dropped"
        print(f"eco_fill: {name:9s} {rectangles(layers[name]):7d} rectangles {verb}")
    return 0


def join(args):
    text = open(args.def_file).read()
    section = fills_section(text)
    if section is None:
        print(f"eco_fill: {args.def_file} has no FILLS")
        return 1
    start, end, layers = section
    kept = open(args.kept).read()
    kept_layers = fills_section(f"FILLS {kept.count('    - LAYER ')} ;\n{kept}END FILLS\n")[2]
    if not kept_layers:
        print(f"eco_fill: {args.kept} holds no fill")
        return 1
    both = sorted(set(layers) & set(kept_layers))
    if both:
        print(f"eco_fill: {args.def_file} has fill on the kept layers already: {' '.join(both)}")
        return 1

    layers.update(kept_layers)
    section_text = f"FILLS {len(layers)} ;\n" + "".join(layers.values()) + "END FILLS\n\n"
    with open(args.out, "w") as out:
        out.write(text[:start] + section_text + text[end:])
    for name, block in layers.items():
        source = "kept" if name in kept_layers else "made again"
        print(f"eco_fill: {name:9s} {rectangles(block):7d} rectangles {source}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    split_parser = commands.add_parser("split", help="the DEF without fill, and the kept layers' fill")
    split_parser.add_argument("--def", dest="def_file", required=True, help="the filled DEF")
    split_parser.add_argument("--keep", nargs="+", required=True)
    split_parser.add_argument("--drop", nargs="+", required=True)
    split_parser.add_argument("--out", required=True, help="the DEF without FILLS")
    split_parser.add_argument("--kept", required=True, help="the kept layers' FILLS entries")
    join_parser = commands.add_parser("join", help="the kept layers' fill added to a filled DEF")
    join_parser.add_argument("--def", dest="def_file", required=True)
    join_parser.add_argument("--kept", required=True)
    join_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return split(args) if args.command == "split" else join(args)
    except (OSError, ValueError) as error:
        print(f"eco_fill: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
