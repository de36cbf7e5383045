#!/usr/bin/env python3
"""Picture of where the register arrays stand: every standard cell of a DEF as a grey dot, the
macros as dark boxes, and the cells of each array (written by scripts/trace_arrays.tcl with
ARRAY_CELLS_OUT) in the array's colour. Writes a PNG with the standard library only."""
import argparse, re, struct, zlib

COLOURS = {"lru": (220, 40, 40), "store-buffer": (40, 160, 40), "miss-table": (40, 90, 230),
           "rsp-queue": (230, 160, 0), "wb-buffer": (170, 40, 200)}


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros, for their sizes")
    parser.add_argument("--cells", required=True, help="the trace's array cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = {}
    for lef in args.lef:
        for name, w, h in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
            sizes[name] = (float(w), float(h))
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [[255, 255, 255] * args.width for _ in range(height)]

    def dot(x, y, colour):
        px, py = int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)
        if 0 <= px < args.width and 0 <= py < height:
            pixels[py][3 * px:3 * px + 3] = colour

    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for master, x, y in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", comps):
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            w, h = sizes[master]
            for yy in range(int(y * scale), int((y + h) * scale)):
                for xx in range(int(x * scale), int((x + w) * scale)):
                    dot(xx / scale + die[0], yy / scale + die[1], [90, 90, 90])
        elif "tap" not in master and "fill" not in master:
            dot(x, y, [200, 200, 200])
    for line in open(args.cells):
        array, kind, x, y = line.split()
        dot(float(x), float(y), list(COLOURS.get(array, (0, 0, 0))))
    png(args.out, args.width, height, pixels)
    print(f"array picture: {args.out}")


if __name__ == "__main__":
    main()
