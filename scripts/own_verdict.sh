#!/usr/bin/env bash
# ==============================================================================
# own_verdict.sh  Sign-off and own checks against the pending list
# ==============================================================================

# Arguments: SIGNOFF_STATUS_FILE VERDICTS_FILE PENDING_FILE
# A failed own check passes only when the pending list has a row under its
# name. The sign-off command judges its own rows.

set -euo pipefail

status_file=$1
verdicts=$2
pending=$3

for file in "$status_file" "$verdicts"; do
    if [[ ! -s $file ]]; then
        echo "own-verdict: FAIL, $file is missing or empty"
        exit 1
    fi
done

open=0
while read -r check verdict; do
    case $verdict in
        pass)
            echo "PASS     $check"
            ;;
        fail)
            if [[ -f $pending ]] && grep -q "^$check[[:space:]]" "$pending"; then
                echo "PENDING  $check"
            else
                echo "FAIL     $check"
                open=1
            fi
            ;;
        *)
            echo "FAIL     $check (unread verdict '$verdict')"
            open=1
            ;;
    esac
done < "$verdicts"

status=$(cat "$status_file")
if [[ $status != 0 ]]; then
    echo "FAIL     signoff run (exit $status)"
    open=1
else
    echo "PASS     signoff run (exit 0, PASS or OPEN)"
fi

if [[ $open != 0 ]]; then
    echo "own-verdict: FAIL"
    exit 1
fi
echo "own-verdict: PASS"
