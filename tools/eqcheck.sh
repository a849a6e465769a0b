#!/bin/sh
set -eu
netlist=$1
synth_dir=$2
work=$3
shift 3
EQUIV=${EQUIV:-eqcheck}
SYNTH=${SYNTH:-gatesyn}

mkdir -p "$work/in"
work=$(realpath "$work")
libs=$(printf 'source flow/settings.tcl\nputs [join [concat $slow_libs $macro_libs]]\n' | tclsh)

# The reference lacks scan_out, which the RTL ties low and the flow stitches.
lib_flags=
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
$SYNTH ref --top dre_top $lib_flags --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" "$@"

# The same port leaves a copy of the netlist, as a wire. EQUIV_REGISTERS
# names a file of spare flops that a metal-only change made into registers,
# each with the register it stands for: the copy gives them that name, so
# that the search pairs them as it pairs the synthesised ones. A flop marked
# 'complement' holds the inverse of its register, since it takes its D from
# another flop's QN with no gate between; in the copy an inverter goes on
# each side of it, which keeps the logic and makes it hold the register's
# own value.
python3 - "$netlist" "$work/in/net.v" "${EQUIV_REGISTERS:-}" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(';')
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body)
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) not in (2, 3) or (len(fields) == 3 and fields[2] != 'complement'):
            sys.exit(f"register map line not read: {line.rstrip()}")
        spare, register = fields[:2]
        pattern = re.compile(r'\n(\s*)(\w+)\s+' + re.escape(spare) + r'\s*\((.*?)\);', re.S)
        found = list(pattern.finditer(body))
        if len(found) != 1:
            sys.exit(f"{spare}: {len(found)} cells of that name in the netlist")
        match = found[0]
        pins = dict(re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', match.group(3)))
        name = '\\' + register + ' '
        if len(fields) == 2:
            cell = f'\n{match.group(1)}{match.group(2)} {name}({match.group(3)});'
        else:
            if 'D' not in pins or 'QN' not in pins:
                sys.exit(f"{spare}: no D or QN connection")
            data, output = pins['D'].strip(), pins['QN'].strip()
            inner_d, inner_q = f'{spare}_d_n', f'{spare}_q_n'
            connections = re.sub(r'\.D\(\s*' + re.escape(pins['D']) + r'\s*\)', f'.D({inner_d})', match.group(3))
            connections = re.sub(r'\.QN\(\s*' + re.escape(pins['QN']) + r'\s*\)', f'.QN({inner_q})', connections)
            cell = (f'\n wire {inner_d};\n wire {inner_q};'
                    f'\n INVx1_ASAP7_75t_R {spare}_d_inv (.A({data} ), .Y({inner_d}));'
                    f'\n INVx1_ASAP7_75t_R {spare}_q_inv (.A({inner_q}), .Y({output} ));'
                    f'\n{match.group(1)}{match.group(2)} {name}({connections});')
        body = body[:match.start()] + cell + body[match.end():]
open(sys.argv[2], 'w').write(head + sep + body)
PY

rm -rf "$work/in/stages"
cp -r "$synth_dir/stages" "$work/in/stages"

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: dre_top
verilog_design2_top: dre_top
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_fab, pclk, scan_clk]
constants: {scan_mode: 0, scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: 8
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
$EQUIV --config job.yaml
