#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_withdrawn_fault.py  Deliberate test bug: one fault in withdrawn views
# -----------------------------------------------------------------------------

# Usage: tests/faults/kit_withdrawn_fault.py missing|extra|unprefixed DERIVED BAD
# BAD is a copy of the derived kit (hard links) with one fault in lib/withdrawn
# that tests/kit_update/check_derived_kit.py must reject:
#   missing     DFFHQNx1_ASAP7_75t_SL taken out of the SEQ SS view
#   extra       INVx2_ASAP7_75t_SL, which stays allowed, added to the INVBUF TT view
#   unprefixed  the INVBUF FF view under the kit's own library name

import gzip
import os
import re
import shutil
import sys
from pathlib import Path

KIT = Path("/opt/orfs/flow/platforms/asap7")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", newline="") as stream:
        return stream.read()


# The hard link is dropped first, so that the good kit stays as it is.
def replace_text(path, text):
    path.unlink()
    path.write_text(text)


def cell_block(text, cell):
    start = text.index(f"  cell ({cell}) {{")
    end = text.index("\n  cell (", start + 1) + 1
    return start, end


def withdrawn_view(bad, family, corner):
    found = sorted((bad / "lib/withdrawn").glob(f"asap7sc7p5t_withdrawn_{family}_SLVT_{corner}_nldm_*.lib"))
    if len(found) != 1:
        raise SystemExit(f"kit_withdrawn_fault: {len(found)} withdrawn {family} {corner} views in {bad}")
    return found[0]


def missing(bad):
    path = withdrawn_view(bad, "SEQ", "SS")
    text = read_text(path)
    start, end = cell_block(text, "DFFHQNx1_ASAP7_75t_SL")
    replace_text(path, text[:start] + text[end:])


def extra(bad):
    path = withdrawn_view(bad, "INVBUF", "TT")
    kit_text = read_text(KIT / "lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz")
    start, end = cell_block(kit_text, "INVx2_ASAP7_75t_SL")
    text = read_text(path)
    closing = text.rstrip().rfind("\n}") + 1
    replace_text(path, text[:closing] + kit_text[start:end] + text[closing:])


def unprefixed(bad):
    path = withdrawn_view(bad, "INVBUF", "FF")
    text, count = re.subn(r"^(\s*library\s*\(\s*)withdrawn_", r"\1", read_text(path), count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"kit_withdrawn_fault: no withdrawn_ library name in {path}")
    replace_text(path, text)


def main():
    faults = {"missing": missing, "extra": extra, "unprefixed": unprefixed}
    if len(sys.argv) != 4 or sys.argv[1] not in faults:
        print("usage: kit_withdrawn_fault.py missing|extra|unprefixed DERIVED BAD")
        return 2
    fault, derived, bad = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    shutil.rmtree(bad, ignore_errors=True)
    shutil.copytree(derived, bad, copy_function=os.link)
    faults[fault](bad)
    print(f"kit_withdrawn_fault: {fault} written to {bad}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
