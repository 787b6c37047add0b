#!/usr/bin/env bash
# ============================================================================
# fourstate_verdict.sh : verdict of the runs after reset
# ============================================================================
set -uo pipefail

folder=$1
shift
failures=0
reference=""

for run in "$@"; do
    log=$folder/$run.log
    status=$(cat "$folder/$run.status" 2>/dev/null || echo missing)
    signature=$(sed -n 's/^fourstate: output signature //p' "$log" 2>/dev/null)

    # The first run is the four-state one, whose figures are printed in full.
    if [ -z "$reference" ]; then
        grep '^fourstate:' "$log" 2>/dev/null | grep -v 'output signature'
        reference=${signature:-none}
    fi

    if [ "$status" != 0 ] || ! grep -q '^FOURSTATE PASS' "$log" 2>/dev/null || grep -q 'FOURSTATE FAIL' "$log"; then
        echo "fail: $run, exit $status, last lines of $log:"
        tail -5 "$log" 2>/dev/null | sed 's/^/      /'
        failures=$((failures + 1))
    elif [ "$signature" != "$reference" ] || [[ ! $signature =~ ^[0-9a-f]{16}$ ]]; then
        echo "fail: $run, outputs differ from the four-state run (signature $signature, not $reference)"
        failures=$((failures + 1))
    else
        echo "pass: $run, outputs known, signature $signature"
    fi
done

if [ $# -eq 0 ] || [ $failures -gt 0 ]; then
    echo "FAIL: fourstate, $failures of $# runs failed, logs in $folder"
    exit 1
fi
echo "PASS: fourstate, $# runs"
