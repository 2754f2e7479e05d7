#!/usr/bin/env python3
# ============================================================================
# area_split.py : cell area tables of a level by unit and kind
# ============================================================================

import argparse
import collections
import re
import sys

from power_split import (BAND_UNITS, CLOCK, CLOCK_BUFFER, PORT_BUFFER, PORT_ONLY, PORTS, REPAIR,
                         REPAIR_BUFFER, SHARED, TILE_UNITS, Level, Unreadable, folded, heading,
                         leaf_name, pct, rst_table)

COLUMNS = ["instance", "master", "kind", "area_um2", "placed", "x_um", "y_um", "width_um", "height_um", "fanout"]
ROW_COLUMNS = ["record", "name", "x_um", "y_um", "width_um", "height_um"]
KINDS = {"register", "clock_gate", "cell", "macro", "physical"}
LOGIC = {"register", "clock_gate", "cell"}

HOLD = re.compile(r"hold\d+$")
TAP = re.compile(r"TAPCELL")
TIE = re.compile(r"TIE(HI|LO)")
BUFFER = re.compile(r"(BUF|INV|HB\d)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_TWIN = re.compile(r"^DFFHQN(x[123])_")

# Tolerances in um2. The table gives each area to 1e-6 um2, the synthesis
# results print three places and the layout report one.
SUM_TOLERANCE = 1e-3
RESULTS_TOLERANCE = 2e-3
REPORT_TOLERANCE = 0.06
GROUPS_LISTED = 30


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def optional_number(text, path, line, column):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: {column} is '{text}', not a number")


def read_records(path, columns):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Unreadable(f"{path}:1: the header is not that of scripts/area_split.tcl")
        for line, text in enumerate(stream, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Unreadable(f"{path}:{line}: {len(fields)} fields, not {len(columns)}")
            yield line, dict(zip(columns, fields))


def read_table(path):
    instances = {}
    for line, row in read_records(path, COLUMNS):
        if row["kind"] not in KINDS:
            raise Unreadable(f"{path}:{line}: unknown kind '{row['kind']}'")
        for column in ("area_um2", "x_um", "y_um", "width_um", "height_um"):
            row[column] = optional_number(row[column], path, line, column)
        if row["area_um2"] is None:
            raise Unreadable(f"{path}:{line}: no area for {row['instance']}")
        row["placed"] = row["placed"] == "yes"
        row["fanout"] = row["fanout"].split()
        if row["instance"] in instances:
            raise Unreadable(f"{path}:{line}: {row['instance']} appears twice")
        instances[row["instance"]] = row
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def read_rows(path):
    floor = {"rows": []}
    for line, row in read_records(path, ROW_COLUMNS):
        box = [optional_number(row[column], path, line, column) for column in ROW_COLUMNS[2:]]
        if None in box:
            raise Unreadable(f"{path}:{line}: {row['record']} {row['name']} has no box")
        if row["record"] == "row":
            floor["rows"].append(box)
        elif row["record"] in ("die", "core"):
            floor[row["record"]] = box
        else:
            raise Unreadable(f"{path}:{line}: unknown record '{row['record']}'")
    if "die" not in floor or not floor["rows"]:
        raise Unreadable(f"{path}: no die or no rows")
    return floor


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[macro] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise Unreadable(f"no macro sizes in {', '.join(paths)}")
    return sizes


def read_figures(path, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    figures = {}
    for key, value in re.findall(pattern, text, re.M):
        figures[key] = float(value)
    return figures


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def family(master):
    return VT_SUFFIX.sub("", master)


def cell_kind(name, row):
    """One kind for every instance. Names that the layout gives to the cells
    that it adds come before the master, so that a resized cell keeps the kind
    of its name."""
    leaf = leaf_name(name)
    if row["kind"] == "macro":
        return "tiles"
    if row["kind"] == "physical":
        return "taps" if TAP.match(row["master"]) else "fill and decap"
    if name.startswith("spare_"):
        return "spares"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if CLOCK_BUFFER.match(leaf):
        return "clock buffers"
    if HOLD.match(leaf):
        return "hold cells"
    if REPAIR_BUFFER.match(leaf):
        return "repair cells"
    if row["kind"] == "register":
        return "register " + family(row["master"])
    if row["kind"] == "clock_gate":
        return "clock gates"
    if TIE.match(row["master"]):
        return "tie cells"
    if BUFFER.match(row["master"]):
        return "buffers and inverters"
    return "combinational logic"


KIND_ORDER = ["combinational logic", "buffers and inverters", "clock gates", "tie cells", "repair cells",
              "hold cells", "clock buffers", "port buffers", "spares", "taps", "fill and decap"]


def unit_level(instances, is_top):
    logic = {name: dict(row, internal_w=0.0, switching_w=0.0)
             for name, row in instances.items() if row["kind"] != "physical"}
    return Level(logic, BAND_UNITS if is_top else TILE_UNITS, band=is_top)


def standard_area(instances):
    return sum(row["area_um2"] for row in instances.values() if row["kind"] in LOGIC)


# ----------------------------------------------------------------------------
# Formatting
# ----------------------------------------------------------------------------

def um2(value):
    return f"{value:,.1f}"


def um2_or_dash(value):
    return um2(value) if value else "-"


def count(value):
    return f"{value:,}" if value else "-"


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def unit_section(label, synth, routed, is_top):
    out = [heading("By unit")]
    out.append(f"The {label}'s cell area by unit is given in the following table, in um2, for the "
               "synthesized netlist and the routed database. Registers belong to the unit that their name "
               "gives. Every other cell takes the unit of the registers or clock gate enables that its "
               "fan-out reaches first, where a clock pin counts for the clock network, and a cell whose "
               "first registers lie in more than one unit is shared. Clock buffers and gates, port buffers"
               + (", repair buffers, clamps and spares" if is_top else " and spares")
               + " go by name. The share is that of the routed standard cells without taps and fill.\n")
    order = [unit for unit, _ in (BAND_UNITS if is_top else TILE_UNITS)] + [CLOCK, PORTS] \
        + ([REPAIR] if is_top else []) + [SHARED, PORT_ONLY]
    sums = {}
    for stage, instances in (("synth", synth), ("routed", routed)):
        level = unit_level(instances, is_top)
        table = collections.defaultdict(lambda: [0, 0, 0.0])
        for name, row in instances.items():
            if row["kind"] not in LOGIC:
                continue
            entry = table[level.unit[name]]
            entry[0 if row["kind"] == "register" else 1] += 1
            entry[2] += row["area_um2"]
        unknown = set(table) - set(order)
        if unknown:
            raise Unreadable(f"units without a row: {', '.join(sorted(unknown))}")
        sums[stage] = table
    whole = standard_area(routed)
    rows = []
    totals = [0, 0, 0.0, 0, 0, 0.0]
    for unit in order:
        before = sums["synth"].get(unit, [0, 0, 0.0])
        after = sums["routed"].get(unit, [0, 0, 0.0])
        totals = [total + value for total, value in zip(totals, before + after)]
        rows.append([unit, count(before[0]), count(before[1]), um2_or_dash(before[2]),
                     count(after[0]), count(after[1]), um2_or_dash(after[2]),
                     f"{after[2] - before[2]:+,.1f}", pct(after[2], whole)])
    rows.append(["total", count(totals[0]), count(totals[1]), um2(totals[2]), count(totals[3]), count(totals[4]),
                 um2(totals[5]), f"{totals[5] - totals[2]:+,.1f}", "100.0"])
    physical = [row for row in routed.values() if row["kind"] == "physical"]
    rows.append(["taps and fill", "-", "-", "-", "-", count(len(physical)),
                 um2(sum(row["area_um2"] for row in physical)), "", ""])
    out.append(rst_table(["Unit", "Synth regs", "Synth cells", "Synth um2", "Routed regs", "Routed cells",
                          "Routed um2", "Growth um2", "Share %"], rows))
    return out


def kind_section(label, synth, routed):
    out = [heading("By kind")]
    out.append(f"The {label}'s cell area by kind of cell is given in the following table, in um2. Cells "
               "that the layout adds are known by their names (rebuffer, load_slew and remap for repair, "
               "hold, clkbuf and clock_balance for the clock tree, input and output for port buffers), "
               "resized cells count as their final master, and registers are given by master with the "
               "threshold voltage flavours together, the spares' flip-flops among the spares.\n")
    sums = {}
    widths = {}
    for stage, instances in (("synth", synth), ("routed", routed)):
        table = collections.defaultdict(lambda: [0, 0.0])
        for name, row in instances.items():
            kind = cell_kind(name, row)
            table[kind][0] += 1
            table[kind][1] += row["area_um2"]
            if kind.startswith("register "):
                widths[kind] = row["width_um"]
        sums[stage] = table
    registers = sorted(kind for kind in set(sums["synth"]) | set(sums["routed"]) if kind.startswith("register "))
    whole = standard_area(routed) + sum(row["area_um2"] for row in routed.values() if row["kind"] == "physical")
    rows = []
    for kind in registers + KIND_ORDER:
        before = sums["synth"].get(kind, [0, 0.0])
        after = sums["routed"].get(kind, [0, 0.0])
        width = f"{widths[kind]:.3f}" if kind in widths else ""
        rows.append([kind, width, count(before[0]), um2_or_dash(before[1]), count(after[0]), um2_or_dash(after[1]),
                     pct(after[1], whole) if after[0] else "-"])
    missing = set(sums["synth"]) | set(sums["routed"])
    missing -= set(registers) | set(KIND_ORDER) | {"tiles"}
    if missing:
        raise Unreadable(f"kinds without a row: {', '.join(sorted(missing))}")
    rows.append(["total", "", count(sum(value[0] for kind, value in sums["synth"].items() if kind != "tiles")),
                 um2(sum(value[1] for kind, value in sums["synth"].items() if kind != "tiles")),
                 count(sum(value[0] for kind, value in sums["routed"].items() if kind != "tiles")),
                 um2(whole), "100.0"])
    out.append(rst_table(["Kind", "Width um", "Synth cells", "Synth um2", "Routed cells", "Routed um2", "Share %"],
                         rows))
    return out


def register_section(label, synth, routed):
    out = [heading("Register groups")]
    groups = collections.defaultdict(lambda: {"synth": 0.0, "routed": 0.0, "bits": 0, "masters": set()})
    for stage, instances in (("synth", synth), ("routed", routed)):
        for name, row in instances.items():
            if row["kind"] != "register" or name.startswith("spare_"):
                continue
            group = groups[folded(name)]
            group[stage] += row["area_um2"]
            if stage == "routed":
                group["bits"] += 1
                group["masters"].add(family(row["master"]))
    total = sum(group["routed"] for group in groups.values())
    listed = sorted(groups.items(), key=lambda item: (-item[1]["routed"], item[0]))[:GROUPS_LISTED]
    shown = sum(group["routed"] for _, group in listed)
    out.append(f"The {label}'s register groups with the most routed area are given in the following table "
               f"({len(listed)} of {len(groups)} groups, with bit, lane and slot indices folded, spares left "
               f"out). They hold {um2(shown)} of the {um2(total)} um2 of registers.\n")
    rows = [[name, group["bits"], um2(group["synth"]), um2(group["routed"]), pct(group["routed"], total),
             "/".join(sorted(group["masters"]))] for name, group in listed]
    out.append(rst_table(["Register group", "Bits", "Synth um2", "Routed um2", "Share %", "Masters"], rows))
    return out


def added_section(label, synth, routed, sizes):
    """Each routed cell against the synthesized netlist, by name."""
    out = [heading("Added after synthesis")]
    changes = collections.OrderedDict((key, [0, 0.0]) for key in [
        "scan swap", "repair: resized", "repair: added", "repair: removed", "hold cells", "clock tree",
        "port buffers", "spares", "tie cells", "taps", "fill and decap", "other added"])
    for name, row in routed.items():
        if row["kind"] == "macro":
            continue
        before = synth.get(name)
        if before is not None:
            if before["master"] == row["master"]:
                continue
            twin = SCAN_TWIN.sub(r"SDFH\1_", before["master"])
            if before["kind"] == "register" and twin != before["master"] and row["master"].startswith("SDFH"):
                if twin not in sizes:
                    raise Unreadable(f"{name}: the scan twin {twin} of {before['master']} is in no LEF")
                changes["scan swap"][0] += 1
                changes["scan swap"][1] += sizes[twin] - before["area_um2"]
                resize = row["area_um2"] - sizes[twin]
            else:
                resize = row["area_um2"] - before["area_um2"]
            if row["master"] != twin:
                changes["repair: resized"][0] += 1
                changes["repair: resized"][1] += resize
            continue
        kind = cell_kind(name, row)
        key = {"repair cells": "repair: added", "clock buffers": "clock tree", "clock gates": "clock tree"}.get(kind, kind)
        if key not in changes:
            key = "other added"
        changes[key][0] += 1
        changes[key][1] += row["area_um2"]
    for name, row in synth.items():
        if name not in routed:
            changes["repair: removed"][0] += 1
            changes["repair: removed"][1] -= row["area_um2"]

    start = standard_area(synth)
    end = standard_area(routed) + sum(row["area_um2"] for row in routed.values() if row["kind"] == "physical")
    out.append(f"What the layout added to the {label}'s synthesized netlist is given in the following table, "
               "cell by cell and by name. The scan swap is each flip-flop's change to its scan twin of the same "
               "drive, and resizing is every other change of master (of drive, flavour or both), counted in "
               "cells and in the area that it adds. Removed cells are those of the netlist that the database "
               "no longer holds.\n")
    rows = [["synthesized netlist", count(sum(1 for row in synth.values() if row["kind"] != "macro")), um2(start), ""]]
    for key, (cells, area) in changes.items():
        rows.append([key, count(cells), f"{area:+,.1f}" if cells else "-", pct(area, start) if cells else "-"])
    rows.append(["routed database", count(sum(1 for row in routed.values() if row["kind"] != "macro")), um2(end),
                 "+" + pct(end - start, start)])
    out.append(rst_table(["Change", "Cells", "um2", "% of synth"], rows))
    balance = start + sum(area for _, area in changes.values()) - end
    if abs(balance) > SUM_TOLERANCE:
        raise Unreadable(f"the changes of the {label} leave {balance:.4f} um2 unexplained")
    return out


def utilization_rows(instances, regions):
    rows = []
    counted = set()
    for name, (y_low, y_high, region) in regions.items():
        area = sum(row[2] * row[3] for row in region)
        cells = [item for item in instances.items() if item[1]["kind"] in LOGIC | {"physical"} and item[1]["placed"]
                 and y_low - 1e-6 <= item[1]["y_um"] < y_high - 1e-6]
        counted.update(instance for instance, _ in cells)
        logic = sum(row["area_um2"] for _, row in cells if row["kind"] in LOGIC)
        taps = sum(row["area_um2"] for _, row in cells if row["kind"] == "physical" and TAP.match(row["master"]))
        fill = sum(row["area_um2"] for _, row in cells if row["kind"] == "physical") - taps
        empty = area - logic - taps - fill
        rows.append([name, len(region), um2(area), count(sum(1 for _, row in cells if row["kind"] in LOGIC)),
                     um2(logic), pct(logic, area), um2(taps), um2(fill), um2(0.0 if abs(empty) < 0.05 else empty)])
    stray = [name for name, row in instances.items()
             if row["kind"] != "macro" and row["placed"] and name not in counted]
    return rows, stray


def floor_section(label, routed, floor):
    out = []
    die_x, die_y, die_width, die_height = floor["die"]
    die = die_width * die_height
    tiles = sorted((row["x_um"], row["y_um"], row["width_um"], row["height_um"])
                   for row in routed.values() if row["kind"] == "macro")
    if tiles and not all(row["placed"] for row in routed.values() if row["kind"] == "macro"):
        raise Unreadable(f"a tile of the {label} is not placed")
    row_low = min(row[1] for row in floor["rows"])
    row_high = max(row[1] + row[3] for row in floor["rows"])
    row_west = min(row[0] for row in floor["rows"])
    row_east = max(row[0] + row[2] for row in floor["rows"])

    if not tiles:
        rows, stray = utilization_rows(routed, {"core rows": (row_low, row_high, floor["rows"])})
        out.append(heading("Rows"))
        out.append(f"The core of {label} is {row_east - row_west:.3f} x {row_high - row_low:.3f} um in a die of "
                   f"{die_width:.3f} x {die_height:.3f} um. The utilization of its rows by the cells that stand "
                   "in them (fill, decap and taps apart) is given in the following table, in um2.\n")
        out.append(rst_table(["Rows", "Count", "Row um2", "Cells", "Cell um2", "Utilization %", "Taps um2",
                              "Fill um2", "Empty um2"], rows))
        if stray:
            raise Unreadable(f"{len(stray)} cells of the {label} stand in no row, first {stray[0]}")
        return out

    # Tile row
    tile_low = min(tile[1] for tile in tiles)
    tile_high = max(tile[1] + tile[3] for tile in tiles)
    if any(abs(tile[1] - tile_low) > 1e-6 or abs(tile[1] + tile[3] - tile_high) > 1e-6 for tile in tiles):
        raise Unreadable(f"the tiles of the {label} do not stand in one row")
    band = [row for row in floor["rows"] if row[1] + row[3] <= tile_low + 1e-6]
    strip = [row for row in floor["rows"] if row[1] >= tile_high - 1e-6]
    beside = len(floor["rows"]) - len(band) - len(strip)
    band_top = max(row[1] + row[3] for row in band)
    strip_bottom = min(row[1] for row in strip)
    west = min(row_west, tiles[0][0])
    east = max(row_east, tiles[-1][0] + tiles[-1][2])
    tile_area = sum(tile[2] * tile[3] for tile in tiles)
    channels = sum((following[0] - (tile[0] + tile[2])) * (tile_high - tile_low)
                   for tile, following in zip(tiles, tiles[1:]))
    row_ends = ((tiles[0][0] - west) + (east - tiles[-1][0] - tiles[-1][2])) * (tile_high - tile_low)
    parts = [
        ("tiles", len(tiles), tile_area),
        ("channels between tiles", len(tiles) - 1, channels),
        ("tile row ends", 2, row_ends),
        ("halo below the tiles", 1, (tile_low - band_top) * (east - west)),
        ("halo above the tiles", 1, (strip_bottom - tile_high) * (east - west)),
        ("band rows", len(band), sum(row[2] * row[3] for row in band)),
        ("north strip rows", len(strip), sum(row[2] * row[3] for row in strip)),
        ("edge margins", 4, die - (east - west) * (row_high - row_low)),
    ]
    if beside:
        raise Unreadable(f"{beside} rows of the {label} stand beside the tiles, which the split does not place")
    balance = die - sum(area for _, _, area in parts)
    if abs(balance) > SUM_TOLERANCE:
        raise Unreadable(f"the die split of the {label} leaves {balance:.4f} um2 unexplained")

    out.append(heading("Die split"))
    channel_width = (channels / (len(tiles) - 1) / (tile_high - tile_low)) if len(tiles) > 1 else 0.0
    out.append(f"The die of {label} is {die_width:.3f} x {die_height:.3f} um ({um2(die)} um2). Its {len(tiles)} tiles "
               f"of {tiles[0][2]:.3f} x {tiles[0][3]:.3f} um stand in one row from y = {tile_low:.3f} um, with "
               f"channels of {channel_width:.3f} um, over {len(band)} band rows and under {len(strip)} strip rows, "
               f"with halos of {tile_low - band_top:.3f} and {strip_bottom - tile_high:.3f} um. The split of the "
               "die is given in the following table. The halos and row ends span the core's width, and the "
               "margins are the die outside the core.\n")
    out.append(rst_table(["Part", "Count", "um2", "Share %"],
                         [[name, number, um2(area), pct(area, die)] for name, number, area in parts]
                         + [["die", "", um2(die), "100.0"]]))

    rows, stray = utilization_rows(routed, {"band": (row_low, band_top, band),
                                            "north strip": (strip_bottom, row_high, strip)})
    out.append(heading("Row utilization"))
    out.append(f"The utilization of the band and strip rows of {label} by the standard cells that stand in them "
               "(fill, decap and taps apart, spares counted) is given in the following table, in um2.\n")
    out.append(rst_table(["Rows", "Count", "Row um2", "Cells", "Cell um2", "Utilization %", "Taps um2",
                          "Fill um2", "Empty um2"], rows))
    if stray:
        raise Unreadable(f"{len(stray)} cells of the {label} stand in no band or strip row, first {stray[0]}")
    return out


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def verdict(checks, label, ours, theirs, tolerance, unit="um2"):
    passed = abs(ours - theirs) <= tolerance
    checks.append(passed)
    if unit != "um2":
        return f"{'PASS' if passed else 'FAIL'} {label}: {ours:,.0f} {unit} here against {theirs:,.0f}"
    return (f"{'PASS' if passed else 'FAIL'} {label}: {ours:,.3f} um2 here against {theirs:,.3f} um2 "
            f"(within {tolerance:g} um2 required)")


def check_section(name, synth, routed, sizes, arguments):
    checks = []
    lines = []
    for stage, instances in (("synthesized", synth), ("routed", routed)):
        missing = sorted({row["master"] for row in instances.values() if row["master"] not in sizes})
        if missing:
            raise Unreadable(f"the {stage} {name} uses masters that no LEF given holds: {', '.join(missing[:5])}")
        table = sum(row["area_um2"] for row in instances.values() if row["kind"] != "macro")
        lef = sum(sizes[row["master"]] for row in instances.values() if row["kind"] != "macro")
        lines.append(verdict(checks, f"{stage} {name} cell area against the LEF sizes", table, lef, SUM_TOLERANCE))
    if arguments.synth_results:
        figures = read_figures(arguments.synth_results, r"^(cells|registers|area)\s+([\d.]+)\s*$")
        if set(figures) != {"cells", "registers", "area"}:
            raise Unreadable(f"{arguments.synth_results}: no cells, registers or area figure")
        lines.append(verdict(checks, f"synthesized {name} cell area against the synthesis results",
                             standard_area(synth), figures["area"], RESULTS_TOLERANCE))
        lines.append(verdict(checks, f"synthesized {name} instances against the synthesis results",
                             len(synth), figures["cells"], 0, "cells"))
        lines.append(verdict(checks, f"synthesized {name} registers against the synthesis results",
                             sum(1 for row in synth.values() if row["kind"] == "register"), figures["registers"],
                             0, "registers"))
    if arguments.layout_report:
        figures = read_figures(arguments.layout_report, r"^(cells|cell_area_um2)\s+([\d.]+)\s*$")
        if set(figures) != {"cells", "cell_area_um2"}:
            raise Unreadable(f"{arguments.layout_report}: no cells or cell_area_um2 figure")
        # The layout report counts the cells of class CORE alone, so tie
        # cells are left out with taps and fill.
        counted = [row for row in routed.values() if row["kind"] in LOGIC and not TIE.match(row["master"])]
        lines.append(verdict(checks, f"routed {name} cell area against the layout report",
                             sum(row["area_um2"] for row in counted), figures["cell_area_um2"], REPORT_TOLERANCE))
        lines.append(verdict(checks, f"routed {name} cells against the layout report",
                             len(counted), figures["cells"], 0, "cells"))
    out = [heading("Checks"), "The totals are checked as follows.\n", "\n".join(f"| {line}" for line in lines) + "\n"]
    return out, all(checks)


def main():
    parser = argparse.ArgumentParser(description="Area tables of one level from scripts/area_split.tcl.")
    parser.add_argument("--name", required=True, help="level name, for the title")
    parser.add_argument("--synth", required=True, help="the synthesized netlist's TSV")
    parser.add_argument("--routed", required=True, help="the routed database's TSV")
    parser.add_argument("--rows", required=True, help="the routed database's die and rows")
    parser.add_argument("--lef", action="append", required=True, help="a LEF whose sizes the totals are checked on")
    parser.add_argument("--synth-results", help="the synthesis results, for the netlist's totals")
    parser.add_argument("--layout-report", help="the routed stage's report, for its cell area")
    arguments = parser.parse_args()

    synth = read_table(arguments.synth)
    routed = read_table(arguments.routed)
    floor = read_rows(arguments.rows)
    sizes = read_lef_sizes(arguments.lef)
    is_top = any(row["kind"] == "macro" for row in routed.values())
    label = "band" if is_top else "tile"

    out = [heading(f"Cell area of {arguments.name}", "="),
           f"Areas are the masters' LEF sizes in um2, from the synthesized netlist and the routed database."
           + (" The band stands for every cell of the top outside the tiles, the north strip's included." if is_top
              else "") + "\n"]
    out += unit_section(label, synth, routed, is_top)
    out += kind_section(label, synth, routed)
    out += register_section(label, synth, routed)
    out += added_section(label, synth, routed, sizes)
    out += floor_section(arguments.name, routed, floor)
    checks, passed = check_section(arguments.name, synth, routed, sizes, arguments)
    out += checks
    print("\n".join(out))
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL area-split: {error}", file=sys.stderr)
        sys.exit(1)
