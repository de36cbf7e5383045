#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import component_box, read_def, read_lef  # noqa: E402

BUCKET_UM = 10.0


def plain(name):
    return name.replace("\\", "")


def is_register(master):
    pins = master["pins"]
    return master["class"] == "CORE" and "CLK" in pins and "D" in pins and ("Q" in pins or "Q_N" in pins)


def port_registers(design, masters, patterns, depth):
    pin_nets = defaultdict(dict)
    drivers = {}
    sinks = defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = masters[design["components"][inst]["master"]]
            if pin not in master["pins"]:
                sys.exit(f"error: {design['components'][inst]['master']} of {inst} has no pin {pin}")
            pin_nets[inst][pin] = net
            if master["pins"][pin]["direction"] == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))

    def kind(inst):
        master = masters[design["components"][inst]["master"]]
        if is_register(master):
            return "register"
        return "cell" if master["class"] == "CORE" else "other"

    def pins_of(inst, direction):
        master = masters[design["components"][inst]["master"]]
        return [net for pin, net in pin_nets[inst].items()
                if master["pins"][pin]["direction"] == direction and master["pins"][pin]["use"] == "SIGNAL"]

    # registers fed by an input port, and registers that drive an output port, through at most depth cells
    found = {}
    ports = [name for name in design["pins"] if any(fnmatch.fnmatchcase(plain(name), p) for p in patterns)]
    if not ports:
        sys.exit(f"error: no port matches {' '.join(patterns)}")
    for port in ports:
        direction = design["pins"][port]["direction"]
        frontier = {design["pins"][port]["net"]}
        seen = set(frontier)
        for cells in range(depth + 1):
            following = set()
            for net in frontier:
                if direction == "INPUT":
                    for inst, pin in sinks[net]:
                        if kind(inst) == "register" and pin == "D":
                            found.setdefault(inst, (plain(port), cells))
                        elif kind(inst) == "cell" and cells < depth:
                            following.update(pins_of(inst, "OUTPUT"))
                elif net in drivers:
                    inst, pin = drivers[net]
                    if kind(inst) == "register" and pin in ("Q", "Q_N"):
                        found.setdefault(inst, (plain(port), cells))
                    elif kind(inst) == "cell" and cells < depth:
                        following.update(pins_of(inst, "INPUT"))
            frontier = following - seen
            seen |= following
    return ports, found


def read_voltages(path):
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = [word.strip().lower() for word in next(rows, [])]

        def column(*names):
            for index, word in enumerate(header):
                if any(name == word or word.startswith(name + " ") for name in names):
                    return index
            return None

        instance = column("instance", "inst")
        x_column = column("x location", "x", "x_um")
        y_column = column("y location", "y", "y_um")
        voltage = column("voltage", "v")
        if voltage is None or (instance is None and (x_column is None or y_column is None)):
            sys.exit(f"error: {path}: no voltage and location or instance columns in the header {header}")
        nodes = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                nodes.append((plain(row[instance]) if instance is not None else None,
                              float(row[x_column]) if x_column is not None else None,
                              float(row[y_column]) if y_column is not None else None,
                              float(row[voltage])))
            except (IndexError, ValueError):
                sys.exit(f"error: {path}:{number}: cannot read {row}")
    if not nodes:
        sys.exit(f"error: {path}: no nodes")
    return nodes


def worst_drops(nodes, registers, boxes, supply, ground):
    def drop(volts):
        return volts if ground else supply - volts

    by_instance = defaultdict(float)
    named = set()
    buckets = defaultdict(list)
    for instance, x, y, volts in nodes:
        if instance is not None:
            named.add(instance)
            by_instance[instance] = max(by_instance[instance], drop(volts))
        if x is not None:
            buckets[(int(x // BUCKET_UM), int(y // BUCKET_UM))].append((x, y, drop(volts)))

    drops = {}
    for register in registers:
        name = plain(register)
        if name in named:
            drops[register] = by_instance[name]
            continue
        x1, y1, x2, y2 = boxes[register]
        inside = [d for i in range(int(x1 // BUCKET_UM), int(x2 // BUCKET_UM) + 1)
                  for j in range(int(y1 // BUCKET_UM), int(y2 // BUCKET_UM) + 1)
                  for x, y, d in buckets[(i, j)] if x1 <= x <= x2 and y1 <= y <= y2]
        if inside:
            drops[register] = max(inside)
    return drops


def main():
    parser = argparse.ArgumentParser(description="static drop at the registers next to the given ports")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--vdd", required=True, help="voltage file of the power net")
    parser.add_argument("--vss", required=True, help="voltage file of the ground net")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--ports", nargs="+", default=["ex_*", "fe_*"])
    parser.add_argument("--depth", type=int, default=2, help="cells allowed between port and register")
    parser.add_argument("--limit-mv", type=float, default=19.2)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    ports, found = port_registers(design, masters, args.ports, args.depth)
    by_depth = defaultdict(int)
    for _, cells in found.values():
        by_depth[cells] += 1
    print(f"ports: {len(ports)} matching {' '.join(args.ports)}; registers within {args.depth} cells: {len(found)} "
          f"(" + ", ".join(f"{count} through {cells}" for cells, count in sorted(by_depth.items())) + ")")
    if not found:
        print("FAIL: no register found next to the ports")
        return 1
    boxes = {}
    for register in found:
        box = component_box(design["components"][register], masters, dbu)
        boxes[register] = tuple(value / dbu for value in box)
    x_values = [b[0] for b in boxes.values()]
    print(f"registers lie from x {min(x_values):.1f} to {max(x_values):.1f} um")

    faults = 0
    for net, path, ground in (("VDD", args.vdd, False), ("VSS", args.vss, True)):
        nodes = read_voltages(path)
        drops = worst_drops(nodes, found, boxes, args.supply, ground)
        missing = sorted(set(found) - set(drops))
        if missing:
            print(f"FAIL {net}: {len(missing)} registers have no node in {path}, such as {plain(missing[0])}")
            faults += 1
            continue
        ranked = sorted(drops, key=drops.get, reverse=True)
        worst = ranked[0]
        worst_mv = drops[worst] * 1000
        mean_mv = sum(drops.values()) / len(drops) * 1000
        grid_mv = max((v if ground else args.supply - v) for _, _, _, v in nodes) * 1000
        verdict = "PASS" if worst_mv <= args.limit_mv else "FAIL"
        print(f"{verdict} {net}: worst drop {worst_mv:.2f} mV at {plain(worst)} "
              f"({boxes[worst][0]:.1f}, {boxes[worst][1]:.1f} um, port {found[worst][0]}), "
              f"mean {mean_mv:.2f} mV over {len(drops)} registers, limit {args.limit_mv} mV; "
              f"worst anywhere in the file {grid_mv:.2f} mV")
        for register in ranked[1:5]:
            print(f"  {drops[register] * 1000:6.2f} mV  {plain(register)}  port {found[register][0]}")
        if worst_mv > args.limit_mv:
            faults += 1
    print(f"port registers: {faults} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
