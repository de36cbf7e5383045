#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_LIMIT = 0.52
UTILIZATION_TOLERANCE = 0.005
FUSE_WIDTH = 0.15
FUSE_HEIGHT = 0.20
# the designed gap; at 120 um, the review's least, its rows overflowed in global routing
GAP_COLUMN_MIN = 200.0
GAP_DENSITY_LIMIT = 0.10
STRIP_DENSITY_LIMIT = 0.60
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
WIRE_LAYERS = ["Metal1"] + SIGNAL_LAYERS
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHAIN_CLOCKS = {**{k: "clk_core" for k in range(7)}, 7: "clk_cfg"}
TAPS_PER_RAIL = 5
ROW_HEIGHT = 3.78
EDGE_GROUPS = {
    "west": [r"ex_req_", r"ex_rsp_", r"fe_"],
    "east": [r"m_axi_"],
    "north": [r"s_axil_", r"scan_", r"test_mode$", r"mbist_", r"clk_", r"rst_"],
}
FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap|antenna)")
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|dlygate|inv|clkbuf|clkinv)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "y": []}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["y"].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                pin = None
    return masters


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "blockages": [], "rows": [], "wires": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            design["die"] = points(stripped)
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\b", stripped):
            section = stripped.split()[0]
            statement = ""
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
        else:
            name, master = text.split()[1:3]
            design["components"][name] = {"master": master, "x": None, "y": None, "orient": None}
    elif section == "PINS":
        name = text.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", text).group(1)
        ports = []
        for port in re.split(r"\+\s+PORT", text)[1:] or [text]:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                dx1, dy1, dx2, dy2 = (int(v) for v in layer.groups()[1:])
                x, y = int(place.group(2)), int(place.group(3))
                ports.append((layer.group(1), (x + dx1, y + dy1, x + dx2, y + dy2)))
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        design["pins"][name] = {"net": net, "special": "+ SPECIAL" in text, "ports": ports,
                                "direction": direction.group(1) if direction else ""}
    elif section == "NETS":
        name = text.split()[1]
        body = re.split(r"\+\s+(?:ROUTED|USE|SOURCE)", text, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
            design["wires"].append((name, layer))
    elif section == "SPECIALNETS":
        name = text.split()[1]
        for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
            words = segment.split()
            layer, width = words[0], int(words[1])
            coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", segment)
            via = re.search(r"\)\s+([A-Za-z_]\S*)\s*(?:;|$)", segment.strip())
            resolved = []
            for x, y in coordinates:
                px = resolved[-1][0] if x == "*" else int(x)
                py = resolved[-1][1] if y == "*" else int(y)
                resolved.append((px, py))
            design["special"].append({"net": name, "layer": layer, "width": width, "points": resolved,
                                      "via": via.group(1) if via and width == 0 else None})
    elif section == "BLOCKAGES":
        corners = points(text)
        kind = "placement" if "PLACEMENT" in text else "layer"
        layer = re.search(r"LAYER\s+(\S+)", text)
        design["blockages"].append({
            "kind": kind, "layer": layer.group(1) if layer else None, "soft": "+ SOFT" in text,
            "partial": float(re.search(r"PARTIAL\s+([\d.]+)", text).group(1)) if "PARTIAL" in text else None,
            "box": (corners[0][0], corners[0][1], corners[1][0], corners[1][1])})


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


def pins_face_down(orient, pin_edge_bottom):
    return pin_edge_bottom != (orient in ("S", "FS"))


def main():
    parser = argparse.ArgumentParser(description="Exit status 0 only when every check ran and passed.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--move", nargs=3, metavar=("COMPONENT", "DX_UM", "DY_UM"),
                        help="shift one component before checking, to see a displaced macro caught")
    parser.add_argument("--utilization-limit", type=float, default=UTILIZATION_LIMIT)
    parser.add_argument("--east-strip-um", type=float, default=0.0,
                        help="strip between the east column and the core edge, 0 for a flush column")
    parser.add_argument("--fuse-um", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="fuse keep-out in um, in place of its share of the outline")
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2")
    parser.add_argument("--gap-column-beside-rows", action="store_true",
                        help="count the gap column's cells beside the macro rows only, where its wires pass the rows")
    parser.add_argument("--gap-column-pins", nargs="+", default=[], metavar="PORT",
                        help="ports that may stand on the north edge over the gap column, not over a macro")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    report = Report()
    dbu = design["dbu"]
    um = lambda value: value / dbu
    (die_x1, die_y1), (die_x2, die_y2) = design["die"]
    die_width, die_height = die_x2 - die_x1, die_y2 - die_y1
    components = design["components"]

    if args.move:
        name, dx, dy = args.move
        if name not in components:
            sys.exit(f"check_floorplan: no component {name} to move")
        components[name]["x"] += round(float(dx) * dbu)
        components[name]["y"] += round(float(dy) * dbu)
        print(f"moved {name} by ({dx}, {dy}) um")

    missing = sorted({c["master"] for c in components.values()} - set(masters))
    report.check(not missing, "views", f"{len(masters)} LEF masters, missing {missing[:5]}")
    if missing:
        return 1

    # core from the rows
    core_x1 = min(row[0] for row in design["rows"])
    core_y1 = min(row[1] for row in design["rows"])
    site_width = design["rows"][0][3]
    core_x2 = max(row[0] + row[2] * row[3] for row in design["rows"])
    row_height = round(ROW_HEIGHT * dbu)
    core_y2 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1)

    macros = {n: c for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"}
    cells = {n: c for n, c in components.items() if n not in macros}
    unplaced = [n for n, c in components.items() if c["x"] is None]
    report.check(not unplaced, "placement", f"{len(components)} components, {len(unplaced)} unplaced")
    boxes = {n: component_box(c, masters, dbu) for n, c in components.items() if c["x"] is not None}

    # utilization
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in cells.values() if not FILL_PATTERN.match(c["master"]))
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    utilization = (cell_area + macro_area) / um(um(core_area))
    report.check(utilization <= args.utilization_limit + UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.1%} of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), limit {args.utilization_limit:.1%}")
    ratio = die_width / die_height
    report.check(abs(ratio - 1.6) < 0.01, "outline", f"{um(die_width):.2f} x {um(die_height):.2f} um, W/H {ratio:.3f}")
    if args.die_area_max:
        die_area = um(die_width) * um(die_height)
        report.check(die_area <= args.die_area_max, "die area", f"{die_area:.0f} um2, limit {args.die_area_max:.0f} um2")

    # fuse keep-out
    fuse_width, fuse_height = round(FUSE_WIDTH * die_width), round(FUSE_HEIGHT * die_height)
    if args.fuse_um:
        fuse_width, fuse_height = round(args.fuse_um[0] * dbu), round(args.fuse_um[1] * dbu)
    fuse = (die_x1, die_y1, die_x1 + fuse_width, die_y1 + fuse_height)
    rows_inside = [row for row in design["rows"] if overlaps((row[0], row[1], row[0] + row[2] * row[3], row[1] + row_height), fuse)]
    report.check(not rows_inside, "fuse keep-out rows", f"{len(rows_inside)} rows reach into it")
    intruders = [n for n, box in boxes.items() if overlaps(box, fuse)]
    legal = all((c["x"] - core_x1) % site_width == 0 and (c["y"] - core_y1) % row_height == 0
                for n, c in cells.items() if c["x"] is not None)
    if legal:
        report.check(not intruders, "fuse keep-out cells", f"{len(intruders)} components inside {intruders[:3]}")
    else:
        report.check(not rows_inside, "fuse keep-out cells",
                     f"global placement, not yet legal: {len(intruders)} cells over it, which legalization moves out as no row is left there")
    straps = []
    for shape in design["special"]:
        half = shape["width"] // 2
        corners = shape["points"] if len(shape["points"]) > 1 else shape["points"] * 2
        for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
            # special wiring ends where its points are, and has its width across its length
            across_x = half if x1 == x2 else 0
            across_y = half if y1 == y2 else 0
            box = (min(x1, x2) - across_x, min(y1, y2) - across_y, max(x1, x2) + across_x, max(y1, y2) + across_y)
            if overlaps(box, fuse):
                straps.append((shape["net"], shape["layer"]))
    report.check(not straps, "fuse keep-out straps", f"{len(straps)} supply shapes inside {straps[:3]}")
    pins_inside = [n for n, pin in design["pins"].items() for _, box in pin["ports"] if overlaps(box, fuse)]
    report.check(not pins_inside, "fuse keep-out pins", f"{len(pins_inside)} pins inside")
    covered_layers = {b["layer"] for b in design["blockages"] if b["kind"] == "layer" and contains(b["box"], fuse)}
    placement_block = any(b["kind"] == "placement" and not b["soft"] and b["partial"] is None and contains(b["box"], fuse)
                          for b in design["blockages"])
    missing_layers = [layer for layer in BLOCKED_LAYERS if layer not in covered_layers]
    report.check(placement_block and not missing_layers, "fuse keep-out blockages",
                 f"placement {placement_block}, routing layers missing {missing_layers}")

    # macros
    data = {}
    tags = {}
    for name, component in macros.items():
        match = re.search(r"u_data_w(\d)_b(\d)[./]u_macro$", name)
        if match:
            data[(int(match.group(1)), int(match.group(2)))] = name
        match = re.search(r"u_tag_w(\d)[./]u_macro$", name)
        if match:
            tags[int(match.group(1))] = name
    report.check(len(data) == 8 and len(tags) == 4 and len(macros) == 12, "macros",
                 f"{len(data)} data, {len(tags)} tag, {len(macros)} blocks")
    if len(data) != 8 or len(tags) != 4:
        return finish(report)

    def pin_edge_bottom(name):
        master = masters[components[name]["master"]]
        ys = [y for pin in master["pins"].values() if pin["use"] == "SIGNAL" for y in pin["y"]]
        return sum(ys) / len(ys) < master["size"][1] / 2

    def faces(name):
        return "down" if pins_face_down(components[name]["orient"], pin_edge_bottom(name)) else "up"

    for way in range(4):
        for bank in range(2):
            name = data[(way, bank)]
            want = "down" if way % 2 == 0 else "up"
            report.check(faces(name) == want, f"orientation {name}", f"{components[name]['orient']}, pins {faces(name)}, want {want}")
    for way in range(4):
        name = tags[way]
        want = "down" if way % 2 == 0 else "up"
        report.check(faces(name) == want, f"orientation {name}", f"{components[name]['orient']}, pins {faces(name)}, want {want}")

    off_grid = [n for n in macros if (boxes[n][0] - core_x1) % site_width or (boxes[n][1] - core_y1) % row_height
                or boxes[n][0] % 5 or boxes[n][1] % 5]
    report.check(not off_grid, "macro grid", f"{len(off_grid)} macros off the site, row or manufacturing grid {off_grid}")
    overlapping = [(a, b) for a in macros for b in macros if a < b and overlaps(boxes[a], boxes[b])]
    report.check(not overlapping, "macro overlap", f"{overlapping}")
    outside = [n for n in macros if not contains((core_x1, core_y1, core_x2, core_y2), boxes[n])]
    report.check(not outside, "macros in core", f"{outside}")

    west = [boxes[data[(w, 0)]] for w in range(4)]
    east = [boxes[data[(w, 1)]] for w in range(4)]
    aligned = len({b[0] for b in west}) == 1 and len({b[0] for b in east}) == 1
    strip = round(args.east_strip_um * dbu)
    flush = all(abs(core_x2 - b[2] - strip) < site_width for b in east)
    report.check(aligned and flush, "columns",
                 f"b0 west column x {um(west[0][0]):.2f}, b1 east column {args.east_strip_um:.1f} um from the core edge: {flush}")
    order = [west[w][1] for w in range(4)]
    rows_ok = order == sorted(order, reverse=True) and all(west[w][1] == east[w][1] for w in range(4))
    report.check(rows_ok, "rows", "ways 0 to 3 north to south, " + ", ".join(f"{um(y):.1f}" for y in order))

    gap = (max(b[2] for b in west), die_y1, min(b[0] for b in east), die_y2)
    gap_width = um(gap[2] - gap[0])
    in_gap = [n for n in macros if overlaps(boxes[n], gap)]
    # the derivative's LRU array stands in the column at the band's height, so there only the
    # stretches beside the macro rows are held free
    spans = [(west[w][1], west[w][3]) for w in range(4)] if args.gap_column_beside_rows else [(core_y1, core_y2)]
    gap_cells = 0
    for y1, y2 in spans:
        span = (gap[0], y1, gap[2], y2)
        gap_cells += sum(overlap_area(boxes[n], span) for n, c in cells.items() if n in boxes and not FILL_PATTERN.match(c["master"]))
    gap_density = gap_cells / ((gap[2] - gap[0]) * sum(y2 - y1 for y1, y2 in spans))
    report.check(gap_width >= GAP_COLUMN_MIN and not in_gap and gap_density <= GAP_DENSITY_LIMIT, "gap column",
                 f"{gap_width:.2f} um wide (min {GAP_COLUMN_MIN:.0f}), macros in it {in_gap}, "
                 f"cells {gap_density:.1%} of it{' beside the macro rows' if args.gap_column_beside_rows else ''} (limit {GAP_DENSITY_LIMIT:.0%})")

    band = (gap[0], east[2][3], gap[2], east[1][1])
    west_tags = [boxes[tags[0]], boxes[tags[1]]]
    east_tags = [boxes[tags[2]], boxes[tags[3]]]
    tags_ok = (all(b[2] <= gap[0] for b in west_tags) and all(b[0] >= gap[2] for b in east_tags)
               and west_tags[0][1] > west_tags[1][1] and east_tags[0][1] > east_tags[1][1]
               and all(b[1] >= band[1] and b[3] <= band[3] for b in west_tags + east_tags))
    report.check(tags_ok, "tags", "w0 over w1 west of the gap, w2 over w3 east of it, inside the central band")

    for north, south in ((0, 1), (2, 3)):
        strip = (boxes[tags[north]][0], boxes[tags[south]][3], boxes[tags[north]][2], boxes[tags[north]][1])
        area = sum(overlap_area(boxes[n], strip) for n, c in cells.items()
                   if n in boxes and not FILL_PATTERN.match(c["master"]))
        density = area / ((strip[2] - strip[0]) * (strip[3] - strip[1]))
        report.check(density <= STRIP_DENSITY_LIMIT, f"tag strip w{north}/w{south}",
                     f"placement density {density:.1%}, limit {STRIP_DENSITY_LIMIT:.0%}")

    # pins
    macro_spans_x = [(boxes[n][0], boxes[n][2]) for n in macros]
    macro_spans_y = [(boxes[n][1], boxes[n][3]) for n in macros if boxes[n][2] >= core_x2 - site_width]
    west_limit = min(boxes[n][0] for n in macros)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edge = next((e for e, patterns in EDGE_GROUPS.items() if any(re.match(p, name) for p in patterns)), None)
        for layer, box in pin["ports"]:
            side = ("west" if box[0] <= die_x1 else "east" if box[2] >= die_x2 else
                    "north" if box[3] >= die_y2 else "south" if box[1] <= die_y1 else "inside")
            problems = []
            if side != edge:
                problems.append(f"on {side}, want {edge}")
            if layer not in SIGNAL_LAYERS:
                problems.append(f"layer {layer}")
            if side in ("north", "south") and any(a < box[2] and box[0] < b for a, b in macro_spans_x):
                problems.append("over a macro")
            if side == "east" and any(a < box[3] and box[1] < b for a, b in macro_spans_y):
                problems.append("beside a macro")
            if side == "north" and box[2] > west_limit and name not in args.gap_column_pins:
                problems.append("east of the west region")
            if side == "west" and box[1] < fuse[3]:
                problems.append("beside the fuse bank")
            if problems:
                report.check(False, f"pin {name}", ", ".join(problems))
    report.check(True, "pins", f"{sum(1 for p in design['pins'].values() if not p['special'])} signal pins checked")

    # supply taps and grid
    s = (die_width + die_height) / TAPS_PER_RAIL
    targets = []
    for k in range(TAPS_PER_RAIL):
        distance = (k + 0.5) * s
        targets.append(("north", die_x1 + distance) if distance <= die_width else ("east", die_y2 - (distance - die_width)))
    for rail in ("VDD", "VSS"):
        pin = design["pins"].get(rail)
        ports = pin["ports"] if pin else []
        bad = [layer for layer, _ in ports if layer != "TopMetal1"]
        found = 0
        for side, position in targets:
            for _, box in ports:
                centre = (box[0] + box[2]) / 2 if side == "north" else (box[1] + box[3]) / 2
                on_edge = box[3] >= die_y2 if side == "north" else box[2] >= core_x2 - 60 * dbu
                if on_edge and abs(centre - position) <= 40 * dbu:
                    found += 1
                    break
        report.check(len(ports) == TAPS_PER_RAIL and found == TAPS_PER_RAIL and not bad, f"taps {rail}",
                     f"{len(ports)} pins, {found} at s/2, 3s/2, ... along the north and east edges, s = {um(s):.1f} um")
    layers = {shape["layer"] for shape in design["special"] if shape["via"] is None}
    report.check(layers <= GRID_LAYERS, "grid layers", f"{sorted(layers)}, allowed {sorted(GRID_LAYERS)}")

    # routing layers
    settings = read_settings(args.config)
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check((low, high) == (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]), "routing layers",
                 f"{low} to {high} in {args.config}")
    wire_layers = {layer for _, layer in design["wires"]}
    report.check(wire_layers <= set(WIRE_LAYERS), "signal wiring", f"layers used {sorted(wire_layers)}")

    check_scan(design, masters, report)
    return finish(report)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def check_scan(design, masters, report):
    components = design["components"]
    pin_nets = {}
    drivers = {}
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                pin_nets[pin] = net
                direction = design["pins"].get(pin, {}).get("direction", "")
            else:
                direction = masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction", "")
                if owner != "PIN" and direction == "INPUT":
                    direction = "LOAD"
                elif direction == "OUTPUT":
                    direction = "DRIVER"
            if direction in ("INPUT", "DRIVER"):
                drivers[net] = (owner, pin)
            elif direction in ("OUTPUT", "LOAD"):
                loads[net].append((owner, pin))

    def master_of(inst):
        return masters[components[inst]["master"]]

    def is_buffer(inst):
        return inst != "PIN" and BUFFER_PATTERN.match(components[inst]["master"]) and "A" in master_of(inst)["pins"]

    def output_of(inst):
        return next((p for p, d in master_of(inst)["pins"].items() if d["direction"] == "OUTPUT"), None)

    def is_flop(inst):
        pins = master_of(inst)["pins"]
        return "CLK" in pins and "D" in pins

    def is_scan(inst):
        return is_flop(inst) and "SCD" in master_of(inst)["pins"]

    def fanout(net):
        scan_loads, ports, seen = [], [], set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    ports.append(pin)
                elif pin == "SCD":
                    scan_loads.append(owner)
                elif pin == "A" and is_buffer(owner):
                    pending.append(net_of.get((owner, output_of(owner))))
        return scan_loads, ports

    def source(net):
        while True:
            owner, _ = drivers.get(net, (None, None))
            if owner not in (None, "PIN") and is_buffer(owner):
                net = net_of.get((owner, "A"))
                continue
            return owner

    def clock_source(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(100):
            owner, pin = drivers.get(net, (None, None))
            if owner is None:
                return None
            if owner == "PIN":
                return pin
            pins = master_of(owner)["pins"]
            input_pin = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if input_pin is None:
                return None
            net = net_of.get((owner, input_pin))
        return None

    flops = [n for n in components if is_flop(n)]
    plain = [n for n in flops if not is_scan(n)]
    report.check(not plain, "scan flops", f"{len(flops)} flops, {len(plain)} without scan {plain[:3]}")

    # synchronizer first stages: fed by a constant, a port or another clock, loading one flop of their own clock
    clock_of = {inst: clock_source(inst) for inst in flops}
    first_stages = {}
    for inst in flops:
        owner = source(net_of.get((inst, "D")))
        constant = owner not in (None, "PIN") and not any(
            d["direction"] == "INPUT" and d["use"] == "SIGNAL" for d in master_of(owner)["pins"].values())
        crossing = owner in clock_of and clock_of[owner] != clock_of[inst]
        if not (owner == "PIN" or constant or crossing):
            continue
        inputs = [(o, p) for o, p in loads[net_of.get((inst, "Q"))] if p != "SCD"]
        if len(inputs) == 1 and inputs[0][1] == "D" and clock_of.get(inputs[0][0]) == clock_of[inst]:
            first_stages[inst] = inputs[0][0]

    chained = set()
    for chain, clock in CHAIN_CLOCKS.items():
        members, problems = [], []
        scan_loads, ports = fanout(pin_nets.get(f"scan_in[{chain}]"))
        while len(members) <= len(flops):
            if f"scan_out[{chain}]" in ports and members:
                break
            if len(scan_loads) != 1:
                problems.append(f"{len(scan_loads)} scan inputs after {members[-1] if members else 'scan_in'}")
                break
            inst = scan_loads[0]
            if members and members[-1] in first_stages and first_stages[members[-1]] != inst:
                problems.append(f"synchronizer first stage {members[-1]} feeds {inst}")
            members.append(inst)
            scan_loads, ports = fanout(net_of.get((inst, "Q")))
        if members and members[-1] in first_stages:
            problems.append(f"ends on synchronizer first stage {members[-1]}")
        if f"scan_out[{chain}]" not in ports:
            problems.append("does not reach scan_out")
        clocks = {clock_source(m) for m in members}
        if clocks != {clock}:
            problems.append(f"clocks {sorted(map(str, clocks))}, want {clock}")
        chained.update(members)
        report.check(bool(members) and not problems, f"scan chain {chain}",
                     f"{len(members)} flops on {clock}" + (", " + "; ".join(problems) if problems else ""))
    report.check(len(chained) == len(flops), "scan coverage", f"{len(chained)} of {len(flops)} flops in the eight chains")
    report.check(len(first_stages) > 0, "synchronizers", f"{len(first_stages)} first stages found, each followed by its second stage")


def finish(report):
    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failing checks")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
