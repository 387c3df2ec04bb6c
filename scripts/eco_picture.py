"""Picture of an ECO's region: the cells of the start layout in grey, fill darker, the cells that the ECO added in
red, its tap buffers in yellow and the start cells that it resized in blue, drawn from the two DEF files and the
cells' LEF sizes. With --whole the picture shows the whole die without fill, other cells dimmed, and each changed
cell takes at least three pixels. With --clusters PATTERN the added cells whose names match it are grouped by its
first group, and each group is framed in yellow."""

import argparse
import re
import struct
import zlib

COLOURS = {"start": (150, 150, 150), "fill": (55, 55, 55), "added": (230, 40, 40), "tap": (250, 220, 40),
           "resized": (40, 110, 250), "dim": (70, 70, 70)}


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body):
        name, master, x, y, orientation = match.groups()
        found[name] = (master, int(x) / units, int(y) / units)
    return found


def sizes(paths):
    found = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tap-prefix", default="eco1_tap")
    parser.add_argument("--pixels-per-um", type=float, default=12.0)
    parser.add_argument("--margin", type=float, default=4.0)
    parser.add_argument("--whole", action="store_true")
    parser.add_argument("--clusters")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    size = sizes(args.lef)
    added = [name for name in final if name not in start and not final[name][0].startswith(("FILLER", "DECAP"))]
    if not added:
        raise SystemExit("eco_picture: the final layout adds no cell")
    resized = [name for name in final if name in start and final[name][0] != start[name][0]
               and not final[name][0].startswith(("FILLER", "DECAP"))]
    if args.whole:
        text = open(args.final).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        x0, y0, x1, y1 = die
    else:
        xs = [final[name][1] for name in added]
        ys = [final[name][2] for name in added]
        x0, y0 = min(xs) - args.margin, min(ys) - args.margin
        x1, y1 = max(xs) + args.margin, max(ys) + args.margin
    scale = args.pixels_per_um
    width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
    pixels = bytearray(width * height * 3)

    def draw(name, colour, least=0):
        master, x, y = final[name]
        if master not in size:
            raise SystemExit(f"eco_picture: no LEF size for {master}")
        w, h = size[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            return
        left, right = max(0, int((x - x0) * scale)), min(width, int((x + w - x0) * scale))
        top, bottom = max(0, int((y1 - y - h) * scale)), min(height, int((y1 - y) * scale))
        right = min(width, max(right, left + least + 1))
        bottom = min(height, max(bottom, top + least + 1))
        for row in range(top + 1, bottom):
            for column in range(left + 1, right):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    changed = set(added) | set(resized)
    least = 3 if args.whole else 0
    for name, (master, x, y) in final.items():
        if name in changed:
            continue
        if master.startswith(("FILLER", "DECAP")):
            if not args.whole:
                draw(name, COLOURS["fill"])
        else:
            draw(name, COLOURS["dim"] if args.whole and size.get(master, (0, 0))[1] < 1 else COLOURS["start"])
    for name in resized:
        draw(name, COLOURS["resized"], least)
    for name in added:
        draw(name, COLOURS["tap"] if name.startswith(args.tap_prefix) else COLOURS["added"], least)
    groups = {}
    if args.clusters:
        for name in added:
            match = re.match(args.clusters, name)
            if match:
                groups.setdefault(match.group(1), []).append(name)
        if not groups:
            raise SystemExit(f"eco_picture: no added cell matches {args.clusters}")
    for names in groups.values():
        left = min(final[name][1] for name in names) - 2.0
        bottom_um = min(final[name][2] for name in names) - 2.0
        right = max(final[name][1] + size[final[name][0]][0] for name in names) + 2.0
        top_um = max(final[name][2] + size[final[name][0]][1] for name in names) + 2.0
        columns = range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1))
        rows = range(max(0, int((y1 - top_um) * scale)), min(height, int((y1 - bottom_um) * scale) + 1))
        for row in rows:
            for column in columns:
                if min(row - rows[0], rows[-1] - row, column - columns[0], columns[-1] - column) < 2:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(COLOURS["tap"])
    write_png(args.out, width, height, pixels)
    if groups:
        print(f"eco_picture: {len(groups)} clusters framed")
    print(f"eco_picture: {len(added)} added cells, {len(resized)} resized, region x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um, "
          f"{width} x {height} pixels")


if __name__ == "__main__":
    main()
