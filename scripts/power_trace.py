#!/usr/bin/env python3
"""Sign-off's per-instance power table by class and by unit, with every register's clock traced through the netlist."""

import argparse
import collections
import json
import math
import os
import re
import sys

STD_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ("sequential", "clock tree", "clock gates", "macros", "combinational", "physical")


class TraceError(Exception):
    pass


def fail(message):
    raise TraceError(message)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path!r} does not exist")
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {what} {path}: {error}")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){};:,])
  | (?P<word>[^\s(){};:,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    __slots__ = ("kind", "names", "attributes", "groups")

    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def all(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def parse_liberty(path):
    text = read_text(path, "Liberty")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line_of(text, position)}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup == "string":
            tokens.append(match.group()[1:-1])
        elif match.lastgroup in ("punct", "word"):
            tokens.append(match.group())
        position = match.end()
    count = len(tokens)
    if count < 5 or tokens[0] != "library" or tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
        fail(f"{path} is not a Liberty library")
    index = 5

    def body(group):
        nonlocal index
        while True:
            if index >= count:
                fail(f"{path}: group {group.kind} ({' '.join(group.names)}) is not closed")
            if tokens[index] == "}":
                index += 1
                return
            name = tokens[index]
            index += 1
            if index >= count:
                fail(f"{path}: the file ends after {name!r}")
            if tokens[index] == ":":
                value = [tokens[index + 1]]
                index += 2
                while index < count and tokens[index] not in (";", "}") and \
                        (index + 1 >= count or tokens[index + 1] not in (":", "(")):
                    value.append(tokens[index])
                    index += 1
                if index < count and tokens[index] == ";":
                    index += 1
                group.attributes[name] = " ".join(value)
            elif tokens[index] == "(":
                index += 1
                args = [""]
                while index < count and tokens[index] != ")":
                    if tokens[index] == ",":
                        args.append("")
                    else:
                        args[-1] += tokens[index]
                    index += 1
                args = [arg for arg in args if arg]
                index += 1
                if index < count and tokens[index] == "{":
                    index += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    group.attributes[name] = args
                    if index < count and tokens[index] == ";":
                        index += 1
            else:
                fail(f"{path}: cannot read the statement {name!r} {tokens[index]!r}")

    library = Group("library", [tokens[2]])
    body(library)
    return library


def truthy(value):
    return str(value).strip().strip('"').lower() == "true"


def scalar_energy(group):
    values = group.attributes.get("values") if group else None
    if not values or len(values) != 1:
        return None
    try:
        return float(values[0].split(",")[0])
    except ValueError:
        return None


def internal_energies(cell_group):
    """{pin or bus range: [(when, rise pJ, fall pJ)]} of the scalar internal power on a macro's pins"""
    pins = []
    for pin in cell_group.all("pin", "bus"):
        pins += [pin] + pin.all("pin")
    result = {}
    for pin in pins:
        for power in pin.all("internal_power"):
            rise = scalar_energy(next(iter(power.all("rise_power")), None))
            fall = scalar_energy(next(iter(power.all("fall_power")), None))
            if rise is None and fall is None:
                continue
            for name in pin.names:
                result.setdefault(name, []).append((power.attributes.get("when", ""), rise or 0.0, fall or 0.0))
    return result


class Cell:
    def __init__(self, group, library, macro_library):
        self.name = group.names[0]
        self.library = library
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_clock = self.gate_out = self.gate_enable = None
        self.filler = truthy(group.attributes.get("is_filler_cell", "false"))
        self.memory = bool(group.all("memory")) or macro_library
        self.icg = "clock_gating_integrated_cell" in group.attributes
        self.flop = bool(group.all("ff", "ff_bank"))
        self.latch = bool(group.all("latch", "latch_bank"))
        self.statetable = bool(group.all("statetable"))
        self.energies = internal_energies(group) if self.memory else {}
        for pin in group.all("pin", "bus", "bundle"):
            direction = pin.attributes.get("direction", "").strip('"')
            for name in pin.names:
                self.directions[name] = direction
                if "function" in pin.attributes:
                    self.functions[name] = pin.attributes["function"]
                if truthy(pin.attributes.get("clock", "false")):
                    self.clock_pins.add(name)
                if truthy(pin.attributes.get("clock_gate_clock_pin", "false")):
                    self.gate_clock = name
                if truthy(pin.attributes.get("clock_gate_out_pin", "false")):
                    self.gate_out = name
                if truthy(pin.attributes.get("clock_gate_enable_pin", "false")):
                    self.gate_enable = name
        for ff in group.all("ff", "ff_bank"):
            self.clock_pins.update(re.findall(r"[A-Za-z_]\w*", ff.attributes.get("clocked_on", "")))
        for latch in group.all("latch", "latch_bank"):
            self.clock_pins.update(re.findall(r"[A-Za-z_]\w*", latch.attributes.get("enable", "")))
        self.inputs = [name for name, direction in self.directions.items() if direction == "input"]
        self.outputs = [name for name, direction in self.directions.items() if direction in ("output", "inout")]
        self.buffer = self.inverter = False
        if len(self.inputs) == 1 and len(self.outputs) == 1 and not (self.flop or self.latch or self.statetable):
            function = re.sub(r"[\s()]", "", self.functions.get(self.outputs[0], ""))
            self.buffer = function == self.inputs[0]
            self.inverter = function in (f"!{self.inputs[0]}", f"{self.inputs[0]}'")

    @property
    def sequential(self):
        return (self.flop or self.latch or self.statetable) and not self.icg and not self.memory


def read_cells(paths, macro_paths):
    cells = {}
    for path, macro in [(path, False) for path in paths] + [(path, True) for path in macro_paths]:
        for group in parse_liberty(path).all("cell"):
            cell = Cell(group, path, macro)
            cells.setdefault(cell.name, cell)
    return cells


def find_libraries(args, netlist):
    standard = list(args.liberty or [])
    if not standard:
        home = os.environ.get("FLOW_HOME", "")
        path = os.path.join(home, STD_LIBERTY)
        if not home or not os.path.isfile(path):
            fail(f"no --liberty given, and $FLOW_HOME/{STD_LIBERTY} is not there")
        standard = [path]
    macros = list(args.macro_liberty or [])
    if not macros:
        known = read_cells(standard, [])
        pdk = os.environ.get("PDK_ROOT", "")
        for cell in sorted(set(netlist.instances.values()) - set(known)):
            path = os.path.join(pdk, SRAM_LIBERTY.format(cell=cell))
            if pdk and os.path.isfile(path):
                macros.append(path)
    return read_cells(standard, macros)


# netlist

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
''', re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.pins = {}
        self.alias = {}
        self.constants = set()

    def canon(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def parse_netlist(path):
    text = read_text(path, "netlist")
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line_of(text, position)}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("id", match.group()[1:], position))
        elif kind == "word":
            tokens.append(("id", match.group(), position))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group(), position))
        position = match.end()
    netlist = Netlist()
    ranges = {}
    index = 0
    count = len(tokens)

    def stop(message):
        at = tokens[min(index, count - 1)][2] if count else 0
        fail(f"{path}:{line_of(text, at)}: {message}")

    def peek():
        return tokens[index][1] if index < count else None

    def take(value=None):
        nonlocal index
        if index >= count:
            stop("the file ends early")
        token = tokens[index]
        if value is not None and token[1] != value:
            stop(f"expected {value!r}, found {token[1]!r}")
        index += 1
        return token

    def number():
        kind, value, _ = take()
        if kind != "number":
            stop(f"expected a number, found {value!r}")
        return int(value)

    def select():
        take("[")
        high = low = number()
        if peek() == ":":
            take(":")
            low = number()
        take("]")
        return high, low

    def bits(name, span):
        span = span or ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        if peek() == "{":
            take("{")
            result = []
            while True:
                result += expression()
                if peek() != ",":
                    break
                take(",")
            take("}")
            return result
        kind, value, _ = take()
        if kind == "constant":
            width = value.split("'")[0]
            return [f"const:{value}"] * (int(width) if width else 32)
        if kind != "id":
            stop(f"cannot read the connection {value!r}")
        return bits(value, select() if peek() == "[" else None)

    def declaration(kind):
        span = select() if peek() == "[" else None
        while True:
            what, name, _ = take()
            if what != "id":
                stop(f"expected a name, found {name!r}")
            if span:
                ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in bits(name, span):
                    netlist.ports[bit] = kind
            if peek() != ",":
                break
            take(",")
        take(";")

    def assign():
        left = expression()
        take("=")
        right = expression()
        take(";")
        if len(left) != len(right):
            stop(f"an assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if source.startswith("const:"):
                netlist.constants.add(target)
                continue
            target, source = netlist.canon(target), netlist.canon(source)
            if target != source:
                netlist.alias[target] = source

    def instance(cell):
        if peek() == "#":
            stop(f"an instance of {cell} has parameters, which are not read")
        kind, name, _ = take()
        if kind != "id":
            stop(f"expected an instance name after {cell}, found {name!r}")
        take("(")
        connections = []
        while peek() != ")":
            if peek() == ",":
                take(",")
                continue
            if peek() != ".":
                stop(f"instance {name} connects by position, and only named connections are read")
            take(".")
            pin = take()[1]
            take("(")
            if peek() == ")":
                take(")")
                continue
            nets = expression()
            take(")")
            if len(nets) == 1:
                connections.append((pin, nets[0]))
            else:
                connections += [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
        take(")")
        take(";")
        if name in netlist.instances:
            stop(f"instance {name} is declared twice")
        netlist.instances[name] = cell
        netlist.pins[name] = connections

    while index < count:
        if take()[1] != "module":
            stop("expected a module")
        if netlist.module:
            stop("the netlist has more than one module, and only a flat netlist is read")
        netlist.module = take()[1]
        if peek() == "(":
            depth = 0
            while True:
                value = take()[1]
                depth += (value == "(") - (value == ")")
                if depth == 0:
                    break
        take(";")
        while True:
            kind, word, _ = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                if peek() == "wire":
                    take()
                declaration(word)
            elif word == "assign":
                assign()
            elif kind == "id":
                instance(word)
            else:
                stop(f"cannot read the statement at {word!r}")
    if not netlist.instances:
        fail(f"{path}: the netlist has no instances")
    return netlist


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        missing = sorted({cell for cell in netlist.instances.values() if cell not in cells})
        if missing:
            fail(f"no Liberty for the netlist's cells {', '.join(missing[:8])}; give it with --liberty or --macro-liberty")
        for port, direction in netlist.ports.items():
            net = netlist.canon(port)
            if direction == "input":
                self.driver[net] = ("<port>", port)
            else:
                self.loads[net].append(("<port>", port))
        for name, connections in netlist.pins.items():
            cell = cells[netlist.instances[name]]
            for pin, net in connections:
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[", 1)[0]))
                if direction is None:
                    fail(f"{name} ({cell.name}) connects pin {pin}, which its Liberty does not have")
                if net.startswith("const:"):
                    continue
                net = netlist.canon(net)
                self.pin_net[(name, pin)] = net
                if direction in ("output", "inout"):
                    if self.driver.get(net, (name, pin)) != (name, pin):
                        other = self.driver[net]
                        fail(f"net {net} has two drivers, {other[0]}.{other[1]} and {name}.{pin}")
                    self.driver[net] = (name, pin)
                if direction in ("input", "inout"):
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.cells[self.netlist.instances[name]]

    def output_net(self, name):
        cell = self.cell(name)
        return self.pin_net.get((name, cell.outputs[0])) if cell.outputs else None


# power table and activity

def read_power(path):
    text = read_text(path, "power table")
    if not text.endswith("\n"):
        fail(f"{path}: the last line has no newline, so the table was cut short")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != COLUMNS:
        fail(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} columns, not {len(COLUMNS)}: {line[:80]!r}")
        name, cell = fields[0], fields[1]
        if not name or not re.fullmatch(r"[A-Za-z_][\w$]*", cell):
            fail(f"{path}:{number}: no instance or cell name: {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number: {line[:80]!r}")
        if not all(map(math.isfinite, (internal, switching, leakage, total))):
            fail(f"{path}:{number}: a power that is not finite: {line[:80]!r}")
        parts = internal + switching + leakage
        if abs(parts - total) > 1e-15 + 1e-6 * max(abs(total), abs(internal)):
            fail(f"{path}:{number}: {name} has internal + switching + leakage {parts:.6e} W and a total of {total:.6e} W")
        if name in rows:
            fail(f"{path}:{number}: instance {name} is listed twice")
        rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: the table has no rows")
    return rows


ACTIVITY_SET = re.compile(r'^set\s+"?::so::activity\((.*)\)"?\s+\{\s*(\S+)\s+(\S+)\s*\}$')


def read_activity(path):
    """{instance.pin or port: (transitions per second, share of time high)}"""
    text = read_text(path, "activity file")
    activity = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("set ") and "::so::activity(" in line:
            match = ACTIVITY_SET.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read the activity line {line[:80]!r}")
            name, density, duty = re.sub(r"\\(.)", r"\1", match.group(1)), match.group(2), match.group(3)
        elif line.startswith("set_power_activity"):
            options = dict(re.findall(r"(-\w+)\s+(\{[^}]*\}|\S+)", line))
            name = (options.get("-pins") or options.get("-input_ports") or "").strip("{}")
            density = options.get("-density", options.get("-activity"))
            duty = options.get("-duty", "nan")
            if not name or density is None:
                fail(f"{path}:{number}: cannot read the activity line {line[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", name).replace("/", ".")
        else:
            continue
        try:
            activity[name] = (float(density), float(duty))
        except ValueError:
            fail(f"{path}:{number}: an activity that is not a number: {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity in it (set \"::so::activity(...)\" or set_power_activity lines)")
    return activity


# names

PHYSICAL = (("fill", "fill"), ("tap", "tap"), ("antenna", "antenna"), ("decap", "decap"), ("endcap", "endcap"))


def physical_kind(cell_name, cell):
    for kind, word in PHYSICAL:
        if word in cell_name.lower():
            return kind
    return "fill" if cell is not None and cell.filler else None


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def base_of(name):
    base = re.sub(r"\$_.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    return re.sub(r"\[\d+\]", "[*]", base)


def enable_register(name):
    return "$_DFFE_" in name


def macro_kind(name, cell):
    for kind in ("tag", "data"):
        if kind in name.lower():
            return kind
    return cell


# clock trace

class ClockTrace:
    def __init__(self, design, clock_ports):
        self.design = design
        self.clock_ports = set(clock_ports)
        self.memo = {}
        self.sinks = {}
        self.gate_root = {}
        self.tree = {}
        self.other_loads = collections.Counter()
        self.trace_sinks()
        self.walk_tree()

    def up(self, net, sink):
        """(root kind 'port' or 'gate', root, tree cells on the way) for a clock net"""
        design = self.design
        chain = []
        seen = set()
        while net not in self.memo:
            if net in seen:
                fail(f"the clock of {sink} runs in a loop at net {net}")
            seen.add(net)
            if net in design.netlist.constants:
                fail(f"cannot trace the clock of {sink}: net {net} is tied to a constant")
            driver = design.driver.get(net)
            if driver is None:
                fail(f"cannot trace the clock of {sink}: net {net} has no driver")
            name, pin = driver
            if name == "<port>":
                if pin not in self.clock_ports:
                    fail(f"cannot trace the clock of {sink}: it comes from the port {pin}, which is no clock port "
                         f"({', '.join(sorted(self.clock_ports))}; add one with --clock-port)")
                self.memo[net] = ("port", pin, 0)
                break
            cell = design.cell(name)
            if cell.icg and pin == cell.gate_out:
                self.memo[net] = ("gate", name, 0)
                break
            if not (cell.buffer or cell.inverter):
                fail(f"cannot trace the clock of {sink}: net {net} is driven by {name}.{pin} ({cell.name}), "
                     "which is no buffer, inverter, clock gate or port")
            source = design.pin_net.get((name, cell.inputs[0]))
            if source is None:
                fail(f"cannot trace the clock of {sink}: {name} ({cell.name}) has its input unconnected")
            chain.append(net)
            net = source
        kind, root, depth = self.memo[net]
        for step in reversed(chain):
            depth += 1
            self.memo[step] = (kind, root, depth)
        return self.memo[chain[0]] if chain else self.memo[net]

    def trace_sinks(self):
        design = self.design
        for name, cell_name in design.netlist.instances.items():
            cell = design.cells[cell_name]
            if cell.icg:
                roles = [(cell.gate_clock, "clock gate")]
            elif cell.memory:
                roles = [(pin, "macro") for pin in sorted(cell.clock_pins)]
            elif cell.sequential:
                if not cell.clock_pins:
                    fail(f"register {name} ({cell_name}) has no clock pin in its Liberty")
                roles = [(pin, "register") for pin in sorted(cell.clock_pins)]
            else:
                continue
            for pin, role in roles:
                net = design.pin_net.get((name, pin))
                if net is None and role != "macro":
                    fail(f"cannot trace the clock of {role} {name}: pin {pin} is not connected")
                if net is None:
                    continue
                try:
                    self.sinks[(name, pin)] = self.up(net, f"{role} {name} (pin {pin})")
                except TraceError:
                    if role != "macro":
                        raise
                    self.sinks[(name, pin)] = None
                if role == "clock gate":
                    self.gate_root[name] = self.sinks[(name, pin)][:2]

    def port_of(self, kind, root):
        while kind == "gate":
            kind, root = self.gate_root[root]
        return root

    def walk_tree(self):
        # walked forward from the roots, so that tree cells leading to no clock pin are counted too
        design = self.design
        stack = []
        for kind, root in sorted({found[:2] for found in self.sinks.values() if found}):
            if kind == "port":
                net = design.netlist.canon(root)
            else:
                net = design.pin_net[(root, design.cell(root).gate_out)]
            stack.append((net, kind, root, 0))
        while stack:
            net, kind, root, level = stack.pop()
            for name, pin in design.loads.get(net, []):
                if name == "<port>":
                    self.other_loads["output port"] += 1
                    continue
                cell = design.cell(name)
                if (cell.buffer or cell.inverter) and pin == cell.inputs[0]:
                    if name not in self.tree:
                        self.tree[name] = {"level": level + 1, "root_kind": kind, "root": root,
                                           "port": self.port_of(kind, root), "leaf": False}
                        out = design.output_net(name)
                        if out is not None:
                            stack.append((out, kind, root, level + 1))
                elif not (pin in cell.clock_pins or (cell.icg and pin == cell.gate_clock)):
                    self.other_loads[f"{cell.name}.{pin}"] += 1
        for (name, pin) in self.sinks:
            driver = design.driver.get(design.pin_net.get((name, pin)))
            if driver and driver[0] in self.tree:
                self.tree[driver[0]]["leaf"] = True

    def parent(self, name):
        cell = self.design.cell(name)
        driver = self.design.driver.get(self.design.pin_net.get((name, cell.inputs[0])))
        return driver[0] if driver and driver[0] in self.tree else None


# sums

def mw(watts):
    return watts * 1e3


class Sum:
    __slots__ = ("count", "watts")

    def __init__(self):
        self.count, self.watts = 0, 0.0

    def add(self, watts, count=1):
        self.count += count
        self.watts += watts

    def json(self):
        return {"count": self.count, "mw": round(mw(self.watts), 6)}


def check_inputs(rows, netlist, cells):
    physical = {}
    for name, row in rows.items():
        kind = physical_kind(row[0], cells.get(row[0]))
        if name in netlist.instances and netlist.instances[name] != row[0]:
            fail(f"{name} is a {row[0]} in the power table and a {netlist.instances[name]} in the netlist")
        if kind:
            physical[name] = kind
        elif name not in netlist.instances:
            fail(f"{name} ({row[0]}) is in the power table but not in the netlist, and is no fill, tap, antenna or "
                 "decap cell, so the table and the netlist are not of one layout")
    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        fail(f"{len(missing)} instances of the netlist have no row in the power table, e.g. {', '.join(missing[:3])}")
    return physical


def classify(rows, cells, physical, trace):
    klass = {}
    for name, row in rows.items():
        cell = cells.get(row[0])
        if name in physical:
            klass[name] = "physical"
        elif cell.memory:
            klass[name] = "macros"
        elif cell.icg:
            klass[name] = "clock gates"
        elif cell.sequential:
            klass[name] = "sequential"
        elif name in trace.tree:
            klass[name] = "clock tree"
        else:
            klass[name] = "combinational"
    return klass


def check_totals(args, rows, classes):
    grand = sum(row[4] for row in rows.values())
    columns = {part: sum(row[index] for row in rows.values())
               for index, part in ((1, "internal"), (2, "switching"), (3, "leakage"))}
    if abs(sum(total.watts for total in classes.values()) - grand) > 1e-12 + 1e-9 * abs(grand):
        fail("the classes do not add up to the table's total")
    if abs(sum(columns.values()) - grand) > 1e-12 + 1e-6 * abs(grand):
        fail("internal, switching and leakage power over the table do not add up to its total")
    checks = []
    if args.report is None and args.expect_total_mw is None and not args.no_report:
        beside = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(args.instances))), "report.json")
        if not os.path.isfile(beside):
            fail(f"no sign-off report to check the total against: give --report or --expect-total-mw "
                 f"({beside} is not there), or --no-report to leave the total unchecked")
        args.report = beside
    if args.no_report and args.report is None and args.expect_total_mw is None:
        checks.append("total not checked against a report (--no-report)")
    if args.expect_total_mw is not None:
        if abs(mw(grand) - args.expect_total_mw) > args.tolerance_mw:
            fail(f"the table adds up to {mw(grand):.4f} mW, not the expected {args.expect_total_mw} mW")
        checks.append(f"total {mw(grand):.4f} mW, expected {args.expect_total_mw} mW")
    reported = None
    if args.report:
        try:
            reported = json.loads(read_text(args.report, "sign-off report"))["figures"]
            expected = float(reported["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{args.report} has no figures.power_mw ({error})")
        if abs(mw(grand) - expected) > args.tolerance_mw:
            fail(f"the table adds up to {mw(grand):.6f} mW, and the sign-off report gives {expected:.6f} mW")
        checks.append(f"total {mw(grand):.6f} mW, sign-off report {expected:.6f} mW")
        for part, watts in columns.items():
            value = reported.get(f"{part}_power_mw")
            if value is not None and abs(mw(watts) - float(value)) > args.tolerance_mw:
                fail(f"the table's {part} power is {mw(watts):.6f} mW, and the sign-off report gives {value:.6f} mW")
    # the sign-off counts gates and tree cells as clock, and fill and antenna cells as combinational
    split = {"clock": classes["clock tree"].watts + classes["clock gates"].watts,
             "sequential": classes["sequential"].watts, "macro": classes["macros"].watts,
             "combinational": classes["combinational"].watts + classes["physical"].watts}
    if reported:
        for key, watts in split.items():
            value = reported.get(f"{key}_power_mw")
            if value is not None:
                checks.append(f"{key} {mw(watts):.4f} mW, sign-off report {float(value):.4f} mW "
                              f"({mw(watts) - float(value):+.4f})")
    return grand, columns, split, checks


# the report's parts

def registers_by_unit(rows, klass, trace, activity, clock_rate):
    registers = {}
    units = collections.defaultdict(lambda: collections.defaultdict(Sum))
    groups = collections.defaultdict(lambda: {"bits": 0, "watts": 0.0, "toggles": 0.0, "seen": 0})
    for (name, pin), found in trace.sinks.items():
        if klass.get(name) != "sequential":
            continue
        kind, root, depth = found
        watts = rows[name][4]
        unit = unit_of(name)
        port = trace.port_of(kind, root)
        gated = kind == "gate"
        enable = enable_register(name)
        registers[name] = {"unit": unit, "gated": gated, "gate": root if gated else None, "port": port, "depth": depth}
        totals = units[unit]
        totals["all"].add(watts)
        totals["gated" if gated else "every cycle"].add(watts)
        if not gated:
            totals["every cycle, enable" if enable else "every cycle, no enable"].add(watts)
        group = groups[(unit, "gated" if gated else ("enable" if enable else "no enable"), base_of(name))]
        group["bits"] += 1
        group["watts"] += watts
        q = activity.get(f"{name}.Q") if activity else None
        if q is not None and clock_rate.get(port):
            group["toggles"] += q[0] / (clock_rate[port] / 2)
            group["seen"] += 1
    return registers, units, groups


def check_clock_activity(registers, trace, activity):
    # the simulation's own toggles on each register's clock pin must be those of the root the trace found
    wrong = []
    compared = 0
    for name, info in registers.items():
        cell = trace.design.cell(name)
        for pin in sorted(cell.clock_pins):
            seen = activity.get(f"{name}.{pin}")
            if info["gated"]:
                gate = trace.design.cell(info["gate"])
                root = activity.get(f"{info['gate']}.{gate.gate_out}")
            else:
                root = activity.get(info["port"])
            if seen is None or root is None:
                fail(f"the activity has no toggles for {name}.{pin} or for its clock root, so the trace cannot be "
                     "checked against it")
            compared += 1
            if abs(seen[0] - root[0]) > 1e-3 * max(root[0], 1.0):
                wrong.append(f"{name}.{pin} {seen[0]:.6g}/s against {root[0]:.6g}/s at its root")
    if wrong:
        fail(f"{len(wrong)} registers' clock pins toggle otherwise than the root the trace found, e.g. {wrong[0]}: "
             "the activity and the netlist are not of one layout")
    return f"clock pins of {compared} registers toggle as their traced roots do in the activity"


def clock_tree(rows, klass, trace, registers):
    levels = collections.defaultdict(Sum)
    cells = collections.defaultdict(Sum)
    segments = collections.defaultdict(Sum)
    for name, info in trace.tree.items():
        watts = rows[name][4]
        side = "below gates" if info["root_kind"] == "gate" else "above gates"
        levels[(info["port"], side, info["level"])].add(watts)
        cells[trace.design.netlist.instances[name]].add(watts)
        segments[(info["port"], side)].add(watts)
        segments[(info["port"], side, "leaf" if info["leaf"] else "trunk")].add(watts)

    # the tree above the gates, shared out over the clock pins that each cell leads to
    served = collections.defaultdict(collections.Counter)
    for (name, pin), found in trace.sinks.items():
        driver = trace.design.driver.get(trace.design.pin_net.get((name, pin)))
        holder = driver[0] if driver and driver[0] in trace.tree else None
        if klass.get(name) == "sequential":
            what = "gated registers" if registers[name]["gated"] else "every-cycle registers"
        else:
            what = klass.get(name)
        while holder is not None:
            served[holder][what] += 1
            holder = trace.parent(holder)
    shares = collections.defaultdict(float)
    for name, info in trace.tree.items():
        if info["root_kind"] != "port":
            continue
        counted = served.get(name)
        if not counted:
            shares["no clock pin"] += rows[name][4]
            continue
        for what, number in counted.items():
            shares[what] += rows[name][4] * number / sum(counted.values())
    return levels, cells, segments, shares


def clock_gates(rows, klass, trace, registers, activity):
    behind = collections.defaultdict(list)
    for name, info in registers.items():
        if info["gated"]:
            behind[info["gate"]].append(name)
    below = collections.defaultdict(list)
    for name, info in trace.tree.items():
        if info["root_kind"] == "gate":
            below[info["root"]].append(name)
    gates = {}
    for name in trace.gate_root:
        cell = trace.design.cell(name)
        entry = {"unit": unit_of(name), "mw": mw(rows[name][4]), "registers": len(behind[name]),
                 "registers_mw": mw(sum(rows[register][4] for register in behind[name])),
                 "tree_cells": len(below[name]), "tree_mw": mw(sum(rows[cell_name][4] for cell_name in below[name])),
                 "port": trace.port_of("gate", name)}
        if activity:
            clock = activity.get(f"{name}.{cell.gate_clock}")
            gated = activity.get(f"{name}.{cell.gate_out}")
            enable = activity.get(f"{name}.{cell.gate_enable}") if cell.gate_enable else None
            if clock and gated and clock[0] > 0:
                entry["pulses_per_cycle"] = gated[0] / clock[0]
            if enable:
                entry["enable_duty"] = enable[1]
        gates[name] = entry
    return gates


def probability(expression, duty):
    """the chance that a when-condition holds, each pin high for its duty and independent of the others"""
    value = 1.0
    for term in re.split(r"[&*]", expression.replace(" ", "")):
        term = term.strip("()")
        name = term.strip("!'")
        if name not in duty:
            return None
        value *= (1 - duty[name]) if term != name else duty[name]
    return value


def expand(pin):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin)
    if not found:
        return [pin]
    high, low = sorted((int(found.group(2)), int(found.group(3))), reverse=True)
    return [f"{found.group(1)}[{bit}]" for bit in range(low, high + 1)]


ACCESSES = ("A_MEN&!A_WEN&A_REN", "A_MEN&A_WEN&!A_REN", "A_MEN&A_WEN&A_REN")


def macro_estimate(energies, activity_of, hertz, clock):
    """A macro's internal power again from its Liberty energies and its pins' activity.

    'timer' takes each when-condition's chance as the product of the pins' duties, which is what the power run
    does. 'joint' takes the clock pin's access energies with A_MEN = A_REN | A_WEN, as the design drives the
    macros, so that reads and writes fall in exactly the share of cycles that their enables' duties give."""
    duty = {}
    for pin in energies:
        for bit in expand(pin):
            if activity_of(bit):
                duty[bit] = activity_of(bit)[1]
    by_pin = collections.defaultdict(float)
    for pin, conditions in energies.items():
        for bit in expand(pin):
            found = activity_of(bit)
            if not found or found[0] == 0:
                continue
            for when, rise, fall in conditions:
                chance = probability(when, duty) if when else 1.0
                if chance is None:
                    return None
                by_pin[pin] += chance * (rise + fall) * found[0] / 2 * 1e-9
    result = {"timer_mw": sum(by_pin.values()), "timer_by_pin_mw": dict(sorted(by_pin.items(), key=lambda i: -i[1]))}
    access = {when.replace(" ", "").replace("*", "&"): rise + fall for when, rise, fall in energies.get(clock, [])}
    if all(key in access for key in ACCESSES) and all(pin in duty for pin in ("A_MEN", "A_REN", "A_WEN")):
        both = max(0.0, duty["A_REN"] + duty["A_WEN"] - duty["A_MEN"])
        shares = (duty["A_REN"] - both, duty["A_WEN"] - both, both)
        result |= {"clock_pin_timer_mw": by_pin.get(clock, 0.0),
                   "clock_pin_joint_mw": sum(share * access[key] for share, key in zip(shares, ACCESSES)) * hertz * 1e-9,
                   "read_pj": access[ACCESSES[0]], "write_pj": access[ACCESSES[1]], "read_write_pj": access[ACCESSES[2]],
                   "reads_and_writes_together_per_cycle": both,
                   "select_beyond_read_or_write": duty["A_MEN"] - (duty["A_REN"] + duty["A_WEN"] - both)}
    return result


def macros_report(args, rows, klass, trace, activity, clock_rate):
    design = trace.design
    macros = {}
    for name, cell_name in design.netlist.instances.items():
        if klass.get(name) != "macros":
            continue
        cell = design.cells[cell_name]
        _, internal, switching, leakage, total = rows[name]
        entry = {"cell": cell_name, "kind": macro_kind(name, cell_name), "mw": mw(total), "internal_mw": mw(internal),
                 "switching_mw": mw(switching), "leakage_mw": mw(leakage)}
        entry["clock"] = {pin: (None if trace.sinks.get((name, pin)) is None else
                                dict(zip(("kind", "root"), trace.sinks[(name, pin)][:2])))
                          for pin in sorted(cell.clock_pins)}
        if activity:
            main = next((pin for pin in sorted(cell.clock_pins) if "BIST" not in pin), None)
            found = trace.sinks.get((name, main))
            rate = clock_rate.get(trace.port_of(*found[:2])) if found else None
            pins = {pin: activity[f"{name}.{pin}"] for pin in cell.directions
                    if (re.fullmatch(args.macro_enable_pins, pin) or pin in cell.clock_pins)
                    and f"{name}.{pin}" in activity}
            entry["pins"] = {pin: {"transitions_per_s": value[0], "duty": value[1]} for pin, value in pins.items()}
            # the enables change on the clock's rising edge, so their share of time high is their share of cycles
            for what, pin in (("reads", "A_REN"), ("writes", "A_WEN"), ("selects", "A_MEN"),
                              ("bist_reads", "A_BIST_REN"), ("bist_writes", "A_BIST_WEN")):
                if pin in pins:
                    entry[f"{what}_per_cycle"] = pins[pin][1]
            if rate:
                entry["clock_hz"] = rate / 2
                if main in pins:
                    entry["clock_pulses_per_cycle"] = pins[main][0] / rate
                if cell.energies:
                    entry["estimate"] = macro_estimate(cell.energies, lambda pin: activity.get(f"{name}.{pin}"),
                                                       rate / 2, main)
        macros[name] = entry
    return macros


def combinational(rows, klass, design):
    # by the unit in the cell's name, and by the units of the registers, gates, macros and ports that its output
    # reaches, shared evenly over its loads; synthesis and repair name most cells without a unit
    cells = [name for name, group in klass.items() if group == "combinational"]
    members = set(cells)
    by_name = collections.defaultdict(Sum)
    kinds = collections.defaultdict(Sum)
    for name in cells:
        by_name[unit_of(name)].add(rows[name][4])
        prefix = re.match(r"[A-Za-z]+", name)
        kinds["named by unit" if "." in name else (prefix.group(0) if prefix else "synthesis (_N_)")].add(rows[name][4])
    loads = {}
    users = collections.defaultdict(list)
    waiting = {}
    for name in cells:
        cell = design.cell(name)
        loads[name] = [load for out in cell.outputs if design.pin_net.get((name, out)) is not None
                       for load in design.loads.get(design.pin_net[(name, out)], [])]
        waiting[name] = 0
        for load, _ in loads[name]:
            if load in members:
                users[load].append(name)
                waiting[name] += 1
    ready = [name for name in cells if waiting[name] == 0]
    share = {}
    while ready:
        name = ready.pop()
        reached = collections.Counter()
        for load, _ in loads[name]:
            if load == "<port>":
                reached["ports"] += 1
            elif load in members:
                for unit, part in share[load].items():
                    reached[unit] += part
            else:
                reached["clock tree" if klass.get(load) == "clock tree" else unit_of(load)] += 1
        total = sum(reached.values())
        share[name] = {unit: part / total for unit, part in reached.items()} if total else {"no load": 1.0}
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(share) != len(cells):
        fail(f"the combinational logic has a loop, e.g. through {', '.join([n for n in cells if n not in share][:3])}")
    by_fanout = collections.defaultdict(lambda: [0.0, 0.0])
    for name in cells:
        for unit, part in share[name].items():
            by_fanout[unit][0] += part
            by_fanout[unit][1] += rows[name][4] * part
    return by_name, by_fanout, kinds


def analyse(args):
    rows = read_power(args.instances)
    netlist = parse_netlist(args.netlist)
    cells = find_libraries(args, netlist)
    activity = read_activity(args.activity) if args.activity else None
    design = Design(netlist, cells)
    physical = check_inputs(rows, netlist, cells)
    trace = ClockTrace(design, args.clock_port or ["clk_core", "clk_cfg"])
    klass = classify(rows, cells, physical, trace)
    classes = {name: Sum() for name in CLASSES}
    for name, group in klass.items():
        classes[group].add(rows[name][4])
    grand, columns, split, checks = check_totals(args, rows, classes)

    clock_rate = {}
    if activity:
        for port in {trace.port_of(*found[:2]) for found in trace.sinks.values() if found}:
            if activity.get(port, (0, 0))[0] > 0:
                clock_rate[port] = activity[port][0]
    registers, units, groups = registers_by_unit(rows, klass, trace, activity, clock_rate)
    if activity:
        checks.append(check_clock_activity(registers, trace, activity))
    levels, tree_cells, segments, shares = clock_tree(rows, klass, trace, registers)
    gates = clock_gates(rows, klass, trace, registers, activity)
    macros = macros_report(args, rows, klass, trace, activity, clock_rate)
    by_name, by_fanout, comb_kinds = combinational(rows, klass, design)
    physical_sums = collections.defaultdict(Sum)
    for name, kind in physical.items():
        physical_sums[kind].add(rows[name][4])

    data = {"label": args.label, "inputs": {"instances": args.instances, "netlist": args.netlist, "activity": args.activity},
            "table_rows": len(rows), "netlist_instances": len(netlist.instances), "checks": checks,
            "total_mw": mw(grand), "columns_mw": {part: mw(watts) for part, watts in columns.items()},
            "classes": {name: total.json() for name, total in classes.items()},
            "signoff_split_mw": {name: mw(watts) for name, watts in split.items()},
            "physical": {kind: total.json() for kind, total in sorted(physical_sums.items())},
            "clock_hz": {port: rate / 2 for port, rate in clock_rate.items()}}
    data["registers_by_unit"] = {unit: {key: total.json() for key, total in sorted(totals.items())}
                                 for unit, totals in sorted(units.items(), key=lambda item: -item[1]["all"].watts)}
    domains = collections.Counter((info["port"], "gated" if info["gated"] else "every cycle") for info in registers.values())
    data["registers_by_clock"] = {f"{port} {how}": count for (port, how), count in sorted(domains.items())}
    data["clock_tree"] = {
        "cells": len(trace.tree),
        "segments": {" ".join(map(str, key)): total.json() for key, total in sorted(segments.items())},
        "levels": [{"port": port, "side": side, "level": level, **total.json()}
                   for (port, side, level), total in sorted(levels.items())],
        "by_cell": {cell: total.json() for cell, total in sorted(tree_cells.items())},
        "above_gates_shared_by_clock_pin_mw": {what: mw(watts) for what, watts in sorted(shares.items())},
        "other_loads": dict(trace.other_loads)}
    data["clock_gates"] = gates
    data["macros"] = macros
    kinds = collections.defaultdict(lambda: {"count": 0, "mw": 0.0})
    for entry in macros.values():
        kinds[entry["kind"]]["count"] += 1
        kinds[entry["kind"]]["mw"] += entry["mw"]
    data["macros_by_kind"] = dict(kinds)
    data["combinational_by_name"] = {unit: total.json() for unit, total in sorted(by_name.items(), key=lambda i: -i[1].watts)}
    data["combinational_by_fanout"] = {unit: {"cells": round(value[0], 1), "mw": round(mw(value[1]), 6)}
                                       for unit, value in sorted(by_fanout.items(), key=lambda i: -i[1][1])}
    data["combinational_by_name_kind"] = {kind: total.json() for kind, total in sorted(comb_kinds.items())}
    listed = []
    for (unit, clocking, base), group in groups.items():
        entry = {"unit": unit, "clocking": clocking, "register": base, "bits": group["bits"], "mw": round(mw(group["watts"]), 6)}
        if group["seen"]:
            entry["q_toggles_per_cycle_per_bit"] = round(group["toggles"] / group["seen"], 5)
        listed.append(entry)
    listed.sort(key=lambda entry: -entry["mw"])
    data["register_groups"] = listed
    data["candidates"] = {
        "enable_groups_largest": [entry for entry in listed if entry["clocking"] == "enable"][:args.top_groups],
        "u_pipe_every_cycle_no_enable": [entry for entry in listed
                                         if entry["clocking"] == "no enable" and entry["unit"] == "u_pipe"]}
    data["figures"] = figures(data)
    return data


def figures(data):
    result = {"total mW": data["total_mw"]}
    for name, total in data["classes"].items():
        result[f"class {name} mW"] = total["mw"]
        result[f"class {name} count"] = total["count"]
    for unit, totals in data["registers_by_unit"].items():
        for key in ("all", "gated", "every cycle", "every cycle, enable", "every cycle, no enable"):
            if key in totals:
                result[f"registers {unit} {key} mW"] = totals[key]["mw"]
                result[f"registers {unit} {key} count"] = totals[key]["count"]
    for name, total in data["clock_tree"]["segments"].items():
        result[f"clock tree {name} mW"] = total["mw"]
        result[f"clock tree {name} count"] = total["count"]
    for kind, total in data["macros_by_kind"].items():
        result[f"macros {kind} mW"] = total["mw"]
    for unit, total in data["combinational_by_fanout"].items():
        result[f"combinational by fan-out {unit} mW"] = total["mw"]
    return result


def compare(data, baseline):
    old = baseline["figures"]
    rows = [(key, old.get(key), value, None if key not in old else value - old[key]) for key, value in data["figures"].items()]
    return rows + [(key, value, None, None) for key, value in old.items() if key not in data["figures"]]


# text

def table(headers, rows):
    rows = [["" if cell is None else str(cell) for cell in row] for row in rows]
    widths = [max([len(header)] + [len(row[column]) for row in rows]) for column, header in enumerate(headers)]
    aligns = ["<"] + [">"] * (len(headers) - 1)
    lines = ["  ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(f"{cell:{align}{width}}" for cell, align, width in zip(row, aligns, widths)) for row in rows]
    return "\n".join(lines)


def number(value, digits=3):
    if value is None:
        return "-"
    if isinstance(value, int):
        return f"{value:+d}" if digits == "signed" else str(value)
    return f"{value:+.3f}" if digits == "signed" else f"{value:.{digits}f}"


def text_report(data, baseline_rows, baseline_label):
    out = [f"power trace of {data['label']}",
           f"  table {data['inputs']['instances']}, {data['table_rows']} rows",
           f"  netlist {data['inputs']['netlist']}, {data['netlist_instances']} instances"]
    if data["inputs"]["activity"]:
        out.append(f"  activity {data['inputs']['activity']}, clocks " +
                   ", ".join(f"{port} {hertz / 1e6:.2f} MHz" for port, hertz in sorted(data["clock_hz"].items())))
    out += [f"  check: {check}" for check in data["checks"]]

    total = data["total_mw"]
    out += ["", "Power by class"]
    rows = [(name, value["count"], number(value["mw"]), f"{100 * value['mw'] / total:.1f}") for name, value in data["classes"].items()]
    rows.append(("total", sum(value["count"] for value in data["classes"].values()), number(total), "100.0"))
    out.append(table(["class", "cells", "mW", "%"], rows))
    out.append("  as the sign-off splits it: " + ", ".join(f"{k} {v:.3f}" for k, v in data["signoff_split_mw"].items()))
    out.append("  physical-only cells: " + ", ".join(f"{k} {v['count']} ({v['mw'] * 1e3:.2f} uW)" for k, v in data["physical"].items()))

    out += ["", "Registers by unit (count / mW)"]
    keys = ("all", "gated", "every cycle", "every cycle, enable", "every cycle, no enable")
    sums = {key: [0, 0.0] for key in keys}
    rows = []
    for unit, totals in list(data["registers_by_unit"].items()) + [("all", None)]:
        if totals is None:
            totals = {key: {"count": value[0], "mw": value[1]} for key, value in sums.items()}
        else:
            for key in keys:
                if key in totals:
                    sums[key][0] += totals[key]["count"]
                    sums[key][1] += totals[key]["mw"]
        cells = [f"{totals[key]['count']} / {totals[key]['mw']:.3f}" if totals.get(key, {}).get("count") else "-" for key in keys]
        each = [f"{totals[key]['mw'] / totals[key]['count'] * 1e3:.2f}" if totals.get(key, {}).get("count") else "-"
                for key in ("gated", "every cycle")]
        rows.append([unit] + cells + each)
    out.append(table(["unit", "all", "behind a gate", "every cycle", "  enable ($_DFFE_)", "  no enable",
                      "uW each, gated", "uW each, every cycle"], rows))
    out.append("  by clock: " + ", ".join(f"{key} {count}" for key, count in data["registers_by_clock"].items()))

    tree = data["clock_tree"]
    out += ["", f"Clock tree: {tree['cells']} buffers and inverters, {data['classes']['clock gates']['count']} clock gates "
            f"({data['classes']['clock gates']['mw']:.3f} mW)"]
    out.append(table(["segment", "cells", "mW"], [(k, v["count"], number(v["mw"])) for k, v in tree["segments"].items()]))
    out += ["", "  by level, in tree cells from the port or the gate"]
    out.append(table(["port", "side", "level", "cells", "mW"],
                     [(e["port"], e["side"], e["level"], e["count"], number(e["mw"])) for e in tree["levels"]]))
    out += ["", "  by cell"]
    out.append(table(["cell", "cells", "mW"], [(k, v["count"], number(v["mw"])) for k, v in tree["by_cell"].items()]))
    out.append("  the tree above the gates, shared over the clock pins each cell leads to: " +
               ", ".join(f"{k} {v:.3f} mW" for k, v in tree["above_gates_shared_by_clock_pin_mw"].items()))
    if tree["other_loads"]:
        out.append("  other loads on clock nets: " + ", ".join(f"{k} {v}" for k, v in sorted(tree["other_loads"].items())))

    out += ["", "Clock gates by unit"]
    units = collections.defaultdict(lambda: {"gates": 0, "mw": 0.0, "registers": 0, "registers_mw": 0.0,
                                             "tree_cells": 0, "tree_mw": 0.0, "pulses": [], "enables": []})
    for entry in data["clock_gates"].values():
        unit = units[entry["unit"]]
        unit["gates"] += 1
        for key in ("mw", "registers", "registers_mw", "tree_cells", "tree_mw"):
            unit[key] += entry[key]
        if "pulses_per_cycle" in entry:
            unit["pulses"].append(entry["pulses_per_cycle"])
        if "enable_duty" in entry:
            unit["enables"].append(entry["enable_duty"])

    def mean(values):
        return f"{sum(values) / len(values):.3f}" if values else "-"
    out.append(table(["unit", "gates", "gate mW", "registers", "registers mW", "tree cells below", "tree mW",
                      "pulses/cycle", "enable duty"],
                     [(name, u["gates"], number(u["mw"]), u["registers"], number(u["registers_mw"]), u["tree_cells"],
                       number(u["tree_mw"]), mean(u["pulses"]), mean(u["enables"])) for name, u in sorted(units.items())]))

    out += ["", "Macros"]
    rows = []
    extra = 0.0
    for name, entry in sorted(data["macros"].items()):
        estimate = entry.get("estimate") or {}
        rows.append((name, entry["kind"], number(entry["mw"]), number(entry.get("reads_per_cycle")),
                     number(entry.get("writes_per_cycle")), number(estimate.get("reads_and_writes_together_per_cycle")),
                     number(entry.get("clock_pulses_per_cycle")), number(entry["internal_mw"]), number(estimate.get("timer_mw")),
                     number(estimate.get("clock_pin_timer_mw")), number(estimate.get("clock_pin_joint_mw"))))
        if "clock_pin_joint_mw" in estimate:
            extra += estimate["clock_pin_joint_mw"] - estimate["clock_pin_timer_mw"]
    out.append(table(["macro", "kind", "mW", "reads/cycle", "writes/cycle", "both/cycle", "clock pulses/cycle",
                      "internal mW", "rebuilt", "clock pin", "clock pin, joint"], rows))
    out.append("  by kind: " + ", ".join(f"{k} {v['count']} {v['mw']:.3f} mW" for k, v in data["macros_by_kind"].items()))
    out.append("  rebuilt: the internal power from the Liberty energies, each when-condition's chance the product of the")
    out.append("  pins' duties as in the power run; clock pin, joint: the clock pin's access energies with")
    out.append("  A_MEN = A_REN | A_WEN, so that reads and writes fall in their measured share of cycles")
    if extra:
        out.append(f"  the clock pins with the enables taken jointly draw {extra:+.3f} mW beyond the table")

    out += ["", "Combinational logic by unit"]
    named, reached = data["combinational_by_name"], data["combinational_by_fanout"]
    order = sorted(set(named) | set(reached), key=lambda unit: -reached.get(unit, {"mw": 0})["mw"])
    out.append(table(["unit", "by name: cells", "mW", "by fan-out: cells", "mW"],
                     [(unit, named.get(unit, {}).get("count", 0), number(named.get(unit, {}).get("mw", 0.0)),
                       f"{reached.get(unit, {}).get('cells', 0):.0f}", number(reached.get(unit, {}).get("mw", 0.0)))
                      for unit in order]))
    out.append("  cells by name: " + ", ".join(f"{k} {v['count']} {v['mw']:.3f} mW" for k, v in data["combinational_by_name_kind"].items()))

    for title, key in (("The largest groups of every-cycle enable registers", "enable_groups_largest"),
                       ("u_pipe's every-cycle registers without an enable", "u_pipe_every_cycle_no_enable")):
        out += ["", title]
        out.append(table(["register", "unit", "bits", "mW", "Q toggles/cycle/bit"],
                         [(g["register"], g["unit"], g["bits"], number(g["mw"]), g.get("q_toggles_per_cycle_per_bit", "-"))
                          for g in data["candidates"][key]]))

    if baseline_rows is not None:
        out += ["", f"Against {baseline_label}"]
        out.append(table(["figure", baseline_label, data["label"], "difference"],
                         [(key, number(old), number(new), number(change, "signed")) for key, old, new, change in baseline_rows]))
    return "\n".join(out) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="the power run's instances.tsv")
    parser.add_argument("--netlist", required=True, help="the routed flat netlist (6_final.v)")
    parser.add_argument("--activity", help="the activity annotation of the power run (activity.tcl)")
    parser.add_argument("--liberty", action="append", help=f"standard-cell Liberty (default $FLOW_HOME/{STD_LIBERTY})")
    parser.add_argument("--macro-liberty", action="append", help=f"macro Liberty (default $PDK_ROOT/{SRAM_LIBERTY})")
    parser.add_argument("--report", help="the sign-off report.json, whose figures.power_mw the table must add up to "
                        "(default: report.json one folder above the table)")
    parser.add_argument("--expect-total-mw", type=float, help="the total the table must add up to")
    parser.add_argument("--no-report", action="store_true", help="leave the total unchecked when no report is given")
    parser.add_argument("--tolerance-mw", type=float, default=0.0005)
    parser.add_argument("--label", default="layout")
    parser.add_argument("--baseline", help="an earlier run's --json, set beside this one")
    parser.add_argument("--json", help="the figures as JSON")
    parser.add_argument("--text", help="the tables as text (default: stdout)")
    parser.add_argument("--clock-port", action="append", help="a clock port (default clk_core and clk_cfg)")
    parser.add_argument("--top-groups", type=int, default=30)
    parser.add_argument("--macro-enable-pins", default=r"A_(BIST_)?(MEN|REN|WEN|EN)")
    args = parser.parse_args(argv)
    try:
        baseline = None
        if args.baseline:
            try:
                baseline = json.loads(read_text(args.baseline, "baseline"))
            except ValueError as error:
                fail(f"{args.baseline} is not JSON ({error})")
            if not isinstance(baseline, dict) or not isinstance(baseline.get("figures"), dict):
                fail(f"{args.baseline} has no figures; give the --json of an earlier run")
        data = analyse(args)
        rows = None
        if baseline:
            rows = compare(data, baseline)
            data["baseline"] = {"label": baseline.get("label"), "file": args.baseline,
                                "differences": [dict(zip(("figure", "baseline", "this", "difference"), row)) for row in rows]}
        text = text_report(data, rows, baseline.get("label", args.baseline) if baseline else None)
        for path, content in ((args.json, json.dumps(data, indent=1) + "\n"), (args.text, text)):
            if path:
                os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(content)
        if not args.text:
            sys.stdout.write(text)
    except TraceError as error:
        print(f"power_trace: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
