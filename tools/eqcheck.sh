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

# The same port leaves a copy of the netlist, as a wire.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(';')
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body)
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
