#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# handoff.sh  Collect the hand-off views of both levels
# -----------------------------------------------------------------------------
# Usage: scripts/handoff.sh
# Copies GDS, netlist, SPEF and SDC of each routed level, and the lane's LEF
# and Liberty views, into build/handoff/LEVEL. A missing view fails.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/handoff
rm -rf "$out"

for level in mvs_lane mvs_top; do
    results=build/$level/results/asap7/$level/base
    final=$results
    [ $level = mvs_lane ] && final=build/mvs_lane/repair/results/asap7/mvs_lane/eco
    mkdir -p "$out/$level"
    for view in 6_final.gds 6_final.v 6_final.spef; do
        cp "$final/$view" "$out/$level/$level.${view#6_final.}"
    done
    cp "$results/6_final.sdc" "$out/$level/$level.sdc
done

for view in mvs_lane.lef mvs_lane_slow.lib mvs_lane_fast.lib mvs_lane_typical.lib; do
    cp "build/mvs_lane/views/$view" "$out/mvs_lane/"
done
cp constraints/mvs_lane.sdc "$out/mvs_lane/mvs_lane.modes.sdc"
cp constraints/mvs_top.sdc "$out/mvs_top/mvs_top.modes.sdc"
ls -l "$out"/*
