#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import FILL_PATTERN, component_box, overlap_area, read_def, read_lef  # noqa: E402

TAG_PATTERN = re.compile(r"u_tag_w(\d)\\?[./]u_macro$")
PIXELS_PER_UM = 2
MARGIN = 24
MACRO_GREY = (150, 150, 150)
GRID_GREY = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def strips(design, masters, dbu, halo):
    tags = {}
    for name, component in design["components"].items():
        match = TAG_PATTERN.search(name)
        if match:
            tags[int(match.group(1))] = component_box(component, masters, dbu)
    if sorted(tags) != [0, 1, 2, 3]:
        sys.exit(f"error: expected the tag macros of ways 0 to 3, found {sorted(tags)}")
    found = []
    for north, south in ((0, 1), (2, 3)):
        upper, lower = tags[north], tags[south]
        if upper[1] < lower[1]:
            upper, lower = lower, upper
        box = (max(upper[0], lower[0]), lower[3] + halo, min(upper[2], lower[2]), upper[1] - halo)
        if box[2] <= box[0] or box[3] <= box[1]:
            sys.exit(f"error: tag macros of ways {north} and {south} do not face each other across a strip")
        found.append((f"w{north}/w{south}", box, upper, lower))
    return found


def bin_densities(box, cells, bin_size, dbu):
    columns = max(1, round((box[2] - box[0]) / dbu / bin_size))
    rows = max(1, round((box[3] - box[1]) / dbu / bin_size))
    step_x = (box[2] - box[0]) / columns
    step_y = (box[3] - box[1]) / rows
    grid = []
    for row in range(rows):
        line = []
        for column in range(columns):
            bin_box = (box[0] + column * step_x, box[1] + row * step_y,
                       box[0] + (column + 1) * step_x, box[1] + (row + 1) * step_y)
            area = sum(overlap_area(cell, bin_box) for cell in cells)
            line.append(area / (step_x * step_y))
        grid.append(line)
    return grid, step_x / dbu, step_y / dbu


def colour(density, limit):
    if density > limit:
        return (215, 40, 40)
    stops = [(0.0, (30, 40, 110)), (0.5, (30, 150, 140)), (1.0, (245, 215, 60))]
    share = density / limit if limit > 0 else 1.0
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, maps, dbu):
    # strips side by side, each between a band of its two tag macros, and its colour scale below
    macro_band = 10 * PIXELS_PER_UM
    sizes = [(round((box[2] - box[0]) / dbu * PIXELS_PER_UM), round((box[3] - box[1]) / dbu * PIXELS_PER_UM))
             for _, box, *_ in maps]
    scale_height = 16
    width = MARGIN + sum(w + MARGIN for w, _ in sizes)
    height = MARGIN + max(h for _, h in sizes) + 2 * macro_band + 2 * MARGIN + scale_height
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x1, y1, x2, y2, rgb):
        for y in range(max(0, y1), min(height, y2)):
            start = (y * width + max(0, x1)) * 3
            pixels[start:start + 3 * (min(width, x2) - max(0, x1))] = bytes(rgb) * (min(width, x2) - max(0, x1))

    left = MARGIN
    scale_top = height - MARGIN - scale_height
    for (_, box, _, _, grid, limit), (w, h) in zip(maps, sizes):
        top = MARGIN + macro_band
        fill(left, MARGIN, left + w, top, MACRO_GREY)
        fill(left, top + h, left + w, top + h + macro_band, MACRO_GREY)
        rows, columns = len(grid), len(grid[0])
        for row in range(rows):
            y2 = top + h - round(row * h / rows)
            y1 = top + h - round((row + 1) * h / rows)
            for column in range(columns):
                x1 = left + round(column * w / columns)
                x2 = left + round((column + 1) * w / columns)
                fill(x1, y1, x2, y2, colour(grid[row][column], limit))
                fill(x1, y1, x2, y1 + 1, GRID_GREY)
                fill(x1, y1, x1 + 1, y2, GRID_GREY)
        fill(left, top + h - 1, left + w, top + h, GRID_GREY)
        fill(left + w - 1, top, left + w, top + h, GRID_GREY)

        # scale from 0 to 100 %, black ticks every 20 % and a white tick at the strip's limit
        for x in range(w):
            fill(left + x, scale_top, left + x + 1, height - MARGIN, colour(x / w, limit))
        for percent in range(0, 101, 20):
            x = left + min(w - 1, round(percent / 100 * w))
            fill(x, scale_top - 4, x + 1, scale_top, (0, 0, 0))
        x = left + round(limit * w)
        fill(x - 1, scale_top - 4, x + 2, height - MARGIN, (255, 255, 255))
        left += w + MARGIN
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description="placement density in bins over the strips between the facing tag macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--limit", type=float, default=60.0, help="highest bin density in percent")
    parser.add_argument("--halo", type=float, default=0.0, help="keep-out in um along the macro faces, left out of the bins")
    parser.add_argument("--strips", nargs="+", metavar="NAME",
                        help="strips held to the limit, by name (w0/w1, w2/w3); the others are reported only")
    parser.add_argument("--strip-limit", nargs="+", default=[], metavar="NAME=PCT",
                        help="a strip held to its own limit in percent, in place of --limit")
    parser.add_argument("--png")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    limit = args.limit / 100
    own_limits = {}
    for entry in args.strip_limit:
        name, _, percent = entry.partition("=")
        try:
            own_limits[name] = float(percent) / 100
        except ValueError:
            sys.exit(f"error: --strip-limit {entry} is not NAME=PCT")
    missing = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if missing:
        sys.exit(f"error: no LEF for {', '.join(missing[:5])}")
    cells = [component_box(c, masters, dbu) for c in design["components"].values()
             if masters[c["master"]]["class"] == "CORE" and not FILL_PATTERN.match(c["master"]) and c["x"] is not None]
    if not cells:
        sys.exit("error: no placed standard cells in the DEF")

    found = strips(design, masters, dbu, round(args.halo * dbu))
    unknown = sorted((set(args.strips or []) | set(own_limits)) - {strip[0] for strip in found})
    if unknown:
        sys.exit(f"error: no strip named {' '.join(unknown)}")
    held_names = [strip[0] for strip in found if args.strips is None or strip[0] in args.strips or strip[0] in own_limits]

    maps = []
    faults = 0
    for name, box, upper, lower in found:
        strip_limit = own_limits.get(name, limit)
        inside = [cell for cell in cells if overlap_area(cell, box) > 0]
        grid, step_x, step_y = bin_densities(box, inside, args.bin, dbu)
        values = [value for line in grid for value in line]
        peak = max(values)
        mean = sum(values) / len(values)
        peak_row = next(r for r, line in enumerate(grid) if peak in line)
        peak_column = grid[peak_row].index(peak)
        over = sum(value > strip_limit for value in values)
        total = sum(overlap_area(cell, box) for cell in inside) / ((box[2] - box[0]) * (box[3] - box[1]))
        print(f"strip {name}: x {box[0] / dbu:.2f} to {box[2] / dbu:.2f}, y {box[1] / dbu:.2f} to {box[3] / dbu:.2f} um, "
              f"{len(inside)} cells, {len(grid[0])} x {len(grid)} bins of {step_x:.2f} x {step_y:.2f} um")
        print(f"strip {name}: bin density max {peak:.1%} (bin at x {box[0] / dbu + peak_column * step_x:.1f}, "
              f"y {box[1] / dbu + peak_row * step_y:.1f} um), mean {mean:.1%}, whole strip {total:.1%}, "
              f"{over} of {len(values)} bins over {strip_limit:.0%}")
        for row in reversed(range(len(grid))):
            print(f"  {box[1] / dbu + row * step_y:8.1f}  " + " ".join(f"{value * 100:3.0f}" for value in grid[row]))
        if name not in held_names:
            print(f"strip {name}: reported only, not held to the limit")
        elif peak > strip_limit:
            faults += 1
        maps.append((name, box, upper, lower, grid, strip_limit))

    if args.png:
        draw(args.png, maps, dbu)
        print(f"map: {args.png}")
    if own_limits:
        bounds = ", ".join(f"{name} {own_limits.get(name, limit):.0%}" for name in held_names)
        print(f"tag strips: {faults} of {len(held_names)} held to their limits ({bounds})")
    else:
        print(f"tag strips: {faults} of {len(held_names)} held to the limit over {limit:.0%}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
