#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("work")
parser.add_argument("--top", default="dre_top")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--macro-models", default="tb/macros/*.sv")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--spare-prefix", default="", help="spare flops, which stay off the chains")
args = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"ERROR {message}")
    print("FAIL (could not run)")
    sys.exit(2)


# NETLIST
try:
    text = open(args.netlist).read()
except OSError as error:
    fail(error)
match = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
if not match:
    fail(f"no module {args.top} in {args.netlist}")
body = re.sub(r"//[^\n]*|/\*.*?\*/", "", match.group(1), flags=re.S)

instances = {}
loads = {}
aliases = {}
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or statement.split()[0] in {"input", "output", "inout", "wire", "reg"} or statement.startswith("("):
        continue
    assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
    if assign:
        aliases.setdefault(re.sub(r"\s", "", assign.group(2)), []).append(re.sub(r"\s", "", assign.group(1)))
        continue
    cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
    if not cell:
        fail(f"unparsed statement: {statement[:80]!r}")
    master, name, connections = cell.groups()
    pins = {pin: re.sub(r"\s", "", net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))

scan_flops = {name for name, (master, _) in instances.items() if master.startswith("SDF")}
# Spare flops are left out, so a chain that runs into one breaks there.
if args.spare_prefix:
    spare_flops = {name for name in scan_flops if name.lstrip("\\").startswith(args.spare_prefix)}
    scan_flops -= spare_flops
    print(f"FIGURE spare_flops {len(spare_flops)}")
if not scan_flops:
    fail("no scan flops in the netlist")


# CHAINS FROM THE NETLIST
# From a net, the scan inputs and scan_out ports that it reaches through
# buffers and inverters, each with the inversions on the way. Hold repair can
# place twenty or more buffers between a scan_in port and its first flop, so
# the bound only stops a loop.
MAX_BUFFERS = 256


def targets(net, inverted, depth=0):
    found = [("port", port, inverted) for port in aliases.get(net, []) if port.startswith("scan_out[")]
    for alias in aliases.get(net, []):
        if not alias.startswith("scan_out["):
            found += targets(alias, inverted, depth + 1)
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if pin == "SI" and name in scan_flops:
            found.append(("flop", name, inverted))
        elif pin == "A" and depth < MAX_BUFFERS and re.match(r"(BUF|HB|INV|CKINV)", master):
            output = pins.get("Y")
            if output:
                found += targets(output, inverted ^ master.startswith(("INV", "CKINV")), depth + 1)
    if net.startswith("scan_out["):
        found.append(("port", net, inverted))
    return found


chains = []
chained = {}
problems = []
for index in range(args.chains):
    net, inverted, length, end = f"scan_in[{index}]", False, 0, None
    while True:
        reached = targets(net, inverted)
        if len(reached) != 1:
            problems.append(f"chain {index}: {len(reached)} scan loads on {net} after {length} flops")
            break
        kind, name, inverted = reached[0]
        if kind == "port":
            end = name
            break
        if name in chained:
            problems.append(f"chain {index}: {name} is already on chain {chained[name]}")
            break
        chained[name] = index
        length += 1
        inverted = not inverted
        net = instances[name][1].get("QN")
        if net is None:
            problems.append(f"chain {index}: {name} has no QN connection")
            break
    if end is not None and end != f"scan_out[{index}]":
        problems.append(f"chain {index}: ends at {end}")
    chains.append((length, inverted))
    print(f"NOTE chain {index:2d}: {length} flops, {'inverting' if inverted else 'not inverting'}")

off_chain = len(scan_flops) - len(chained)
print(f"FIGURE scan_flops {len(scan_flops)}")
print(f"FIGURE scan_flops_off_chain {off_chain}")
if off_chain:
    problems.append(f"{off_chain} scan flops on no chain, such as {sorted(scan_flops - set(chained))[:3]}")
if problems:
    for problem in problems:
        print(f"MISS {problem}")
    print(f"FAIL ({len(problems)} misses)")
    sys.exit(1)


# MODELS
# Macros hold no scan flops, so they are stubs here: outputs at 0.
stubs = []
used = {master for master, _ in instances.values()}
for path in sorted(glob.glob(args.macro_models)):
    model = open(path).read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", model, re.S | re.M)
    if not header or header.group(1) not in used:
        continue
    outputs = re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]+\]\s*)?(\w+)", header.group(2))
    stubs.append(f"module {header.group(1)} ({header.group(2)});")
    stubs += [f"  assign {name} = '0;" for name in outputs]
    stubs.append("endmodule\n")
stub_file = os.path.join(args.work, "macro_stubs.sv")
open(stub_file, "w").write("\n".join(stubs))
cell_file = os.path.join(args.work, "cells.v")
if subprocess.run([sys.executable, os.path.join(here, "liberty_models.py"), cell_file, args.netlist]).returncode != 0:
    fail("no cell models")

# SIMULATION
build = os.path.join(args.work, "obj")
command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
           "--timescale", "1ns/1ps", "--top-module", "scan_shift_tb", "--Mdir", build,
           "-j", str(args.threads), "--build-jobs", str(args.threads), "--x-initial", "unique",
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
           os.path.join(here, "scan_shift_tb.sv"), args.netlist, cell_file, stub_file]
print("NOTE " + " ".join(command[:3]) + " ...")
with open(os.path.join(args.work, "verilator.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"Verilator failed, see {log.name}")
cycles = max(length for length, _ in chains) + 128
run = subprocess.run([os.path.join(build, "Vscan_shift_tb"), f"+cycles={cycles}", "+verilator+seed+7", "+verilator+rand+reset+2"],
                     capture_output=True, text=True)
open(os.path.join(args.work, "shift.log"), "w").write(run.stdout + run.stderr)
shifted, observed = [], []
for line in run.stdout.splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] == "SHIFT":
        if int(fields[1]) != len(shifted):
            fail(f"cycle {fields[1]} out of order")
        shifted.append(int(fields[2], 16))
        observed.append(int(fields[3], 16))
if run.returncode != 0 or "SHIFT done" not in run.stdout or len(shifted) != cycles:
    fail(f"simulation ended after {len(shifted)} of {cycles} cycles (exit {run.returncode})")

# JUDGEMENT
# After the edge of cycle c the last flop of a chain of length L holds the bit
# shifted in at cycle c - L + 1. Every delay and polarity that fits all the
# cycles is found, so a chain passes only where the fit is its own length.
misses = 0
for index, (length, inverted) in enumerate(chains):
    fits = []
    for delay in range(1, cycles - 32):
        for polarity in (False, True):
            if all(((observed[cycle] >> index) & 1) == (((shifted[cycle - delay + 1] >> index) & 1) ^ polarity)
                   for cycle in range(delay - 1, cycles)):
                fits.append((delay, polarity))
    print(f"FIGURE scan_chain_{index}_length {length}")
    if fits != [(length, inverted)]:
        print(f"MISS chain {index}: netlist gives {length} flops ({'inverting' if inverted else 'not inverting'}), "
              f"the shift fits {fits[:4] if fits else 'no delay'}")
        misses += 1
print(f"FIGURE scan_chains_shifted {args.chains - misses}")
print(f"FAIL ({misses} misses)" if misses else "PASS")
sys.exit(1 if misses else 0)
