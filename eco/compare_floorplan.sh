#!/bin/sh
# Floorplan and scan rules on the ECO database against the release database:
# every rule that the release's routed database meets must still hold, and
# the ECO may add no miss. Usage: compare_floorplan.sh RELEASE.def ECO.def OUT_DIR
set -u
release_def=$1
eco_def=$2
out=$3
mkdir -p "$out"

for side in release eco; do
    def=$release_def
    damage=
    if [ "$side" = eco ]; then
        def=$eco_def
        damage=${ECO_DAMAGE:-}
    fi
    CHECK_STAGE=placed CHECK_DEF=$def CHECK_DAMAGE=$damage $PNR_RUN scripts/check_floorplan.tcl > "$out/$side.log" 2>&1
    if ! grep -q '^ok ' "$out/$side.log"; then
        echo "ERROR the rules did not run on the $side database, log in $out/$side.log"
        echo "FAIL (could not run)"
        exit 2
    fi
    grep '^MISS' "$out/$side.log" | sort > "$out/$side.miss"
done

ok=$(grep -c '^ok ' "$out/eco.log")
echo "FIGURE eco_rules_met $ok"
echo "FIGURE eco_rules_missed $(wc -l < "$out/eco.miss")"
echo "FIGURE release_rules_missed $(wc -l < "$out/release.miss")"
sed 's/^MISS  */NOTE release and ECO alike: /' "$out/release.miss" | while read -r line; do
    grep -q "${line#NOTE release and ECO alike: }" "$out/eco.miss" && echo "$line"
done
new=$(comm -13 "$out/release.miss" "$out/eco.miss")
if [ -n "$new" ]; then
    echo "$new" | sed 's/^MISS  */MISS new with the ECO: /'
    echo "FAIL"
    exit 1
fi
echo "PASS"
