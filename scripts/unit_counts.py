#!/usr/bin/env python3
"""Instances of a netlist that keeps the top's units as modules, by unit; two netlists side by side."""

import argparse
import re
import sys
from dataclasses import dataclass, field

METRICS = ("instances", "registers", "buffers", "macros")
COMPARED = ("instances", "registers", "buffers")


class ParseError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){};:,])
  | (?P<word>[^\s(){};:,"]+)
''', re.VERBOSE | re.DOTALL)


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "string":
            yield "word", match.group()[1:-1], position
        elif kind in ("punct", "word"):
            yield kind, match.group(), position
        position = match.end()


@dataclass
class Group:
    kind: str
    name: str
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


def parse_liberty(path):
    text = open(path).read()
    tokens = list(liberty_tokens(text, path))
    position = 0

    def fail(message):
        at = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise ParseError(f"{path}:{text.count(chr(10), 0, at) + 1}: {message}")

    def take(value=None):
        nonlocal position
        if position >= len(tokens):
            fail("the file ends inside a group")
        token = tokens[position]
        if value is not None and token[1] != value:
            fail(f"expected {value!r}, found {token[1]!r}")
        position += 1
        return token[1]

    def body(group):
        while True:
            if position >= len(tokens):
                fail(f"group {group.kind} ({group.name}) is not closed")
            if tokens[position][1] == "}":
                take("}")
                return
            statement(group)

    def statement(parent):
        name = take()
        after = take()
        if after == ":":
            value = []
            word = take()
            while word != ";":
                value.append(word)
                word = take()
            parent.attributes[name] = " ".join(value)
            return
        if after != "(":
            fail(f"expected ':' or '(' after {name!r}, found {after!r}")
        arguments = []
        while position < len(tokens) and tokens[position][1] != ")":
            word = take()
            if word != ",":
                arguments.append(word)
        take(")")
        if position < len(tokens) and tokens[position][1] == "{":
            take("{")
            group = Group(name, ",".join(arguments))
            parent.groups.append(group)
            body(group)
        else:
            if position < len(tokens) and tokens[position][1] == ";":
                take(";")
            parent.attributes.setdefault(name, ",".join(arguments))

    root = Group("file", path)
    statement(root)
    if position != len(tokens):
        fail("text after the library group")
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: no library group")
    return libraries[0]


@dataclass
class Cell:
    register: bool
    buffer: bool


def liberty_cells(path):
    cells = {}
    for cell in parse_liberty(path).groups:
        if cell.kind != "cell":
            continue
        kinds = {group.kind for group in cell.groups}
        pins = [group for group in cell.groups if group.kind == "pin"]
        inputs = [pin.name for pin in pins if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
        register = bool(kinds & {"ff", "latch", "ff_bank", "latch_bank"}) \
            and "clock_gating_integrated_cell" not in cell.attributes
        # delay cells have a buffer's function and are counted with the buffers
        buffer = len(inputs) == 1 and len(outputs) == 1 \
            and outputs[0].attributes.get("function", "").strip("() ") == inputs[0]
        cells[cell.name] = Cell(register, buffer)
    if not cells:
        raise ParseError(f"{path}: no cells")
    return cells


# netlist

NETLIST_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{},;.:\#=~&|^?!+\-*/<>%@])
''', re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign", "always", "initial", "generate", "endgenerate",
                           "parameter", "localparam", "function", "task", "specify", "primitive", "defparam"}


@dataclass
class Module:
    name: str
    instances: list = field(default_factory=list)


def netlist_tokens(text, path):
    position = 0
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup not in ("space", "comment", "attribute"):
            yield match.group(), position
        position = match.end()


def parse_netlist(path):
    text = open(path).read()
    tokens = list(netlist_tokens(text, path))
    position = 0
    modules = {}

    def fail(message):
        at = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ParseError(f"{path}:{text.count(chr(10), 0, at) + 1}: {message}")

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(value=None):
        nonlocal position
        if position >= len(tokens):
            fail("the file ends inside a module")
        token = tokens[position][0]
        if value is not None and token != value:
            fail(f"expected {value!r}, found {token!r}")
        position += 1
        return token

    def name():
        token = take()
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\\\S+", token) or token in KEYWORDS:
            fail(f"expected a name, found {token!r}")
        return token

    def balanced(opening, closing):
        take(opening)
        depth = 1
        while depth:
            token = take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
            elif token in ("module", "endmodule", ";"):
                fail(f"{token!r} inside {opening}{closing}")

    def until_semicolon():
        while take() != ";":
            if peek() in ("module", "endmodule"):
                fail(f"{peek()!r} before the end of a statement")

    if not tokens:
        raise ParseError(f"{path}: empty netlist")
    while position < len(tokens):
        take("module")
        module = Module(name())
        if module.name in modules:
            fail(f"module {module.name} is defined twice")
        if peek() == "#":
            take("#")
            balanced("(", ")")
        if peek() == "(":
            balanced("(", ")")
        take(";")
        while True:
            token = peek()
            if token is None:
                fail(f"module {module.name} has no endmodule")
            if token == "endmodule":
                take()
                break
            if token in DECLARATIONS or token == "assign":
                until_semicolon()
                continue
            kind = name()
            if peek() == "#":
                take("#")
                balanced("(", ")")
            while True:
                instance = name()
                if peek() == "[":
                    balanced("[", "]")
                if peek() != "(":
                    fail(f"{kind} {instance} is neither an instance nor a statement that can be read")
                balanced("(", ")")
                module.instances.append((kind, instance))
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    fail(f"expected ',' or ';' after instance {instance}, found {separator!r}")
        modules[module.name] = module
    return modules


# counts

def plain_name(module):
    return re.sub(r"(\$v?[0-9]+)+$", "", module)


def unit_counts(path, cells, macros, top):
    modules = parse_netlist(path)
    instantiated = {kind for module in modules.values() for kind, _ in module.instances}
    if top is None:
        roots = sorted(set(modules) - instantiated)
        if len(roots) != 1:
            raise ParseError(f"{path}: {len(roots)} modules that nothing instantiates ({', '.join(roots[:5])}); give --top")
        top = roots[0]
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    for module in modules.values():
        for kind, instance in module.instances:
            if kind not in modules and kind not in cells and kind not in macros:
                raise ParseError(f"{path}: {module.name}/{instance} is of {kind}, neither a module of the netlist, "
                                 "a cell of the library nor a macro")

    totals = {}

    def count(module_name, path_names=()):
        if module_name in path_names:
            raise ParseError(f"{path}: module {module_name} instantiates itself")
        if module_name not in totals:
            sums = dict.fromkeys(METRICS, 0)
            for kind, _ in modules[module_name].instances:
                if kind in modules:
                    for metric, value in count(kind, path_names + (module_name,)).items():
                        sums[metric] += value
                elif kind in macros:
                    sums["macros"] += 1
                else:
                    sums["instances"] += 1
                    sums["registers"] += cells[kind].register
                    sums["buffers"] += cells[kind].buffer
            totals[module_name] = sums
        return totals[module_name]

    groups = {}
    top_logic = dict.fromkeys(METRICS, 0)
    for kind, instance in modules[top].instances:
        if kind in modules:
            groups.setdefault(plain_name(kind), []).append((instance, count(kind, (top,))))
        elif kind in macros:
            top_logic["macros"] += 1
        else:
            top_logic["instances"] += 1
            top_logic["registers"] += cells[kind].register
            top_logic["buffers"] += cells[kind].buffer
    if not groups:
        raise ParseError(f"{path}: the top {top} holds no module instances; is the hierarchy kept?")

    rows = {}
    for module_name, members in groups.items():
        label = members[0][0] if len(members) == 1 else f"{module_name} ({len(members)})"
        rows[label] = {metric: sum(sums[metric] for _, sums in members) for metric in METRICS}
    rows["logic at the top"] = top_logic
    total = {metric: sum(row[metric] for row in rows.values()) for metric in METRICS}
    return rows, total


def read_counts(path):
    counts = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise ParseError(f"{path}: cannot read {line.rstrip()!r}")
        counts[words[0]] = int(words[1])
    missing = [metric for metric in METRICS if metric not in counts]
    if missing:
        raise ParseError(f"{path}: no {', '.join(missing)}")
    return counts


# tables

def number(value):
    return "-" if value is None else f"{value:,}"


def difference(first, second):
    if first is None or second is None:
        return "-"
    return f"{second - first:+,}" if second != first else "0"


def ordered(all_rows):
    labels = []
    for rows, _ in all_rows:
        for label in rows:
            if label not in labels and label != "logic at the top":
                labels.append(label)
    labels.sort(key=lambda label: -max(rows[label]["instances"] for rows, _ in all_rows if label in rows))
    return labels + ["logic at the top"]


def table(header, lines, titles=()):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    out = []
    if titles:
        # each title stands over the next three columns
        spans = [sum(widths[first:first + 3]) + 4 for first in range(1, len(widths), 3)]
        out.append("  ".join([" " * widths[0]] + [title.center(span) for title, span in zip(titles, spans)]).rstrip())
    for line in [header, None] + lines[:-1] + [None] + lines[-1:]:
        if line is None:
            out.append("  ".join("-" * width for width in widths))
        else:
            out.append("  ".join(line[0].ljust(widths[0]) if column == 0 else line[column].rjust(widths[column])
                                 for column in range(len(line))))
    return "\n".join(out)


def single_table(rows, total):
    header = ["unit", *METRICS]
    lines = [[label, *(number(rows[label][metric]) for metric in METRICS)] for label in ordered([(rows, total)])]
    lines.append(["total", *(number(total[metric]) for metric in METRICS)])
    return table(header, lines)


def side_by_side(labels, first, second):
    header = ["unit"] + [name for _ in COMPARED for name in (*labels, "difference")]
    lines = []
    for label in ordered([first, second]):
        line = [label]
        for metric in COMPARED:
            values = [rows[label][metric] if label in rows else None for rows, _ in (first, second)]
            line += [number(values[0]), number(values[1]), difference(*values)]
        lines.append(line)
    line = ["total"]
    for metric in COMPARED:
        line += [number(first[1][metric]), number(second[1][metric]), difference(first[1][metric], second[1][metric])]
    lines.append(line)
    text = table(header, lines, COMPARED)
    macros = [total["macros"] for _, total in (first, second)]
    return text + f"\nmacros, not counted above: {labels[0]} {macros[0]}, {labels[1]} {macros[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="one netlist, or two to compare")
    parser.add_argument("--liberty", required=True, help="the standard cells")
    parser.add_argument("--macros", default="", help="names of the macro cells, separated by spaces")
    parser.add_argument("--top", help="the top module; by default the one module that nothing instantiates")
    parser.add_argument("--label", action="append", default=[], help="a name for each netlist, in order")
    parser.add_argument("--counts", action="append", default=[],
                        help="the synthesis's own totals for each netlist, in order, which the counts must match")
    parser.add_argument("--out", help="a file that gets the table too")
    args = parser.parse_args()

    if len(args.netlists) > 2:
        parser.error("one or two netlists")
    labels = args.label or args.netlists
    if len(labels) != len(args.netlists):
        parser.error("a --label for each netlist, or none")
    if args.counts and len(args.counts) != len(args.netlists):
        parser.error("a --counts for each netlist, or none")

    try:
        cells = liberty_cells(args.liberty)
        macros = set(args.macros.split())
        results = [unit_counts(path, cells, macros, args.top) for path in args.netlists]
        for path, (_, total) in zip(args.counts, results):
            counts = read_counts(path)
            for metric in METRICS:
                if counts[metric] != total[metric]:
                    raise ParseError(f"{path}: {metric} {counts[metric]}, but the netlist holds {total[metric]}")
    except (ParseError, OSError, UnicodeDecodeError) as error:
        print(f"unit_counts: {error}", file=sys.stderr)
        return 1

    if len(results) == 1:
        text = f"{labels[0]}\n" + single_table(*results[0])
    else:
        text = side_by_side(labels, *results)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
