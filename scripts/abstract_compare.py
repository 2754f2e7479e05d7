#!/usr/bin/env python3
# ============================================================================
# abstract_compare.py : hand-off abstract, pins and bumps against a release
# ============================================================================

"""Compares a release's abstract with an earlier release's: the macros of
LEF files, the pins, die area and units of a DEF, and the bump feed points
of a sign-off power configuration. Shapes are compared exactly, in any
order. One line is printed per difference (what | name | old | new), then
ABSTRACT SAME or ABSTRACT DIFFERENT. The exit status is 0 when the same, 1
when different and 2 when an input is missing or holds a line that is not
understood."""

import argparse
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal
from itertools import zip_longest

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
TOKEN = re.compile(r'"[^"]*"|#.*|[;()]|[^\s;()"]+')


class InputError(Exception):
    pass


def number(item):
    return format(Decimal(item).normalize(), "f")


def value(token):
    return number(token) if NUMBER.match(token) else token


def text(items):
    return " ".join(str(item) for item in items)


def tokens_of(path):
    try:
        with open(path, encoding="utf-8") as stream:
            for line_number, line in enumerate(stream, 1):
                for token in TOKEN.findall(line):
                    if token.startswith("#"):
                        break
                    yield line_number, token
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot be read ({error})")


def summary(shapes):
    if not shapes:
        return "absent"
    more = f" (+{len(shapes) - 1} more)" if len(shapes) > 1 else ""
    return shapes[0] + more


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "TAPERRULE", "PROPERTY")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")


class Lef:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens_of(path))
        self.index = 0
        self.units = ()
        self.macros = {}
        self.parse()

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][0] if self.items else 0
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.items):
            self.fail("the file ends inside a section")
        return self.items[self.index][1]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.index += 1
        return words

    def parse(self):
        while self.index < len(self.items):
            word = self.peek()
            if word in HEADER_STATEMENTS:
                self.statement()
            elif word == "UNITS":
                self.take()
                units = []
                while self.peek() != "END":
                    units.append(text(value(item) for item in self.statement()))
                self.take()
                if self.take() != "UNITS":
                    self.fail("UNITS is not closed by END UNITS")
                self.units = tuple(sorted(units))
            elif word == "MACRO":
                self.macro()
            elif word == "END":
                self.take()
                if self.take() != "LIBRARY":
                    self.fail("END outside a section")
                return
            else:
                self.fail(f"statement {word} is not read")
        self.fail("no END LIBRARY")

    def macro(self):
        self.take()
        name = self.take()
        if name in self.macros:
            self.fail(f"macro {name} defined twice")
        macro = {"statements": {}, "pins": {}, "obs": Counter()}
        while True:
            word = self.peek()
            if word == "END":
                self.take()
                if self.take() != name:
                    self.fail(f"macro {name} is not closed by END {name}")
                break
            if word == "PIN":
                self.pin(macro)
            elif word == "OBS":
                self.take()
                macro["obs"] += self.geometry()
            elif word in MACRO_STATEMENTS:
                words = self.statement()
                macro["statements"].setdefault(word, []).append(text(value(item) for item in words[1:]))
            else:
                self.fail(f"macro statement {word} is not read")
        macro["statements"].setdefault("ORIGIN", ["0 0"])
        self.macros[name] = macro

    def pin(self, macro):
        self.take()
        name = self.take()
        if name in macro["pins"]:
            self.fail(f"pin {name} defined twice")
        pin = {"statements": {}, "ports": []}
        while True:
            word = self.peek()
            if word == "END":
                self.take()
                if self.take() != name:
                    self.fail(f"pin {name} is not closed by END {name}")
                break
            if word == "PORT":
                self.take()
                pin["ports"].append(self.geometry())
            elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
                words = self.statement()
                pin["statements"].setdefault(word, []).append(text(value(item) for item in words[1:]))
            else:
                self.fail(f"pin statement {word} is not read")
        macro["pins"][name] = pin

    # The shapes of one PORT or OBS, each held with its layer
    def geometry(self):
        shapes = Counter()
        layer = None
        while True:
            word = self.peek()
            if word == "END":
                self.take()
                return shapes
            words = self.statement()
            if word == "LAYER":
                if len(words) < 2:
                    self.fail("LAYER without a name")
                layer = text(value(item) for item in words[1:])
            elif word == "WIDTH" and layer is not None:
                layer = f"{layer.split(' WIDTH ')[0]} WIDTH {text(value(item) for item in words[1:])}"
            elif word == "CLASS":
                shapes[("", text(words))] += 1
            elif word in ("RECT", "POLYGON", "PATH", "VIA"):
                if layer is None and word != "VIA":
                    self.fail(f"{word} before any LAYER")
                shapes[("" if word == "VIA" else layer, self.shape(words))] += 1
            else:
                self.fail(f"geometry statement {word} is not read")

    def shape(self, words):
        kind, rest = words[0], words[1:]
        prefix = [kind]
        if rest[:1] == ["MASK"]:
            prefix += rest[:2]
            rest = rest[2:]
        if kind == "VIA":
            if len(rest) != 3 or not all(NUMBER.match(item) for item in rest[:2]):
                self.fail("VIA needs a point and a via name")
            return text(prefix + [number(rest[0]), number(rest[1]), rest[2]])
        if not all(NUMBER.match(item) for item in rest) or len(rest) % 2:
            self.fail(f"{kind} needs pairs of coordinates (ITERATE is not read)")
        numbers = [Decimal(item) for item in rest]
        if kind == "RECT":
            if len(numbers) != 4:
                self.fail("RECT needs two corners")
            x1, y1, x2, y2 = numbers
            numbers = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
        elif kind == "POLYGON" and len(numbers) < 6:
            self.fail("POLYGON needs three points or more")
        return text(prefix + [number(item) for item in numbers])


def shape_names(shapes):
    return sorted(f"{layer} {shape}".strip() for layer, shape in shapes.elements())


def compare_shapes(differences, what, name, old, new):
    only_old = shape_names(old - new)
    only_new = shape_names(new - old)
    for before, after in zip_longest(only_old, only_new, fillvalue="none"):
        differences.append((what, name, before, after))


def compare_statements(differences, what, name, old, new):
    def shown(statements, keyword):
        if keyword not in statements:
            return "none"
        return ", ".join(sorted(statements[keyword])) or "set"

    for keyword in sorted(set(old) | set(new)):
        before, after = shown(old, keyword), shown(new, keyword)
        if before != after:
            differences.append((f"{what} {keyword.lower()}", name, before, after))


def port_key(port):
    return tuple(sorted(shape_names(port)))


def compare_lef(differences, old, new):
    if old.units != new.units:
        differences.append(("lef units", old.path, "; ".join(old.units) or "none", "; ".join(new.units) or "none"))
    for name in sorted(set(old.macros) | set(new.macros)):
        if name not in new.macros or name not in old.macros:
            differences.append(("lef macro", name, "present" if name in old.macros else "absent",
                                "present" if name in new.macros else "absent"))
            continue
        before, after = old.macros[name], new.macros[name]
        compare_statements(differences, "lef macro", name, before["statements"], after["statements"])
        for pin_name in sorted(set(before["pins"]) | set(after["pins"])):
            full = f"{name}/{pin_name}"
            old_pin, new_pin = before["pins"].get(pin_name), after["pins"].get(pin_name)
            old_shapes = sum(old_pin["ports"], Counter()) if old_pin else Counter()
            new_shapes = sum(new_pin["ports"], Counter()) if new_pin else Counter()
            if old_pin is None or new_pin is None:
                differences.append(("lef pin", full, summary(shape_names(old_shapes)), summary(shape_names(new_shapes))))
                continue
            compare_statements(differences, "lef pin", full, old_pin["statements"], new_pin["statements"])
            if old_shapes != new_shapes:
                compare_shapes(differences, "lef pin shape", full, old_shapes, new_shapes)
            elif Counter(map(port_key, old_pin["ports"])) != Counter(map(port_key, new_pin["ports"])):
                differences.append(("lef pin ports", full, f"{len(old_pin['ports'])} ports",
                                    f"{len(new_pin['ports'])} ports, shapes grouped otherwise"))
        compare_shapes(differences, "lef obstruction", name, before["obs"], after["obs"])


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

DEF_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
                "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES")
PIN_ATTRIBUTES = ("NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")


class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.pins = None
        try:
            with open(path, encoding="utf-8") as stream:
                self.parse(stream)
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: cannot be read ({error})")

    def fail(self, line, message):
        raise InputError(f"{self.path}:{line}: {message}")

    def statements(self, lines):
        words, first = [], None
        for line_number, line in lines:
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                if first is None:
                    first = line_number
                if token == ";":
                    yield first, words
                    words, first = [], None
                else:
                    words.append(token)
            if words and words[0] in ("END", "PROPERTYDEFINITIONS", "BEGINEXT") and first == line_number:
                yield first, words
                words, first = [], None
        if words:
            self.fail(first, "the file ends inside a statement")

    # Only the header and PINS are tokenized. Other sections are passed over
    # line by line, since the routed top's DEF is 37 MB, nearly all of it NETS.
    def parse(self, stream):
        lines = enumerate(stream, 1)
        for first, words in self.statements(lines):
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                break
            if keyword == "PINS":
                self.read_pins(first, words, lines)
            elif keyword in DEF_SECTIONS or keyword in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                closing = ["ENDEXT"] if keyword == "BEGINEXT" else ["END", keyword]
                if not any(line.split()[:len(closing)] == closing for _, line in lines):
                    self.fail(first, f"{keyword} has no {' '.join(closing)}")
            elif keyword == "DESIGN":
                self.design = text(words[1:])
            elif keyword == "UNITS":
                self.units = text(words[1:])
            elif keyword == "DIEAREA":
                self.die = self.points(first, words[1:])
        else:
            self.fail("end", "no END DESIGN")
        for name, found in (("UNITS", self.units), ("DIEAREA", self.die), ("PINS", self.pins)):
            if found is None:
                self.fail("end", f"no {name}")

    def points(self, line, words):
        points = []
        while words:
            if len(words) < 4 or words[0] != "(" or words[3] != ")" or not all(NUMBER.match(item) for item in words[1:3]):
                self.fail(line, f"a point is expected at {text(words[:4])}")
            points.append((Decimal(words[1]), Decimal(words[2])))
            words = words[4:]
        return points

    def read_pins(self, first, words, lines):
        if len(words) != 2 or not words[1].isdigit():
            self.fail(first, "PINS needs its count")
        count = int(words[1])
        self.pins = {}
        for line, words in self.statements(lines):
            if words == ["END", "PINS"]:
                break
            if words[0] != "-" or len(words) < 2:
                self.fail(line, f"a pin is expected at {text(words[:3])}")
            if words[1] in self.pins:
                self.fail(line, f"pin {words[1]} defined twice")
            self.pins[words[1]] = self.pin(line, words[2:])
        else:
            self.fail("end", "PINS has no END PINS")
        if len(self.pins) != count:
            self.fail(first, f"PINS gives {count} pins and holds {len(self.pins)}")

    def pin(self, line, words):
        groups = []
        for word in words:
            if word == "+":
                groups.append([])
            elif not groups:
                self.fail(line, f"{word} is not after a +")
            else:
                groups[-1].append(word)
        attributes = {}
        ports = []
        for group in groups:
            keyword = group[0] if group else ""
            if keyword in PIN_ATTRIBUTES or keyword.startswith("ANTENNA"):
                attributes.setdefault(keyword, []).append(text(group[1:]))
            elif keyword == "PORT":
                ports.append({"shapes": Counter(), "place": None})
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                if not ports:
                    ports.append({"shapes": Counter(), "place": None})
                ports[-1]["shapes"][self.shape(line, group)] += 1
            elif keyword in ("COVER", "FIXED", "PLACED"):
                if not ports:
                    ports.append({"shapes": Counter(), "place": None})
                if ports[-1]["place"] is not None:
                    self.fail(line, "a port placed twice")
                if len(group) != 6:
                    self.fail(line, f"{keyword} needs a point and an orientation")
                ports[-1]["place"] = f"{keyword} {show_points(self.points(line, group[1:5]))} {group[5]}"
            else:
                self.fail(line, f"pin keyword {keyword or '+'} is not read")
        return {"attributes": attributes, "ports": ports}

    def shape(self, line, group):
        head = []
        index = 0
        while index < len(group) and group[index] != "(":
            head.append(group[index])
            index += 1
        points = self.points(line, group[index:])
        kind = group[0]
        if kind == "LAYER":
            if len(points) != 2:
                self.fail(line, "a pin LAYER needs two corners")
            (x1, y1), (x2, y2) = points
            points = [(min(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2))]
        elif kind == "POLYGON" and len(points) < 3:
            self.fail(line, "a pin POLYGON needs three points or more")
        elif kind == "VIA" and len(points) != 1:
            self.fail(line, "a pin VIA needs one point")
        return f"{text(value(word) for word in head)} {show_points(points)}"


def show_points(points):
    return " ".join(f"( {number(x)} {number(y)} )" for x, y in points)


def def_port(port):
    return f"{'; '.join(sorted(port['shapes'].elements()))} {port['place'] or 'unplaced'}"


def compare_def(differences, old, new):
    for what, before, after in (("def design", old.design, new.design), ("def units", old.units, new.units),
                                ("def diearea", old.die, new.die)):
        if before != after:
            show = show_points if what == "def diearea" else str
            differences.append((what, old.design or "-", show(before), show(after)))
    for name in sorted(set(old.pins) | set(new.pins)):
        before, after = old.pins.get(name), new.pins.get(name)
        if before is None or after is None:
            differences.append(("def pin", name, summary([def_port(port) for port in before["ports"]] if before else []),
                                summary([def_port(port) for port in after["ports"]] if after else [])))
            continue
        compare_statements(differences, "def pin", name, before["attributes"], after["attributes"])
        if len(before["ports"]) == 1 and len(after["ports"]) == 1:
            old_port, new_port = before["ports"][0], after["ports"][0]
            if old_port["shapes"] != new_port["shapes"]:
                for shapes in zip_longest(sorted((old_port["shapes"] - new_port["shapes"]).elements()),
                                          sorted((new_port["shapes"] - old_port["shapes"]).elements()), fillvalue="none"):
                    differences.append(("def pin shape", name) + shapes)
            if old_port["place"] != new_port["place"]:
                differences.append(("def pin placement", name, old_port["place"] or "none", new_port["place"] or "none"))
        else:
            old_ports = Counter(map(def_port, before["ports"]))
            new_ports = Counter(map(def_port, after["ports"]))
            for ports in zip_longest(sorted((old_ports - new_ports).elements()), sorted((new_ports - old_ports).elements()),
                                     fillvalue="none"):
                differences.append(("def pin port", name) + ports)


# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

def read_bumps(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream, parse_float=Decimal)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: cannot be read ({error})")
    sources = config.get("power", {}).get("sources") if isinstance(config.get("power"), dict) else None
    if not isinstance(sources, dict) or not sources:
        raise InputError(f"{path}: no [power] sources")
    places = {}
    for net, points in sources.items():
        if not isinstance(points, list):
            raise InputError(f"{path}: sources.{net} is not a list")
        for point in points:
            if (not isinstance(point, list) or len(point) != 3 or not isinstance(point[0], str)
                    or not all(isinstance(item, (int, Decimal)) and not isinstance(item, bool) for item in point[1:])):
                raise InputError(f"{path}: sources.{net} holds {point!r}, not [layer, x, y]")
            layer, x, y = point[0], Decimal(point[1]), Decimal(point[2])
            places.setdefault((layer, x, y), []).append(net)
    return places


def compare_bumps(differences, old, new):
    for place in sorted(set(old) | set(new)):
        before = " ".join(sorted(old.get(place, []))) or "none"
        after = " ".join(sorted(new.get(place, []))) or "none"
        if before != after:
            differences.append(("bump source", text(place), before, after))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="two LEF files, may be given again for another pair")
    parser.add_argument("--def", nargs=2, action="append", default=[], metavar=("OLD", "NEW"), dest="defs")
    parser.add_argument("--bumps", nargs=2, action="append", default=[], metavar=("OLD", "NEW"),
                        help="two sign-off power configurations")
    args = parser.parse_args()
    if not (args.lef or args.defs or args.bumps):
        parser.error("give at least one of --lef, --def and --bumps")

    differences = []
    compared = []
    try:
        for old_path, new_path in args.lef:
            old, new = Lef(old_path), Lef(new_path)
            compare_lef(differences, old, new)
            pins = sum(len(macro["pins"]) for macro in old.macros.values())
            compared.append(f"LEF {' '.join(sorted(old.macros))} ({pins} pins)")
        for old_path, new_path in args.defs:
            old, new = Def(old_path), Def(new_path)
            compare_def(differences, old, new)
            compared.append(f"DEF {old.design} ({len(old.pins)} pins)")
        for old_path, new_path in args.bumps:
            old = read_bumps(old_path)
            compare_bumps(differences, old, read_bumps(new_path))
            compared.append(f"{len(old)} bump feed points")
    except InputError as error:
        print(f"abstract_compare: {error}", file=sys.stderr)
        sys.exit(2)

    for difference in differences:
        print(" | ".join(difference))
    if differences:
        count = len(differences)
        print(f"ABSTRACT DIFFERENT: {count} difference{'s' if count != 1 else ''}")
        sys.exit(1)
    print(f"ABSTRACT SAME: {', '.join(compared)}")


if __name__ == "__main__":
    main()
