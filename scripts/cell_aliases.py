#!/usr/bin/env python3
import glob
import os
import re
import sys

# The kit ships simulation models for RVT cells only. Each LVT or SLVT cell
# that a netlist uses becomes a wrapper around its RVT twin, which has the
# same function.
if len(sys.argv) < 3:
    sys.exit("usage: cell_aliases.py OUTPUT.v NETLIST...")
output, netlists = sys.argv[1], sys.argv[2:]
model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")

ports = {}
for path in glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_*.v")):
    text = open(path).read()
    for module in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", module.group(3), re.M):
            for name in names.split(","):
                directions[name.strip()] = kind
        order = [name.strip() for name in module.group(2).split(",")]
        ports[module.group(1)] = [(name, directions[name]) for name in order]
if not ports:
    print(f"ERROR no cell models in {model_dir}")
    sys.exit(2)

used = set()
for netlist in netlists:
    used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(netlist).read(), re.M))

lines = []
for cell in sorted(used):
    twin = re.sub(r"_(L|SL)$", "_R", cell)
    if twin not in ports:
        print(f"ERROR no RVT model for {cell}")
        sys.exit(2)
    names = [name for name, _ in ports[twin]]
    lines.append(f"module {cell} ({', '.join(names)});")
    for name, kind in ports[twin]:
        lines.append(f"  {kind} {name};")
    lines.append(f"  {twin} u_cell ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    lines.append("")
open(output, "w").write("`timescale 1ns/10ps\n" + "\n".join(lines))
print(f"NOTE {len(used)} LVT and SLVT cells wrapped around their RVT models in {output}")
