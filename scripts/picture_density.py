#!/usr/bin/env python3
import re
import struct
import sys
import zlib

BIN_UM = 1.62
SCALE = 4


def read_sizes(lef_files):
    sizes = {}
    blocks = set()
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                blocks.add(name)
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for match in pattern.finditer(section):
        master = match.group(2)
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((match.group(1), master, float(match.group(3)) / units, float(match.group(4)) / units, width, height))
    if not cells:
        raise SystemExit("no placed components in the DEF")
    return die, cells


def colour(value):
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (0, 0, 0)), (0.35, (20, 90, 40)), (0.6, (60, 170, 60)), (0.8, (230, 210, 40)), (1.0, (230, 40, 30))]
    for (x0, c0), (x1, c1) in zip(stops, stops[1:]):
        if value <= x1:
            t = (value - x0) / (x1 - x0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    arguments = sys.argv[1:]
    marked = None
    if arguments[:1] == ["--mark"]:
        marked, arguments = arguments[1], arguments[2:]
    def_path, png_path, lef_files = arguments[0], arguments[1], arguments[2:]
    sizes, blocks = read_sizes(lef_files)
    die, cells = read_def(def_path, sizes)
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    rows = int((die[3] - die[1]) / BIN_UM) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macro = [[False] * columns for _ in range(rows)]
    mark = [[False] * columns for _ in range(rows)]
    marks = 0
    for name, master, x, y, width, height in cells:
        if master in blocks:
            for row in range(int(y / BIN_UM), min(rows, int((y + height) / BIN_UM) + 1)):
                for column in range(int(x / BIN_UM), min(columns, int((x + width) / BIN_UM) + 1)):
                    macro[row][column] = True
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column = min(columns - 1, int((x + width / 2) / BIN_UM))
        row = min(rows - 1, int((y + height / 2) / BIN_UM))
        area[row][column] += width * height
        if marked and name.replace("\\", "").startswith(marked):
            mark[row][column] = True
            marks += 1
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            pixel = (150, 150, 170) if macro[row][column] else colour(area[row][column] / (BIN_UM * BIN_UM))
            if mark[row][column]:
                pixel = (40, 220, 255)
            line.extend([pixel] * SCALE)
        pixels.extend([line] * SCALE)
    write_png(png_path, pixels, columns * SCALE, rows * SCALE)
    print(f"PICTURE {len(cells)} components, {columns} x {rows} bins of {BIN_UM} um, {png_path}")
    if marked:
        if not marks:
            raise SystemExit(f"no component is named {marked}*")
        print(f"PICTURE {marks} components named {marked}* marked")


if __name__ == "__main__":
    main()
