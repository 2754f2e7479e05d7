#!/usr/bin/env python3
# ============================================================================
# view_compare.py : hold through the tile pins, by timing view against flat
# ============================================================================

"""Compares the worst hold slack through each tile pin as the top's sign-off
reads it, with the tiles as timing views, against flat timing of both levels,
from the tables that scripts/view_paths.tcl writes. A positive difference
(view less flat) means the view is optimistic. The pins are taken in four
classes by the far end of their worst flat path. Tile-to-band and
port-to-tile hold must not be optimistic: any positive difference there
fails."""

import argparse
import sys

CLASSES = ("tile to band", "band to tile", "tile to port", "port to tile")
JUDGED = ("tile to band", "port to tile")


def load(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            sys.exit(f"view_compare: unparsed line in {path}: {line.strip()}")
        pin, direction, slack, start, end = fields
        rows[pin] = (direction, float(slack), start, end)
    if not rows:
        sys.exit(f"view_compare: {path} holds no pin")
    return rows


def pin_class(direction, start, end):
    if direction == "output":
        return "tile to port" if "/" not in end else "tile to band"
    return "port to tile" if "/" not in start else "band to tile"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True, help="mode and corner")
    parser.add_argument("view")
    parser.add_argument("flat")
    args = parser.parse_args()
    view = load(args.view)
    flat = load(args.flat)
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))
        sys.exit(f"view_compare: the two runs time different pins, such as {missing[:3]}")
    by_class = {name: [] for name in CLASSES}
    for pin, (direction, slack, start, end) in flat.items():
        by_class[pin_class(direction, start, end)].append((view[pin][1] - slack, pin))
    failed = False
    for name in CLASSES:
        found = sorted(by_class[name])
        if not found:
            print(f"{args.label:10} {name:13} no pins")
            continue
        low, high = found[0][0], found[-1][0]
        verdict = ""
        if name in JUDGED:
            verdict = "FAIL" if high > 0.0 else "PASS"
            failed |= high > 0.0
        print(f"{args.label:10} {name:13} {len(found):5d} pins, view less flat {low:+6.1f} to {high:+6.1f} ps"
              f" (worst {found[-1][1]}) {verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
