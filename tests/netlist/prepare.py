#!/usr/bin/env python3
# ============================================================================
# prepare.py : scan chain trace and netlist copies for checks
# ============================================================================

import argparse
import glob
import os
import re
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")

# Model that stands for a switched tile in the simulations
SWITCHED = "dec_lane_switched"

# Chains of the top as the test section of the specification lists them: the
# tile at the head of each chain, whether band flip-flops follow it, and the
# clock that shifts it.
TOP_CHAINS = [
    (0, "u_lane0", True, "clk"),
    (1, "u_lane1", True, "clk"),
    (2, "u_lane2", True, "clk"),
    (3, "u_lane3", True, "clk"),
    (4, "u_lane4", False, "clk"),
    (5, "u_lane5", False, "clk"),
    (6, "u_lane6", False, "clk"),
    (7, "u_lane7", False, "clk"),
    (8, None, True, "rp_clk"),
]

# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------


class Instance:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = start
        self.pins = {}

    def plain_name(self):
        return self.name[1:] if self.name.startswith("\\") else self.name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def bit_keys(module, name, select):
    if select is not None:
        return [f"{name}[{index}]" for index in select]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def constant_keys(text):
    width, value = text.split("'")
    radix = value[0].lower()
    digits = value[1:].replace("_", "")
    if radix == "b":
        bits = digits
    elif radix == "h":
        bits = "".join(f"{int(digit, 16):04b}" for digit in digits)
    else:
        bits = f"{int(digits, 8 if radix == 'o' else 10):b}"
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"const{bit}" for bit in bits]


# Comments become blanks of the same length, so that offsets stay true
COMMENT = re.compile(r"/\*.*?\*/|(?:^|(?<=\s))//[^\n]*", re.S | re.M)


class Reader:
    def __init__(self, text):
        self.text = text
        blanked = COMMENT.sub(lambda match: " " * len(match.group(0)), text)
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(blanked)]
        self.at = 0

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token, where = self.tokens[self.at]
        if expected is not None and token != expected:
            raise SystemExit(f"netlist: expected {expected!r}, found {token!r} at offset {where}")
        self.at += 1
        return token

    def position(self):
        return self.tokens[self.at][1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def select(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            keys = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                keys += self.expression(module)
            self.take("}")
            return keys
        token = self.take()
        if "'" in token:
            return constant_keys(token)
        return bit_keys(module, token, self.select())


def read_netlist(path):
    reader = Reader(open(path).read())
    modules = {}
    module = None
    while reader.peek() is not None:
        token = reader.peek()
        if token == "module":
            reader.take()
            module = Module(reader.take())
            modules[module.name] = module
            reader.skip_statement()
        elif token == "endmodule":
            reader.take()
            module = None
        elif token in ("input", "output", "inout", "wire"):
            reader.take()
            select = reader.select()
            while True:
                name = reader.take()
                if select is not None:
                    module.ranges[name] = (select[0], select[-1])
                if token != "wire":
                    module.ports[name] = token
                if reader.take() == ";":
                    break
        elif token == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            module.assigns.append((left, right))
        else:
            start = reader.position()
            kind = reader.take()
            instance = Instance(kind, reader.take(), start)
            reader.take("(")
            while reader.peek() == ".":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                keys = reader.expression(module) if reader.peek() != ")" else []
                reader.take(")")
                if len(keys) == 1:
                    instance.pins[pin] = keys[0]
                else:
                    for index, key in enumerate(reversed(keys)):
                        instance.pins[f"{pin}[{index}]"] = key
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            instance.end = reader.tokens[reader.at - 1][1] + 1
            module.instances.append(instance)
    return modules, reader.text


def read_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]+);")
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
            pins = {}
            for item in declaration.finditer(match.group(2)):
                for name in item.group(3).split(","):
                    pins[name.strip()] = item.group(1)
            directions[match.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------


class Graph:
    def __init__(self, module, directions):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name, direction in module.ports.items():
            for key in bit_keys(module, name, None):
                if direction == "input":
                    self.drivers[self.find(key)].append(("port", key))
                else:
                    self.loads[self.find(key)].append(("port", key))
        for instance in module.instances:
            pins = directions.get(instance.kind)
            if pins is None:
                raise SystemExit(f"netlist: no model of {instance.kind}")
            for pin, key in instance.pins.items():
                base = pin.split("[")[0]
                if base not in pins:
                    raise SystemExit(f"netlist: {instance.kind} has no pin {base}")
                net = self.find(key)
                if pins[base] == "output":
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))
        for net, constant in ((self.find("const0"), "const0"), (self.find("const1"), "const1")):
            self.drivers[net].append(("constant", constant))

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def net(self, instance, pin):
        return self.find(instance.pins[pin])

    def driver_names(self, net):
        return [what[1] if isinstance(what[0], str) else f"{what[0].plain_name()}/{what[1]}"
                for what in self.drivers[net]]


def is_clamp(instance, clamp):
    return instance.kind.startswith("AND") and instance.plain_name().startswith(clamp)


def output_pin(instance, directions):
    outputs = [pin for pin, direction in directions[instance.kind].items() if direction == "output"]
    return outputs[0]


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------


class TraceError(Exception):
    pass


def next_stage(graph, directions, net, tile_kind, clamp):
    """The scan inputs and ports that a net reaches through buffers,
    inverters and clamps, each with the inversions on the way."""
    found = []
    seen = set()
    queue = deque([(net, 0)])
    while queue:
        net, inversions = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if len(graph.drivers[net]) != 1:
            raise TraceError(f"net {net} has {len(graph.drivers[net])} drivers: "
                             f"{' '.join(graph.driver_names(net))}")
        for instance, pin in graph.loads[net]:
            if instance == "port":
                if pin.split("[")[0] == "scan_out":
                    found.append(("port", pin, inversions))
            elif pin == "SI" and "SI" in directions[instance.kind]:
                found.append(("flop", instance, inversions))
            elif instance.kind == tile_kind and pin == "scan_in":
                found.append(("tile", instance, inversions))
            elif BUFFER.match(instance.kind) or is_clamp(instance, clamp):
                step = 1 if INVERTER.match(instance.kind) else 0
                queue.append((graph.net(instance, output_pin(instance, directions)), inversions + step))
    return found


def trace_chain(graph, directions, start, tile_kind, tile_chain, clamp):
    members = []
    inversions = 0
    length = 0
    net = graph.find(start)
    while True:
        found = next_stage(graph, directions, net, tile_kind, clamp)
        if len(found) != 1:
            names = [item[1] if item[0] == "port" else item[1].plain_name() for item in found]
            raise TraceError(f"after {length} flip-flops the chain reaches {len(found)} scan inputs "
                             f"or ports: {' '.join(names) or 'none'}")
        what, target, steps = found[0]
        inversions += steps
        if what == "port":
            return members, length, inversions, target
        if any(target is member for member in members):
            raise TraceError(f"the chain loops at {target.plain_name()}")
        members.append(target)
        if what == "flop":
            length += 1
            inversions += 1
            net = graph.net(target, "QN")
        else:
            length += tile_chain["length"]
            inversions += tile_chain["inversions"]
            net = graph.net(target, "scan_out")


def clock_root(graph, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        drivers = graph.drivers[net]
        if len(drivers) != 1:
            root = "?"
            break
        what, pin = drivers[0]
        if what == "port":
            root = pin
            break
        if isinstance(what, str):
            root = "?"
            break
        if what.kind.startswith("ICG"):
            net = graph.net(what, "CLK")
        elif BUFFER.match(what.kind):
            net = graph.net(what, "A")
        else:
            root = f"?{what.plain_name()}"
            break
    else:
        root = memo[net]
    for step in path:
        memo[step] = root
    return root


def member_clocks(graph, members, memo):
    roots = set()
    for member in members:
        pin = "CLK" if "CLK" in member.pins else "clk"
        roots.add(clock_root(graph, graph.net(member, pin), memo))
    return roots


def ends(members):
    if not members:
        return "no flip-flops"
    return f"{members[0].plain_name()} to {members[-1].plain_name()}"


def sequential_cells(module):
    """Scan and plain flip-flops, spares aside: those stay off the chains with
    every input tied low."""
    cells = [instance for instance in module.instances
             if SEQUENTIAL.match(instance.kind) and not instance.plain_name().startswith("spare_")]
    scan = [instance for instance in cells if "SI" in instance.pins]
    plain = [instance for instance in cells if "SI" not in instance.pins]
    return scan, plain


def trace_tile(modules, directions, tile_kind, clamp, report):
    tile = modules[tile_kind]
    graph = Graph(tile, directions)
    members, length, inversions, port = trace_chain(graph, directions, "scan_in", None, None, clamp)
    problems = []
    if port != "scan_out":
        problems.append(f"tile chain ends at {port}")
    scan, plain = sequential_cells(tile)
    missing = set(map(id, scan)) - set(map(id, members))
    if missing:
        problems.append(f"tile: {len(missing)} scan flip-flops on no chain")
    if plain:
        problems.append(f"tile: {len(plain)} flip-flops without scan, such as {plain[0].plain_name()}")
    roots = member_clocks(graph, members, {})
    if roots != {"clk"}:
        problems.append(f"tile chain clocked by {' '.join(sorted(roots))}")
    report.append(f"tile   {length:5d} flip-flops  {inversions:5d} inversions  clock {' '.join(sorted(roots))}  "
                  f"{ends(members)}")
    return {"length": length, "inversions": inversions}, problems


def trace_top(top, directions, tile_kind, tile_chain, clamp, non_scan, report, plusargs):
    graph = Graph(top, directions)
    memo = {}
    on_chain = set()
    problems = []
    for chain, tile_name, band, clock in TOP_CHAINS:
        try:
            members, length, inversions, port = trace_chain(graph, directions, f"scan_in[{chain}]", tile_kind,
                                                            tile_chain, clamp)
        except TraceError as error:
            problems.append(f"chain {chain}: {error}")
            continue
        tiles = [member.plain_name() for member in members if member.kind == tile_kind]
        flops = [member for member in members if member.kind != tile_kind]
        if port != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {port}")
        if tiles != ([tile_name] if tile_name else []) or (tile_name and members[0].kind != tile_kind):
            problems.append(f"chain {chain} holds the tiles {' '.join(tiles) or 'none'}")
        if bool(flops) != band:
            problems.append(f"chain {chain} holds {len(flops)} band flip-flops")
        roots = member_clocks(graph, members, memo)
        if roots != {clock}:
            problems.append(f"chain {chain} clocked by {' '.join(sorted(roots))}, not {clock}")
        on_chain.update(map(id, members))
        report.append(f"chain {chain} {length:5d} flip-flops  {inversions:5d} inversions  "
                      f"clock {' '.join(sorted(roots))}  {ends(members)}")
        plusargs.append(f"+chain{chain}_length={length}")
        plusargs.append(f"+chain{chain}_invert={inversions % 2}")

    scan, plain = sequential_cells(top)
    missing = [flop for flop in scan if id(flop) not in on_chain]
    if missing:
        problems.append(f"{len(missing)} band scan flip-flops on no chain, such as {missing[0].plain_name()}")
    unexpected = [flop.plain_name() for flop in plain if not flop.plain_name().startswith(non_scan)]
    if unexpected:
        problems.append(f"{len(unexpected)} band flip-flops without scan, such as {unexpected[0]}")
    report.append(f"band   {len(scan)} scan flip-flops, {len(plain)} without scan: "
                  f"{' '.join(flop.plain_name() for flop in plain)}")
    return problems


def command_chains(arguments):
    # The lengths are written only for a clean trace, so that no simulation
    # runs on a stale file
    if os.path.exists(arguments.output):
        os.remove(arguments.output)

    directions = read_directions(sorted(glob.glob(f"{arguments.cells}/*.v")))
    directions.update(read_directions([arguments.tile]))
    tile_modules, _ = read_netlist(arguments.tile)
    report = []
    plusargs = []
    try:
        tile_chain, problems = trace_tile(tile_modules, directions, arguments.tile_module, arguments.clamp, report)
    except TraceError as error:
        tile_chain, problems = None, [f"tile chain: {error}"]

    if tile_chain is not None and arguments.top is None:
        plusargs.append(f"+chain0_length={tile_chain['length']}")
        plusargs.append(f"+chain0_invert={tile_chain['inversions'] % 2}")
    elif tile_chain is not None:
        modules, _ = read_netlist(arguments.top)
        problems += trace_top(modules[arguments.top_module], directions, arguments.tile_module, tile_chain,
                              arguments.clamp, arguments.non_scan, report, plusargs)

    report += [f"problem: {problem}" for problem in problems]
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        raise SystemExit(1)
    open(arguments.output, "w").write("\n".join(plusargs) + "\n")


# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------


def edit(text, instance, old, new):
    statement = text[instance.start:instance.end]
    changed = re.sub(old, new, statement, count=1)
    if changed == statement:
        raise SystemExit(f"edit: {old} not found in {instance.plain_name()}")
    return changed


# An escaped name ends at white space
def spelled(key):
    return key + " " if key.startswith("\\") else key


def apply_edits(text, edits):
    for start, end, replacement in sorted(edits, key=lambda item: item[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def cell_directions(arguments):
    directions = read_directions(sorted(glob.glob(f"{arguments.cells}/*.v")))
    directions.update(read_directions([arguments.tile]))
    return directions


def clamp_to_buffer(top, graph, text, lane_pin, clamp_prefix):
    """The edit that puts a buffer in place of the clamp on one tile output."""
    lane, pin = lane_pin.split(".")
    tile = next(instance for instance in top.instances if instance.plain_name() == lane)
    queue = deque([graph.net(tile, pin)])
    clamp = None
    while queue and clamp is None:
        net = queue.popleft()
        for load, load_pin in graph.loads[net]:
            if isinstance(load, str):
                continue
            if is_clamp(load, clamp_prefix):
                clamp = (load, load_pin)
            elif BUFFER.match(load.kind) and not INVERTER.match(load.kind):
                queue.append(graph.net(load, "Y"))
    if clamp is None:
        raise SystemExit(f"unclamp: no clamp on {lane_pin}")
    gate, data = clamp
    replacement = (f"BUFx2_ASAP7_75t_R {spelled(gate.name)} (.A({spelled(gate.pins[data])}), "
                   f".Y({spelled(gate.pins['Y'])}));")
    print(f"unclamp: clamp {gate.plain_name()} on {lane_pin} replaced by a buffer")
    return gate.start, gate.end, replacement


def command_switch(arguments):
    """The east tiles behind a model that can make their outputs unknown."""
    modules, text = read_netlist(arguments.top)
    top = modules[arguments.top_module]
    edits = []
    for instance in top.instances:
        if instance.kind == arguments.tile_module and instance.plain_name() in arguments.lanes:
            edits.append((instance.start, instance.end,
                          edit(text, instance, rf"^{arguments.tile_module}\b", SWITCHED)))
    open(arguments.output, "w").write(apply_edits(text, edits))
    print(f"switch: {len(arguments.lanes)} tiles behind {SWITCHED}")


# ----------------------------------------------------------------------------
# Faults planted in a netlist
# ----------------------------------------------------------------------------


def command_unclamp(arguments):
    """One clamp of a switched tile's output replaced by a buffer."""
    modules, text = read_netlist(arguments.top)
    top = modules[arguments.top_module]
    graph = Graph(top, cell_directions(arguments))
    edits = [clamp_to_buffer(top, graph, text, arguments.pin, arguments.clamp)]
    open(arguments.output, "w").write(apply_edits(text, edits))


def tie_pin(text, instance, pin, key, value):
    return (instance.start, instance.end,
            edit(text, instance, rf"\.{re.escape(pin)}\(\s*{re.escape(spelled(key).strip())}\s*\)", f".{pin}(1'b{value})"))


def command_tie(arguments):
    """Every cell input on one port's net tied to a constant."""
    modules, text = read_netlist(arguments.top)
    top = modules[arguments.top_module]
    graph = Graph(top, cell_directions(arguments))
    loads = [(load, pin) for load, pin in graph.loads[graph.find(arguments.port)] if not isinstance(load, str)]
    if not loads:
        raise SystemExit(f"tie: {arguments.port} reaches no cell")
    edits = [tie_pin(text, load, pin, load.pins[pin], arguments.value) for load, pin in loads]
    open(arguments.output, "w").write(apply_edits(text, edits))
    print(f"tie: {' '.join(f'{load.plain_name()}/{pin}' for load, pin in loads)} "
          f"tied to {arguments.value} in place of {arguments.port}")


def command_unreset(arguments):
    """The reset taken out of the logic ahead of one flip-flop, at the
    nearest gate that the synchronized reset reaches."""
    directions = cell_directions(arguments)
    modules, text = read_netlist(arguments.top)
    top = modules[arguments.top_module]
    graph = Graph(top, directions)
    named = {instance.plain_name(): instance for instance in top.instances}

    # Each net of the reset tree, with its value once the reset has ended
    source = next((instance for name, instance in named.items() if name.startswith(arguments.reset)), None)
    if source is None:
        raise SystemExit(f"unreset: no flip-flop {arguments.reset}")
    pin = output_pin(source, directions)
    start = graph.net(source, pin)
    released = {start: 0 if pin == "QN" else 1}
    queue = deque([start])
    while queue:
        net = queue.popleft()
        for load, _ in graph.loads[net]:
            if isinstance(load, str) or not BUFFER.match(load.kind):
                continue
            out = graph.net(load, output_pin(load, directions))
            if out not in released:
                released[out] = released[net] ^ bool(INVERTER.match(load.kind))
                queue.append(out)

    victim = next((instance for name, instance in named.items() if name.startswith(arguments.flop)), None)
    if victim is None:
        raise SystemExit(f"unreset: no flip-flop {arguments.flop}")
    queue = deque([graph.net(victim, "D")])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for gate, _ in graph.drivers[net]:
            if isinstance(gate, str) or SEQUENTIAL.match(gate.kind):
                continue
            inputs = [(pin, key) for pin, key in gate.pins.items()
                      if directions[gate.kind].get(pin.split("[")[0]) == "input"]
            for pin, key in inputs:
                if graph.find(key) in released and not BUFFER.match(gate.kind):
                    value = int(released[graph.find(key)])
                    fanout = len(graph.loads[graph.net(gate, output_pin(gate, directions))])
                    open(arguments.output, "w").write(apply_edits(text, [tie_pin(text, gate, pin, key, value)]))
                    print(f"unreset: {gate.plain_name()}/{pin} ahead of {victim.plain_name()} tied to {value}, "
                          f"the gate driving {fanout} loads")
                    return
            queue.extend(graph.find(key) for _, key in inputs)
    raise SystemExit(f"unreset: the reset reaches no gate ahead of {victim.plain_name()}")


def command_break(arguments):
    """One band flip-flop of a chain with its scan enable tied low."""
    directions = cell_directions(arguments)
    tile_modules, _ = read_netlist(arguments.tile)
    tile_graph = Graph(tile_modules[arguments.tile_module], directions)
    members, length, inversions, _ = trace_chain(tile_graph, directions, "scan_in", None, None, arguments.clamp)
    tile_chain = {"length": length, "inversions": inversions}

    modules, text = read_netlist(arguments.top)
    top = modules[arguments.top_module]
    graph = Graph(top, directions)
    members, _, _, _ = trace_chain(graph, directions, f"scan_in[{arguments.chain}]", arguments.tile_module,
                                   tile_chain, arguments.clamp)
    flops = [member for member in members if member.kind != arguments.tile_module]
    victim = flops[len(flops) // 2]
    changed = edit(text, victim, r"\.SE\([^)]*\)", ".SE(1'b0)")
    open(arguments.output, "w").write(apply_edits(text, [(victim.start, victim.end, changed)]))
    print(f"break: chain {arguments.chain}, {victim.plain_name()} has its scan enable tied low")


def command_clamps(arguments):
    """Every output of the switched tiles into clamps and nothing else."""
    directions = cell_directions(arguments)
    directions[SWITCHED] = directions[arguments.tile_module]
    modules, _ = read_netlist(arguments.top)
    top = modules[arguments.top_module]
    graph = Graph(top, directions)
    clamped = 0
    unused = []
    buffered = []
    problems = []
    for tile in top.instances:
        if tile.kind not in (arguments.tile_module, SWITCHED) or tile.plain_name() not in arguments.lanes:
            continue
        for pin, key in tile.pins.items():
            if directions[arguments.tile_module][pin.split("[")[0]] != "output":
                continue
            name = f"{tile.plain_name()}.{pin}"
            clamps = []
            others = []
            depth = 0
            queue = deque([(graph.find(key), 0)])
            while queue:
                net, buffers = queue.popleft()
                for load, load_pin in graph.loads[net]:
                    if isinstance(load, str):
                        others.append(load_pin)
                    elif is_clamp(load, arguments.clamp):
                        clamps.append(load)
                        depth = max(depth, buffers)
                    elif BUFFER.match(load.kind):
                        queue.append((graph.net(load, output_pin(load, directions)), buffers + 1))
                    else:
                        others.append(load.plain_name())
            if others:
                problems.append(f"{name} drives {' '.join(others)} beside its clamp")
            elif not clamps and depth == 0 and not graph.loads[graph.find(key)]:
                unused.append(name)
            elif not clamps:
                problems.append(f"{name} reaches no clamp")
            elif depth:
                buffered.append(f"{name} ({depth})")
            else:
                clamped += 1

    report = [f"clamps: {clamped} outputs of the switched tiles straight into a clamp, "
              f"{len(buffered)} through buffers, {len(unused)} unused"]
    if buffered:
        report.append(f"note: buffers ahead of the clamp on {' '.join(buffered)}")
    report += [f"problem: {problem}" for problem in problems]
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        raise SystemExit(1)


def command_watch(arguments):
    """Bind lines that put a watch on the output of every flip-flop cell."""
    directions = read_directions(sorted(glob.glob(f"{arguments.cells}/*.v")))
    kinds = set()
    for path in arguments.netlists:
        for match in re.finditer(r"^\s*((?:DFF|SDF)\w+)\s", open(path).read(), re.M):
            kinds.add(match.group(1))
    lines = ["// " + "=" * 76,
             f"// {arguments.output.split('/')[-1]} : watches bound to every flip-flop cell",
             "// " + "=" * 76, ""]
    for kind in sorted(kinds):
        pin = next(pin for pin, direction in directions[kind].items() if direction == "output")
        lines.append(f"bind {kind} flop_watch watch (.q({pin}));")
    open(arguments.output, "w").write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--tile-module", default="dec_lane")
    parser.add_argument("--top-module", default="dec_top")
    parser.add_argument("--clamp", default="u_iso_lane")
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--tile", required=True)
    chains.add_argument("--top")
    chains.add_argument("--non-scan", default="u_reg_port.ctrl_iso")
    chains.add_argument("--report", required=True)
    chains.add_argument("--output", required=True)

    switch = commands.add_parser("switch")
    switch.add_argument("--top", required=True)
    switch.add_argument("--tile", required=True)
    switch.add_argument("--lanes", nargs="+", default=["u_lane4", "u_lane5", "u_lane6", "u_lane7"])
    switch.add_argument("--output", required=True)

    broken = commands.add_parser("break")
    broken.add_argument("--top", required=True)
    broken.add_argument("--tile", required=True)
    broken.add_argument("--chain", type=int, default=2)
    broken.add_argument("--output", required=True)

    unclamp = commands.add_parser("unclamp")
    unclamp.add_argument("--top", required=True)
    unclamp.add_argument("--tile", required=True)
    unclamp.add_argument("--pin", required=True, help="LANE.PIN, such as u_lane5.out_valid")
    unclamp.add_argument("--output", required=True)

    tie = commands.add_parser("tie")
    tie.add_argument("--top", required=True)
    tie.add_argument("--tile", required=True)
    tie.add_argument("--port", required=True)
    tie.add_argument("--value", choices=["0", "1"], required=True)
    tie.add_argument("--output", required=True)

    unreset = commands.add_parser("unreset")
    unreset.add_argument("--top", required=True)
    unreset.add_argument("--tile", required=True)
    unreset.add_argument("--flop", required=True)
    unreset.add_argument("--reset", default="u_core_reset.stage2")
    unreset.add_argument("--output", required=True)

    clamps = commands.add_parser("clamps")
    clamps.add_argument("--top", required=True)
    clamps.add_argument("--tile", required=True)
    clamps.add_argument("--lanes", nargs="+", default=["u_lane4", "u_lane5", "u_lane6", "u_lane7"])
    clamps.add_argument("--report", required=True)

    watch = commands.add_parser("watch")
    watch.add_argument("--netlists", nargs="+", required=True)
    watch.add_argument("--output", required=True)

    arguments = parser.parse_args()
    {"chains": command_chains, "switch": command_switch, "break": command_break, "unclamp": command_unclamp,
     "tie": command_tie, "unreset": command_unreset, "clamps": command_clamps,
     "watch": command_watch}[arguments.command](arguments)


if __name__ == "__main__":
    main()
