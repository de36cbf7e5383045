#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the mode's constraints as written with the views")
    parser.add_argument("--latency", required=True, help="latency lines of the flat run: clock, early, late")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    latency = {}
    for line in open(args.latency):
        words = line.rstrip("\n").split("\t")
        if words[0] == "latency":
            latency[words[1]] = {"min": float(words[2]), "max": float(words[3])}
    if not latency:
        sys.exit(f"wrapper_sdc: no clock latency in {args.latency}")

    # A budget counts from its reference register inside the block, which the model hides behind its clock pin:
    # the register's own arrival is added to the delay instead.
    lines = []
    for line in open(args.sdc).read().replace("\\\n", " ").splitlines():
        # the wrapper is the design, and each corner's driver comes from that corner's library
        if line.startswith("current_design"):
            continue
        line = re.sub(r" -library \S+", "", line)
        match = re.match(r"(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*)", line)
        if not match or "-reference_pin" not in line:
            lines.append(line)
            continue
        command, value, clock, rest = match.groups()
        rest = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", rest)
        sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
        for side in sides:
            words = [word for word in rest.split(" ") if word not in ("-min", "-max")]
            if "-add_delay" not in words:
                words.insert(1, "-add_delay")
            # an input is launched by the register's arrival, an output is captured by it
            sign = 1 if command == "set_input_delay" else -1
            delay = float(value) + sign * latency[clock][side]
            lines.append(f"{command} {delay:.6f} -clock [get_clocks {{{clock}}}] -{side}{' '.join(words)}")
    open(args.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
