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
import json, sys
source_dir = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{source_dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source_dir}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source_dir}/{design['model']}"
with open(f"{source_dir}/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
PY
echo "patched copy in $source_dir: $*"
