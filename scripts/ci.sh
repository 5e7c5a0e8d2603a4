#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh  Continuous-integration checks of both levels
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# A run passes only when signoff's last line is an accepted verdict.
verdict() {
    local log=$1
    shift
    signoff run "$@" 2>&1 | tee "$log"
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# An own check must fail on a deliberately bad input.
fails_on_bad_input() {
    ! "$@"
}

mkdir -p build/ci

# Function
step "bench mvs_lane" verdict build/ci/bench_lane.log signoff/mvs_lane.toml --only lock,design,bench --out build/signoff/ci_bench_lane
step "bench mvs_top" verdict build/ci/bench_top.log signoff/mvs_top.toml --only lock,design,bench --out build/signoff/ci_bench_top
step "mutants mvs_top" verdict build/ci/mutants_top.log signoff/mvs_top.toml --only mutants -j 8 --out build/signoff/ci_mutants_top
step "coverage mvs_lane" verdict build/ci/coverage_lane.log signoff/mvs_lane.toml --only coverage --out build/signoff/ci_cov_lane
step "coverage mvs_top" verdict build/ci/coverage_top.log signoff/mvs_top.toml --only coverage --out build/signoff/ci_cov_top
step "reset check mvs_lane" scripts/reset_check.sh mvs_lane
step "reset check mvs_top" scripts/reset_check.sh mvs_top

# Lane through global placement
step "flow mvs_lane to placement" scripts/flow_stage.sh mvs_lane place
step "flow gates mvs_lane" scripts/flow_gates.sh mvs_lane
step "lane views" flow/mvs_lane/write_views.sh build/mvs_lane/results/asap7/mvs_lane/base/3_place.odb
step "early mvs_lane" verdict build/ci/early_lane.log signoff/mvs_lane.toml --early build/mvs_lane/results/asap7/mvs_lane/base/3_place.odb --out build/signoff/ci_early_lane

# Top, synthesized netlist
step "flow mvs_top synthesis" scripts/flow_stage.sh mvs_top synth
step "early mvs_top" verdict build/ci/early_top.log signoff/mvs_top.toml --early build/mvs_top/results/asap7/mvs_top/base/1_2_yosys.v --out build/signoff/ci_early_top

# Floorplan and scan targets
lane_placed=build/mvs_lane/results/asap7/mvs_lane/base/3_place.odb
step "lane targets" scripts/check_lane_targets.sh $lane_placed
step "scan shift mvs_lane" scripts/scan_shift.sh mvs_lane $lane_placed
step "SLVT share mvs_lane" env DATABASE=$lane_placed openroad -exit -no_splash scripts/slvt_share.tcl

# Own checks on deliberately bad inputs
bad_lane() {
    DATABASE=$lane_placed BAD_DATABASE=build/ci/bad_lane.odb \
        openroad -exit -no_splash tests/faults/turn_lane_macro.tcl >build/ci/bad_lane.log 2>&1
    scripts/check_lane_targets.sh build/ci/bad_lane.odb
}
bad_sdc() {
    { cat constraints/mvs_lane.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } >build/ci/bad_lane.sdc
    SDC=build/ci/bad_lane.sdc scripts/flow_gates.sh mvs_lane
}
bad_chain() {
    DATABASE=$lane_placed BAD_DATABASE=build/ci/bad_chain.odb \
        openroad -exit -no_splash tests/faults/break_lane_chain.tcl >build/ci/bad_chain.log 2>&1
    scripts/check_lane_targets.sh build/ci/bad_chain.odb
}
step "lane targets fail on a turned macro" fails_on_bad_input bad_lane
step "lane targets fail on a cut scan chain" fails_on_bad_input bad_chain
bad_reset() {
    tests/faults/reset_check_rtl.sh lost_reset build/ci/bad_reset >build/ci/bad_reset.log 2>&1
    scripts/reset_check.sh mvs_lane build/ci/bad_reset
}
bad_shift() {
    python3 tests/faults/break_scan_chain.py se build/scan_shift/mvs_lane-3_place/mvs_lane.v build/ci/bad_shift.v \
        >build/ci/bad_shift.log 2>&1
    scripts/scan_shift.sh mvs_lane build/ci/bad_shift.v
}
bad_slvt() {
    DATABASE=$lane_placed BAD_DATABASE=build/ci/bad_slvt.odb \
        openroad -exit -no_splash tests/faults/slvt_swap.tcl >build/ci/bad_slvt.log 2>&1
    DATABASE=build/ci/bad_slvt.odb openroad -exit -no_splash scripts/slvt_share.tcl
}
step "flow gates fail on an unmatched name" fails_on_bad_input bad_sdc
step "SLVT share fails on swapped cells" fails_on_bad_input bad_slvt
step "reset check fails on a lost reset" fails_on_bad_input bad_reset
step "scan shift fails on a stuck scan enable" fails_on_bad_input bad_shift

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
