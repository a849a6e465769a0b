#!/usr/bin/env python3
"""Routing demand map from the global router's guides.

Usage: picture_congestion.py GUIDES DEF PNG [X0 Y0 X1 Y1]

GUIDES is the file that write_guides makes from a global-routed database,
DEF the same database's DEF (die, macros, global-routing grid). Each guide
net takes one track on a signal layer in every gcell that its guide boxes
on that layer cover. A gcell's demand is its horizontal and its vertical track use, each
over the tracks that the layers M2 to M7 give in that direction, less the
flow's global-routing adjustment of 0.25; the picture shows the larger of
the two, black at 0, green to yellow to red at 100% and over. Macros are
grey. With a window (um), only that part is drawn, at a larger scale.
Prints the share of gcells over 80% and over 100% in the drawn part.
"""
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from picture_density import colour, write_png  # noqa: E402

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
ADJUSTMENT = 0.25


def main():
    arguments = sys.argv[1:]
    if len(arguments) not in (3, 7):
        raise SystemExit(__doc__)
    guides_path, def_path, png_path = arguments[:3]
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    grids = re.findall(r"GCELLGRID ([XY]) (\d+) DO (\d+) STEP (\d+)", text)
    steps = {axis: int(step) for axis, start, count, step in grids if int(count) > 2}
    if set(steps) != {"X", "Y"}:
        raise SystemExit("no global-routing grid in the DEF")
    gx, gy = steps["X"], steps["Y"]
    columns = (die[2] - die[0]) // gx + 1
    rows = (die[3] - die[1]) // gy + 1
    capacity = {True: 0.0, False: 0.0}
    for layer, pitch in PITCH.items():
        size = gy if layer in HORIZONTAL else gx
        capacity[layer in HORIZONTAL] += (1 - ADJUSTMENT) * size / units / pitch
    use = {True: [[0] * columns for _ in range(rows)], False: [[0] * columns for _ in range(rows)]}
    boxes = 0
    taken = set()

    def add_net():
        for layer, row, column in taken:
            use[layer in HORIZONTAL][row][column] += 1
        taken.clear()

    for line in open(guides_path):
        words = line.split()
        if len(words) == 1 and words[0] == ")":
            add_net()
            continue
        if len(words) != 5 or words[4] not in PITCH:
            continue
        x0, y0, x1, y1 = (int(v) for v in words[:4])
        for row in range(max(0, y0 // gy), min(rows, (y1 - 1) // gy + 1)):
            for column in range(max(0, x0 // gx), min(columns, (x1 - 1) // gx + 1)):
                taken.add((words[4], row, column))
        boxes += 1
    add_net()
    if not boxes:
        raise SystemExit("no guides on M2 to M7")
    macro = [[False] * columns for _ in range(rows)]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (fake\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        sizes = {"fakeram_256x64": (16.72, 42.0), "fakeregfile_128x64": (8.36, 33.6),
                 "fakeregfile_64x64": (8.36, 28.0), "fakeregfile_32x46": (6.08, 16.8)}
        width, height = sizes[match.group(2)]
        x, y = int(match.group(3)), int(match.group(4))
        for row in range(y // gy, min(rows, (y + int(height * units)) // gy + 1)):
            for column in range(x // gx, min(columns, (x + int(width * units)) // gx + 1)):
                macro[row][column] = True
    if len(arguments) == 7:
        x0, y0, x1, y1 = (float(v) * units for v in arguments[3:])
        column_range = range(int(x0 // gx), min(columns, int(x1 // gx) + 1))
        row_range = range(int(y0 // gy), min(rows, int(y1 // gy) + 1))
        scale = 6
    else:
        column_range, row_range, scale = range(columns), range(rows), 3
    over80 = over100 = cells = 0
    pixels = []
    for row in reversed(row_range):
        line = []
        for column in column_range:
            demand = max(use[True][row][column] / capacity[True], use[False][row][column] / capacity[False])
            if macro[row][column]:
                pixel = (150, 150, 170)
            else:
                pixel = colour(demand)
                cells += 1
                over80 += demand > 0.8
                over100 += demand > 1.0
            line.extend([pixel] * scale)
        pixels.extend([line] * scale)
    write_png(png_path, pixels, len(column_range) * scale, len(row_range) * scale)
    print(f"PICTURE {boxes} guide boxes, gcells {gx / units:.3f} x {gy / units:.3f} um, {len(column_range)} x {len(row_range)} drawn, {png_path}")
    print(f"FIGURE gcells over 80% of their tracks {100.0 * over80 / cells:.2f}%, over 100% {100.0 * over100 / cells:.2f}% of {cells}")


if __name__ == "__main__":
    main()
