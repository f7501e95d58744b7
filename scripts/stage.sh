#!/usr/bin/env bash
# ==============================================================================
# stage.sh  Run a flow stage when its inputs changed
# ==============================================================================

# Arguments: STAGE PREVIOUS OUTPUT INPUT... -- COMMAND...
# A stamp hashes the previous stage's stamp and the content of the stage's
# own inputs, so an earlier change reruns every later stage and file dates
# play no part.

set -euo pipefail

stage=$1
previous=$2
output=$3
shift 3

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
    inputs+=("$1")
    shift
done
shift

stamps=${STAMPS:-build/flow/stamps}
mkdir -p "$stamps"
stamp=$stamps/$stage.sha256

hash=$(
    {
        if [[ -n $previous ]]; then
            cat "$stamps/$previous.sha256"
        fi
        for file in "${inputs[@]}"; do
            printf '%s ' "$file"
            sha256sum < "$file"
        done
    } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamp && $(cat "$stamp") == "$hash" && -e $output ]]; then
    echo "$stage: up to date"
    exit 0
fi

# make -n still runs a recipe line that calls make, and so this script. The
# stage's make then only prints, so the stamp is left alone.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
    echo "$stage: would run"
    "$@"
    exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
