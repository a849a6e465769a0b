#!/usr/bin/env python3
import re
import sys

PLANNED_CELLS = 50000
FACTOR = 1.5

if len(sys.argv) != 3:
    sys.exit("usage: check_size.py NETLIST TOP")
netlist, top = sys.argv[1], sys.argv[2]
try:
    text = open(netlist).read()
except OSError as error:
    print(f"ERROR {error}")
    sys.exit(2)

# TOP MODULE BODY
match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
if not match:
    print(f"ERROR no module {top} in {netlist}")
    sys.exit(2)
body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)

# CELL INSTANCES
# Every statement is a declaration, an assign or one instance; anything else
# means the netlist is not the flat form that this count assumes.
declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "assign"}
cells = {}
header_done = False
for statement in body.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    if not header_done:
        header_done = True
        if statement.startswith("("):
            continue
    word = statement.split()[0]
    if word in declarations:
        continue
    instance = re.match(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
    if not instance:
        print(f"ERROR unparsed statement in {top}: {statement[:80]!r}")
        sys.exit(2)
    cells[instance.group(1)] = cells.get(instance.group(1), 0) + 1

count = sum(cells.values())
low, high = PLANNED_CELLS / FACTOR, PLANNED_CELLS * FACTOR
print(f"NOTE {netlist}: {count} cells of {len(cells)} kinds")
print(f"FIGURE synth_cells {count}")
print(f"FIGURE synth_cells_over_plan {count / PLANNED_CELLS:.3f}")
if low <= count <= high:
    print("PASS")
    sys.exit(0)
print(f"MISS {count} cells is not within {FACTOR} times the planned {PLANNED_CELLS} ({low:.0f} to {high:.0f})")
print("FAIL (1 misses)")
sys.exit(1)
