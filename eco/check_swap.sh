#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_swap.sh  Ban swap and banned-cell gate on a planted database
# -----------------------------------------------------------------------------
# Usage: eco/check_swap.sh DATABASE [OUT]
# Plants banned SLVT cells in a copy of DATABASE (tests/faults/banned_swap.tcl).
# The banned-cell count must fail on that copy and pass once eco/swap.tcl has
# swapped every planted instance back.
set -uo pipefail
cd "$(dirname "$0")/.."

database=$1
out=${2:-build/eco/check_swap}
export ECO_KIT_DIR=${ECO_KIT_DIR:-$PWD/build/kit_update/derived}
rm -rf "$out"
mkdir -p "$out"

count() {
    DATABASE=$1 openroad -exit -no_splash -threads 1 scripts/banned_cells.tcl >"$2" 2>&1
}

DATABASE=$database BAD_DATABASE=$out/planted.odb \
    openroad -exit -no_splash -threads 1 tests/faults/banned_swap.tcl >"$out/plant.log" 2>&1 ||
    { echo "check_swap: FAIL, no planted copy"; exit 1; }
planted=$(sed -n 's/^banned_swap: \([0-9]*\) instances.*/\1/p' "$out/plant.log")
if [ -z "$planted" ] || [ "$planted" -eq 0 ]; then
    echo "check_swap: FAIL, nothing planted in $database"
    exit 1
fi

if count "$out/planted.odb" "$out/count_planted.log"; then
    echo "check_swap: FAIL, the count passes $planted planted banned instances"
    exit 1
fi

ECO_DATABASE=$out/planted.odb ECO_SWAPPED=$out/swapped.odb ECO_SWAP_LIST=$out/swapped.tsv \
    openroad -exit -no_splash -threads 1 eco/swap.tcl >"$out/swap.log" 2>&1 ||
    { cat "$out/swap.log"; echo "check_swap: FAIL, eco/swap.tcl stopped"; exit 1; }
swapped=$(($(wc -l <"$out/swapped.tsv") - 1))
if ! count "$out/swapped.odb" "$out/count_swapped.log"; then
    grep '^banned_cells' "$out/count_swapped.log"
    echo "check_swap: FAIL, banned instances left after the swap"
    exit 1
fi
if [ "$swapped" -ne "$planted" ]; then
    echo "check_swap: FAIL, $planted planted and $swapped swapped"
    exit 1
fi
echo "check_swap: pass, $planted planted banned instances counted, all swapped back"
