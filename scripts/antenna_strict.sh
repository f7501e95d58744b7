#!/usr/bin/env bash
# ==============================================================================
# antenna_strict.sh  Antenna ratios of a GDS with drivers joined by lower metal only
# ==============================================================================

# Arguments: GDS TOPCELL WORK_DIR
# The sign-off's antenna check reads the routed database, which sees of an
# SRAM only its LEF. The kit's antenna deck reads the GDS, SRAM wires and
# gates included, but counts a net as protected once any diffusion joins it,
# even through a metal above the one being judged. This check runs a copy
# of the kit's deck, made at run time in WORK_DIR, in which a diffusion of
# more than 0.16 um^2 protects a gate only from the first metal or via that
# joins them, the edit that the sign-off tool's closing notes for
# ihp-sg13g2 give. scripts/antenna_report.py then judges the markers.

set -euo pipefail

# The deck takes a relative report path from the GDS's folder.
gds=$(realpath -m "$1")
top=$2
work=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-8}

deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$deck_dir/antenna.drc"; do
    if [[ ! -s $file ]]; then
        echo "antenna-strict: FAIL, $file is missing or empty"
        exit 1
    fi
done
command -v klayout >/dev/null || { echo "antenna-strict: FAIL, klayout is not on PATH"; exit 1; }

rm -rf "$work"
mkdir -p "$work"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"

# Each edit must have taken: the diode flag is gone, and the per-layer
# ratio is zero once a diffusion joins the net.
if grep -q "area(d) > 0.16 ? 1 : 0" "$work/strict.drc" ||
   ! grep -q "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"" "$work/strict.drc" ||
   ! grep -q '{ "d" => diode, var => eval(layer.to_s) }' "$work/strict.drc" ||
   ! grep -q "^script_dir = '$deck_dir'" "$work/strict.drc"; then
    echo "antenna-strict: FAIL, the kit's antenna deck no longer takes the strict edits"
    exit 1
fi

start=$(date +%s)
if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" \
        -rd report="$work/antenna.lyrdb" -rd threads="$threads" -rd log="$work/deck.log" \
        > "$work/klayout.log" 2>&1; then
    echo "antenna-strict: FAIL, klayout stopped (see $work/klayout.log)"
    tail -n 5 "$work/klayout.log"
    exit 1
fi
echo "antenna-strict: deck ran in $(( $(date +%s) - start )) s on $threads threads"
python3 "$(dirname "$0")/antenna_report.py" "$work/antenna.lyrdb" "$work/klayout.log" "$gds" "$work/antenna.rpt"
