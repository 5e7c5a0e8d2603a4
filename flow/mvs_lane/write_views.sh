#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# write_views.sh  Lane LEF and Liberty views for the top
# -----------------------------------------------------------------------------
# Usage: flow/mvs_lane/write_views.sh [DATABASE]
set -euo pipefail
cd "$(dirname "$0")/../.."

results=build/mvs_lane/results/asap7/mvs_lane/base
if [ $# -gt 0 ]; then
    database=$1
else
    for stage in 6_final 5_2_route 5_1_grt 4_cts; do
        database=$results/$stage.odb
        [ -f "$database" ] && break
    done
fi
export DATABASE=$database
export VIEWS_DIR=build/mvs_lane/views
mkdir -p "$VIEWS_DIR" build/mvs_top/lane

for corner in slow fast typical; do
    CORNER=$corner openroad -exit -no_splash flow/mvs_lane/write_views.tcl \
        > "$VIEWS_DIR/write_views_$corner.log" 2>&1
done

cp "$VIEWS_DIR/mvs_lane.lef" "$VIEWS_DIR"/mvs_lane_{slow,fast}.{lib,clock} build/mvs_top/lane/

# The top merges the lane's layout into its own GDS, so the layout goes with
# the views that were written from the final database.
rm -f build/mvs_top/lane/mvs_lane.gds
if [ "$(basename "$database")" = 6_final.odb ]; then
    cp "$(dirname "$database")/6_final.gds" build/mvs_top/lane/mvs_lane.gds
    cp "$(dirname "$database")/6_final.gds" "$VIEWS_DIR/mvs_lane.gds"
fi
echo "views from $DATABASE in $VIEWS_DIR"
