#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh  Continuous-integration checks of both levels
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci/groups
results=build/ci/results.tsv
: >$results
ci_started=$SECONDS

# Progress lines also go to the console, since group logs are shown at the end
exec 3>&1

# A step runs in a subshell, so that nothing it does can end its group. It is
# entered in the results before it starts, and a step without a pass line at
# the end has failed, also when its group was killed.
step() {
    local name=$1
    shift
    printf 'run\t%s\n' "$name" >>$results
    echo "=== $name"
    local started=$SECONDS
    local outcome=FAIL
    if ( "$@" ); then
        printf 'pass\t%s\n' "$name" >>$results
        outcome=pass
    fi
    local line="=== $name: $outcome ($((SECONDS - started)) s)"
    echo "$line"
    echo "$line" >&3
}

# Each named group of steps runs in the background with its own log, and the
# call returns when all have ended. A group that ends on an error or a signal
# is entered as a failed step of its own.
in_parallel() {
    local name pids=()
    for name in "$@"; do
        ( "$name" ) >build/ci/groups/$name.log 2>&1 &
        pids+=($!)
    done
    local index=0
    for name in "$@"; do
        if ! wait "${pids[$index]}"; then
            printf 'run\tgroup %s ended early\n' "$name" >>$results
            echo "=== group $name ended early" >&3
        fi
        index=$((index + 1))
    done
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

# The same, on the very target that the fault breaks
fails_on() {
    local pattern=$1 log=$2
    shift 2
    "$@" >"$log" 2>&1
    local status=$?
    grep '^FAIL' "$log"
    [ $status -ne 0 ] && grep -q "$pattern" "$log"
}

lane=build/mvs_lane/results/asap7/mvs_lane/base
lane_placed=$lane/3_place.odb
lane_start=$lane/3_2_place_iop.odb
top=build/mvs_top/results/asap7/mvs_top/base

# =============================================================================
# Function
# =============================================================================

function_checks() {
    step "bench mvs_lane" verdict build/ci/bench_lane.log signoff/mvs_lane.toml --only lock,design,bench -j 2 \
        --out build/signoff/ci_bench_lane
    step "bench mvs_top" verdict build/ci/bench_top.log signoff/mvs_top.toml --only lock,design,bench -j 2 \
        --out build/signoff/ci_bench_top
    step "coverage mvs_lane" verdict build/ci/coverage_lane.log signoff/mvs_lane.toml --only coverage -j 2 \
        --out build/signoff/ci_cov_lane
    step "coverage mvs_top" verdict build/ci/coverage_top.log signoff/mvs_top.toml --only coverage -j 2 \
        --out build/signoff/ci_cov_top
    step "reset check mvs_lane" scripts/reset_check.sh mvs_lane
    step "reset check mvs_top" scripts/reset_check.sh mvs_top
    step "reset check fails on a lost reset" fails_on_bad_input bad_reset
}

mutants() {
    step "mutants mvs_top" verdict build/ci/mutants_top.log signoff/mvs_top.toml --only mutants -j 4 \
        --out build/signoff/ci_mutants_top
}

bad_reset() {
    tests/faults/reset_check_rtl.sh lost_reset build/ci/bad_reset >build/ci/bad_reset.log 2>&1
    scripts/reset_check.sh mvs_lane build/ci/bad_reset
}

# =============================================================================
# Kit update
# =============================================================================

kit_checks() {
    step "kit update" python3 scripts/kit_update.py
    step "derived kit" python3 tests/kit_update/check_derived_kit.py
    step "banned cells, clean netlist" env NETLIST=tests/cases/kit_banned_clean.v TOP=kit_banned_clean \
        openroad -exit -no_splash -threads 1 scripts/banned_cells.tcl
    step "derived kit check fails on an unbanned cell" fails_on_bad_input bad_kit unban
    step "derived kit check fails on M3 rules at x1.10" fails_on_bad_input bad_kit rules
    step "derived kit check fails on M4 layer RC at x1.10" fails_on_bad_input bad_kit layer_rc
    step "derived kit check fails on a withdrawn cell missing" \
        fails_on 'banned cells missing: DFFHQNx1_ASAP7_75t_SL' build/ci/bad_withdrawn_missing.log bad_withdrawn missing
    step "derived kit check fails on an allowed cell withdrawn" \
        fails_on 'cells that are not banned: INVx2_ASAP7_75t_SL' build/ci/bad_withdrawn_extra.log bad_withdrawn extra
    step "derived kit check fails on a withdrawn library unprefixed" \
        fails_on 'expected withdrawn_asap7sc7p5t_INVBUF_SLVT_FF' build/ci/bad_withdrawn_unprefixed.log \
        bad_withdrawn unprefixed
    step "banned cells fail on banned instances" fails_on_bad_input bad_banned
}

# A fault that cannot be written leaves the check unrun, which is a failure.
bad_kit() {
    python3 tests/faults/kit_derived_fault.py "$1" build/kit_update/derived build/ci/bad_kit_$1 \
        >build/ci/bad_kit_$1.log 2>&1 || return 0
    python3 tests/kit_update/check_derived_kit.py build/ci/bad_kit_$1
}
bad_withdrawn() {
    python3 tests/faults/kit_withdrawn_fault.py "$1" build/kit_update/derived build/ci/bad_withdrawn_$1 || return 0
    python3 tests/kit_update/check_derived_kit.py build/ci/bad_withdrawn_$1
}
bad_banned() {
    NETLIST=tests/faults/kit_banned_cells.v TOP=kit_banned_cells \
        openroad -exit -no_splash -threads 1 scripts/banned_cells.tcl
}

# =============================================================================
# Lane through global placement, top synthesis
# =============================================================================

# Everything after the lane's placement reads only its database, so these
# groups run side by side.
lane_checks() {
    step "flow mvs_lane to placement" scripts/flow_stage.sh mvs_lane place
    in_parallel lane_gates lane_targets lane_scan top_synthesis
}

lane_gates() {
    step "flow gates mvs_lane" scripts/flow_gates.sh mvs_lane
    step "early mvs_lane" verdict build/ci/early_lane.log signoff/mvs_lane.toml --early $lane_placed -j 2 \
        --out build/signoff/ci_early_lane
    step "flow gates fail on an unmatched name" fails_on_bad_input bad_sdc
}

# The top reads the lane's views, so its synthesis follows them.
top_synthesis() {
    step "lane views" flow/mvs_lane/write_views.sh $lane_placed
    step "flow mvs_top synthesis" scripts/flow_stage.sh mvs_top synth
    step "early mvs_top" verdict build/ci/early_top.log signoff/mvs_top.toml --early $top/1_2_yosys.v -j 2 \
        --out build/signoff/ci_early_top
}

# Floorplan targets and SLVT share, and each on a bad copy of the database
lane_targets() {
    step "lane targets" scripts/check_lane_targets.sh $lane_placed $lane_start
    step "SLVT share mvs_lane" env DATABASE=$lane_placed openroad -exit -no_splash -threads 2 scripts/slvt_share.tcl
    step "lane targets fail on a turned macro" \
        fails_on '^FAIL  orientation u_fifo/u_codes/u_macro' build/ci/bad_lane_check.log bad_lane
    step "lane targets fail on a cut scan chain" \
        fails_on '^FAIL  scan chains' build/ci/bad_chain_check.log bad_chain
    step "lane targets fail on crowded rows at the start" \
        fails_on '^FAIL  utilization at start' build/ci/bad_start_check.log bad_start
    step "SLVT share fails on swapped cells" fails_on_bad_input bad_slvt
}

lane_scan() {
    step "scan shift mvs_lane" scripts/scan_shift.sh mvs_lane $lane_placed
    step "scan shift fails on a stuck scan enable" fails_on_bad_input bad_shift
}

# Bad inputs
bad_copy() {
    local fault=$1 database=$2 copy=$3
    DATABASE=$database BAD_DATABASE=$copy \
        openroad -exit -no_splash -threads 2 tests/faults/$fault >${copy%.odb}.log 2>&1
}
bad_lane() {
    bad_copy turn_lane_macro.tcl $lane_placed build/ci/bad_lane.odb
    scripts/check_lane_targets.sh build/ci/bad_lane.odb $lane_start
}
bad_chain() {
    bad_copy break_lane_chain.tcl $lane_placed build/ci/bad_chain.odb
    scripts/check_lane_targets.sh build/ci/bad_chain.odb $lane_start
}
bad_start() {
    bad_copy crowd_rows.tcl $lane_start build/ci/bad_start.odb
    scripts/check_lane_targets.sh $lane_placed build/ci/bad_start.odb
}
bad_slvt() {
    bad_copy slvt_swap.tcl $lane_placed build/ci/bad_slvt.odb
    DATABASE=build/ci/bad_slvt.odb openroad -exit -no_splash -threads 2 scripts/slvt_share.tcl
}
bad_sdc() {
    { cat constraints/mvs_lane.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } >build/ci/bad_lane.sdc
    SDC=build/ci/bad_lane.sdc scripts/flow_gates.sh mvs_lane
}
bad_shift() {
    python3 tests/faults/break_scan_chain.py se build/scan_shift/mvs_lane-3_place/mvs_lane.v build/ci/bad_shift.v \
        >build/ci/bad_shift.log 2>&1
    scripts/scan_shift.sh mvs_lane build/ci/bad_shift.v
}

# =============================================================================
# Run and summary
# =============================================================================

# Threads: the lane flow takes NUM_CORES (8), mutants 4 and the other checks
# one or two each, within the 15 cores of the CI machine.
in_parallel lane_checks mutants function_checks kit_checks

for group in function_checks mutants kit_checks lane_checks lane_gates lane_targets lane_scan top_synthesis; do
    echo
    echo "##### $group"
    cat build/ci/groups/$group.log
done

echo
failures=$(awk -F '\t' '$1 == "run" { order[count++] = $2 } $1 == "pass" { passed[$2] = 1 }
    END { for (i = 0; i < count; i++) if (!(order[i] in passed)) print order[i] }' $results)
passed=$(grep -c '^pass' $results)
failed=$(grep -c '^run' $results)
failed=$((failed - passed))
while IFS= read -r name; do
    [ -n "$name" ] && echo "failed: $name"
done <<<"$failures"
echo "$passed passed, $failed failed ($((SECONDS - ci_started)) s)"
[ "$failed" -eq 0 ]
