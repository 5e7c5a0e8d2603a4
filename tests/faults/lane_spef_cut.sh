#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# lane_spef_cut.sh  Deliberate test bug: lane parasitics cut to one net
# -----------------------------------------------------------------------------
# Usage: tests/faults/lane_spef_cut.sh LANE_OUT COPY, then
#   LANE_OUT=COPY scripts/flat_timing.sh
# The copy keeps the lane netlist and the head of each SPEF up to the end of
# its first net, so every other lane net is left without parasitics and each
# flat timing run must fail.
set -euo pipefail

source=$1
copy=$2
mkdir -p "$copy/layout" "$copy/parasitics"
cp "$source/layout/final.v" "$copy/layout/final.v"
for spef in "$source"/parasitics/*.spef; do
    awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' \
        "$spef" > "$copy/parasitics/$(basename "$spef")"
done
echo "lane_spef_cut: $copy holds the lane parasitics cut to one net"
