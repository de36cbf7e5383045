#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    design = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design).groups()]
    keepout = None
    for match in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design):
        box = [int(value) for value in match.groups()]
        if box[0] == die[0] and box[1] == die[1]:
            keepout = box
    if keepout is None:
        sys.exit("lef_keepout: no placement blockage at the die's southwest corner")
    width = die[2] / dbu
    height = die[3] / dbu
    open_x = keepout[2] / dbu
    open_y = keepout[3] / dbu

    # every layer that the abstract blocks over the whole die is blocked around the keep-out instead
    text = open(args.lef).read()
    whole = re.compile(r"^(\s*)RECT\s+0 0 %s %s ;$" % (re.escape(f"{width:g}"), re.escape(f"{height:g}")), re.M)
    count = len(whole.findall(text))
    if count == 0:
        sys.exit("lef_keepout: no obstruction over the whole die in the LEF")
    replacement = (f"\\1RECT {open_x:g} 0 {width:g} {height:g} ;\n"
                   f"\\1RECT 0 {open_y:g} {open_x:g} {height:g} ;")
    text = whole.sub(replacement, text)
    open(args.lef, "w").write(text)
    print(f"lef_keepout: {count} layers left open over the fuse keep-out, 0 0 to {open_x:g} {open_y:g} um")


if __name__ == "__main__":
    main()
