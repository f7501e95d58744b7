#!/usr/bin/env bash
# ==============================================================================
# bench_extra.sh  Bench runs beyond the sign-off's twelve
# ==============================================================================

# Arguments: CASE [--fault PATCH] [--probe FILE]
# The sign-off allows twelve bench runs, and design.json lists twelve. This
# runs the same locked testbench on one more case through the probe
# configuration, on the RTL or on a patched copy of it. A probe file is
# compiled after the RTL and binds itself into the design.

set -euo pipefail

case_name=$1
shift
patch_file=
probe_file=
while [[ $# -gt 0 ]]; do
    case $1 in
        --fault) patch_file=$2; shift 2 ;;
        --probe) probe_file=$2; shift 2 ;;
        *) echo "bench_extra.sh: unknown argument $1"; exit 2 ;;
    esac
done
if [[ -n $probe_file && ! -f $probe_file ]]; then
    echo "bench_extra.sh: no probe file $probe_file"
    exit 2
fi

name=$case_name
if [[ -n $patch_file ]]; then
    name=$case_name.$(basename "$patch_file" .patch)
fi
out=build/probe
rm -rf "$out/rtl"
mkdir -p "$out"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [[ -n $patch_file ]]; then
    cp --parents "${rtl[@]}" "$out"
    patch -s -d "$out" -p1 < "$patch_file"
    echo "fault: $(head -1 "$patch_file")"
fi

PROBE_RTL=${patch_file:+$out/} PROBE_CASE=$case_name PROBE_FILE=$probe_file python3 -c '
import json, os
design = json.load(open("design.json"))
design["files"] = [os.environ["PROBE_RTL"] + path for path in design["files"]]
if os.environ["PROBE_FILE"]:
    design["files"].append(os.environ["PROBE_FILE"])
design["bench"]["plusargs"] = ["+case=" + os.environ["PROBE_CASE"]]
print(json.dumps(design, indent=2))' > "$out/design.json"

status=0
signoff run signoff/sandspit_yc_probe.toml --only bench -j "${FUNCTION_CORES:-2}" \
    --out "build/signoff/probe/$name" > "$out/$name.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|ERROR) |fail run' "$out/$name.log" || true
if [[ $status -eq 0 ]] && grep -q '^PASS  bench' "$out/$name.log"; then
    echo "bench-extra: PASS, case $case_name"
    exit 0
fi
echo "bench-extra: FAIL, case $case_name"
exit 1
