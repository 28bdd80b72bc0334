#!/usr/bin/env python3
"""Count the markers of a KLayout report database; exit 1 on any marker."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"markers: cannot read {args.report}: {error}")
        return 1

    categories = root.findall("./categories/category")
    items = root.findall("./items/item")
    if root.tag != "report-database" or not categories:
        print(f"markers: {args.report} is not a report with rule categories")
        return 1

    counts = Counter(item.findtext("category", "").strip("'") for item in items)
    print(f"read {args.report}: {len(categories)} rule categories, {len(items)} markers")
    for category, count in sorted(counts.items()):
        print(f"  {category}: {count}")
    return 1 if items else 0


if __name__ == "__main__":
    sys.exit(main())
