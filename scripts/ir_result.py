#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef  # noqa: E402

RAILS = (("VDD", False), ("VSS", True))
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap|antenna)")
BUCKET_UM = 50.0


def fail(message):
    sys.exit(f"error: {message}")


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{path}:{line}: '{text}' is not a finite number")
    return value


def open_table(path, header):
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    handle = open(path, newline="")
    rows = csv.reader(handle)
    found = [word.strip() for word in next(rows, [])]
    if found != header:
        fail(f"{path}: header {found}, expected {header}")
    return rows


def read_voltages(path):
    rows = open_table(path, ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"])
    nodes = []
    for line, row in enumerate(rows, start=2):
        if len(row) != 6:
            fail(f"{path}:{line}: {len(row)} fields, expected 6")
        nodes.append((row[0].replace("\\", ""), number(row[3], path, line), number(row[4], path, line),
                      number(row[5], path, line)))
    if not nodes:
        fail(f"{path}: no nodes")
    return nodes


def read_currents(path):
    rows = open_table(path, ["Node0 Layer", "Node0 X location", "Node0 Y location",
                             "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"])
    segments = []
    for line, row in enumerate(rows, start=2):
        if len(row) != 7:
            fail(f"{path}:{line}: {len(row)} fields, expected 7")
        first = (row[0], number(row[1], path, line), number(row[2], path, line))
        second = (row[3], number(row[4], path, line), number(row[5], path, line))
        segments.append((first, second, abs(number(row[6], path, line))))
    if not segments:
        fail(f"{path}: no segments")
    return segments


def sheet_resistances(lef_path):
    ohms = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer:
            ohms[layer] = float(words[2])
    if "TopMetal1" not in ohms or "Metal1" not in ohms:
        fail(f"{lef_path}: no sheet resistance of Metal1 or TopMetal1")
    return ohms


def read_power(report_path):
    if not Path(report_path).is_file():
        fail(f"{report_path}: no such file")
    try:
        report = json.load(open(report_path))
        power = report["figures"]["power_mw"]
        run = report["checks"]["power"]["items"]
    except (ValueError, KeyError, TypeError) as problem:
        fail(f"{report_path}: no power figure ({problem})")
    value = power["value"] if isinstance(power, dict) else power
    if not isinstance(value, (int, float)) or value <= 0:
        fail(f"{report_path}: power_mw is {value}")
    text = next((item["text"] for item in run if item.get("name") == "total"), "")
    return float(value), text


def log_power(path):
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    match = re.search(r"Total power\s*:\s*(\S+)\s*W", open(path).read())
    if not match:
        fail(f"{path}: no total power")
    return float(match.group(1)) * 1000


# taps numbered along the north edge from the west, then down the east edge, as the specification numbers them
def taps_of(design, rail):
    pin = design["pins"].get(rail)
    if not pin or not pin["special"] or not pin["ports"]:
        fail(f"the DEF has no special pin {rail}")
    dbu = design["dbu"]
    width = design["die"][1][0] / dbu
    height = design["die"][1][1] / dbu
    taps = []
    for layer, box in pin["ports"]:
        x1, y1, x2, y2 = (value / dbu for value in box)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        north = height - y <= width - x
        taps.append({"layer": layer, "box": (x1, y1, x2, y2), "x": x, "y": y, "w": x2 - x1, "h": y2 - y1,
                     "edge": "north" if north else "east", "path": x if north else width + height - y})
    taps.sort(key=lambda tap: tap["path"])
    for index, tap in enumerate(taps, start=1):
        tap["index"] = index
    return taps


def inside(node, tap):
    layer, x, y = node
    x1, y1, x2, y2 = tap["box"]
    return layer == tap["layer"] and x1 - 1e-6 <= x <= x2 + 1e-6 and y1 - 1e-6 <= y <= y2 + 1e-6


# a source is the pin box: its current is what the segments with one end in the box carry
def tap_currents(segments, taps):
    for tap in taps:
        tap["current"] = 0.0
        tap["segments"] = 0
    for first, second, current in segments:
        for tap in taps:
            if inside(first, tap) != inside(second, tap):
                tap["current"] += current
                tap["segments"] += 1


def straps_of(design, rail):
    dbu = design["dbu"]
    straps = defaultdict(list)
    for shape in design["special"]:
        if shape["net"] != rail or shape["via"] is not None or shape["width"] == 0 or len(shape["points"]) != 2:
            continue
        (xa, ya), (xb, yb) = shape["points"]
        half = shape["width"] / 2
        box = (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
        straps[shape["layer"]].append({"box": tuple(value / dbu for value in box), "width": shape["width"] / dbu,
                                       "vertical": xa == xb and ya != yb, "horizontal": ya == yb and xa != xb})
    return straps


def local_feed(segments, straps, nodes, node, ground, supply):
    x, y = node[1], node[2]
    rails = [first for first, second, _ in segments if first[0] == "Metal1" and second[0] == "Metal2"]
    row = min(rails, key=lambda via: (abs(via[2] - y), abs(via[1] - x)))[2]
    stacks = sorted({via[1] for via in rails if abs(via[2] - row) < 0.01})
    west = max((value for value in stacks if value <= x), default=None)
    east = min((value for value in stacks if value >= x), default=None)

    def drop_near(px, py):
        near = min(nodes, key=lambda n: (n[1] - px) ** 2 + (n[2] - py) ** 2)
        return near[3] if ground else supply - near[3]

    at_stacks = [drop_near(value, y) for value in (west, east) if value is not None]
    vertical = [shape for shape in straps.get("TopMetal1", []) if shape["vertical"]
                and shape["box"][1] <= y <= shape["box"][3]]
    nearest_top = sorted(vertical, key=lambda shape: abs((shape["box"][0] + shape["box"][2]) / 2 - x))[:2]
    trunks = [shape for shape in vertical if shape["width"] >= 10]
    trunk = min(trunks, key=lambda shape: abs((shape["box"][0] + shape["box"][2]) / 2 - x), default=None)
    horizontal = [shape for shape in straps.get("Metal5", []) if shape["horizontal"]
                  and shape["box"][0] <= x <= shape["box"][2]]
    metal5 = min(horizontal, key=lambda shape: abs((shape["box"][1] + shape["box"][3]) / 2 - y), default=None)
    return {"row": row, "west": west, "east": east, "stack_drop": min(at_stacks) if at_stacks else None,
            "top": nearest_top, "trunk": trunk, "metal5": metal5}


def centre(shape, vertical):
    return (shape["box"][0] + shape["box"][2]) / 2 if vertical else (shape["box"][1] + shape["box"][3]) / 2


def nearest_macro(design, masters, x, y):
    dbu = design["dbu"]
    best = None
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK" or component["x"] is None:
            continue
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1, y1 = component["x"] / dbu, component["y"] / dbu
        dx = max(x1 - x, 0.0, x - (x1 + width))
        dy = max(y1 - y, 0.0, y - (y1 + height))
        gap = math.hypot(dx, dy)
        if best is None or gap < best[1]:
            side = ("inside" if gap == 0 else "south of" if y < y1 else "north of" if y > y1 + height
                    else "west of" if x < x1 else "east of")
            best = (name.replace("\\", ""), gap, side)
    return best


def worst_point(nodes, design, ground, supply):
    worst = max((volts if ground else supply - volts) for _, _, _, volts in nodes)
    candidates = [node for node in nodes if abs((node[3] if ground else supply - node[3]) - worst) < 5e-7]

    def physical(node):
        component = design["components"].get(node[0])
        return component is None or bool(PHYSICAL_ONLY.match(component["master"]))

    logic = [node for node in candidates if not physical(node)]
    return worst, (logic or candidates)[0]


# drop map
def colour(value):
    stops = numpy.array([[48, 18, 59], [40, 120, 230], [30, 200, 160], [160, 230, 50], [250, 180, 40],
                         [200, 40, 20]], dtype=float)
    position = numpy.clip(value, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000110101101", "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "x": "000101010101000", "-": "000000111000000",
}


def write_text(image, text, x, y, scale=2, ink=(255, 255, 255)):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = ink
        x += 4 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, rail, nodes, ground, supply, design, masters, taps, worst_node, factor, pixels):
    dbu = design["dbu"]
    width_um = design["die"][1][0] / dbu
    height_um = design["die"][1][1] / dbu
    step = width_um / pixels
    rows = int(math.ceil(height_um / step))
    xs = numpy.array([node[1] for node in nodes])
    ys = numpy.array([node[2] for node in nodes])
    drops = numpy.array([(node[3] if ground else supply - node[3]) for node in nodes]) * factor * 1000
    columns_of = numpy.clip((xs / step).astype(int), 0, pixels - 1)
    rows_of = numpy.clip(((height_um - ys) / step).astype(int), 0, rows - 1)
    grid = numpy.full((rows, pixels), -1.0)
    numpy.maximum.at(grid, (rows_of, columns_of), drops)
    top = max(float(drops.max()), 1e-9)
    image = numpy.full((rows, pixels, 3), 90, dtype=numpy.uint8)
    filled = grid >= 0
    image[filled] = colour(grid[filled] / top)

    def to_pixel(x, y):
        return int(x / step), int((height_um - y) / step)

    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "BLOCK" or component["x"] is None:
            continue
        x1, y1 = to_pixel(component["x"] / dbu, component["y"] / dbu)
        x2, y2 = to_pixel(component["x"] / dbu + master["size"][0], component["y"] / dbu + master["size"][1])
        image[y2, x1:x2 + 1] = image[y1 - 1, x1:x2 + 1] = (230, 230, 230)
        image[y2:y1, x1] = image[y2:y1, x2] = (230, 230, 230)
    for tap in taps:
        x1, y2 = to_pixel(tap["box"][0], tap["box"][1])
        x2, y1 = to_pixel(tap["box"][2], tap["box"][3])
        image[max(y1, 0):y2 + 1, x1:x2 + 1] = (255, 255, 255)
    wx, wy = to_pixel(worst_node[1], worst_node[2])
    for offset in range(-6, 7):
        for thickness in (-1, 0, 1):
            for px, py in ((wx + offset, wy + thickness), (wx + thickness, wy + offset)):
                if 0 <= px < pixels and 0 <= py < rows:
                    image[py, px] = (255, 0, 255)

    # colour bar with its ends in mV
    bar = numpy.full((34, pixels, 3), 255, dtype=numpy.uint8)
    span = numpy.linspace(0.0, 1.0, pixels - 120)
    bar[4:16, 60:pixels - 60] = colour(span)[None, :, :]
    write_text(bar, "0", 44, 6, ink=(0, 0, 0))
    write_text(bar, f"{top:.2f} mV", pixels - 56, 6, ink=(0, 0, 0))
    write_text(bar, f"{rail} {factor:g}x", 60, 20, ink=(0, 0, 0))
    write_png(path, numpy.concatenate([image, bar]))
    return top


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the sign-off run at the workload's power and above it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--ir", required=True, help="folder of the sign-off's NET.current.csv and NET.voltage.csv")
    parser.add_argument("--report", required=True, help="the sign-off's report.json, for the power")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--factor", type=float, default=1.25)
    parser.add_argument("--limit-mv", type=float, default=24.0, help="per rail, at factor times the power")
    parser.add_argument("--tolerance-pct", type=float, default=3.0, help="tap currents against power / supply")
    parser.add_argument("--out", required=True, help="folder of the report, pictures and tables")
    parser.add_argument("--views", help="folder that also gets taps.csv and ir_summary.txt")
    parser.add_argument("--pixels", type=int, default=600)
    args = parser.parse_args()

    for path in args.lef + [args.def_file]:
        if not Path(path).is_file():
            fail(f"{path}: no such file")
    power_mw, power_text = read_power(args.report)
    total_a = power_mw / 1000 / args.supply
    ohms = sheet_resistances(args.lef[0])
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    if "dbu" not in design or "die" not in design:
        fail(f"{args.def_file}: no units or die area")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"power of the workload window {power_mw:.2f} mW ({power_text or 'report.json'}), "
          f"{total_a * 1000:.2f} mA per rail at {args.supply} V")
    print(f"at {args.factor:g} times: {power_mw * args.factor:.2f} mW, {total_a * args.factor * 1000:.2f} mA per rail")
    print(f"limit: {args.limit_mv:g} mV per rail at {args.factor:g} times the power of the workload run, "
          f"{args.limit_mv / args.factor:.2f} mV at its own power")
    print(f"a static drop scales linearly with current, so every node's drop at {args.factor:g} times the power "
          f"is {args.factor:g} times its drop in the sign-off's files")

    faults = 0
    rail_rows = []
    tap_rows = []
    for rail, ground in RAILS:
        directory = Path(args.ir)
        logged_mw = log_power(directory / f"{rail}.log")
        nodes = read_voltages(directory / f"{rail}.voltage.csv")
        segments = read_currents(directory / f"{rail}.current.csv")
        taps = taps_of(design, rail)
        print(f"\n{rail}: {len(nodes)} nodes, {len(segments)} segments, {len(taps)} taps")
        if abs(logged_mw - power_mw) > 0.01 * power_mw:
            print(f"FAIL {rail}: the IR log gives {logged_mw:.2f} mW, report.json {power_mw:.2f} mW")
            faults += 1

        # worst point
        worst, node = worst_point(nodes, design, ground, args.supply)
        scaled = worst * args.factor
        verdict = "PASS" if scaled * 1000 <= args.limit_mv else "FAIL"
        faults += verdict == "FAIL"
        instance = design["components"].get(node[0], {}).get("master", "not in the DEF")
        print(f"{verdict} {rail}: worst drop {worst * 1000:.3f} mV at the workload's power, "
              f"{scaled * 1000:.3f} mV at {args.factor:g} times, limit {args.limit_mv:g} mV "
              f"({scaled * 1000 / args.limit_mv * 100:.1f}% of it)")
        print(f"  worst point ({node[1]:.2f}, {node[2]:.2f}) um at {node[0]} ({instance})")
        macro = nearest_macro(design, masters, node[1], node[2])
        if macro:
            print(f"  nearest macro {macro[0]}, {macro[1]:.1f} um {macro[2]} it")
        nearest = min(taps, key=lambda tap: math.hypot(tap["x"] - node[1], tap["y"] - node[2]))
        print("  distance to the taps: " + ", ".join(
            f"{tap['index']} {math.hypot(tap['x'] - node[1], tap['y'] - node[2]):.0f} um" for tap in taps)
            + f"; nearest is tap {nearest['index']} ({nearest['edge']})")

        # taps
        tap_currents(segments, taps)
        summed = sum(tap["current"] for tap in taps)
        off_pct = (summed - total_a) / total_a * 100
        check = "PASS" if abs(off_pct) <= args.tolerance_pct else "FAIL"
        faults += check == "FAIL"
        print(f"{check} {rail}: taps carry {summed * 1000:.3f} mA in all, power / supply is {total_a * 1000:.3f} mA "
              f"({off_pct:+.2f}%, within {args.tolerance_pct:g}%)")
        for tap in taps:
            if tap["segments"] == 0:
                print(f"FAIL {rail}: tap {tap['index']} joins no segment of the current file")
                faults += 1
            print(f"  tap {tap['index']} {tap['edge']:5} ({tap['x']:.3f}, {tap['y']:.3f}) {tap['layer']} "
                  f"{tap['w']:.2f} x {tap['h']:.2f} um: {tap['current'] * 1000:6.3f} mA, "
                  f"{tap['current'] * args.factor * 1000:6.3f} mA at {args.factor:g} times "
                  f"({tap['current'] / summed * 100:.1f}%)")
            tap_rows.append([rail, tap["index"], tap["edge"], tap["layer"], f"{tap['x']:.3f}", f"{tap['y']:.3f}",
                             f"{tap['w']:.3f}", f"{tap['h']:.3f}", f"{tap['current'] * 1000:.3f}",
                             f"{tap['current'] * args.factor * 1000:.3f}"])

        # how the worst point is fed
        feed = local_feed(segments, straps_of(design, rail), nodes, node, ground, args.supply)
        stacks = [f"x {value:.2f} ({abs(value - node[1]):.1f} um)" for value in (feed["west"], feed["east"])
                  if value is not None]
        print(f"  its Metal1 rail (y {feed['row']:.2f}) is fed by via stacks down from TopMetal1 at "
              + " and ".join(stacks))
        if feed["stack_drop"] is not None:
            print(f"  drop at the stacks {feed['stack_drop'] * 1000:.3f} mV, so the rail adds "
                  f"{(worst - feed['stack_drop']) * 1000:.3f} mV and the grid above it carries the rest")
        for shape in feed["top"]:
            print(f"  TopMetal1 strap x {centre(shape, True):.2f}, {shape['width']:.2f} um wide, "
                  f"y {shape['box'][1]:.1f} to {shape['box'][3]:.1f}")
        if feed["metal5"]:
            shape = feed["metal5"]
            print(f"  nearest Metal5 strap over it y {centre(shape, False):.2f}, {shape['width']:.2f} um wide, "
                  f"x {shape['box'][0]:.1f} to {shape['box'][2]:.1f}")
        else:
            print("  no Metal5 strap crosses its x, so the rows there are fed only through the TopMetal1 straps")
        if feed["trunk"]:
            print(f"  nearest TopMetal1 trunk x {centre(feed['trunk'], True):.2f}, "
                  f"{feed['trunk']['width']:.2f} um wide, {abs(centre(feed['trunk'], True) - node[1]):.0f} um away")
        top = drop_map(out / f"{rail}.png", rail, nodes, ground, args.supply, design, masters, taps, node,
                       args.factor, args.pixels)
        print(f"  drop map {out / (rail + '.png')}: {args.factor:g} times, 0 to {top:.2f} mV, taps white, "
              f"worst point magenta, macros outlined, no node grey")
        rail_rows.append((rail, worst, scaled, verdict, node, nearest, summed, feed, macro))

    # tap map and summary
    header = ["rail", "tap", "edge", "layer", "x_um", "y_um", "w_um", "h_um", "current_ma",
              f"current_ma_at_{args.factor:g}x"]
    tables = [out / "taps.csv"]
    summaries = [out / "ir_summary.txt"]
    if args.views:
        Path(args.views).mkdir(parents=True, exist_ok=True)
        tables.append(Path(args.views) / "taps.csv")
        summaries.append(Path(args.views) / "ir_summary.txt")
    for path in tables:
        with open(path, "w", newline="") as handle:
            handle.write("# written by make report-ir-result from the sign-off's drop and current files\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(tap_rows)

    lines = [
        "written by make report-ir-result from the sign-off's drop and current files",
        "uvira_lsu static IR drop, from the sign-off's own analysis (typical corner, taps as ideal sources)",
        f"power of the workload window: {power_mw:.2f} mW, {total_a * 1000:.2f} mA per rail at {args.supply} V",
        f"at {args.factor:g} times: {power_mw * args.factor:.2f} mW, {total_a * args.factor * 1000:.2f} mA per rail",
        f"limit: {args.limit_mv:g} mV per rail at {args.factor:g} times the workload's power",
        f"drops at {args.factor:g} times are {args.factor:g} times the sign-off's, since a static drop scales with current",
        "",
        f"{'rail':4}  {'workload':>9}  {str(args.factor) + 'x':>9}  {'limit':>6}  verdict  worst point",
    ]
    for rail, worst, scaled, verdict, node, nearest, summed, feed, macro in rail_rows:
        lines.append(f"{rail:4}  {worst * 1000:6.3f} mV  {scaled * 1000:6.3f} mV  {args.limit_mv:3g} mV  {verdict:7}  "
                     f"({node[1]:.2f}, {node[2]:.2f}) {node[0]}")
    lines.append("")
    for rail, worst, scaled, verdict, node, nearest, summed, feed, macro in rail_rows:
        where = f"{macro[1]:.1f} um {macro[2]} {macro[0]}" if macro else "no macro"
        lines.append(f"{rail}: worst point {where}, {math.hypot(nearest['x'] - node[1], nearest['y'] - node[2]):.0f} um "
                     f"from the nearest tap ({nearest['index']}); taps carry {summed * 1000:.2f} mA in all")
        if feed["stack_drop"] is not None:
            lines.append(f"{rail}: {feed['stack_drop'] * 1000:.3f} mV at its nearest via stacks, "
                         f"{(worst - feed['stack_drop']) * 1000:.3f} mV more along its Metal1 rail")
    lines.append("")
    lines.append("tap currents in mA at " + f"{args.factor:g} times the workload's power:")
    for row in tap_rows:
        lines.append(f"  {row[0]} tap {row[1]} {row[2]:5} ({row[4]}, {row[5]}): {row[9]}")
    for path in summaries:
        Path(path).write_text("\n".join(lines) + "\n")
    print(f"\ntap map {', '.join(str(p) for p in tables)}; summary {', '.join(str(p) for p in summaries)}")
    print(f"IR result: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
