#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macro = re.search(r"^MACRO (\S+)", open(args.lef).read(), re.M).group(1)
    buses = {}
    for pin, direction in re.findall(r"^  PIN (\S+)\n\s+DIRECTION (\w+) ;\n\s+USE SIGNAL", open(args.lef).read(), re.M):
        name, index = re.match(r"([^\[]+)(?:\[(\d+)\])?$", pin).groups()
        bus = buses.setdefault(name, [direction.lower(), []])
        if index is not None:
            bus[1].append(int(index))

    declarations = []
    for name, (direction, indices) in sorted(buses.items()):
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{name}")
    connections = [f"    .{name}({name})" for name in sorted(buses)]
    with open(args.out, "w") as out:
        out.write(f"module {args.top} (\n" + ",\n".join(declarations) + "\n);\n")
        out.write(f"  {macro} u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


if __name__ == "__main__":
    main()
