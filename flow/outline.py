#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ASPECT = 1.6
UTILIZATION = 0.52
REPAIR_ALLOWANCE = 0.15
HOLD_CELL = "sg13g2_dlygate4sd3_1"
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_SITES = 21
MARGIN_ROWS = 3
FUSE_WIDTH = 0.15
FUSE_HEIGHT = 0.20
GAP_COLUMN = 200.0
CHANNEL = 220.0
BAND = 400.0
UNTIMED_MACRO_PINS = {"A_CLK", "A_BIST_CLK", "A_DLY"}


def read_liberty(paths):
    cells = {}
    cell = None
    depth = 0
    for path in paths:
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"area": 0.0, "pins": set(), "sequential": False}
                depth = 0
            if cell is None:
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and depth == 1:
                cells[cell]["area"] = float(match.group(1))
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]!]+)\"?\s*\)", line)
            if match and depth == 1:
                cells[cell]["pins"].add(match.group(1))
            if re.match(r"\s*ff\s*\(", line):
                cells[cell]["sequential"] = True
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                cell = None
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_netlist(paths, cells):
    instances = []
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
    for path in paths:
        text = open(path).read()
        modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
        if len(modules) != 1:
            sys.exit(f"outline: {path} holds {len(modules)} modules, a flat netlist has one")
        for statement in text.split(";"):
            match = pattern.match(statement)
            if not match or match.group(1) not in cells:
                continue
            connections = dict(re.findall(r"\.([\w\[\]!]+)\s*\(\s*([^()]*?)\s*\)\s*[,)]", statement))
            instances.append((match.group(1), match.group(2), connections))
    return instances


def scan_twin(name, cells):
    twin = re.sub(r"^sg13g2_", "sg13g2_s", name)
    if twin in cells and {"SCD", "SCE"} <= cells[twin]["pins"]:
        return twin
    return None


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2, W = 1.6 H kept")
    parser.add_argument("--fuse-um", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="fuse keep-out in um, in place of its share of the outline")
    parser.add_argument("--west-min", type=float, default=0.2, help="least west region, as a share of W")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    sizes = read_lef_sizes(args.lef)
    instances = read_netlist(args.netlist, cells)
    if not instances:
        sys.exit("outline: no cell of the Liberty files is instantiated in the netlist")

    cell_count = 0
    cell_area = 0.0
    flop_count = 0
    scan_extra = 0.0
    macro_count = 0
    macro_area = 0.0
    hold_pins = 0
    macro_masters = {}
    tie_nets = set()
    for master, name, connections in instances:
        if re.match(r"sg13g2_tie(hi|lo)$", master):
            tie_nets.update(connections.values())
    for master, name, connections in instances:
        if master in sizes and "SCD" not in cells[master]["pins"] and master.startswith("RM_"):
            width, height = sizes[master]
            macro_count += 1
            macro_area += width * height
            macro_masters[master] = (width, height)
            for pin, net in connections.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base in UNTIMED_MACRO_PINS or pin.startswith("A_DOUT"):
                    continue
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                hold_pins += sum(1 for bit in bits if bit and bit not in tie_nets and "'" not in bit)
            continue
        cell_count += 1
        cell_area += cells[master]["area"]
        if cells[master]["sequential"] and "SCD" not in cells[master]["pins"]:
            twin = scan_twin(master, cells)
            if twin is None:
                sys.exit(f"outline: flop {name} ({master}) has no scan twin with reset")
            flop_count += 1
            scan_extra += cells[twin]["area"] - cells[master]["area"]

    scan_area = cell_area + scan_extra
    repair_area = REPAIR_ALLOWANCE * scan_area
    hold_area = hold_pins * cells[HOLD_CELL]["area"]
    total_area = scan_area + repair_area + hold_area + macro_area
    core_target = total_area / args.utilization

    margin_x = MARGIN_SITES * SITE_WIDTH
    margin_y = MARGIN_ROWS * ROW_HEIGHT
    a = ASPECT
    b = -(2 * margin_x + 2 * a * margin_y)
    c = 4 * margin_x * margin_y - core_target
    die_height_exact = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap_up(die_height_exact - 2 * margin_y, ROW_HEIGHT)
    die_height = core_height + 2 * margin_y
    core_width = snap_up(ASPECT * die_height - 2 * margin_x, SITE_WIDTH)
    die_width = core_width + 2 * margin_x

    # at a die area bound, the largest outline of whole rows under it
    while args.die_area_max and die_width * die_height > args.die_area_max:
        core_height -= ROW_HEIGHT
        die_height = core_height + 2 * margin_y
        core_width = snap_up(ASPECT * die_height - 2 * margin_x, SITE_WIDTH)
        die_width = core_width + 2 * margin_x
    core_area = core_width * core_height
    utilization = (scan_area + macro_area) / core_area
    planned = total_area / core_area

    data = max(macro_masters.items(), key=lambda item: item[1][0] * item[1][1])
    data_width, data_height = data[1]
    stack = 4 * data_height + 2 * CHANNEL + BAND
    spare = core_height - 4 * data_height
    channel = spare * CHANNEL / (2 * CHANNEL + BAND)
    band = spare * BAND / (2 * CHANNEL + BAND)
    west_region = core_width - 2 * data_width - GAP_COLUMN

    if args.fuse_um:
        fuse_row = ("fuse keep-out", "as given", f"{args.fuse_um[0]:.2f} x {args.fuse_um[1]:.2f} um")
    else:
        fuse_row = ("fuse keep-out", f"{FUSE_WIDTH} W x {FUSE_HEIGHT} H",
                    f"{FUSE_WIDTH * die_width:.1f} x {FUSE_HEIGHT * die_height:.1f} um")
    rows = [
        ("die area", "", f"{die_width * die_height:.0f} um2"),
        ("cells in netlist", f"{cell_count}", f"{cell_area:.0f} um2"),
        ("flops to scan twins", f"{flop_count}", f"+{scan_extra:.0f} um2"),
        ("cells after scan swap", "", f"{scan_area:.0f} um2"),
        ("tree and repair", f"{REPAIR_ALLOWANCE:.0%} of cells", f"{repair_area:.0f} um2"),
        ("hold cells", f"{hold_pins} macro input pins x {HOLD_CELL}", f"{hold_area:.0f} um2"),
        ("macros", f"{macro_count}", f"{macro_area:.0f} um2"),
        ("total", "", f"{total_area:.0f} um2"),
        ("core at target", f"total / {args.utilization:.2f}", f"{core_target:.0f} um2"),
        ("core margin", f"{MARGIN_SITES} sites, {MARGIN_ROWS} rows", f"{margin_x:.2f} x {margin_y:.2f} um"),
        ("die", f"W = {ASPECT} H, core on sites and rows", f"{die_width:.2f} x {die_height:.2f} um"),
        ("core", "", f"{core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2"),
        ("utilization now", "cells after swap and macros", f"{utilization:.1%}"),
        ("utilization planned", "with allowances", f"{planned:.1%}"),
        fuse_row,
        ("macro stack", f"4 x {data_height} + 2 x {CHANNEL:.0f} + {BAND:.0f}", f"{stack:.1f} um of {core_height:.2f}"),
        ("channels A and B", "core height less 4 rows, 220:400:220", f"{channel:.1f} um"),
        ("central band", "", f"{band:.1f} um"),
        ("west region", f"core less 2 x {data_width} and {GAP_COLUMN:.0f} gap", f"{west_region:.1f} um = {west_region / die_width:.3f} W"),
    ]
    s = (die_width + die_height) / 5
    taps = []
    for k in range(5):
        distance = (k + 0.5) * s
        if distance <= die_width:
            taps.append(("tap", f"north, s = (W + H) / 5 = {s:.1f}", f"x = {distance:.1f} um = {distance / die_height:.2f} H"))
        else:
            below = distance - die_width
            taps.append(("tap", "east, below the northeast corner", f"{below:.1f} um = {below / die_height:.2f} H"))
    rows += taps

    problems = []
    if stack > core_height:
        problems.append(f"macro stack {stack:.1f} um exceeds the core height {core_height:.2f} um")
    if west_region < args.west_min * die_width:
        problems.append(f"west region {west_region:.1f} um is below {args.west_min} W")
    if args.die_area_max and die_width * die_height > args.die_area_max:
        problems.append(f"die area {die_width * die_height:.0f} um2 exceeds {args.die_area_max:.0f} um2")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    width = max(len(row[0]) for row in rows)
    detail = max(len(row[1]) for row in rows)
    lines = [f"{name:<{width}}  {how:<{detail}}  {value}" for name, how, value in rows]
    lines += [f"problem: {problem}" for problem in problems]
    (out / "outline.txt").write_text("generated by flow/outline.py\n" + "\n".join(lines) + "\n")
    (out / "outline.mk").write_text(
        "# generated by flow/outline.py\n"
        f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n"
        f"export CORE_AREA = {margin_x:.2f} {margin_y:.2f} {die_width - margin_x:.2f} {die_height - margin_y:.2f}\n"
    )
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
