#!/usr/bin/env bash
# ==============================================================================
# eco_rounds.sh  Repair rounds on the routed database until no gain
# ==============================================================================

# Arguments: SOURCE_ODB RESULTS_DIR -- ORFS_COMMAND...
# Round 0 measures the source database and writes it with unique names.
# Each later round repairs the previous one and is kept only if
# flow/eco.tcl finds that it converged against the last kept round. The
# last kept round becomes RESULTS_DIR/6_1_fill.odb.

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
    ECO_ROUND=$1 ECO_KEPT=$kept ECO_DIR=$(realpath "$work") ECO_INPUT=$(realpath "$2") \
    ECO_OUTPUT=$(realpath -m "$work/round_$1.odb") \
        "${orfs[@]}" run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=eco_round_$1
}

kept=0
round 0 "$source_odb"
kept_odb=$work/round_0.odb
kept_sdc=$work/round_0.sdc
input_odb=$kept_odb
if [[ $(sed -n 's/^verdict //p' "$work/round_0.fig") == met ]]; then
    max_rounds=0
fi

# A kept round converged or met against the last kept one. A round that
# only stepped is the next round's input but is not kept.
for ((number = 1; number <= max_rounds; number++)); do
    round "$number" "$input_odb"
    verdict=$(sed -n 's/^verdict //p' "$work/round_$number.fig")
    echo "eco: round $number $verdict"
    case $verdict in
        met|converged)
            kept_odb=$work/round_$number.odb
            kept_sdc=$work/round_$number.sdc
            kept=$number
            input_odb=$kept_odb
            ;;
        stepped*)
            input_odb=$work/round_$number.odb
            ;;
        *)
            break
            ;;
    esac
    if [[ $verdict == met ]]; then
        break
    fi
done

echo "eco: round $kept kept"
cp "$kept_odb" "$results/6_1_fill.odb"
cp "$kept_sdc" "$results/6_1_fill.sdc"
