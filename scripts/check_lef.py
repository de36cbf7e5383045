#!/usr/bin/env python3
import argparse
import re
import sys

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_sections(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.M | re.S)
        section[name] = match.group(1) if match else ""
    return dbu, die, section


def def_pins(body, dbu):
    pins = {}
    for record in body.split(";\n"):
        head = re.match(r"\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", record, re.S)
        if not head:
            continue
        shapes = []
        for port in re.split(r"\+ PORT", record):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                continue
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            turn = ORIENT[place.group(3)]
            corners = [turn(x1, y1), turn(x2, y2)]
            ox, oy = int(place.group(1)), int(place.group(2))
            xs = sorted(ox + corner[0] for corner in corners)
            ys = sorted(oy + corner[1] for corner in corners)
            shapes.append((layer.group(1), tuple(round(value / dbu, 4) for value in (xs[0], ys[0], xs[1], ys[1]))))
        pins[head.group(1)] = (head.group(2), sorted(shapes))
    return pins


def lef_macros(paths):
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            for pin, block in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA ([0-9.eE+-]+)", block)]
                diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA ([0-9.eE+-]+)", block)]
                pins[(macro, pin)] = (max(gate, default=0.0), max(diff, default=0.0))
    return pins


def block_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if not macro:
        sys.exit(f"check_lef: no MACRO in {path}")
    body = macro.group(2)
    size = tuple(float(value) for value in re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body).groups())
    pins = {}
    for pin, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", block, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        gate = [float(value) for value in re.findall(r"ANTENNAGATEAREA ([0-9.eE+-]+)", block)]
        diff = [float(value) for value in re.findall(r"ANTENNADIFFAREA ([0-9.eE+-]+)", block)]
        pins[pin] = (direction, sorted(shapes), max(gate, default=None), max(diff, default=None))
    obstruction = {}
    match = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if match:
        layer = None
        for line in match.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstruction.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return size, pins, obstruction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="LEFs of the cells and macros in the DEF")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um2 allowed on an antenna area")
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    faults = []
    dbu, die, section = def_sections(args.def_file)
    size, pins, obstruction = block_lef(args.lef)

    # outline
    want = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    if size != want:
        faults.append(f"size {size[0]:g} x {size[1]:g}, the DEF's die is {want[0]:g} x {want[1]:g}")

    # pins: name, direction, layer and rectangle
    routed = def_pins(section["PINS"], dbu)
    for name in sorted(set(routed) - set(pins)):
        faults.append(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(set(pins) - set(routed)):
        faults.append(f"pin {name} is in the LEF and not in the DEF")
    for name in sorted(set(pins) & set(routed)):
        if pins[name][0] != routed[name][0]:
            faults.append(f"pin {name} is {pins[name][0]} in the LEF and {routed[name][0]} in the DEF")
        if pins[name][1] != routed[name][1]:
            faults.append(f"pin {name}: LEF {pins[name][1]} against DEF {routed[name][1]}")

    # layers: every metal that the routed block uses is obstructed, and no other
    used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (Metal\d|TopMetal\d)", section["NETS"] + section["SPECIALNETS"]))
    used |= {shape[0] for direction, shapes in routed.values() for shape in shapes}
    if set(obstruction) != used:
        faults.append(f"obstructed layers {sorted(obstruction)}, the DEF uses {sorted(used)}")
    for layer, rects in obstruction.items():
        covered = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)
        keepout_area = 0.0
        for match in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section["BLOCKAGES"]):
            box = [int(value) / dbu for value in match.groups()]
            if box[0] == die[0] / dbu and box[1] == die[1] / dbu:
                keepout_area = (box[2] - box[0]) * (box[3] - box[1])
        if abs(covered + keepout_area - want[0] * want[1]) > 1.0:
            faults.append(f"obstruction on {layer} covers {covered:.1f} um2, not the die less the keep-out")

    # fuse keep-out: the placement blockage at the die's southwest corner, open on every layer
    keepouts = [[int(value) / dbu for value in match.groups()]
                for match in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section["BLOCKAGES"])
                if (int(match.group(1)), int(match.group(2))) == (die[0], die[1])]
    if not keepouts:
        faults.append("no placement blockage at the die's southwest corner in the DEF")
    for keepout in keepouts:
        def inside(rect):
            return rect[0] < keepout[2] and rect[2] > keepout[0] and rect[1] < keepout[3] and rect[3] > keepout[1]
        for layer, rects in obstruction.items():
            for rect in rects:
                if inside(rect):
                    faults.append(f"obstruction {layer} {rect} reaches into the fuse keep-out {keepout}")
        for name, (direction, shapes, gate, diff) in pins.items():
            for layer, rect in shapes:
                if inside(rect):
                    faults.append(f"pin {name} lies in the fuse keep-out")

    # antenna areas of the signal pins, from the cells that each port's net reaches
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", section["COMPONENTS"], re.M))
    cell_pins = lef_macros(args.cells)
    reached = {}
    for record in section["NETS"].split(";\n"):
        connections = record.split(" + ")[0].split("\n+")[0]
        ports = re.findall(r"\( PIN (\S+) \)", connections)
        if not ports:
            continue
        gate = diff = 0.0
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            if instance == "PIN":
                continue
            area = cell_pins.get((masters.get(instance), pin))
            if area is None:
                faults.append(f"no LEF pin {masters.get(instance)}/{pin} for {instance}")
                continue
            gate += area[0]
            diff += area[1]
        for port in ports:
            reached[port] = (gate, diff)
    checked = 0
    for name, (direction, shapes, gate, diff) in sorted(pins.items()):
        if direction not in ("INPUT", "OUTPUT"):
            continue
        want_gate, want_diff = reached.get(name, (0.0, 0.0))
        for kind, have, want_area in (("ANTENNAGATEAREA", gate, want_gate), ("ANTENNADIFFAREA", diff, want_diff)):
            if want_area > 0 and have is None:
                faults.append(f"pin {name} has no {kind}, its net reaches {want_area:.4f} um2")
            elif have is not None and abs(have - want_area) > args.tolerance:
                faults.append(f"pin {name} has {kind} {have:g}, its net reaches {want_area:.4f} um2")
        if direction == "INPUT" and want_gate > 0 or direction == "OUTPUT":
            checked += 1

    for fault in faults[:40]:
        print(f"check_lef: {fault}")
    if faults:
        sys.exit(f"check_lef: FAIL, {len(faults)} faults in {args.lef}")
    print(f"check_lef: {len(pins)} pins, {len(obstruction)} obstructed layers, keep-out open, "
          f"antenna areas of {checked} signal pins as the routed nets give them")


if __name__ == "__main__":
    main()
