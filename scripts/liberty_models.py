#!/usr/bin/env python3
import glob
import gzip
import os
import re
import sys

# Simulation models of the cells that the netlists use, written from the
# slow-corner Liberty functions. Flops update with nonblocking assignments,
# so data never races a clock that passes through buffers and muxes. The
# integrated clock gates have a state table instead of a function and get a
# latch written here.
if len(sys.argv) < 3:
    sys.exit("usage: liberty_models.py OUTPUT.v NETLIST...")
output, netlists = sys.argv[1], sys.argv[2:]
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


used = set()
for netlist in netlists:
    used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", open(netlist).read(), re.M))
if not used:
    fail("no kit cells in " + " ".join(netlists))


def block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail("unbalanced braces in Liberty")


def expression(text):
    if re.search(r"[^\w\s!*+&|^()]", text):
        fail(f"Liberty expression not understood: {text}")
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", text)
    return {"0": "1'b0", "1": "1'b1"}.get(text.strip(), text)


# CELLS
libraries = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
libraries = [path for path in libraries if re.search(r"_(AO|INVBUF|OA|SIMPLE|SEQ)_(RVT|LVT|SLVT)_SS_nldm_(211120|220122|220123)\.lib", path)]
models = {}
for path in libraries:
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    for found in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
        name = found.group(1)
        if name not in used or name in models:
            continue
        body = block(text, found.start())
        inputs, outputs, lines = [], [], []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
            pin_body = block(body, pin.start())
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction not in ("input", "output"):
                continue
            (outputs if direction == "output" else inputs).append(pin.group(1))
            if direction == "output" and function:
                lines.append(f"  assign {pin.group(1)} = {expression(function.group(1))};")
        ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*{", body)
        if ff:
            ff_body = block(body, ff.start())
            clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff_body).group(1)
            state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body).group(1)
            if re.search(r"\b(clear|preset)\b", ff_body) or not re.fullmatch(r"\w+", clock):
                fail(f"{name}: flop with reset or derived clock")
            lines = [f"  reg {ff.group(1)};", f"  wire {ff.group(2)} = ~{ff.group(1)};",
                     f"  always @(posedge {clock}) {ff.group(1)} <= {expression(state)};"] + lines
        elif "clock_gating_integrated_cell" in body:
            lines = ["  reg open;", "  always @* if (!CLK) open = ENA | SE;", "  assign GCLK = CLK & open;"]
        elif re.search(r"\b(latch|statetable)\s*\(", body):
            fail(f"{name}: no model for this sequential cell")
        if len(lines) < len(outputs):
            fail(f"{name}: an output without a function")
        ports = outputs + inputs
        models[name] = "\n".join([f"module {name} ({', '.join(ports)});",
                                  *[f"  output {port};" for port in outputs],
                                  *[f"  input {port};" for port in inputs], *lines, "endmodule", ""])

missing = sorted(name for name in used - set(models) if not re.match(r"(TAPCELL|FILLER|DECAP)", name))
if missing:
    fail(f"no Liberty cell for {missing[:5]}")
empty = [f"module {name};\nendmodule\n" for name in sorted(used - set(models))]
open(output, "w").write("\n".join(sorted(models.values()) + empty))
print(f"NOTE {len(models)} cell models from {len(libraries)} Liberty files in {output}")
