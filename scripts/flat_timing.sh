#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh  Flat timing in every mode and corner
# -----------------------------------------------------------------------------
# Usage: scripts/flat_timing.sh, with the settings of flat_timing.tcl in the
# environment. The four sessions run side by side, one thread each.
set -uo pipefail
cd "$(dirname "$0")/.."

export REPORT_DIR=${REPORT_DIR:-build/flat_timing}
mkdir -p "$REPORT_DIR"

pids=()
runs=()
for mode in func shift; do
    for corner in slow fast; do
        MODE=$mode CORNER=$corner sta -no_splash -exit scripts/flat_timing.tcl \
            > "$REPORT_DIR/flat_${mode}_$corner.log" 2>&1 &
        pids+=($!)
        runs+=("$mode $corner")
    done
done

failed=0
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    log=$REPORT_DIR/flat_${runs[$index]// /_}.log
    # A session that died before its verdict has no line of its own.
    if ! grep '^flat_timing ' "$log"; then
        echo "flat_timing ${runs[$index]}: FAIL, no result (exit $status); see $log"
    fi
    [ "$status" -eq 0 ] || failed=$((failed + 1))
done

echo "flat_timing: $((${#pids[@]} - failed)) of ${#pids[@]} runs pass"
[ "$failed" -eq 0 ]
