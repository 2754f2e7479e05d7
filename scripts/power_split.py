#!/usr/bin/env python3
# ============================================================================
# power_split.py : power tables of a level by unit and group
# ============================================================================

import argparse
import collections
import json
import re
import sys

COLUMNS = ["instance", "master", "kind", "internal_w", "switching_w", "leakage_w",
           "clock_pin_internal_w", "clock_rate", "output_rate", "output_high",
           "enable_duty", "fanout"]
KINDS = {"register", "clock_gate", "cell", "macro"}
TOLERANCE_PCT = 0.5

# Units by the register's name. Logic takes the unit of the registers that
# its fan-out reaches first.
TILE_UNITS = [
    ("input register", r"(input_|g_input_pair\[)"),
    ("decode A", r"(a_|g_window_pair\[)"),
    ("decode B", r"b_"),
    ("output buffer", r"u_outbuf\."),
    ("busy flag", r"busy\$"),
    ("spares", r"spare_"),
]
BAND_UNITS = [
    ("stack engine", r"u_stack_engine\."),
    ("idiom unit", r"u_idiom_unit\."),
    ("compaction crossbar", r"u_compact_xbar\."),
    ("micro-op queue", r"u_uop_queue\."),
    ("micro-op delay", r"u_uop_delay\."),
    ("register port", r"(u_reg_port|u_port_reset|u_port_core_reset)\."),
    ("lane and flow control", r"(u_lane_ctrl|u_flow_ctrl|u_core_reset)\."),
    ("clamps", r"u_iso_lane\d+/"),
    ("spares", r"spare_"),
]
CLOCK = "clock network"
PORTS = "port buffers"
REPAIR = "repair buffers"
SHARED = "logic shared by units"
PORT_ONLY = "logic to ports only"

PORT_BUFFER = re.compile(r"(input|output)\d+$")
REPAIR_BUFFER = re.compile(r"(rebuffer|load_slew|remap)\d+$")
CLOCK_BUFFER = re.compile(r"(clkbuf_|clock_balance)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def number(text, path, line, column):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line}: {column} is '{text}', not a number")


def read_table(path):
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    instances = {}
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Unreadable(f"{path}:1: the header is not that of scripts/power_split.tcl")
        for line, text in enumerate(stream, start=2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{path}:{line}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["kind"] not in KINDS:
                raise Unreadable(f"{path}:{line}: unknown kind '{row['kind']}'")
            for column in COLUMNS[3:11]:
                row[column] = number(row[column], path, line, column)
            if None in (row["internal_w"], row["switching_w"], row["leakage_w"]):
                raise Unreadable(f"{path}:{line}: no power for {row['instance']}")
            if row["kind"] == "register" and None in (row["clock_pin_internal_w"], row["clock_rate"], row["output_rate"]):
                raise Unreadable(f"{path}:{line}: register {row['instance']} lacks its clock pin figures")
            if row["kind"] == "clock_gate" and None in (row["enable_duty"], row["output_rate"]):
                raise Unreadable(f"{path}:{line}: clock gate {row['instance']} lacks its enable duty")
            row["fanout"] = row["fanout"].split()
            if row["instance"] in instances:
                raise Unreadable(f"{path}:{line}: {row['instance']} appears twice")
            instances[row["instance"]] = row
    if not instances:
        raise Unreadable(f"{path}: no instances")
    return instances


def signoff_power(path):
    try:
        figures = json.load(open(path))["figures"]
        return float(figures["power_mw"]), float(figures.get("macro_power_mw", 0.0))
    except (OSError, ValueError, KeyError) as error:
        raise Unreadable(f"{path}: no power_mw ({error})")


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------

def leaf_name(name):
    return name.rsplit("/", 1)[-1]


def named_unit(name, units):
    for unit, pattern in units:
        if re.match(pattern, name):
            return unit
    return None


class Level:
    def __init__(self, instances, units, band):
        self.instances = instances
        self.units = units
        self.band = band
        self.unit = {name: self.fixed_unit(name, row) for name, row in instances.items()}
        self.gate_of = self.gated_registers()
        self.gate_unit = self.gate_units()
        for name in instances:
            if self.unit[name] is None:
                self.unit[name] = self.first_registers(name)

    def fixed_unit(self, name, row):
        leaf = leaf_name(name)
        if row["kind"] == "macro":
            return "tiles"
        if row["kind"] == "clock_gate" or CLOCK_BUFFER.match(leaf):
            return CLOCK
        if PORT_BUFFER.match(name):
            return PORTS
        if self.band and REPAIR_BUFFER.match(leaf):
            return REPAIR
        if row["kind"] == "register" or name.startswith(("spare_", "u_iso_lane")):
            unit = named_unit(name, self.units)
            if unit is None:
                raise Unreadable(f"{name} belongs to no unit")
            return unit
        return None

    def pins(self, name):
        for entry in self.instances[name]["fanout"]:
            if "/" in entry:
                instance, pin = entry.rsplit("/", 1)
                if instance not in self.instances:
                    raise Unreadable(f"{instance}, in the fan-out of {name}, is not in the table")
                yield instance, pin

    def gated_registers(self):
        """Each register's clock gate, through the tree's buffers, and the
        power of the tree below each gate."""
        gate_of = {}
        self.tree_mw = collections.Counter()
        for name, row in self.instances.items():
            if row["kind"] != "clock_gate":
                continue
            queue = [name]
            while queue:
                for instance, pin in self.pins(queue.pop()):
                    target = self.instances[instance]
                    if target["kind"] == "register" and pin == "CLK":
                        gate_of[instance] = name
                    elif target["kind"] == "cell":
                        self.tree_mw[name] += 1e3 * (target["internal_w"] + target["switching_w"])
                        queue.append(instance)
        return gate_of

    def gate_units(self):
        """A gate's enable belongs to the unit of most of its registers."""
        counts = collections.defaultdict(collections.Counter)
        for register, gate in self.gate_of.items():
            counts[gate][self.unit[register]] += 1
        return {gate: count.most_common(1)[0][0] for gate, count in counts.items()}

    def endpoint_unit(self, instance, pin):
        """The unit that an input pin stands for, or None to go on through it."""
        row = self.instances[instance]
        if row["kind"] == "register":
            return CLOCK if pin == "CLK" else self.unit[instance]
        if row["kind"] == "clock_gate":
            return CLOCK if pin == "CLK" else self.gate_unit.get(instance, SHARED)
        return None

    def first_registers(self, start):
        """Breadth first through logic to the first level that holds a
        register or gate input. Tile pins and output ports end a path."""
        seen = {start}
        frontier = [start]
        while frontier:
            found = set()
            following = []
            for name in frontier:
                for instance, pin in self.pins(name):
                    if self.instances[instance]["kind"] == "macro":
                        continue
                    unit = self.endpoint_unit(instance, pin)
                    if unit is not None:
                        found.add(unit)
                    elif instance not in seen:
                        seen.add(instance)
                        following.append(instance)
            if found:
                return found.pop() if len(found) == 1 else SHARED
            frontier = following
        return PORT_ONLY

    # Sums ------------------------------------------------------------------

    def total(self):
        sums = [0.0, 0.0, 0.0]
        for row in self.instances.values():
            sums[0] += row["internal_w"]
            sums[1] += row["switching_w"]
            sums[2] += row["leakage_w"]
        return [1e3 * value for value in sums]

    def by_unit(self):
        rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
        for name, row in self.instances.items():
            if row["kind"] == "macro":
                continue
            sums = rows[self.unit[name]]
            sums[0 if row["kind"] == "register" else 1] += 1
            sums[2] += 1e3 * row["internal_w"]
            sums[3] += 1e3 * row["switching_w"]
            sums[4] += 1e3 * row["leakage_w"]
        return rows

    def by_group(self):
        groups = collections.OrderedDict((key, 0.0) for key in [
            "clock network", "register clock pins", "register data", "combinational",
            "leakage RVT", "leakage LVT", "leakage SLVT"])
        for name, row in self.instances.items():
            if row["kind"] == "macro":
                continue
            dynamic = row["internal_w"] + row["switching_w"]
            if row["kind"] == "register":
                groups["register clock pins"] += row["clock_pin_internal_w"]
                groups["register data"] += dynamic - row["clock_pin_internal_w"]
            elif self.unit[name] == CLOCK:
                groups["clock network"] += dynamic
            else:
                groups["combinational"] += dynamic
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", row["master"])
            if flavour is None:
                raise Unreadable(f"{name}: master {row['master']} has no threshold voltage suffix")
            groups["leakage " + FLAVOURS[flavour.group(1)]] += row["leakage_w"]
        return collections.OrderedDict((key, 1e3 * value) for key, value in groups.items())

    def clock_total(self):
        return sum(1e3 * (row["internal_w"] + row["switching_w"])
                   for name, row in self.instances.items() if self.unit[name] == CLOCK)

    def clocked(self):
        """Every register but the spares, whose clock is tied."""
        return [name for name, row in self.instances.items()
                if row["kind"] == "register" and self.unit[name] != "spares"]


# ----------------------------------------------------------------------------
# Folding of copies
# ----------------------------------------------------------------------------

def folded(name):
    name = name.split("$", 1)[0]
    name = re.sub(r"_col\d+$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def gate_table(level):
    ungated = "(no gate)"
    groups = collections.OrderedDict()
    for name in sorted(level.instances):
        row = level.instances[name]
        if row["kind"] != "clock_gate":
            continue
        group = groups.setdefault(folded(name), {"copies": 0, "duties": [], "registers": 0,
                                                 "gate_mw": 0.0, "tree_mw": 0.0, "pins_mw": 0.0})
        group["copies"] += 1
        group["duties"].append(row["enable_duty"])
        group["gate_mw"] += 1e3 * (row["internal_w"] + row["switching_w"])
        group["tree_mw"] += level.tree_mw[name]
    groups[ungated] = {"copies": 0, "duties": [], "registers": 0, "gate_mw": 0.0, "pins_mw": 0.0,
                       "tree_mw": level.clock_total() - sum(group["gate_mw"] + group["tree_mw"]
                                                            for group in groups.values())}
    for register in level.clocked():
        group = groups[folded(level.gate_of[register])] if register in level.gate_of else groups[ungated]
        group["registers"] += 1
        group["pins_mw"] += 1e3 * level.instances[register]["clock_pin_internal_w"]
    return groups


def register_groups(level):
    groups = collections.defaultdict(lambda: {"count": 0, "edges": 0.0, "changes": 0.0, "high": 0.0,
                                              "pins_mw": 0.0, "register_mw": 0.0, "gates": set()})
    for name in level.clocked():
        row = level.instances[name]
        group = groups[folded(name)]
        group["count"] += 1
        group["edges"] += row["clock_rate"] / 2
        group["changes"] += row["output_rate"]
        group["high"] += row["output_high"]
        group["pins_mw"] += 1e3 * row["clock_pin_internal_w"]
        group["register_mw"] += 1e3 * (row["internal_w"] + row["switching_w"])
        group["gates"].add(folded(level.gate_of[name]) if name in level.gate_of else "none")
    for group in groups.values():
        group["idle"] = 1 - group["changes"] / group["edges"] if group["edges"] else None
        group["idle_mw"] = group["pins_mw"] * group["idle"] if group["edges"] else 0.0
    return groups


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        text = []
        for index, value in enumerate(values):
            text.append(value.ljust(widths[index]) if index == 0 else value.rjust(widths[index]))
        return "  ".join(text).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule, ""])


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def mw(value):
    return f"{value:.3f}"


def pct(value, whole):
    return f"{100 * value / whole:.1f}" if whole else "-"


def unit_rows(level, order, scale_total):
    rows = []
    sums = level.by_unit()
    names = [unit for unit, _ in order] + [CLOCK, PORTS] + ([REPAIR] if level.band else []) + [SHARED, PORT_ONLY]
    unknown = set(sums) - set(names)
    if unknown:
        raise Unreadable(f"units without a row: {', '.join(sorted(unknown))}")
    for unit in names:
        registers, cells, internal, switching, leakage = sums.get(unit, [0, 0, 0.0, 0.0, 0.0])
        total = internal + switching + leakage
        rows.append([unit, registers, cells, mw(internal), mw(switching), f"{1e3 * leakage:.2f}",
                     mw(total), pct(total, scale_total)])
    return rows


def gating_section(label, level, limit):
    out = []
    gates = gate_table(level)
    out.append(f"The clock gates of the {label}, with their copies folded, are given in the following table. "
               "Gate power is that of the gates with their own output nets, tree power that of the clock "
               "buffers below them with their nets, and pin power that of the clock pins of the registers "
               "behind them. The last row holds the tree above the gates and the registers behind no gate.\n")
    rows = []
    for name, group in gates.items():
        duties = group["duties"]
        if not duties:
            duty = "-"
        elif min(duties) == max(duties):
            duty = f"{min(duties):.3f}"
        else:
            duty = f"{min(duties):.3f}-{max(duties):.3f}"
        rows.append([name, group["copies"] or "-", duty, group["registers"], mw(group["gate_mw"]),
                     mw(group["tree_mw"]), mw(group["pins_mw"])])
    out.append(rst_table(["Gate", "Copies", "Enable duty", "Registers", "Gate mW", "Tree mW", "Pins mW"], rows))

    out += clock_cells(label, level)

    groups = register_groups(level)
    idle_mw = sum(group["idle_mw"] for group in groups.values())
    pins_mw = sum(group["pins_mw"] for group in groups.values())
    out.append(f"The {label}'s register groups that spend most clock pin power on clocked cycles that change "
               f"nothing are given in the following table ({limit} of {len(groups)} groups, bits and copies folded). "
               "Edges and changes are per register and second, the idle share is the share of clocked cycles "
               "that leave the register as it was, and the high share is the share of time that it holds a 1.\n")
    rows = []
    for name, group in sorted(groups.items(), key=lambda item: -item[1]["idle_mw"])[:limit]:
        count = group["count"]
        rows.append([name, count, "/".join(sorted(group["gates"])), f"{group['edges'] / count / 1e6:.0f}",
                     f"{group['changes'] / count / 1e6:.1f}", "-" if group["idle"] is None else f"{100 * group['idle']:.1f}",
                     f"{100 * group['high'] / count:.1f}", mw(group["pins_mw"]), mw(group["idle_mw"]),
                     mw(group["register_mw"])])
    out.append(rst_table(["Register group", "Bits", "Gate", "Edges M/s", "Changes M/s", "Idle %", "High %",
                          "Pins mW", "Idle pins mW", "Register mW"], rows))
    out.append(f"Of the {label}'s {pins_mw:.3f} mW of register clock pin power, {idle_mw:.3f} mW "
               f"({pct(idle_mw, pins_mw)} %) falls on clocked cycles that change nothing.\n")
    return out


def clock_cells(label, level):
    cells = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in level.instances.items():
        if level.unit[name] == CLOCK:
            sums = cells[row["master"]]
            sums[0] += 1
            sums[1] += 1e3 * row["internal_w"]
            sums[2] += 1e3 * row["switching_w"]
    whole = sum(internal + switching for _, internal, switching in cells.values())
    rows = [[master, count, mw(internal), mw(switching), mw(internal + switching), pct(internal + switching, whole)]
            for master, (count, internal, switching) in sorted(cells.items(), key=lambda item: -sum(item[1][1:]))]
    return [f"The {label}'s clock network by cell, with the switching power of the nets that each drives, is "
            "given in the following table.\n",
            rst_table(["Master", "Cells", "Internal", "Switching", "Total", "Share %"], rows)]


def gated_share(level):
    clocked = level.clocked()
    gated = sum(1 for name in clocked if name in level.gate_of)
    return gated, len(clocked)


def check(label, ours, theirs):
    error = 100 * (ours - theirs) / theirs
    verdict = "PASS" if abs(error) <= TOLERANCE_PCT else "FAIL"
    return verdict, (f"{verdict} {label}: {ours:.4f} mW here against sign-off's {theirs:.4f} mW "
                     f"({error:+.3f} %, within {TOLERANCE_PCT} % required)")


def main():
    parser = argparse.ArgumentParser(description="Power tables of one level from scripts/power_split.tcl.")
    parser.add_argument("--name", required=True, help="configuration name, for the title")
    parser.add_argument("--table", required=True, help="the level's TSV")
    parser.add_argument("--report", help="the level's sign-off report.json, for the total's check")
    parser.add_argument("--tile-table", help="the tile's TSV, for the top")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--switched", type=int, default=4, help="tiles on VDD_SW")
    parser.add_argument("--groups", type=int, default=15, help="register groups listed")
    arguments = parser.parse_args()

    instances = read_table(arguments.table)
    is_top = any(row["kind"] == "macro" for row in instances.values())
    if is_top and not arguments.tile_table:
        raise Unreadable(f"{arguments.table} holds tiles, so --tile-table is needed")
    level = Level(instances, BAND_UNITS if is_top else TILE_UNITS, band=is_top)
    tile = Level(read_table(arguments.tile_table), TILE_UNITS, band=False) if is_top else level

    out = [heading(f"Power of {arguments.name}", "="),
           "The figures are at TT on sign-off's workload activity, in mW.\n"]
    tile_total = sum(tile.total())
    verdicts = []

    # By level
    out.append(heading("By level"))
    if is_top:
        band = level.total()
        top = [band[index] + arguments.tiles * tile.total()[index] for index in range(3)]
        rows = [["tile", *map(mw, tile.total()), tile_total],
                [f"{arguments.tiles} tiles", *(mw(arguments.tiles * value) for value in tile.total()),
                 arguments.tiles * tile_total],
                ["band", *map(mw, band), sum(band)],
                ["top", *map(mw, top), sum(top)]]
        whole = sum(top)
    else:
        rows = [["tile", *map(mw, tile.total()), tile_total]]
        whole = tile_total
    out.append("The level's power by internal, switching and leakage power is given in the following table.\n")
    out.append(rst_table(["Level", "Internal", "Switching", "Leakage", "Total", "Share %"],
                         [row[:4] + [mw(row[4]), pct(row[4], whole)] for row in rows]))
    if arguments.report:
        theirs, macros = signoff_power(arguments.report)
        verdict, text = check(arguments.name, whole, theirs)
        verdicts.append(verdict)
        out.append(text + ("" if not is_top else
                           f". The band alone is {sum(level.total()):.4f} mW against {theirs - macros:.4f} mW.") + "\n")

    # By unit
    out.append(heading("By unit"))
    out.append("Registers belong to the unit that their name gives. Every other cell takes the unit of the "
               "registers or clock gate enables that its fan-out reaches first, counted in cells along the "
               "netlist, where a clock pin counts for the clock network. A cell whose first such registers "
               "lie in more than one unit is logic shared by units, and one that reaches only ports or tile "
               "pins is logic to ports only. Clock buffers and gates, port buffers"
               + (", repair buffers, clamps and spares" if is_top else " and spares")
               + " go by name. Leakage is in uW.\n")
    order = BAND_UNITS if is_top else TILE_UNITS
    share_of = sum(level.total())
    out.append(rst_table(["Unit", "Registers", "Cells", "Internal", "Switching", "Leakage uW", "Total", "Share %"],
                         unit_rows(level, order, share_of)))

    # By group
    out.append(heading("By group"))
    out.append("Power by kind of cell is given in the following table. Register clock pins are the internal "
               "power that the clock edges cost on their own, register data the rest of the registers' power, "
               "and the clock network holds the clock buffers and gates with the nets that they drive. "
               "Leakage is given by threshold voltage flavour.\n")
    tile_groups = tile.by_group()
    if is_top:
        band_groups = level.by_group()
        rows = []
        for key in tile_groups:
            eight = arguments.tiles * tile_groups[key]
            rows.append([key, mw(tile_groups[key]), mw(eight), mw(band_groups[key]), mw(eight + band_groups[key]),
                         pct(eight + band_groups[key], whole)])
        rows.append(["total", mw(tile_total), mw(arguments.tiles * tile_total), mw(sum(band_groups.values())),
                     mw(whole), "100.0"])
        out.append(rst_table(["Group", "Tile", f"{arguments.tiles} tiles", "Band", "Top", "Share %"], rows))
    else:
        rows = [[key, mw(value), pct(value, tile_total)] for key, value in tile_groups.items()]
        rows.append(["total", mw(tile_total), "100.0"])
        out.append(rst_table(["Group", "Tile", "Share %"], rows))

    # By supply
    if is_top:
        out.append(heading("By supply"))
        switched = arguments.switched * tile_total
        always = whole - switched
        out.append(f"VDD feeds the band and tiles 0 to {arguments.tiles - arguments.switched - 1}, VDD_SW tiles "
                   f"{arguments.tiles - arguments.switched} to {arguments.tiles - 1}, each tile at the tile's figure.\n")
        out.append(rst_table(["Supply", "Power", "Share %"],
                             [["VDD", mw(always), pct(always, whole)], ["VDD_SW", mw(switched), pct(switched, whole)],
                              ["total", mw(whole), "100.0"]]))

    # Clock gating
    out.append(heading("Clock gating"))
    gated_tile, clocked_tile = gated_share(tile)
    rows = [["tile", gated_tile, clocked_tile, pct(gated_tile, clocked_tile)]]
    if is_top:
        gated_band, clocked_band = gated_share(level)
        gated_top = arguments.tiles * gated_tile + gated_band
        clocked_top = arguments.tiles * clocked_tile + clocked_band
        rows += [["band", gated_band, clocked_band, pct(gated_band, clocked_band)],
                 ["top", gated_top, clocked_top, pct(gated_top, clocked_top)]]
    out.append("The share of clocked registers behind a clock gate is given in the following table. Spares, "
               "whose clock is tied, are left out.\n")
    out.append(rst_table(["Level", "Gated", "Clocked", "Share %"], rows))
    out += gating_section("band" if is_top else "tile", level, arguments.groups)

    print("\n".join(out))
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"FAIL power-split: {error}", file=sys.stderr)
        sys.exit(1)
