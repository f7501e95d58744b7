#!/usr/bin/env bash
# ==============================================================================
# reset_xcheck.sh  Four-state check of outputs after reset
# ==============================================================================

set -euo pipefail

# A fault is an RTL patch or a restart read latency too short for the
# restart phase's write/read meetings.
patch_file=
plusargs=()
out=build/own/xcheck
case ${1:-} in
    --fault)
        patch_file=$2
        out=build/own/xcheck_fault/$(basename "$patch_file" .patch) ;;
    --restart-latency)
        plusargs=("+restart_latency=$2")
        out=build/own/xcheck_fault/restart_latency
        echo "fault: restart read latency of $2 cycles" ;;
esac

pdk_root=${PDK_ROOT:-/opt/pdk}
sram=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/xcheck/reset_xcheck_tb.sv

rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

if [[ -n $patch_file ]]; then
    cp --parents "${rtl[@]}" "$out"
    patch -s -d "$out" -p1 < "$patch_file"
    rtl=("${rtl[@]/#/$out/}")
    echo "fault: $(head -1 "$patch_file")"
fi

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# The kit's SRAM model is read without its timing checks (FUNCTIONAL), and
# its contents start unknown like every register.
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$out/xcheck.vvp" \
    "${rtl[@]}" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/xcheck/clock_gate_model.sv "$bench" \
    > "$out/iverilog.log" 2>&1 || {
    grep -v 'sorry: constant selects' "$out/iverilog.log" | tail -20
    echo "reset-xcheck: FAIL, the RTL did not build"
    exit 1
}

vvp -n "$out/xcheck.vvp" "${plusargs[@]}" | tee "$out/sim.log" || true
echo "elapsed $((SECONDS - started)) s"
grep -q '^reset-xcheck: PASS' "$out/sim.log"
