#!/usr/bin/env python3
# ============================================================================
# signatures.py : random-simulation signatures of a netlist's nets
# ============================================================================
"""Simulate a flat gate netlist on random register states and inputs, and
find the nets that carry given functions of register outputs.

Every register output, input port and macro output takes random values; the
combinational cells are evaluated from the kit's Liberty functions. A query
names a function as a Python expression over register values (reg("name")
is the value that the register holds, Q, whatever pin the cell gives) and
over other nets (net("name")), and lists each net whose signature equals the
function or its complement. Equal signatures over the patterns are a guide,
not a proof: the ECO's equivalence check proves the result.
"""

import argparse
import glob
import gzip
import re
import sys

import numpy as np

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        depth += 1
                    elif body[pin_end] == "}":
                        depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            cells[name] = {
                "pins": pins,
                "sequential": bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]', body)),
            }
    return cells


def compile_function(function, inputs):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                        lambda m: f"v[{inputs.index(m.group(1))}]" if m.group(1) in inputs else m.group(1),
                        expression)
    return eval(f"lambda v: {expression}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NAME = r'(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)'


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)", text).group(1)
    ports = {"input": set(), "output": set()}
    for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].add(f"{name}[{bit}]")
            else:
                ports[kind].add(name)
    instances = []
    body = text[text.find(");") + 2:]
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+" + NAME + r"\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = clean(net)
        instances.append((master, name, connections))
    assigns = [(clean(a), clean(b)) for a, b in re.findall(r"assign\s+" + NAME + r"\s*=\s*" + NAME + r"\s*;", body)]
    return module, ports, instances, assigns


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


class Simulation:
    def __init__(self, netlist, liberty, words, seed, exhaustive=()):
        module, ports, instances, assigns = netlist
        self.words = max(words, (1 << len(exhaustive)) // 64)
        words = self.words
        self.random = np.random.default_rng(seed)
        # registers named for exhaustive runs take every combination, one
        # pattern each, with the other registers random
        self.exhaustive = {}
        patterns = np.arange(words * 64, dtype=np.uint64)
        for bit, name in enumerate(exhaustive):
            values = (patterns >> np.uint64(bit)) & np.uint64(1)
            packed = np.zeros(words, np.uint64)
            for offset in range(64):
                packed |= values[offset::64] << np.uint64(offset)
            self.exhaustive[name] = packed
        self.value = {"1'b0": np.zeros(words, np.uint64), "1'b1": ~np.zeros(words, np.uint64)}
        self.register = {}
        self.register_pins = {}
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for name in ports["input"]:
            self.value[name] = self.draw()
        for master, name, pins in instances:
            self.instances[name] = (master, pins)
            cell = liberty.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, ("", None))[0] if cell else "output"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell is None or cell["sequential"]:
                # registers, clock gates and macros: random outputs
                registered = re.sub(r"\$_.*$", "", name)
                state = self.exhaustive.get(registered)
                if state is None:
                    state = self.draw()
                if cell is not None and "QN" in pins:
                    self.register[registered] = state
                    self.register_pins[registered] = pins
                    self.value[pins["QN"]] = ~state
                    if "Q" in pins:
                        self.value[pins["Q"]] = state
                for pin, net in pins.items():
                    direction = cell["pins"].get(pin, ("", None))[0] if cell else "output"
                    if net not in self.value and (direction == "output" or cell is None) and net in self.driver \
                            and self.driver[net] == (name, pin):
                        self.value[net] = self.draw()
        self.liberty = liberty
        self.alias = dict(assigns)
        self.functions = {}

    def draw(self):
        return self.random.integers(0, 2**63, self.words, dtype=np.uint64) * np.uint64(2) \
            + self.random.integers(0, 2, self.words, dtype=np.uint64)

    def net(self, name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source in self.value:
                    self.value[current] = self.value[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                # an undriven net reads 0
                self.value[current] = np.zeros(self.words, np.uint64)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.instances[instance]
            cell = self.liberty[master]
            inputs = [p for p, (direction, _) in cell["pins"].items() if direction == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.value]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell["pins"][pin][1], inputs)
            values = [self.value[pins[p]] if p in pins else np.zeros(self.words, np.uint64) for p in inputs]
            self.value[current] = self.functions[key](values)
            stack.pop()
        return self.value[name]

    def all_nets(self):
        names = set(self.driver) | set(self.loads)
        for name in sorted(names):
            try:
                yield name, self.net(name)
            except (KeyError, TypeError):
                continue

    def reg(self, name):
        return self.register[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or globs")
    parser.add_argument("--query", action="append", default=[], help="NAME=EXPRESSION")
    parser.add_argument("--words", type=int, default=16, help="64 patterns a word")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--show-drivers", action="store_true")
    parser.add_argument("--prelude", help="Python lines that name terms for the queries")
    parser.add_argument("--exhaustive", nargs="*", default=[], help="registers that take every combination")
    arguments = parser.parse_args()

    paths = sorted({p for pattern in arguments.liberty for p in glob.glob(pattern)})
    liberty = read_liberty(paths)
    simulation = Simulation(read_netlist(arguments.netlist), liberty, arguments.words, arguments.seed,
                            arguments.exhaustive)
    reg = simulation.reg
    net = simulation.net

    def d(name):
        return net(simulation.register_pins[name]["D"])
    scope = {"reg": reg, "net": net, "d": d, "np": np}
    if arguments.prelude:
        exec(open(arguments.prelude).read(), scope)
    targets = {}
    for query in arguments.query:
        name, expression = query.split("=", 1)
        targets[name] = eval(expression, scope)
    found = {name: [] for name in targets}
    for name, signature in simulation.all_nets():
        for target, value in targets.items():
            if np.array_equal(signature, value):
                found[target].append(name)
            elif np.array_equal(signature, ~value):
                found[target].append("~" + name)
    for target in targets:
        hits = found[target]
        print(f"{target}: {len(hits)} nets")
        for hit in hits[:20]:
            plain = hit.lstrip("~")
            driver = simulation.driver.get(plain)
            detail = ""
            if arguments.show_drivers and driver:
                master = simulation.instances[driver[0]][0]
                detail = f"  (driver {driver[0]}/{driver[1]} {master}, {len(simulation.loads.get(plain, []))} loads)"
            print(f"  {hit}{detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
