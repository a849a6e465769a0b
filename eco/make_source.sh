#!/bin/sh
# Patched copy of the RTL, model and testbench, with a design description
# that names the copy.
set -eu
source_dir=$1
shift

rm -rf "$source_dir"
mkdir -p "$source_dir"
cp -r rtl tb model "$source_dir"/
for patch in "$@"; do
    [ -f "$patch" ] || { echo "missing patch $patch" >&2; exit 1; }
    patch -d "$source_dir" -p1 --forward --no-backup-if-mismatch --quiet < "$patch"
done

python3 - "$source_dir" <<'PY'
import json, os, sys
source_dir = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{source_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source_dir}/{design['model']}"
# A speed grade gives its clock periods as PORT=NS in SOURCE_CLOCKS.
for item in os.environ.get("SOURCE_CLOCKS", "").split():
    port, period = item.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if not clocks:
        sys.exit(f"no clock {port} in design.json")
    for clock in clocks:
        clock["period_ns"] = clock["target_ns"] = float(period)
with open(f"{source_dir}/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
PY
echo "patched copy in $source_dir: $*"
