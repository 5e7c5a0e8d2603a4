#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_check.sh  Four-state reset simulation of one level
# -----------------------------------------------------------------------------
# Usage: scripts/reset_check.sh LEVEL [SOURCE_ROOT]
# LEVEL is mvs_top or mvs_lane. SOURCE_ROOT holds another rtl/ tree to
# simulate in place of the checkout's own, for the fault tests.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "reset_check ${level:-?}: FAIL, $*"
    exit 1
}

level=${1:-}
source_root=${2:-.}
case "$level" in
    mvs_top)  design=design.json;           bench=reset_check_top ;;
    mvs_lane) design=designs/mvs_lane.json; bench=reset_check_lane ;;
    *)        fail "level must be mvs_top or mvs_lane" ;;
esac
[ -d "$source_root/rtl" ] || fail "no rtl/ under $source_root"

for tool in iverilog vvp python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done

if [ "$source_root" = . ]; then
    work=build/reset_check/$level
else
    work=$source_root/sim_$level
fi
rm -rf "$work"
mkdir -p "$work"

# Sources
rtl_files=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design") \
    || fail "cannot read the file list of $design"
sources=()
for file in $rtl_files; do
    [ -f "$source_root/$file" ] || fail "missing $source_root/$file"
    sources+=("$source_root/$file")
done
sources+=(tb/sram/*.sv tb/scan_shift/clock_gate_cells.sv tb/reset_check/reset_check_probe.sv "tb/reset_check/$bench.sv")

# Compile
# Icarus reports every constant part-select in an always_comb as "sorry",
# and then makes the process sensitive to the whole vector, which changes
# nothing here. Any other "sorry" is a construct it skipped, so it fails.
iverilog -g2012 -o "$work/$bench.vvp" -s "$bench" "${sources[@]}" >"$work/compile.log" 2>&1
compiled=$?
unsupported=$(grep -i -e 'sorry' -e 'error' "$work/compile.log" | grep -v 'constant selects in always_\* processes are not fully supported')
if [ $compiled -ne 0 ] || [ -n "$unsupported" ]; then
    echo "$unsupported" | head -20
    fail "Icarus did not accept the sources (see $work/compile.log)"
fi

# Simulate
started=$SECONDS
timeout 900 vvp -n "$work/$bench.vvp" >"$work/sim.log" 2>&1
simulated=$?
seconds=$((SECONDS - started))
[ $simulated -eq 0 ] || fail "vvp exited with $simulated after $seconds s (see $work/sim.log)"

# Verdict
grep -q '^RESET_CHECK TIMEOUT' "$work/sim.log" && fail "$(grep '^RESET_CHECK TIMEOUT' "$work/sim.log")"
done_line=$(grep '^RESET_CHECK DONE' "$work/sim.log") || fail "the bench did not finish (see $work/sim.log)"
cycles=$(echo "$done_line" | sed -n 's/.*core_cycles \([0-9]*\).*/\1/p')
[ -n "$cycles" ] && [ "$cycles" -gt 0 ] || fail "no cycles were checked"

probes_expected=$(grep -c '^ *reset_check_probe #' "tb/reset_check/$bench.sv")
probes_seen=$(grep -c '^PROBE ' "$work/sim.log")
[ "$probes_seen" -eq "$probes_expected" ] || fail "$probes_seen of $probes_expected probes reported"

unknown=$(awk '/^PROBE / { total += $NF } END { print total + 0 }' "$work/sim.log")
grep '^UNKNOWN ' "$work/sim.log" | sed 's/^UNKNOWN /  /'
echo "reset_check $level: $unknown unknown control outputs after reset ($cycles cycles checked)"
[ "$unknown" -eq 0 ]
