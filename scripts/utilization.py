#!/usr/bin/env python3
# ============================================================================
# utilization.py : utilization by stage and routed cells by class
# ============================================================================

import argparse
import collections
import os
import re
import sys

STAGES = [("placed", "3_4_repaired"), ("routed", "6_final")]

# Names that the layout tool gives the cells it adds, by class
CLASSES = [
    ("spare cells",        r"spare_"),
    ("tie cells",          r"TIE"),
    ("hold buffers",       r"hold\d"),
    ("clock buffers",      r"(clkbuf|clkload|clk_|cts|clock_balance)"),
    ("port buffers",       r"(input|output)\d"),
    ("repair buffering",   r"(rebuffer|split|wire|buffer|max_|load_slew|repair|gpl)"),
    ("rebuilt logic",      r"(remap|clone|restruct)"),
]


def cell_sizes(platform):
    sizes = {}
    for flavour in ("R", "L", "SL"):
        macro = None
        path = f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*CLASS\s+(\S+)", line)
            if found and macro and found.group(1) != "CORE":
                sizes.pop(macro, None)
                macro = None
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in found.groups())
        rows.append((y, count * step / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(3))
        y = int(place.group(2)) if place else None
        cells[found.group(1).replace("\\", "")] = (found.group(2), y)
    return units, rows, cells


def cell_class(name, master):
    for label, pattern in CLASSES:
        subject = master if label == "tie cells" else name
        if re.match(pattern, subject):
            return label
    return "synthesized"


def region(units, rows, cells, level):
    """Rows of the region that the level's utilization counts, and its height limit."""
    row_height = 0.27
    if level == "dec_lane":
        return sum(width * row_height for _, width in rows), None
    tiles = [y for master, y in cells.values() if master == "dec_lane" and y is not None]
    if not tiles:
        sys.exit(f"utilization: no dec_lane instance placed in the {level} DEF")
    top = min(tiles)
    return sum(width * row_height for y, width in rows if y < top), top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    sizes = cell_sizes(arguments.platform)
    status = 0

    for level in arguments.levels:
        log = os.path.join(arguments.build, level, "check_floorplan.log")
        floorplan = None
        if os.path.exists(log):
            found = re.search(r"utilization ([\d.]+) %", open(log).read())
            floorplan = float(found.group(1)) if found else None
        if floorplan is None:
            print(f"FAIL {level}: no floorplan utilization in {log}")
            status = 1
        figures = [("floorplan", floorplan)]

        composition = None
        for label, stage in STAGES:
            path = os.path.join(arguments.build, level, stage + ".def")
            if not os.path.exists(path):
                print(f"FAIL {level}: {path} is missing")
                status = 1
                figures.append((label, None))
                continue
            units, rows, cells = read_def(path)
            area, limit = region(units, rows, cells, level)
            counted = {name: master for name, (master, y) in cells.items()
                       if master in sizes and not re.match(r"(TAPCELL|FILLER|DECAP)", master)
                       and (limit is None or (y is not None and y < limit))}
            figures.append((label, 100 * sum(sizes[master] for master in counted.values()) / area))
            composition = counted

        line = "  ".join(f"{label} {value:.1f} %" if value is not None else f"{label} --" for label, value in figures)
        name = level if level == "dec_lane" else f"{level} band"
        print(f"{name:13s} {line}")
        if composition:
            totals = collections.Counter()
            counts = collections.Counter()
            for name, master in composition.items():
                label = cell_class(name, master)
                totals[label] += sizes[master]
                counts[label] += 1
            for label in ["synthesized"] + [label for label, _ in CLASSES]:
                print(f"              routed {label:18s} {counts[label]:6d} cells {totals[label]:8.1f} um2")
    return status


if __name__ == "__main__":
    sys.exit(main())
