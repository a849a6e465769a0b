#!/usr/bin/env python3
"""Compare the pins of two abstract LEFs by name, direction and use.

Usage: compare_lef_pins.py REFERENCE.lef OTHER.lef

Prints each pin that is missing from either file or differs in DIRECTION
or USE, then PASS with the pin count, or FAIL. Exits 1 on a difference and
2 on a file that holds no pins. Shapes, edges and layers are not compared:
the two layouts place their pins on different edges.
"""
import sys


def pins(path):
    found = {}
    name = None
    macro_depth = 0
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro_depth = 1
        elif words[0] == "PIN" and macro_depth and len(words) > 1:
            name = words[1]
            found[name] = {"DIRECTION": None, "USE": "SIGNAL"}
        elif name and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            found[name][words[0]] = words[1]
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    reference, other = pins(sys.argv[1]), pins(sys.argv[2])
    for path, table in ((sys.argv[1], reference), (sys.argv[2], other)):
        if not table:
            print(f"ERROR no pins in {path}")
            sys.exit(2)
    misses = 0
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            print(f"MISS {name} is only in {sys.argv[1]}")
        elif name not in reference:
            print(f"MISS {name} is only in {sys.argv[2]}")
        elif reference[name] != other[name]:
            print(f"MISS {name}: {reference[name]} against {other[name]}")
        else:
            continue
        misses += 1
    directions = {}
    for entry in reference.values():
        directions[entry["DIRECTION"]] = directions.get(entry["DIRECTION"], 0) + 1
    summary = ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items()))
    if misses:
        print(f"FAIL {misses} of {len(set(reference) | set(other))} pins differ")
        sys.exit(1)
    print(f"PASS {len(reference)} pins agree in name, direction and use ({summary})")


if __name__ == "__main__":
    main()
