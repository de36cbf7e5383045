#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

MACRO_PREFIX = "RM_IHPSG13_"
VIA_PREFIX = "VIA_"
PARTS = {
    "macros": {"macros"},
    "cells": {"macros", "cells"},
    "wiring": {"macros", "wiring"},
    "full": {"macros", "cells", "wiring"},
}


def part_of(cell_name):
    if cell_name.startswith(MACRO_PREFIX):
        return "macros"
    if cell_name.startswith(VIA_PREFIX):
        return "wiring"
    return "cells"


def main():
    parser = argparse.ArgumentParser(description="Write a reduced copy of a merged GDS.")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--keep", choices=sorted(PARTS), required=True)
    parser.add_argument("--only-layer", metavar="LAYER/DATATYPE",
                        help="write this layer alone, flattened and merged")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell, found {len(tops)}")
    top = tops[0]
    keep = PARTS[args.keep]

    # instances
    removed = {"macros": 0, "cells": 0, "wiring": 0}
    kept = {"macros": 0, "cells": 0, "wiring": 0}
    doomed = []
    for inst in top.each_inst():
        part = part_of(inst.cell.name)
        if part in keep:
            kept[part] += 1
        else:
            removed[part] += 1
            doomed.append(inst)
    for inst in doomed:
        inst.delete()
    if kept["macros"] == 0:
        sys.exit("no macro instance in the top cell")

    # top-level shapes are the router's wires, pins, labels and the power grid
    if "wiring" not in keep:
        for index in layout.layer_indexes():
            top.shapes(index).clear()

    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    if args.only_layer:
        number, datatype = (int(v) for v in args.only_layer.split("/"))
        source = layout.find_layer(number, datatype)
        if source is None:
            sys.exit(f"no layer {args.only_layer} in the layout")
        flat = db.Layout()
        flat.dbu = layout.dbu
        cell = flat.create_cell(top.name)
        cell.shapes(flat.layer(number, datatype)).insert(db.Region(top.begin_shapes_rec(source)).merged())
        layout = flat

    layout.write(args.out)
    print(f"{args.out}: kept {kept}, removed {removed}")


if __name__ == "__main__":
    main()
