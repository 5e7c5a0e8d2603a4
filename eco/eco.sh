#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eco.sh  Routed repair or kit-update ECO of one level
# -----------------------------------------------------------------------------
# Usage: [ECO_KIT=derived|installed] eco/eco.sh mvs_lane|mvs_top DATABASE [OUT]
# ECO_KIT=derived (the default) takes the kit update: banned cells are swapped
# and the repair runs on the updated Liberty and rules. ECO_KIT=installed is
# the frozen flow's last repair on the installed kit, with no swap.
# OUT defaults to build/eco/LEVEL (derived) or build/eco/LEVEL_repair. The top
# reads the lane's views from LANE_ECO_VIEWS (default build/eco/mvs_lane/views).
# ECO_SDC replaces the level's SDC. ECO_FROM=route starts again at the detailed
# route of a repaired database already in OUT. ECO_RAIL_END_CELLS names cells
# that eco/eco.tcl moves off the unstrapped ends of their rows (empty for none).
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
start=$2
kit_name=${ECO_KIT:-derived}
started=$SECONDS

case $level in
    mvs_lane | mvs_top) ;;
    *) echo "eco: FAIL, unknown level $level"; exit 1 ;;
esac
if [ ! -f "$start" ]; then
    echo "eco: FAIL, no database $start"
    exit 1
fi

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
case $kit_name in
    derived)
        export ECO_KIT_DIR=$PWD/build/kit_update/derived
        if [ ! -f "$ECO_KIT_DIR/manifest.tsv" ]; then
            python3 scripts/kit_update.py "$ECO_KIT_DIR"
        fi
        out=${3:-build/eco/$level}
        ;;
    installed)
        export ECO_KIT_DIR=$FLOW_HOME/platforms/asap7
        out=${3:-build/eco/${level}_repair}
        ;;
    *) echo "eco: FAIL, ECO_KIT is derived or installed, not $kit_name"; exit 1 ;;
esac
for file in setRC.tcl rcx_patterns.rules lib/NLDM; do
    if [ ! -e "$ECO_KIT_DIR/$file" ]; then
        echo "eco: FAIL, no $file in $ECO_KIT_DIR"
        exit 1
    fi
done

# =============================================================================
# Settings
# =============================================================================

kit_views=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ $level = mvs_lane ]; then
    for corner in SS TT FF; do
        export ECO_MACRO_LIBS_$corner="$kit_views/fakeram7_64x256.lib"
    done

    # With the updated kit, the lane's worst static drop on VDD lies at two
    # row ends, each set by one driver: a clock repeater beside u_fifo/u_rows
    # (52 uA) and a data buffer at the east edge (20 uA). They are named,
    # because the ECO's power estimate has no workload activity and puts other
    # row-end buffers at twice their sign-off power.
    if [ $kit_name = derived ]; then
        export ECO_RAIL_END_CELLS=${ECO_RAIL_END_CELLS-"wire4762 u_decode/place4558"}
    fi
else
    lane_views=${LANE_ECO_VIEWS:-build/eco/mvs_lane/views}
    for view in mvs_lane.lef mvs_lane.gds mvs_lane_slow.lib mvs_lane_typical.lib mvs_lane_fast.lib; do
        if [ ! -f "$lane_views/$view" ]; then
            echo "eco: FAIL, no lane ECO view $lane_views/$view"
            exit 1
        fi
    done
    LANE_VIEWS=$(cd "$lane_views" && pwd)
    export LANE_VIEWS
    # Slew repeaters go around the lanes and may stand over an SRAM's edge,
    # as the tree stage's feeds do.
    export ECO_REPEAT_MIN_BLOCK_UM=${ECO_REPEAT_MIN_BLOCK_UM:-60}
    srams="$kit_views/fakeram7_256x256.lib $kit_views/fakeram_256x128.lib $kit_views/fakeram7_256x34.lib"
    export ECO_MACRO_LIBS_SS="$srams $LANE_VIEWS/mvs_lane_slow.lib"
    export ECO_MACRO_LIBS_TT="$srams $LANE_VIEWS/mvs_lane_typical.lib"
    export ECO_MACRO_LIBS_FF="$srams $LANE_VIEWS/mvs_lane_fast.lib"
fi

# The frozen database is copied, never opened for writing.
mkdir -p "$out"
out=$(cd "$out" && pwd)
results=$out/results/asap7/$level/eco
logs=$out/logs/asap7/$level/eco
reports=$out/reports/asap7/$level/eco
from=${ECO_FROM:-start}
case $from in
    start)
        rm -rf "$out/results" "$out/logs" "$out/reports" "$out/objects" "$out/views"
        mkdir -p "$results" "$logs" "$reports"
        cp "$start" "$out/start.odb"
        ;;
    route)
        if [ ! -f "$reports/eco_repaired.odb" ]; then
            echo "eco: FAIL, no repaired database in $reports"
            exit 1
        fi
        ;;
    *) echo "eco: FAIL, ECO_FROM is start or route, not $from"; exit 1 ;;
esac
echo "eco: $level with the $kit_name kit ($ECO_KIT_DIR), from $start to $out"

export ECO_SDC=${ECO_SDC:-$PWD/constraints/$level.sdc}
export ECO_SETUP_MARGIN=${ECO_SETUP_MARGIN:-10}
export ECO_HOLD_MARGIN=${ECO_HOLD_MARGIN:-10}
export ECO_SLEW_MARGIN=${ECO_SLEW_MARGIN:-10}

# Each session runs in the level's ORFS environment, on four threads.
orfs() {
    make -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
        WORK_HOME="$out" \
        FLOW_VARIANT=eco \
        NUM_CORES="${ECO_THREADS:-4}" \
        "$@"
}
session() {
    local script=$1 log=$2
    shift 2
    ( export "$@"; orfs RUN_SCRIPT="$PWD/eco/$script" RUN_LOG_NAME_STEM="$log" run >/dev/null ) ||
        { tail -20 "$logs/$log.log"; echo "eco: FAIL, $script stopped"; exit 1; }
    grep '^eco: ' "$logs/$log.log"
}

# =============================================================================
# Repair
# =============================================================================

if [ $from = start ]; then
    session extract.tcl extract_before ECO_DATABASE="$out/start.odb" ECO_SPEF="$reports/eco_before.spef"
    session timing.tcl timing_before ECO_DATABASE="$out/start.odb" ECO_SPEF="$reports/eco_before.spef" \
        ECO_LABEL=before
    if [ $kit_name = derived ]; then
        session swap.tcl swap ECO_DATABASE="$out/start.odb" ECO_SWAPPED="$out/swapped.odb" \
            ECO_SWAP_LIST="$reports/eco_swapped.tsv"
        session eco.tcl eco ECO_START="$out/swapped.odb" ECO_SWAP_LIST="$reports/eco_swapped.tsv" \
            ECO_SPEF="$reports/eco_before.spef"
    else
        session eco.tcl eco ECO_START="$out/start.odb" ECO_SPEF="$reports/eco_before.spef"
    fi
fi

# =============================================================================
# Detailed route
# =============================================================================

# A pin whose access points all lie outside the router's tile stops the route
# (DRT-1231), on nets that the repair did not touch, in the router's third
# pass. Each retry takes the wires of those pins' nets off as well, and of
# every net on an instance that comes back, and starts again from the repaired
# database. A restart at the route keeps the pins found before. The last
# retry takes every signal wire off and routes the whole level again on its
# guides: lane run 14's first repair round met DRT-1231 at a new scan pin on
# each of its first five retries.
cleared=$reports/eco_cleared.tsv
if [ $from = start ] || [ ! -f "$cleared" ]; then
    printf 'kind\tname\n' >"$cleared"
fi
retries=${ECO_ROUTE_RETRIES:-6}
attempt=0
while [ -f "$logs/route_$attempt.log" ] && [ $from = route ]; do
    attempt=$((attempt + 1))
done
first=$attempt
while :; do
    log=route_$attempt
    status=0
    clear_all=0
    if [ $attempt -gt $first ] && [ $((attempt - first)) -ge "$retries" ]; then
        clear_all=1
    fi
    ( export ECO_DATABASE="$reports/eco_repaired.odb" ECO_CLEARED="$cleared" ECO_CLEAR_ALL=$clear_all
      orfs RUN_SCRIPT="$PWD/eco/route.tcl" RUN_LOG_NAME_STEM="$log" run >/dev/null ) || status=$?
    grep '^eco: ' "$logs/$log.log" || true
    if [ $status -eq 0 ]; then
        break
    fi
    # Each router thread reports its own pin before the route stops.
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$logs/$log.log")
    if [ -z "$pins" ]; then
        tail -20 "$logs/$log.log"
        echo "eco: FAIL, route.tcl stopped"
        exit 1
    fi
    if [ $((attempt - first)) -ge "$retries" ]; then
        echo "eco: FAIL, DRT-1231 after $retries retries, the last with every wire taken off, at ${pins//$'\n'/ }"
        exit 1
    fi
    while read -r pin; do
        instance=${pin%/*}
        if cut -f2 "$cleared" | sed 's|/[^/]*$||' | grep -qxF "$instance"; then
            printf 'instance\t%s\n' "$instance" >>"$cleared"
        else
            printf 'pin\t%s\n' "$pin" >>"$cleared"
        fi
    done <<<"$pins"
    attempt=$((attempt + 1))
    echo "eco: retry $((attempt - first)) of $retries after DRT-1231 at ${pins//$'\n'/ }"
done

session extract.tcl extract_after ECO_DATABASE="$results/6_final.odb" ECO_SPEF="$results/6_final.spef"
session timing.tcl timing_after ECO_DATABASE="$results/6_final.odb" ECO_SPEF="$results/6_final.spef" \
    ECO_LABEL=after

# =============================================================================
# GDS
# =============================================================================

# The flow's own merge, with the DEF in the results folder that the layer
# file's LEF paths count from
orfs do-gds >"$logs/gds.log" 2>&1 || { tail -20 "$logs/gds.log"; echo "eco: FAIL, GDS merge"; exit 1; }
if grep -i 'warn.*via' "$logs/gds.log"; then
    echo "eco: FAIL, the GDS merge lost vias"
    exit 1
fi
echo "eco: GDS $results/6_final.gds"

# =============================================================================
# Lane views for the top
# =============================================================================

if [ $level = mvs_lane ]; then
    mkdir -p "$out/views"
    for corner in slow fast typical; do
        session write_views.tcl "views_$corner" VIEW_CORNER=$corner VIEWS_DIR="$out/views" \
            ECO_DATABASE="$results/6_final.odb" ECO_SPEF="$results/6_final.spef"
    done
    cp "$results/6_final.gds" "$out/views/mvs_lane.gds"
fi

# =============================================================================
# Banned cells
# =============================================================================

if [ $kit_name = derived ]; then
    DATABASE=$results/6_final.odb BANNED_LIST=$ECO_KIT_DIR/banned_cells.tsv \
        REPORT=$reports/banned_instances.tsv \
        openroad -exit -no_splash -threads 1 scripts/banned_cells.tcl >"$logs/banned_cells.log" 2>&1 || true
    grep '^banned_cells' "$logs/banned_cells.log"
    grep -q ': 0 banned instances' "$logs/banned_cells.log" || { echo "eco: FAIL, banned instances left"; exit 1; }
fi

echo "eco: $level done in $(((SECONDS - started) / 60)) min, results in $results"
