#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_scan_chain.py  Deliberate test bugs for the scan shift check
# -----------------------------------------------------------------------------
"""Usage: break_scan_chain.py si|se NETLIST BAD_NETLIST

Copies a stitched netlist with one scan flop changed, which
scripts/scan_shift.sh must reject:
  si  the scan input takes the flop's own D net, so the chain is cut
  se  the scan enable takes a tie-low net, so the flop never shifts
"""

import re
import sys

FLOP = re.compile(r"(SDF[HL]x\d_ASAP7_75t_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
TIE_LOW = re.compile(r"TIELOx1_ASAP7_75t_\w+\s+(?:\\\S+\s|\S+)\s*\(\s*\.L\(\s*(\\\S+\s|[^()\s]+)\s*\)\s*\);")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("si", "se"):
        sys.exit(__doc__)
    mode, source, target = sys.argv[1:]
    text = open(source).read()

    # A flop halfway down the file whose scan input is already stitched
    flops = [match for match in FLOP.finditer(text)
             if dict(PIN.findall(match.group(3))).get("SI") != dict(PIN.findall(match.group(3))).get("D")]
    if not flops:
        sys.exit(f"{source}: no stitched scan flop")
    flop = flops[len(flops) // 2]
    pins = dict(PIN.findall(flop.group(3)))

    if mode == "si":
        pin, net = "SI", pins["D"]
    else:
        tie = TIE_LOW.search(text)
        if tie is None:
            sys.exit(f"{source}: no tie-low cell to take the scan enable")
        pin, net = "SE", tie.group(1)

    connections = PIN.sub(lambda match: f".{pin}({net})" if match.group(1) == pin else match.group(0),
                          flop.group(3))
    changed = text[:flop.start(3)] + connections + text[flop.end(3):]
    if changed == text:
        sys.exit(f"{source}: nothing changed")
    with open(target, "w") as handle:
        handle.write(changed)
    print(f"{flop.group(2).strip()}: {pin} from {pins[pin].strip()} to {net.strip()}")


if __name__ == "__main__":
    main()
