#!/usr/bin/env python3
# ============================================================================
# def_diff.py : cells, nets and wires that a layout change touched
# ============================================================================
"""Compare two DEFs of one level: cells added, removed, resized or moved,
nets whose connections or wires differ, each changed net's wire length by
layer, and special wiring by layer. Exit 1 when a bound given is broken."""

import argparse
import collections
import re
import sys


def sections(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return units, found


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement[2:]


def components(body):
    cells = {}
    for statement in statements(body):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[0]] = (words[1], place.groups() if place else None)
    return cells


def nets(body):
    found = {}
    for statement in statements(body):
        name = statement.split()[0]
        head, _, routing = statement.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        found[name] = (pins, routing.strip(), "+ USE CLOCK" in statement)
    return found


def wire_length(routing, units):
    lengths = collections.Counter()
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment)
        previous = None
        for x, y in points:
            if previous is not None:
                px = previous[0] if x == "*" else x
                py = previous[1] if y == "*" else y
                x0, y0 = float(previous[0]), float(previous[1])
                lengths[layer] += (abs(float(px) - x0) + abs(float(py) - y0)) / units
                previous = (px, py)
            else:
                previous = (x, y)
        for via in re.findall(r"\)\s+(\w*V\w*)", segment):
            lengths["vias"] += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", help="file of the nets that the change may route, one a line")
    parser.add_argument("--max-rerouted", type=int)
    arguments = parser.parse_args()

    units, before = sections(arguments.before)
    _, after = sections(arguments.after)
    cells_before, cells_after = components(before["COMPONENTS"]), components(after["COMPONENTS"])
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = sorted(n for n in set(cells_before) & set(cells_after) if cells_before[n][0] != cells_after[n][0])
    moved = sorted(n for n in set(cells_before) & set(cells_after) if cells_before[n][1] != cells_after[n][1])

    nets_before, nets_after = nets(before["NETS"]), nets(after["NETS"])
    connected = sorted(n for n in nets_after if n not in nets_before or nets_before[n][0] != nets_after[n][0])
    rerouted = sorted(n for n in nets_after if n not in nets_before or nets_before[n][1] != nets_after[n][1])
    gone = sorted(set(nets_before) - set(nets_after))
    special = "equal" if before["SPECIALNETS"] == after["SPECIALNETS"] else "changed"
    pins = "equal" if before["PINS"] == after["PINS"] else "changed"

    print(f"def-diff: {len(cells_before)} cells before, {len(cells_after)} after")
    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names[:20]:
            print(f"  {label} {name}")
    print(f"nets with changed connections {len(connected)}, with changed wires {len(rerouted)}, gone {len(gone)}")
    clocks = [name for name in rerouted if nets_after[name][2]]
    print(f"special nets {special}, pins {pins}, clock nets rerouted {len(clocks)}"
          + (f" ({' '.join(clocks[:10])})" if clocks else ""))
    print(f"{'net':36s} {'pins':>5s} {'um':>8s}  layers")
    for name in rerouted:
        lengths = wire_length(nets_after[name][1], units)
        layers = " ".join(f"{layer} {length:.2f}" for layer, length in sorted(lengths.items()) if layer != "vias")
        total = sum(length for layer, length in lengths.items() if layer != "vias")
        note = "" if name in connected else "  (pins unchanged)"
        print(f"{name:36s} {len(nets_after[name][0]):5d} {total:8.2f}  {layers}{note}")

    # A metal-only change keeps every cell, the special wiring, the pins and
    # the clock nets as they are.
    status = 0
    for count, what in ((len(added) + len(removed) + len(resized) + len(moved), "cells changed"),
                        (len(clocks), "clock nets rerouted"), (special != "equal", "special nets changed"),
                        (pins != "equal", "pins changed")):
        if count:
            print(f"FAIL: {what}")
            status = 1
    if arguments.nets:
        allowed = {line.strip() for line in open(arguments.nets) if line.strip()}
        strays = [name for name in rerouted if name not in allowed]
        print(f"rerouted outside the change's nets: {len(strays)}" + (f" ({' '.join(strays[:10])})" if strays else ""))
    if arguments.max_rerouted is not None and len(rerouted) > arguments.max_rerouted:
        print(f"FAIL: {len(rerouted)} nets rerouted, above {arguments.max_rerouted}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
