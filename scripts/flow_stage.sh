#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flow_stage.sh  Run an ORFS target unless its inputs are unchanged
# -----------------------------------------------------------------------------
# Usage: scripts/flow_stage.sh LEVEL TARGET [MAKE ARGS...]
# A target is redone when the content of the level's inputs changes, not their
# dates, because the checkout is laid anew while build/ may be kept.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
target=$2
shift 2

work=build/$level
stamp=$work/stamps/inputs.sha256
mkdir -p "$work/stamps"

# inputs
# Each level reads the common RTL and its own: a change to the top's RTL
# rebuilt the lane from synthesis while rtl/ as a whole was hashed.
case $level in
    mvs_lane) sources="rtl/common rtl/lane" ;;
    mvs_top)  sources="rtl/common rtl/top" ;;
    *)        sources="rtl" ;;
esac
inputs=$(git ls-files $sources flow/common "flow/$level" constraints tb/sram | sort)
if [ "$level" = mvs_top ]; then
    inputs="$inputs $(ls build/mvs_top/lane/* 2>/dev/null || true)"
fi
digest=$( (echo "$* NUM_CORES=${NUM_CORES:-8}"; cat $inputs) | sha256sum | cut -d' ' -f1)

# A changed input redoes the level from synthesis. With the same inputs, make
# goes on from the last stage that it finished.
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$level $target: inputs changed, level rebuilt from synthesis"
    rm -rf "$work/results" "$work/logs" "$work/reports" "$work/objects" "$work/stamps"
    mkdir -p "$work/stamps"
    echo "$digest" > "$stamp"
fi
make -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/$work" \
    NUM_CORES="${NUM_CORES:-8}" \
    "$@" "$target"
