#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<directive>`[^\n]*)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>.)",
    re.S,
)
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
INVERTING_CELL = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
LATCH_CELL = re.compile(r"^sg13g2_dl[hl]r?q?_\d+$")
CONSTANTS = {"1'b0", "1'b1"}


class ParseError(Exception):
    pass


def tokenize(text):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value, match.start(), match.end()))
    return found


def statements(tokens):
    current = []
    for token in tokens:
        if token[0] == "symbol" and token[1] == ";":
            yield current
            current = []
        elif token[0] == "name" and token[1] == "endmodule" and not current:
            yield [token]
        else:
            current.append(token)
    if current:
        yield current


def split_top(tokens, separator=","):
    parts = [[]]
    depth = 0
    for token in tokens:
        if token[0] == "symbol" and token[1] in "([{":
            depth += 1
        elif token[0] == "symbol" and token[1] in ")]}":
            depth -= 1
        if depth == 0 and token[0] == "symbol" and token[1] == separator:
            parts.append([])
        else:
            parts[-1].append(token)
    return [part for part in parts if part]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return ["1'b1" if bit == "1" else "1'b0" for bit in format(int(text), "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].lower()
    width = int(size) if size else 32
    if base == 0:
        bits = list(format(int(digits), f"0{width}b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * base
            else:
                bits += list(format(int(digit, 16), f"0{base}b"))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([fill] * width + bits)[-width:]
    return [{"0": "1'b0", "1": "1'b1"}.get(bit, bit) for bit in bits]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.text = open(path).read()
        self.directions = directions
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse()
        self.connect()

    def declare(self, words, direction=None):
        msb = lsb = None
        names = []
        index = 0
        while index < len(words):
            kind, value = words[index][:2]
            if kind == "symbol" and value == "[":
                close = next(i for i in range(index, len(words)) if words[i][1] == "]")
                inside = [w[1] for w in words[index + 1:close]]
                if ":" not in inside:
                    raise ParseError(f"range {' '.join(inside)}")
                colon = inside.index(":")
                msb = int("".join(inside[:colon]))
                lsb = int("".join(inside[colon + 1:]))
                index = close + 1
                continue
            if kind == "name" and value not in ("wire", "reg", "logic", "signed", "tri"):
                names.append(value)
            elif kind == "symbol" and value != ",":
                raise ParseError(f"declaration at '{value}'")
            index += 1
        for name in names:
            if msb is not None:
                self.ranges[name] = (msb, lsb)
            if direction:
                for bit in self.bits_of_name(name):
                    self.ports[bit] = direction

    def bits_of_name(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expression(self, tokens):
        if not tokens:
            return []
        kind, value = tokens[0][:2]
        if kind == "symbol" and value == "{":
            if tokens[-1][1] != "}":
                raise ParseError("concatenation")
            inner = tokens[1:-1]
            if len(inner) > 1 and inner[0][0] == "number" and inner[1][1] == "{":
                return self.expression(inner[1:]) * int(inner[0][1])
            bits = []
            for part in split_top(inner):
                bits += self.expression(part)
            return bits
        if kind == "number":
            if len(tokens) != 1:
                raise ParseError(f"constant {value}")
            return constant_bits(value)
        if kind == "name":
            if len(tokens) == 1:
                return self.bits_of_name(value)
            inside = [t[1] for t in tokens[2:-1]]
            if tokens[1][1] != "[" or tokens[-1][1] != "]":
                raise ParseError(f"select of {value}")
            if ":" in inside:
                colon = inside.index(":")
                msb = int("".join(inside[:colon]))
                lsb = int("".join(inside[colon + 1:]))
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            return [f"{value}[{int(''.join(inside))}]"]
        raise ParseError(f"expression at '{value}'")

    def parse(self):
        modules = 0
        for words in statements(tokenize(self.text)):
            head = words[0][1]
            try:
                if head == "module":
                    modules += 1
                    if modules > 1:
                        raise ParseError("a second module; the netlist must be flat")
                    if len(words) > 3:
                        for item in split_top(words[3:-1]):
                            if item[0][1] in ("input", "output", "inout"):
                                self.declare(item[1:], item[0][1])
                elif head == "endmodule":
                    continue
                elif head in ("input", "output", "inout"):
                    self.declare(words[1:], head)
                elif head in ("wire", "tri", "supply0", "supply1"):
                    self.declare(words[1:])
                    if head.startswith("supply"):
                        constant = "1'b0" if head == "supply0" else "1'b1"
                        for name in [w[1] for w in words[1:] if w[0] == "name"]:
                            self.aliases.append(([name], [constant]))
                elif head == "assign":
                    for item in split_top(words[1:]):
                        equals = next(i for i, t in enumerate(item) if t[1] == "=")
                        left = self.expression(item[:equals])
                        right = self.expression(item[equals + 1:])
                        if len(left) != len(right):
                            raise ParseError("assignment of unequal widths")
                        self.aliases.append((left, right))
                elif words[0][0] == "name":
                    self.instance(words)
                else:
                    raise ParseError(f"statement at '{head}'")
            except (ParseError, StopIteration, ValueError, IndexError) as error:
                line = self.text.count("\n", 0, words[0][2]) + 1
                raise SystemExit(f"scan_chains: {self.path}:{line}: cannot read the statement ({error})")
        if modules != 1:
            raise SystemExit(f"scan_chains: {self.path}: no module")

    def instance(self, words):
        cell = words[0][1]
        index = 1
        if words[index][1] == "#":
            depth = 0
            while True:
                index += 1
                depth += {"(": 1, ")": -1}.get(words[index][1], 0)
                if depth == 0:
                    break
            index += 1
        name = words[index][1]
        if words[index + 1][1] != "(" or words[-1][1] != ")":
            raise ParseError(f"instance {name}")
        if cell not in self.directions:
            raise ParseError(f"cell {cell} has no model")
        pins = {}
        spans = {}
        for item in split_top(words[index + 2:-1]):
            if item[0][1] != "." or item[2][1] != "(" or item[-1][1] != ")":
                raise ParseError(f"connection of {name} by position")
            pin = item[1][1]
            inner = item[3:-1]
            pins[pin] = self.expression(inner)
            spans[pin] = (inner[0][2], inner[-1][3]) if inner else None
        self.instances[name] = {"cell": cell, "pins": pins, "spans": spans}

    def connect(self):
        parent = {}

        def root(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in self.aliases:
            for a, b in zip(left, right):
                ra, rb = root(a), root(b)
                if ra != rb:
                    if rb in CONSTANTS or (ra not in CONSTANTS and rb in self.ports):
                        ra, rb = rb, ra
                    parent[rb] = ra
        self.root = root
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.drivers[root(bit)].append(("port", bit))
            else:
                self.loads[root(bit)].append(("port", bit))
        for name, instance in self.instances.items():
            pin_directions = self.directions[instance["cell"]]
            for pin, bits in instance["pins"].items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise SystemExit(f"scan_chains: {name}: cell {instance['cell']} has no pin {pin}")
                for bit in bits:
                    if bit == "z":
                        continue
                    net = root(bit)
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                    else:
                        self.loads[net].append((name, pin))

    def net(self, name, pin):
        bits = self.instances[name]["pins"].get(pin, [])
        return self.root(bits[0]) if len(bits) == 1 and bits[0] != "z" else None

    def driver(self, net):
        if net in CONSTANTS or net in ("x", "z"):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return ("undriven", net) if not found else ("multiple", net)
        return found[0]

    def cell(self, name):
        return self.instances[name]["cell"]

    def inputs(self, name):
        directions = self.directions[self.cell(name)]
        return [pin for pin in self.instances[name]["pins"] if directions.get(pin) == "input"]

    def is_flop(self, name):
        pins = self.instances[name]["pins"]
        return "CLK" in pins and "D" in pins and not CLOCK_GATE_CELL.match(self.cell(name))

    def is_scan_flop(self, name):
        return self.is_flop(name) and "SCD" in self.instances[name]["pins"]

    def through_passes(self, net):
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source[0] in ("port", "constant", "undriven", "multiple"):
                return source, inverted
            name = source[0]
            if not self.inputs(name):
                return ("constant", f"{self.cell(name)} {name}"), inverted
            if not PASS_CELL.match(self.cell(name)):
                return source, inverted
            inverted ^= bool(INVERTING_CELL.match(self.cell(name)))
            net = self.net(name, self.inputs(name)[0])
        return ("loop", net), inverted

    def loads_through_passes(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] != "port" and PASS_CELL.match(self.cell(load[0])):
                    output = next(p for p in self.instances[load[0]]["pins"] if p not in self.inputs(load[0]))
                    pending.append(self.net(load[0], output))
                else:
                    found.append(load)
        return found


def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path, errors="replace").read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for pin in re.findall(r"[A-Za-z_]\w*", body):
                    if pin not in ("wire", "reg", "signed"):
                        pins[pin] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


def parse_clocks(values):
    expected = {}
    for value in values:
        port, chains = value.split("=")
        for part in chains.split(","):
            first, _, last = part.partition("-")
            for chain in range(int(first), int(last or first) + 1):
                expected[chain] = port
    return expected


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=CHAINS",
                        help="clock port of chains, such as clk_core=0-6")
    parser.add_argument("--include", help="testbench parameters to write")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="write a copy with this chain's middle flop shifting from a neighbour chain")
    parser.add_argument("--broken", help="where the broken copy goes")
    args = parser.parse_args()
    if (args.break_chain is None) != (args.broken is None):
        parser.error("--break-chain and --broken go together")

    netlist = Netlist(args.netlist, read_directions(args.cells))
    expected_clock = parse_clocks(args.clock)
    faults = []

    # clock port of each flop, through buffers, inverters and clock gates
    clock_cache = {}

    def clock_of(name, pin):
        net = netlist.net(name, pin)
        trail = []
        inverted = False
        while True:
            if net in clock_cache:
                port, edge_inverted = clock_cache[net]
                break
            trail.append((net, inverted))
            source, flipped = netlist.through_passes(net)
            inverted ^= flipped
            if source[0] == "port":
                port, edge_inverted = source[1], False
                break
            if source[0] in ("constant", "undriven", "multiple", "loop"):
                port, edge_inverted = f"{source[0]} {source[1]}", False
                break
            if CLOCK_GATE_CELL.match(netlist.cell(source[0])):
                net = netlist.net(source[0], "CLK")
                continue
            port, edge_inverted = f"logic {netlist.cell(source[0])} {source[0]}", False
            break
        for step_net, step_inverted in trail:
            clock_cache[step_net] = (port, edge_inverted ^ inverted ^ step_inverted)
        return port, edge_inverted ^ inverted

    flops = [name for name in netlist.instances if netlist.is_flop(name)]
    scan_flops = [name for name in flops if netlist.is_scan_flop(name)]
    latches = [name for name in netlist.instances if LATCH_CELL.match(netlist.cell(name))]
    domain = {name: clock_of(name, "CLK") for name in flops}

    # synchronizer first stages: fed by a port, a constant or another clock, loading one flop of their own clock
    first_stages = set()
    for name in flops:
        source, _ = netlist.through_passes(netlist.net(name, "D"))
        crossing = source[0] in ("port", "constant") or (
            source[0] in domain and domain[source[0]][0] != domain[name][0])
        if not crossing:
            continue
        loads = [load for load in netlist.loads_through_passes(netlist.net(name, "Q"))
                 if not load[1].startswith("scan_out[") and load[1] not in ("SCD", "SCE")]
        if len(loads) == 1 and loads[0][1] == "D" and loads[0][0] in domain \
                and domain[loads[0][0]][0] == domain[name][0]:
            first_stages.add(name)

    # each chain, traced back from its scan output to a scan input
    chains = []
    for chain in range(args.chains):
        port = f"scan_out[{chain}]"
        if port not in netlist.ports:
            faults.append(f"chain {chain}: no port {port}")
            chains.append(None)
            continue
        members = []
        inversions = 0
        start = None
        net = netlist.root(port)
        visited = set()
        while True:
            source, inverted = netlist.through_passes(net)
            inversions += inverted
            if source[0] == "port":
                start = source[1]
                break
            if source[0] in ("constant", "undriven", "multiple", "loop"):
                faults.append(f"chain {chain}: broken after {len(members)} elements, "
                              f"reached a {source[0]} net {source[1]}")
                break
            name, pin = source
            if name in visited:
                faults.append(f"chain {chain}: loops at {name}")
                break
            visited.add(name)
            if netlist.is_scan_flop(name) and pin in ("Q", "Q_N"):
                members.append(("flop", name))
                inversions += pin == "Q_N"
                net = netlist.net(name, "SCD")
            elif name in latches and pin in ("Q", "Q_N"):
                members.append(("latch", name))
                inversions += pin == "Q_N"
                net = netlist.net(name, "D")
            else:
                faults.append(f"chain {chain}: broken after {len(members)} elements, "
                              f"reached {netlist.cell(name)} {name} pin {pin}")
                break
        members.reverse()
        chains.append({"members": members, "inversions": inversions, "start": start})
        if start is not None and start != f"scan_in[{chain}]":
            faults.append(f"chain {chain}: starts at {start}, not scan_in[{chain}]")
        if f"scan_in[{chain}]" in netlist.ports:
            entries = [load for load in netlist.loads_through_passes(netlist.root(f"scan_in[{chain}]"))
                       if load[1] == "SCD"]
            if len(entries) != 1:
                faults.append(f"chain {chain}: scan_in[{chain}] feeds {len(entries)} scan inputs, not one")

    # checks on each chain
    seen_in = {}
    lines = []
    for chain, record in enumerate(chains):
        if record is None:
            continue
        members = record["members"]
        chain_flops = [name for kind, name in members if kind == "flop"]
        chain_latches = [name for kind, name in members if kind == "latch"]
        shared = defaultdict(list)
        for name in chain_flops:
            if name in seen_in:
                shared[seen_in[name]].append(name)
            seen_in[name] = chain
            source, inverted = netlist.through_passes(netlist.net(name, "SCE"))
            if source != ("port", "scan_en") or inverted:
                faults.append(f"chain {chain}: SCE of {name} comes from {source[1]}, not scan_en")
        for other, names in shared.items():
            faults.append(f"chain {chain}: {len(names)} flops are in chain {other} as well, from {names[0]} on")
        clocks = sorted({domain[name] for name in chain_flops})
        clock_text = ", ".join(f"{port} ({'falling' if inverted else 'rising'})" for port, inverted in clocks)
        if len(clocks) > 1 and not chain_latches:
            faults.append(f"chain {chain}: mixes clocks {clock_text} without a lockup latch")
        for port, _ in clocks:
            if port not in netlist.ports:
                faults.append(f"chain {chain}: a flop is clocked from {port}")
        if chain_flops and chain in expected_clock and [port for port, _ in clocks] != [expected_clock[chain]]:
            faults.append(f"chain {chain}: clocked from {clock_text or 'nothing'}, not {expected_clock[chain]}")
        last = chain_flops[-1] if chain_flops else None
        ends = "no flop"
        if last:
            ends = f"{last}, " + ("a SYNCHRONIZER FIRST STAGE" if last in first_stages
                                  else "not a synchronizer first stage")
            if last in first_stages:
                faults.append(f"chain {chain}: ends on the synchronizer first stage {last}")
        record["length"] = len(chain_flops)
        lines.append(f"chain {chain}: {len(chain_flops)} flops, clock {clock_text or 'none'}, "
                     f"{len(chain_latches)} lockup latches, {record['inversions']} inversions, "
                     f"from {record['start'] or 'nothing'}, ends on {ends}")

    # every scan flop in one chain, and no flop left without scan
    stray = [name for name in scan_flops if name not in seen_in]
    if stray:
        faults.append(f"{len(stray)} scan flops are in no chain, such as {', '.join(sorted(stray)[:3])}")
    plain = [name for name in flops if name not in scan_flops]
    if plain:
        faults.append(f"{len(plain)} flops have no scan input, such as {', '.join(sorted(plain)[:3])}")

    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(flops)} flops, "
          f"{len(scan_flops)} of them scan flops, {len(latches)} latches")
    print(f"synchronizer first stages: {len(first_stages)}")
    for name in sorted(first_stages):
        where = f"chain {seen_in[name]}" if name in seen_in else "no chain"
        print(f"  {name} on {domain[name][0]}, {where}")
    for line in lines:
        print(line)

    # testbench parameters
    if args.include:
        lengths = [record["length"] if record and record["start"] else -1 for record in chains]
        inverted = [record["inversions"] % 2 if record else 0 for record in chains]
        with open(args.include, "w") as out:
            out.write(f"// generated by scripts/scan_chains.py from {args.netlist}; rebuilt on each run, not committed\n")
            out.write(f"localparam int SCAN_CHAINS = {args.chains};\n")
            out.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
            out.write(f"localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")

    # a copy with one chain broken: its middle flop shifts from the flop at the same place of a neighbour chain
    if args.break_chain is not None:
        victim_chain = chains[args.break_chain]
        donor_index = args.break_chain - 1 if args.break_chain > 0 else 1
        donor_chain = chains[donor_index]
        victim_flops = [name for kind, name in victim_chain["members"] if kind == "flop"]
        donor_flops = [name for kind, name in donor_chain["members"] if kind == "flop"]
        position = len(victim_flops) // 2
        victim = victim_flops[position]
        donor = donor_flops[min(position, len(donor_flops) - 1)]
        donor_span = netlist.instances[donor]["spans"]["Q"]
        victim_span = netlist.instances[victim]["spans"]["SCD"]
        text = netlist.text
        text = text[:victim_span[0]] + text[donor_span[0]:donor_span[1]] + " " + text[victim_span[1]:]
        with open(args.broken, "w") as out:
            out.write(text)
        print(f"broken copy {args.broken}: SCD of {victim} (chain {args.break_chain}, flop {position + 1}) "
              f"now comes from Q of {donor} (chain {donor_index})")

    for fault in faults:
        print(f"fault: {fault}")
    print(f"scan chains: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
