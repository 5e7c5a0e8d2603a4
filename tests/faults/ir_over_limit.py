#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_over_limit.py  Deliberate test bug: IR drops that add past 2.5%
# -----------------------------------------------------------------------------

# Usage: tests/faults/ir_over_limit.py FOLDER, then
#   scripts/ir_sum.py --lane FOLDER/lane.json --top FOLDER/top.json
# The two reports hold only the ir items that ir_sum.py reads, in the form of
# the sign-off report. VSS adds up to 2.11% and passes, VDD to 2.58% and must
# fail.

import json
import os
import sys

DROPS = {
    "mvs_lane": {"VDD": 0.46, "VSS": 0.41},
    "mvs_top":  {"VDD": 2.12, "VSS": 1.70},
}
FILES = {"mvs_lane": "lane.json", "mvs_top": "top.json"}
LEVEL_LIMITS = {"mvs_lane": 0.5, "mvs_top": 2.0}

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
for top, drops in DROPS.items():
    limit = LEVEL_LIMITS[top]
    items = [{"name": f"drop/{rail}",
              "status": "pass" if share <= limit else "fail",
              "text": f"{share:.5g} % (at most {limit:g}), {share * 6.3:.3g} mV at u_cell (1, 1)"}
             for rail, share in drops.items()]
    report = {"name": top, "top": top, "verdict": "PARTIAL",
              "checks": {"ir": {"status": "fail", "items": items, "figures": {}, "notes": []}}}
    with open(os.path.join(folder, FILES[top]), "w") as stream:
        json.dump(report, stream, indent=2)
print(f"ir_over_limit: reports written to {folder}")
