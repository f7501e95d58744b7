#!/usr/bin/env bash
# ==============================================================================
# fill_bound.sh  Sign-off timing with the metal fill grounded
# ==============================================================================

set -euo pipefail

# --objects writes the fill as the kit's fill objects in place of a grounded
# net, which the extraction is known to skip.
mode=ground
variant=fillgnd
if [[ ${1:-} == --objects ]]; then
    mode=fill
    variant=fillodb
fi

odb=${BOUND_ODB:?BOUND_ODB names the routed database}
gds=${BOUND_GDS:?BOUND_GDS names its filled GDS}
out=${BOUND_DIR:-build/own/fill_bound}
jobs=${BOUND_JOBS:-4}
open_out=${BOUND_OPEN_DIR:-$out}/signoff/fillnone
results=build/flow/results/ihp-sg13g2/sandspit_yc
started=$SECONDS

for file in "$odb" "$gds"; do
    if [[ ! -f $file ]]; then
        echo "fill-bound: FAIL, $file is missing"
        exit 1
    fi
done

rm -rf "$out/shapes.txt" "$out/fill_odb.log" "$out/signoff/$variant" "$out/fill_bound.rpt"
mkdir -p "$out/signoff" "$out/logs"

# ------------------------------------------------------------------------------
# Fill shapes
# ------------------------------------------------------------------------------

python3 scripts/fill_shapes.py "$gds" "$out/shapes.txt" | tee "$out/logs/fill_shapes.log"
if ! python3 scripts/fill_bound.py --shapes "$out/shapes.txt" --report "$out/fill_bound.rpt" > /dev/null; then
    grep '^FAIL' "$out/fill_bound.rpt"
    echo "fill-bound: FAIL, see $out/fill_bound.rpt"
    exit 1
fi

# ------------------------------------------------------------------------------
# Variants
# ------------------------------------------------------------------------------

# signoff takes the database from the results folder of a flow variant.
rm -rf "$results/fillnone" "$results/$variant"
mkdir -p "$results/fillnone" "$results/$variant"
ln -s "$(realpath "$odb")" "$results/fillnone/6_final.odb"
ln -s "$(realpath "$gds")" "$results/fillnone/6_final.gds"
ln -s "$(realpath "$gds")" "$results/$variant/6_final.gds"

/usr/bin/time -f "fill_odb: %e s, %M kB" \
    env FILL_ODB="$odb" FILL_SHAPES="$out/shapes.txt" FILL_MODE=$mode FILL_OUTPUT="$results/$variant/6_final.odb" \
    openroad -no_init -no_splash -exit -threads 1 scripts/fill_odb.tcl > "$out/fill_odb.log" 2>&1 || {
    tail -n 20 "$out/fill_odb.log"
    echo "fill-bound: FAIL, fill_odb.tcl stopped"
    exit 1
}
grep '^fill_odb' "$out/fill_odb.log"

# ------------------------------------------------------------------------------
# Sign-off timing
# ------------------------------------------------------------------------------

# The run without fill is kept while every input that it recorded is unchanged.
run_signoff() {
    local name=$1 folder=$2
    /usr/bin/time -f "$name: %e s, %M kB" \
        signoff run signoff/sandspit_yc.toml --only timing -D flow_variant=$name -j "$jobs" --out "$folder" \
        > "$out/logs/signoff_$name.log" 2>&1 || true
    tail -n 3 "$out/logs/signoff_$name.log"
}

if python3 scripts/fill_bound.py --same-inputs --without "$open_out"; then
    echo "fill-bound: the run without fill in $open_out is kept, its inputs are unchanged"
else
    rm -rf "$open_out"
    run_signoff fillnone "$open_out"
fi
run_signoff $variant "$out/signoff/$variant"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

reference=()
if [[ -n ${BOUND_REFERENCE:-} ]]; then
    reference=(--reference "$BOUND_REFERENCE")
fi
status=0
python3 scripts/fill_bound.py --shapes "$out/shapes.txt" --written "$out/fill_odb.log" \
    --without "$open_out" --with "$out/signoff/$variant" --nets ${BOUND_NETS:-} "${reference[@]}" \
    --report "$out/fill_bound.rpt" > /dev/null || status=1
cat "$out/fill_bound.rpt"
echo "fill-bound: $((SECONDS - started)) s"
exit $status
