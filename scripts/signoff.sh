#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# signoff.sh  Both levels to GDS, then sign-off and own checks
# -----------------------------------------------------------------------------
# Usage: scripts/signoff.sh
# Builds the lane and the top from their sources to GDS with their routed
# repairs, takes the kit update by ECO at both levels, runs signoff on the four
# configurations (mvs_lane, mvs_top, mvs_lane_eco, mvs_top_eco), then the
# project's own checks, flat timing of the frozen pair and of the ECO pair
# among them, and builds the hand-off views. Exits non-zero unless
# every configuration says SIGNOFF PASS and every own check passes.
set -uo pipefail
cd "$(dirname "$0")/.."

# The lane comes first, since the top reads its views. The lane's sign-off,
# its kit-update ECO and its own checks then run beside the top's build, and
# the top's sign-off beside the top's ECO. Each step appends its verdict to
# build/make_signoff/steps.tsv, so that steps in background branches count.
mkdir -p build/make_signoff
steps=build/make_signoff/steps.tsv
: > "$steps"
started_all=$SECONDS

step() {
    local name=$1
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@"; then
        printf 'pass\t%s\t%s\n' "$name" $((SECONDS - started)) >> "$steps"
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        printf 'FAIL\t%s\t%s\n' "$name" $((SECONDS - started)) >> "$steps"
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# Only SIGNOFF PASS counts here, and the verdict line is kept for the summary.
signed_off() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

lane=build/mvs_lane/results/asap7/mvs_lane/base
lane_final=build/mvs_lane/repair/results/asap7/mvs_lane/eco
top=build/mvs_top/repair/results/asap7/mvs_top/eco
lane_eco=build/eco/mvs_lane/results/asap7/mvs_lane/eco
top_eco=build/eco/mvs_top/results/asap7/mvs_top/eco

# =============================================================================
# Own checks
# =============================================================================

lane_utilization() {
    DATABASE=$lane_final/6_final.odb openroad -exit -no_splash -threads 2 scripts/lane_utilization.tcl
}
top_floorplan() {
    FLOORPLAN_ODB=$1 FLOORPLAN_STAGE=placed LANE_VIEWS=build/mvs_top/lane \
        openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl
}
crowded_top() {
    local log=build/make_signoff/crowded_top.log
    DATABASE=$top/6_final.odb BAD_DATABASE=build/make_signoff/crowded_top.odb \
        openroad -exit -no_splash -threads 2 tests/faults/crowd_rows.tcl >$log 2>&1 || return 1
    if top_floorplan build/make_signoff/crowded_top.odb >>$log 2>&1; then
        return 1
    fi
    grep '^FAIL' $log
    grep -q '^FAIL  utilization ' $log
}
slvt_share() {
    DATABASE=$1 openroad -exit -no_splash scripts/slvt_share.tcl
}
kit_update() {
    DATABASE=$1 SDC=$2 SIGNOFF_MODE=func EXTRA_LIBS=${3:-} \
        openroad -exit -no_splash scripts/kit_update_timing.tcl
}
banned() {
    DATABASE=$1 BANNED_LIST=build/kit_update/derived/banned_cells.tsv \
        openroad -exit -no_splash -threads 1 scripts/banned_cells.tcl | tee "$2"
    grep -q ': 0 banned instances' "$2"
}

lane_checks() {
    step "reset check mvs_lane" scripts/reset_check.sh mvs_lane
    step "scan shift mvs_lane" scripts/scan_shift.sh mvs_lane $lane_final/6_final.odb
    step "lane targets" scripts/check_lane_targets.sh $lane_final/6_final.odb $lane/3_2_place_iop.odb
    step "lane utilization, final" lane_utilization
    step "SLVT share mvs_lane" slvt_share $lane_final/6_final.odb
    step "kit update capacitance mvs_lane" kit_update $lane_final/6_final.odb constraints/mvs_lane.sdc
    step "banned cells mvs_lane_eco" banned $lane_eco/6_final.odb build/make_signoff/banned_lane.log
    step "banned-cell count fails on a planted copy" eco/check_swap.sh $lane_eco/6_final.odb build/make_signoff/check_swap
}

top_checks() {
    step "reset check mvs_top" scripts/reset_check.sh mvs_top
    step "scan shift mvs_top" scripts/scan_shift.sh mvs_top $top/6_final.odb $lane_final/6_final.odb
    step "top floorplan and channels" top_floorplan $top/6_final.odb
    step "top floorplan fails on crowded rows" crowded_top
    step "SLVT share mvs_top" slvt_share $top/6_final.odb
    step "IR drop of both levels" python3 scripts/ir_sum.py
    step "flat timing" scripts/flat_timing.sh
    step "flat timing mvs_top_eco" env TOP_OUT=build/signoff/mvs_top_eco LANE_OUT=build/signoff/mvs_lane_eco \
        CELL_LIBRARY_DIR=build/kit_update/derived/lib/NLDM REPORT_DIR=build/flat_timing_eco scripts/flat_timing.sh
    step "kit update capacitance mvs_top" kit_update $top/6_final.odb constraints/mvs_top.sdc \
        build/mvs_top/lane/mvs_lane_slow.lib
    step "banned cells mvs_top_eco" banned $top_eco/6_final.odb build/make_signoff/banned_top.log
}

# Lane side, beside the top's build: sign-off, the derived kit, the lane's
# ECO and its sign-off, and the lane's own checks.
lane_side() {
    step "signoff mvs_lane" signed_off build/make_signoff/mvs_lane.log -j 4 signoff/mvs_lane.toml
    step "derived kit" make kit-update
    step "kit-update ECO mvs_lane" make eco-lane
    step "signoff mvs_lane_eco" signed_off build/make_signoff/mvs_lane_eco.log -j 4 signoff/mvs_lane_eco.toml
    lane_checks
}

# =============================================================================
# Lane
# =============================================================================

step "flow mvs_lane to GDS" scripts/flow_stage.sh mvs_lane finish
step "routed repair mvs_lane" make lane-repair
step "lane views" flow/mvs_lane/write_views.sh $lane_final/6_final.odb

lane_side > build/make_signoff/lane_side.log 2>&1 &
lane_side_pid=$!

# =============================================================================
# Top, then the kit update by ECO
# =============================================================================

step "flow mvs_top to GDS" scripts/flow_stage.sh mvs_top finish
step "routed repair mvs_top" make top-repair

step "signoff mvs_top" signed_off build/make_signoff/mvs_top.log -j 6 signoff/mvs_top.toml \
    > build/make_signoff/top_signoff.log 2>&1 &
top_signoff_pid=$!

# The top's ECO reads the lane ECO's views.
wait $lane_side_pid
cat build/make_signoff/lane_side.log
step "kit-update ECO mvs_top" make eco-top
wait $top_signoff_pid
cat build/make_signoff/top_signoff.log
step "signoff mvs_top_eco" signed_off build/make_signoff/mvs_top_eco.log signoff/mvs_top_eco.toml

top_checks

# =============================================================================
# Hand-off
# =============================================================================

step "hand-off views from the ECO databases" make handoff

echo
for log in build/make_signoff/{mvs_lane,mvs_top,mvs_lane_eco,mvs_top_eco}.log; do
    [ -f "$log" ] && echo "$(basename "$log" .log): $(tail -n 1 "$log")"
done
grep '^FAIL' "$steps" | cut -f2 | sed 's/^/failed: /'
passed=$(grep -c '^pass' "$steps")
failed=$(grep -c '^FAIL' "$steps")
echo "$passed passed, $failed failed, $(((SECONDS - started_all) / 60)) minutes"
[ "$failed" -eq 0 ]
