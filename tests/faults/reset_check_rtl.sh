#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# reset_check_rtl.sh  Deliberate test bugs for the reset check
# -----------------------------------------------------------------------------
# Usage: tests/faults/reset_check_rtl.sh undriven|lost_reset OUT_DIR
# Writes a changed copy of rtl/ under OUT_DIR, which the reset check must
# reject: scripts/reset_check.sh mvs_lane OUT_DIR
#   undriven    scan_out of the top and of the lane left without a driver
#   lost_reset  finished_pending of the lane link loses its reset
set -euo pipefail
cd "$(dirname "$0")/../.."

variant=$1
out=$2
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# Each edit must match exactly once, so a changed source cannot turn the
# fault into a silent no-op.
edit() {
    python3 - "$out/$1" "$2" "$3" <<'EOF'
import sys
path, old, new = sys.argv[1], sys.argv[2].encode().decode('unicode_escape'), sys.argv[3].encode().decode('unicode_escape')
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"{path}: expected one match of {old!r}, found {text.count(old)}")
open(path, 'w').write(text.replace(old, new))
EOF
}

case "$variant" in
    undriven)
        edit rtl/top/mvs_top.sv   "    assign scan_out = 10'd0;\n" ""
        edit rtl/lane/mvs_lane.sv "    assign scan_out = 2'b00;\n" ""
        ;;
    lost_reset)
        edit rtl/lane/mvs_lane_link.sv \
            "if (!rst_n) begin\n            finished_pending <= 1'b0;\n" \
            "if (!rst_n) begin\n"
        ;;
    *)
        echo "unknown variant $variant" >&2
        exit 2
        ;;
esac
echo "$out"
