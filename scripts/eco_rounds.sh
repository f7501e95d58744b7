#!/usr/bin/env bash
# ==============================================================================
# eco_rounds.sh  Repair rounds on the routed database until no gain
# ==============================================================================

# Arguments: SOURCE_ODB RESULTS_DIR -- ORFS_COMMAND...
# Round 0 measures the source database and writes it with unique names.
# Each later round repairs the last kept one and is kept only if
# flow/eco.tcl finds that it converged. The last kept round becomes
# RESULTS_DIR/6_1_fill.odb.

set -euo pipefail

source_odb=$1
results=$2
shift 3
orfs=("$@")

max_rounds=${ECO_MAX_ROUNDS:?}
work=$results/eco
rm -rf "$work"
mkdir -p "$work"

round() {
    ECO_ROUND=$1 ECO_DIR=$(realpath "$work") ECO_INPUT=$(realpath "$2") \
    ECO_OUTPUT=$(realpath -m "$work/round_$1.odb") \
        "${orfs[@]}" run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_round_$1
}

round 0 "$source_odb"
kept_odb=$work/round_0.odb
kept_sdc=$work/round_0.sdc
kept=0
if [[ $(sed -n 's/^verdict //p' "$work/round_0.fig") == met ]]; then
    max_rounds=0
fi

for ((number = 1; number <= max_rounds; number++)); do
    round "$number" "$kept_odb"
    verdict=$(sed -n 's/^verdict //p' "$work/round_$number.fig")
    echo "eco: round $number $verdict"
    if [[ $verdict == "not converged"* ]]; then
        break
    fi
    kept_odb=$work/round_$number.odb
    kept_sdc=$work/round_$number.sdc
    kept=$number
    if [[ $verdict == met ]]; then
        break
    fi
done

echo "eco: round $kept kept"
cp "$kept_odb" "$results/6_1_fill.odb"
cp "$kept_sdc" "$results/6_1_fill.sdc"
