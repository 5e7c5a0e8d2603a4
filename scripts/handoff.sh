#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# handoff.sh  Hand-off views of both levels for chip integration
# -----------------------------------------------------------------------------
# Usage: [HANDOFF_OUT=build/handoff] scripts/handoff.sh [eco|frozen]
# eco (the default) takes the kit-update ECO databases of eco/eco.sh, frozen
# the closed databases on the installed kit. HANDOFF_LEVELS limits the levels,
# and HANDOFF_LANE and HANDOFF_TOP replace a level's results folder. The top
# reads the lane's Liberty from HANDOFF_OUT/mvs_lane.
set -euo pipefail
cd "$(dirname "$0")/.."

source_name=${1:-eco}
out=${HANDOFF_OUT:-build/handoff}
levels=${HANDOFF_LEVELS:-mvs_lane mvs_top}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
started=$SECONDS

case $source_name in
    eco)
        lane_results=${HANDOFF_LANE:-build/eco/mvs_lane/results/asap7/mvs_lane/eco}
        top_results=${HANDOFF_TOP:-build/eco/mvs_top/results/asap7/mvs_top/eco}
        export ECO_KIT_DIR=$PWD/build/kit_update/derived
        ;;
    frozen)
        lane_results=${HANDOFF_LANE:-build/mvs_lane/repair/results/asap7/mvs_lane/eco}
        top_results=${HANDOFF_TOP:-build/mvs_top/repair/results/asap7/mvs_top/eco}
        export ECO_KIT_DIR=$FLOW_HOME/platforms/asap7
        ;;
    *) echo "handoff: FAIL, the databases are eco or frozen, not $source_name"; exit 1 ;;
esac
for file in setRC.tcl rcx_patterns.rules lib/NLDM; do
    if [ ! -e "$ECO_KIT_DIR/$file" ]; then
        echo "handoff: FAIL, no $file in $ECO_KIT_DIR"
        exit 1
    fi
done

# Views of each level
# The kit's extraction rules hold a single process model, and sign-off reads
# them at every corner, so one extraction gives the SPEF of all three.
corners="SS TT FF"
modes="func shift"
views() {
    local level=$1 corner mode
    echo "$level.gds $level.v"
    for corner in $corners; do
        echo "${level}_$corner.spef"
    done
    for mode in $modes; do
        echo "${level}_$mode.sdc"
    done
    if [ "$level" = mvs_lane ]; then
        echo "mvs_lane.lef mvs_lane_slow.lib mvs_lane_typical.lib mvs_lane_fast.lib"
    fi
    if [ "$source_name" = eco ]; then
        echo "${level}_eco_changes.tsv"
    fi
}

# eco/eco.sh writes the list into the reports folder beside its results.
change_list() {
    local level=$1 results=$2
    echo "$results/../../../../reports/asap7/$level/$(basename "$results")/eco_changes.tsv"
}

for level in $levels; do
    case $level in
        mvs_lane) results=$lane_results ;;
        mvs_top) results=$top_results ;;
        *) echo "handoff: FAIL, unknown level $level"; exit 1 ;;
    esac
    for file in 6_final.odb 6_final.gds 6_final.v; do
        if [ ! -s "$results/$file" ]; then
            echo "handoff: FAIL, no $results/$file"
            exit 1
        fi
    done
    if [ $source_name = eco ] && [ ! -s "$(change_list $level "$results")" ]; then
        echo "handoff: FAIL, no ECO change list beside $results"
        exit 1
    fi
done

# The top is timed with the lane's Liberty of this hand-off.
if [[ " $levels " == *" mvs_top "* ]] && [[ " $levels " != *" mvs_lane "* ]]; then
    for view in mvs_lane_slow.lib mvs_lane_typical.lib mvs_lane_fast.lib; do
        if [ ! -s "$out/mvs_lane/$view" ]; then
            echo "handoff: FAIL, the top needs $out/mvs_lane/$view"
            exit 1
        fi
    done
fi

mkdir -p "$out"
out=$(cd "$out" && pwd)
work=$out/work
kit_views=$FLOW_HOME/platforms/asap7/lib/NLDM

# Each session runs in the level's ORFS environment.
session() {
    local level=$1 script=$2 log=$3
    shift 3
    ( export "$@"
      make -f "$FLOW_HOME/Makefile" \
          DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
          WORK_HOME="$work" \
          FLOW_VARIANT=handoff \
          NUM_CORES="${HANDOFF_THREADS:-4}" \
          RUN_SCRIPT="$script" RUN_LOG_NAME_STEM="$log" run >/dev/null ) ||
        { tail -20 "$work/logs/asap7/$level/handoff/$log.log"; echo "handoff: FAIL, $log stopped"; exit 1; }
    grep -h '^eco: \|^handoff: ' "$work/logs/asap7/$level/handoff/$log.log" || true
}

# SDC of one mode, written from the constraints as sign-off reads them, with
# the port delays against the layout's mean clock arrival
mkdir -p "$work"
cat >"$work/write_sdc.tcl" <<'EOF'
set corners SS
source $::env(HANDOFF_REPO)/eco/libraries.tcl
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
write_sdc -no_timestamp $::env(HANDOFF_WRITE)
puts "handoff: $::env(SIGNOFF_MODE) constraints written to $::env(HANDOFF_WRITE)"
EOF

# =============================================================================
# Levels
# =============================================================================

for level in $levels; do
    case $level in
        mvs_lane) results=$(cd "$lane_results" && pwd) ;;
        mvs_top) results=$(cd "$top_results" && pwd) ;;
    esac
    destination=$out/$level
    rm -rf "$destination" "$work/logs/asap7/$level"
    mkdir -p "$destination"
    echo "handoff: $level from $results, $source_name kit $ECO_KIT_DIR"

    if [ $level = mvs_lane ]; then
        for corner in $corners; do
            export ECO_MACRO_LIBS_$corner="$kit_views/fakeram7_64x256.lib"
        done
        lane_libs=
    else
        srams="$kit_views/fakeram7_256x256.lib $kit_views/fakeram_256x128.lib $kit_views/fakeram7_256x34.lib"
        export ECO_MACRO_LIBS_SS="$srams $out/mvs_lane/mvs_lane_slow.lib"
        export ECO_MACRO_LIBS_TT="$srams $out/mvs_lane/mvs_lane_typical.lib"
        export ECO_MACRO_LIBS_FF="$srams $out/mvs_lane/mvs_lane_fast.lib"
        lane_libs="LANE_VIEWS=$out/mvs_lane"
    fi

    # Layout and netlist
    cp "$results/6_final.gds" "$destination/$level.gds"
    cp "$results/6_final.v" "$destination/$level.v"

    # Instances changed by the ECO, against the frozen database
    if [ $source_name = eco ]; then
        cp "$(change_list $level "$results")" "$destination/${level}_eco_changes.tsv"
    fi

    # Parasitics
    spef=$destination/${level}_SS.spef
    session $level "$PWD/eco/extract.tcl" extract ECO_DATABASE="$results/6_final.odb" ECO_SPEF="$spef"
    ln -f "$spef" "$destination/${level}_TT.spef"
    ln -f "$spef" "$destination/${level}_FF.spef"

    # Constraints by mode
    for mode in $modes; do
        session $level "$work/write_sdc.tcl" "sdc_$mode" $lane_libs \
            HANDOFF_REPO="$PWD" HANDOFF_DATABASE="$results/6_final.odb" HANDOFF_SPEF="$spef" \
            HANDOFF_SDC="$PWD/constraints/$level.sdc" HANDOFF_WRITE="$destination/${level}_$mode.sdc" \
            SIGNOFF_MODE=$mode
    done

    # Lane abstract and timing views, one corner a session
    if [ $level = mvs_lane ]; then
        for corner in slow typical fast; do
            session $level "$PWD/eco/write_views.tcl" "views_$corner" VIEW_CORNER=$corner \
                VIEWS_DIR="$destination" ECO_DATABASE="$results/6_final.odb" ECO_SPEF="$spef" \
                ECO_SDC="$PWD/constraints/mvs_lane.sdc"
        done
    fi
done

# =============================================================================
# Check and manifests
# =============================================================================

missing=0
for level in $levels; do
    for view in $(views $level); do
        if [ ! -s "$out/$level/$view" ]; then
            echo "handoff: FAIL, no $out/$level/$view"
            missing=$((missing + 1))
        fi
    done
done
if [ $missing -gt 0 ]; then
    echo "handoff: FAIL, $missing views missing"
    exit 1
fi

for level in $levels; do
    case $level in
        mvs_lane) results=$lane_results ;;
        mvs_top) results=$top_results ;;
    esac
    {
        echo "# Written by scripts/handoff.sh from $results/6_final.odb ($source_name)"
        printf 'view\tsha256\n'
        for view in $(views $level); do
            printf '%s\t%s\n' "$view" "$(sha256sum "$out/$level/$view" | cut -d' ' -f1)"
        done
    } >"$out/$level/manifest.tsv"
done
echo "handoff: $levels written to $out in $(((SECONDS - started) / 60)) min"
