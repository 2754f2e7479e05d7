#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell hook-up, placement and reach
# ============================================================================

import argparse
import collections
import os
import re
import sys

LEVELS = {
    "dec_lane": {"groups": [f"{side}{row}" for side in "we" for row in range(3)],
                 "bound": 15.0, "supply": "VDD (VDD_SW in lanes 4 to 7)"},
    "dec_top":  {"groups": [f"n{i}" for i in range(8)] + [f"s{i}" for i in range(9)] + [f"t{i}" for i in range(6)],
                 "bound": 25.0, "supply": "VDD"},
}
CLAMP_GROUPS = {"n4", "n5", "n6", "n7"}
CLAMPS_PER_GROUP = 3
# Lone clamp gates under the unloaded outputs of lanes four to seven, named
# spare_c<lane><index>: a clamp and its tie, and no group for the distance
LONE_CLAMP = re.compile(r"^c[4-7]\d+$")
BAND_UNITS = ["u_stack_engine", "u_idiom_unit", "u_compact_xbar", "u_uop_queue", "u_reg_port"]
FLOP_ROLES = {"SI": "a scan chain", "SE": "scan enable", "CLK": "a clock net", "D": "logic"}
NAME = re.compile(r"^spare_([a-z]+\d+)_([a-z][a-z0-9]*?)(?:_\d+)?$")
SPARES_TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "spares.tcl")


class Fault(Exception):
    pass


def read_lef(path, macros):
    if not os.path.isfile(path):
        raise Fault(f"{path} does not exist")
    macro = pin = None
    for line in open(path):
        words = line.split() or [""]
        if words[0] == "MACRO":
            macro, pin = macros.setdefault(words[1], {"class": "", "size": (0.0, 0.0), "pins": {}}), None
        elif macro is not None and words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif macro is not None and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro is not None and words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
        elif pin is not None and words[0] in ("DIRECTION", "USE"):
            pin[words[0].lower()] = words[1]
        elif pin is not None and words[0] == "END" and words[1:2] and words[1] in macro["pins"]:
            pin = None


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        raise Fault(f"{path} has no {name} section")
    return text[start.end():end]


# Pins of each net, from the parenthesized list ahead of the first "+". Names
# lose their backslash escapes.
def connections(body):
    nets = {}
    for found in re.finditer(r"^\s*-\s+(\S+)((?:\s+\([^()]*\))*)", body, re.M):
        pins = [group.split()[:2] for group in re.findall(r"\(([^()]*)\)", found.group(2))]
        nets[found.group(1).replace("\\", "")] = [(comp.replace("\\", ""), pin) for comp, pin in pins]
    return nets


def read_def(path):
    if not os.path.isfile(path):
        raise Fault(f"{path} does not exist")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Fault(f"{path} gives no units")
    cells = {}
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS", path), re.M):
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", found.group(3))
        status, x, y, orient = place.groups() if place else ("UNPLACED", None, None, None)
        location = (int(x) / int(units.group(1)), int(y) / int(units.group(1))) if place else None
        cells[found.group(1).replace("\\", "")] = {"master": found.group(2), "status": status,
                                                   "location": location, "orient": orient}
    if not cells:
        raise Fault(f"{path} has no components")
    return cells, connections(section(text, "NETS", path)), connections(section(text, "SPECIALNETS", path))


def footprint(cell, macros):
    width, height = macros[cell["master"]]["size"]
    return (height, width) if cell["orient"] in ("E", "W", "FE", "FW") else (width, height)


def centre(cell, macros):
    width, height = footprint(cell, macros)
    return cell["location"][0] + width / 2, cell["location"][1] + height / 2


def outline(members, macros):
    corners = [(cell["location"], footprint(cell, macros)) for cell in members]
    return (min(x for (x, _), _ in corners), min(y for (_, y), _ in corners),
            max(x + width for (x, _), (width, _) in corners), max(y + height for (_, y), (_, height) in corners))


# The largest Manhattan distance from a point to a group's cells comes from
# the extremes of x + y and x - y over the group, which are kept per group.
def nearest(point, extents):
    x, y = point
    return min((max(x + y - low_sum, high_sum - x - y, x - y - low_difference, high_difference - x + y), group)
               for group, (low_sum, high_sum, low_difference, high_difference) in extents.items())


def group_spares(spares, level_name, fail):
    found = re.search(r"set spare_cells \{([^}]*)\}", open(SPARES_TCL).read())
    if not found:
        raise Fault(f"{SPARES_TCL} sets no spare_cells")
    kinds = collections.Counter(found.group(1).split()[0::2] + ["tie"])
    level, groups = LEVELS[level_name], collections.defaultdict(dict)
    for name in sorted(spares):
        parts = NAME.match(name)
        if not parts or (parts.group(1) not in level["groups"]
                         and not (level_name == "dec_top" and LONE_CLAMP.match(parts.group(1)))):
            fail(f"{name} belongs to no group of the level")
        else:
            groups[parts.group(1)][name] = parts.group(2)
    whole = []
    for group in sorted(set(groups) - set(level["groups"])):
        have = collections.Counter(groups[group].values())
        if have != collections.Counter(clamp=1, tie=1):
            fail(f"lone clamp spare_{group} holds {' '.join(sorted(have.elements()))}, not a clamp and a tie")
    for group in level["groups"]:
        wanted = kinds + collections.Counter(clamp=CLAMPS_PER_GROUP if group in CLAMP_GROUPS else 0)
        have = collections.Counter(groups.get(group, {}).values())
        if have == wanted:
            whole.append(group)
        elif have:
            fail(f"group spare_{group} is not whole (missing {' '.join(sorted((wanted - have).elements())) or 'none'},"
                 f" extra {' '.join(sorted((have - wanted).elements())) or 'none'})")
    if not spares or not set(level["groups"]) <= set(groups):
        missing = [f"spare_{group}" for group in level["groups"] if group not in groups]
        fail(f"{len(groups)} spare groups found, {len(level['groups'])} expected (missing {' '.join(missing)})")
    return groups, whole


def check_hookup(groups, cells, nets, macros, used, fail):
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    for group, members in sorted(groups.items()):
        tie_net = f"spare_{group}_tielo"
        for name, kind in sorted(members.items()):
            if name in used:
                continue
            signals = {pin: info for pin, info in macros[cells[name]["master"]]["pins"].items()
                       if info["use"] not in ("POWER", "GROUND")}
            for pin, info in sorted(signals.items()):
                net = pin_net.get((name, pin))
                if kind == "tie":
                    if info["direction"] == "OUTPUT" and net != tie_net:
                        fail(f"tie {name} {pin} drives {net or 'no net'}, not {tie_net}")
                elif info["direction"] == "INPUT" and net != tie_net:
                    if not net:
                        fail(f"input {name} {pin} is not tied (on no net)")
                    elif kind == "flop" and pin in FLOP_ROLES:
                        fail(f"spare flop {name} {pin} is on {FLOP_ROLES[pin]} ({net}), not {tie_net}")
                    else:
                        fail(f"input {name} {pin} is on net {net}, not {tie_net}")
                elif info["direction"] == "OUTPUT" and net and len(nets[net]) > 1:
                    others = [f"{comp} {other}" for comp, other in nets[net] if (comp, other) != (name, pin)]
                    fail(f"spare output {name} {pin} is connected (net {net} with {', '.join(others[:3])})")

        # Tie net
        if tie_net not in nets:
            fail(f"tie net {tie_net} does not exist")
            continue
        drivers = [f"{comp} {pin}" for comp, pin in nets[tie_net] if comp == "PIN" or comp in cells
                   and macros[cells[comp]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        strangers = [f"{comp} {pin}" + ("" if comp in cells else " (no such cell)")
                     for comp, pin in nets[tie_net] if comp not in members]
        if drivers != [f"spare_{group}_tie L"]:
            fail(f"tie net {tie_net} is driven by {', '.join(drivers) or 'nothing'}, not spare_{group}_tie L")
        if strangers:
            fail(f"tie net {tie_net} holds {', '.join(strangers[:3])}, outside group spare_{group}")


# A used spare is wired as the change's list says: each listed pin on its
# net, the rest of its inputs on the group's tie net, and its output loaded.
# Spare flip-flops stay unused.
def check_used(groups, cells, nets, macros, used, wiring, fail):
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    group_of = {name: group for group, members in groups.items() for name in members}
    for name in sorted(used):
        kind = groups[group_of[name]][name]
        if kind == "flop":
            fail(f"spare flip-flop {name} is in use")
        listed, tied = wiring[name]["pins"], wiring[name]["tied"]
        if not listed:
            fail(f"used spare {name} has no connections in the list")
        signals = {pin: info for pin, info in macros[cells[name]["master"]]["pins"].items()
                   if info["use"] not in ("POWER", "GROUND")}
        tie_net = f"spare_{group_of[name]}_tielo"
        for pin, info in sorted(signals.items()):
            net = pin_net.get((name, pin))
            if pin in listed:
                if net != listed[pin]:
                    fail(f"used spare {name} {pin} is on {net or 'no net'}, not {listed[pin]} as listed")
                elif info["direction"] == "OUTPUT" and len(nets[net]) < 2:
                    fail(f"used spare {name} drives {net}, which has no load")
            elif info["direction"] == "INPUT":
                if pin not in tied:
                    fail(f"used spare {name} input {pin} is neither listed nor tied")
                elif net != tie_net:
                    fail(f"used spare {name} input {pin} is on {net or 'no net'}, not {tie_net}")
            elif info["direction"] == "OUTPUT":
                fail(f"used spare {name} output {pin} is not in the list")


def check_places(spares, floorplan, fail):
    planned = {name: cell for name, cell in floorplan.items() if name.startswith("spare_")}
    if not planned:
        fail("the floorplan DEF holds no spares")
    for name, plan in sorted(planned.items()):
        final = spares.get(name)
        if final is None:
            fail(f"spare {name} of the floorplan is gone")
            continue
        for field in ("master", "location", "orient"):
            if final[field] != plan[field]:
                fail(f"spare {name} moved: {field} {plan[field]} at the floorplan, {final[field]} now")
        for stage, cell in (("at the floorplan", plan), ("now", final)):
            if cell["status"] != "FIXED":
                fail(f"spare {name} is {cell['status']} {stage}, not FIXED")
    for name in sorted(set(spares) - set(planned)):
        fail(f"spare {name} was not in the floorplan")


# A SPECIALNETS entry naming the instance wins over a "*" entry for the pin.
def check_supply(spares, supplies, macros, note, fail):
    supply, supply_net = {}, collections.defaultdict(set)
    for net, pin in [(net, pin) for net, pins in supplies.items() for pin in pins]:
        supply_net[pin].add(net)
    for name in sorted(spares):
        for pin, info in sorted(macros[spares[name]["master"]]["pins"].items()):
            wanted = {"POWER": "VDD", "GROUND": "VSS"}.get(info["use"])
            if not wanted:
                continue
            on = supply_net.get((name, pin)) or supply_net.get(("*", pin)) or {"no supply"}
            if wanted == "VDD":
                supply[name] = note if on == {"VDD"} else " ".join(sorted(on))
            if on != {wanted}:
                fail(f"spare {name} {pin} is on {' and '.join(sorted(on))}, not {wanted}")
    return supply


def check(args, fail, report):
    level = LEVELS[args.level]
    if not args.platform:
        raise Fault("no platform folder given (--platform or PLATFORM_DIR)")
    macros, lefs = {}, [f"{args.platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    for path in lefs + ([args.tile_lef] if args.tile_lef else []):
        read_lef(path, macros)

    cells, nets, supplies = read_def(args.definition)
    floorplan, _, _ = read_def(args.floorplan_def)
    unknown = sorted({cell["master"] for cell in cells.values() if cell["master"] not in macros})
    if unknown:
        raise Fault(f"no LEF for {', '.join(unknown[:5])}")
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}

    # Spares that a metal-only change put to use keep their place and supply,
    # and leave the tie and open checks and the groups that count for reach.
    used, wiring = set(), {}
    if args.used:
        if not os.path.isfile(args.used):
            raise Fault(f"{args.used} does not exist")
        for line in open(args.used):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            used.add(words[0])
            wiring[words[0]] = {"pins": dict(word.split("=", 1) for word in words if "=" in word and not word.startswith("tied=")),
                                "tied": [pin for word in words if word.startswith("tied=") for pin in word[5:].split(",") if pin],
                                "gate": words[3] if len(words) > 3 else "?"}
        unknown = sorted(used - set(spares))
        if unknown:
            fail(f"used spares {' '.join(unknown[:5])} are not spares of the level")

    groups, whole = group_spares(spares, args.level, fail)
    touched = sorted(group for group in groups if used & set(groups[group]))
    whole = [group for group in whole if group not in touched]
    check_hookup(groups, cells, nets, macros, used, fail)
    check_used(groups, cells, nets, macros, used & set(spares), wiring, fail)
    if args.used:
        report.append(f"{args.level}: {len(used)} spares in use in {len(touched)} groups"
                      f" ({' '.join('spare_' + group for group in touched)}), {len(whole)} groups whole")
    check_places(spares, floorplan, fail)
    supply = check_supply(spares, supplies, macros, level["supply"], fail)

    # Distance to the whole groups
    extents, boxes = {}, {}
    for group in whole:
        points = [centre(spares[name], macros) for name in groups[group]]
        sums, differences = [x + y for x, y in points], [x - y for x, y in points]
        extents[group] = (min(sums), max(sums), min(differences), max(differences))
        boxes[group] = outline([spares[name] for name in groups[group]], macros)
    logic = {name: cell for name, cell in cells.items()
             if cell["location"] and not name.startswith("spare_") and macros[cell["master"]]["class"] == "CORE"
             and not re.match(r"(TAPCELL|FILLER|DECAP|TIE)", cell["master"])}
    if not logic or not extents:
        fail("no placed logic cell found" if not logic else "no whole spare group to measure the distance to")
    else:
        distance, group, name = max(nearest(centre(cell, macros), extents) + (name,) for name, cell in logic.items())
        report.append(f"{args.level}: largest distance {distance:.2f} um (bound {args.bound:g}),"
                      f" at {name}, served by spare_{group}")
        if distance > args.bound and not used:
            fail(f"logic cell {name} is {distance:.2f} um from the nearest whole group spare_{group},"
                 f" past the bound of {args.bound:g} um")

    # Inventory
    rows = [("name", "group", "kind", "cell", "x", "y", "orient", "supply")]
    area = collections.defaultdict(float)
    for group, members in sorted(groups.items()):
        for name, kind in sorted(members.items()):
            cell = spares[name]
            width, height = macros[cell["master"]]["size"]
            area[group] += width * height
            x, y = cell["location"] or (float("nan"), float("nan"))
            rows.append((name, f"spare_{group}", kind + (" (used)" if name in used else ""), cell["master"],
                         f"{x:.3f}", f"{y:.3f}", cell["orient"] or "-", supply.get(name, "none")))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = [f"# Generated by scripts/check_spares.py from {args.definition}", ""]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1] for row in rows]
    lines += ["", f"{'group':<10}  {'cells':>5}  {'area um2':>8}  {'centre x':>8}  {'centre y':>8}"]
    for group in sorted(groups):
        box = boxes.get(group)
        middle = f"{(box[0] + box[2]) / 2:8.3f}  {(box[1] + box[3]) / 2:8.3f}" if box else f"{'-':>8}  {'-':>8}"
        lines.append(f"{'spare_' + group:<10}  {len(groups[group]):>5}  {area[group]:8.3f}  {middle}")
    lines += ["", f"spare cells  {len(spares)}", f"spare area   {sum(area.values()):.3f} um2"]
    report.insert(0, f"{args.level}: {len(spares)} spare cells in {len(groups)} groups, {sum(area.values()):.2f} um2")

    # Band units, by the instance names of their registers
    if args.level == "dec_top":
        lines += ["", f"{'unit':<16}  {'cells':>5}  {'groups inside':>13}  {'largest distance um':>19}"]
        for unit in BAND_UNITS:
            members = [cell for name, cell in cells.items() if name.startswith(unit + ".") and cell["location"]]
            if not members or not extents:
                fail(f"no placed cell of {unit}" if not members else f"no whole group to measure {unit} against")
                continue
            low_x, low_y, high_x, high_y = outline(members, macros)
            inside = sum(1 for box in boxes.values()
                         if box[0] >= low_x and box[1] >= low_y and box[2] <= high_x and box[3] <= high_y)
            farthest = max(nearest(centre(cell, macros), extents)[0] for cell in members)
            lines.append(f"{unit:<16}  {len(members):>5}  {inside:>13}  {farthest:>19.2f}")
            report.append(f"{args.level}: {lines[-1]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.inventory)), exist_ok=True)
    with open(args.inventory, "w") as out:
        out.write("\n".join(lines) + "\n")
    report.append(f"{args.level}: inventory in {args.inventory}")
    return len(spares), len(whole)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of one level against its floorplan.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="definition")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--tile-lef")
    parser.add_argument("--bound", type=float)
    parser.add_argument("--inventory")
    parser.add_argument("--used", help="spares put to use by a metal-only change: one a line, name first, with"
                        " PIN=NET for each connected pin and tied=PIN,... for the inputs left tied")
    args = parser.parse_args()
    defaults = {"definition": "6_final.def", "floorplan_def": "2_floorplan.def", "inventory": "spares.txt"}
    for option, file in defaults.items():
        setattr(args, option, getattr(args, option) or f"build/{args.level}/{file}")
    args.bound = LEVELS[args.level]["bound"] if args.bound is None else args.bound
    if args.level == "dec_top" and not args.tile_lef:
        args.tile_lef = "build/dec_lane/dec_lane.lef"

    failures, report = [], []
    try:
        count, whole = check(args, lambda message: failures.append(f"FAIL {args.level}: {message}"), report)
    except (Fault, OSError, ValueError) as error:
        failures.append(f"FAIL {args.level}: {error}")
    print("\n".join(report + failures))
    if failures:
        sys.exit(1)
    reach = (f"every logic cell within {args.bound:g} um of a group" if not args.used else
             f"the spares of {args.used} in use, so the distance is not held to {args.bound:g} um")
    print(f"PASS {args.level}: {count} spares in {whole} whole groups, tied, open, fixed and on VDD, {reach}")


if __name__ == "__main__":
    main()
