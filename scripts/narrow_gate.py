#!/usr/bin/env python3
"""Narrow the enable of one inferred clock gate in a netlist: its GATE pin takes the AND of its own
enable and an input port's bit, so that its registers miss the loads that the RTL makes while that
bit is low."""
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
AND_CELL = "sg13g2_and2_1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bit", default="ex_req_wdata[0]")
    parser.add_argument("--registers", default="",
                        help="take the first inferred gate that clocks a register whose name matches this")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instance = re.compile(r"\b" + GATE_CELL + r"\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)
    for match in instance.finditer(text):
        name = match.group(1)
        if "clockgate" not in name:
            continue
        gate = re.search(r"\.GATE\(\s*([^)]*?)\s*\)", match.group(2))
        if gate is None:
            sys.exit(f"narrow_gate: {name} has no GATE connection")
        if args.registers:
            clock = re.search(r"\.GCLK\(\s*([^)]*?)\s*\)", match.group(2))
            if clock is None:
                continue
            clocked = re.findall(r"\b\w+\s+(\\\S+|[\w$]+)\s*\([^;]*?\.CLK\(\s*" + re.escape(clock.group(1)) + r"\s*\)",
                                 text, re.S)
            if not any(re.search(args.registers, register) for register in clocked):
                continue
        break
    else:
        sys.exit("narrow_gate: no inferred clock gate" + (f" of registers {args.registers}" if args.registers else ""))

    own_enable = gate.group(1)
    body = match.group(2)
    body = body[:gate.start(1)] + "narrowed_enable" + body[gate.end(1):]
    text = text[:match.start()] + f"{GATE_CELL} {name} ({body});" + text[match.end():]

    header = text.index(";", text.index("module ")) + 1
    text = text[:header] + "\n  wire narrowed_enable;" + text[header:]
    cut = text.rindex("endmodule")
    text = text[:cut] + f"  {AND_CELL} narrowed_gate (.A({own_enable}), .B({args.bit}), .X(narrowed_enable));\n" + text[cut:]
    open(args.out, "w").write(text)
    print(f"narrowed {name}: GATE = {own_enable} and {args.bit}")


if __name__ == "__main__":
    main()
