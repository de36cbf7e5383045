#!/usr/bin/env python3
"""Compares a grade's abstract with a reference abstract: outline, pins and their shapes."""
import argparse
import csv
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        for port in re.findall(r"PORT\s*\n(.*?)\bEND\b", body, re.S):
            layer = None
            for line in port.splitlines():
                line = line.strip()
                if line.startswith("LAYER"):
                    layer = line.split()[1]
                elif line.startswith("RECT"):
                    shapes.append((layer, tuple(round(float(v), 3) for v in line.split()[1:5])))
                elif line and not line.startswith(("CLASS", "WIDTH")):
                    raise SystemExit(f"{path}: pin {name}: a port line that can't be read: {line}")
        if not shapes:
            raise SystemExit(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": sorted(shapes)}
    if not pins:
        raise SystemExit(f"{path}: no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--taps", help="tap map of the reference: each tap must lie on a supply pin of the grade")
    args = parser.parse_args()
    reference_size, reference = read_lef(args.reference)
    grade_size, grade = read_lef(args.grade)
    faults = []
    if reference_size != grade_size:
        faults.append(f"outline {grade_size[0]} x {grade_size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference) - set(grade)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(grade) - set(reference)):
        faults.append(f"pin {name} not in the reference")
    moved = 0
    for name in sorted(set(reference) & set(grade)):
        ours, theirs = grade[name], reference[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"pin {name}: {key} {ours[key]}, reference {theirs[key]}")
        if ours["shapes"] != theirs["shapes"]:
            moved += 1
            faults.append(f"pin {name}: shapes {ours['shapes'][:2]}, reference {theirs['shapes'][:2]}")
    taps = 0
    if args.taps:
        with open(args.taps) as file:
            rows = [row for row in csv.DictReader(line for line in file if not line.startswith("#"))]
        if not rows:
            raise SystemExit(f"{args.taps}: no tap")
        for row in rows:
            x, y = float(row["x_um"]), float(row["y_um"])
            rail = row["rail"]
            covered = any(layer == row["layer"] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                          for layer, box in grade.get(rail, {"shapes": []})["shapes"])
            if not covered:
                faults.append(f"tap {rail} {row['tap']} at ({x}, {y}) um on {row['layer']}: no supply pin of the grade there")
            taps += 1
    for fault in faults[:40]:
        print(f"pins: FAULT {fault}")
    signals = sum(1 for pin in reference.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"pins: {len(grade)} pins against {len(reference)} ({signals} signal), outline {grade_size[0]} x {grade_size[1]} um, "
          f"{moved} with other shapes, {taps} taps checked, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
