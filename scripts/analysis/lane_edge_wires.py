# -----------------------------------------------------------------------------
# lane_edge_wires.py  Top wires inside a lane's outline against the lane's own
# -----------------------------------------------------------------------------
# Usage: python3 scripts/analysis/lane_edge_wires.py TOP_DEF LANE_DEF [GAP_UM]
# Reads the routed DEF of the top and of the lane, maps each top wire that
# lies inside a lane instance within 0.3 um of its south or north edge into
# the lane's coordinates, and lists the lane's wires and power shapes on the
# same layer that it overlaps or comes within GAP_UM of (default 0.018 um).
# A top routed on a lane abstract whose obstruction stops short of the lane's
# own wires lays wires over them.
import re, sys
W, H = 146.88, 127.17
def segs(text, section, end, special=False):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\n" + section + " "):text.index(end)]
    out = []
    for block in body.split(";\n"):
        head = block.strip().split()
        if len(head) < 2: continue
        pat = r"(?:ROUTED|NEW)\s+(M\d)\s+" + (r"(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?" if special else r"()") + r"((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*|(?!NEW\b)[A-Za-z0-9_]+\s*)+)"
        for seg in re.finditer(pat, block):
            pts = []
            for p in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)", seg.group(3)):
                x, y = p.group(1), p.group(2)
                px = pts[-1][0] if x == "*" else int(x) / units
                py = pts[-1][1] if y == "*" else int(y) / units
                pts.append((px, py))
            if not pts: continue
            hw = int(seg.group(2)) / units / 2 if special and seg.group(2) else 0.009
            xs = [p[0] for p in pts]; ys = [p[1] for p in pts]
            out.append((head[1], seg.group(1), min(xs) - hw, min(ys) - hw, max(xs) + hw, max(ys) + hw))
    return out
top = open(sys.argv[1]).read(); lane = open(sys.argv[2]).read()
lanes = []
for m in re.finditer(r"-\s+(\S+)\s+mvs_lane\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", top):
    lanes.append((m.group(1), int(m.group(2)) / 1000, int(m.group(3)) / 1000, m.group(4)))
lane_segs = [s for s in segs(lane, "NETS", "END NETS") + segs(lane, "SPECIALNETS", "END SPECIALNETS", True)
             if s[3] < 0.5 or s[5] > H - 0.5]
def to_lane(x, y, lx, ly, o):
    u, v = x - lx, y - ly
    if o in ("FN", "S"): u = W - u
    if o in ("FS", "S"): v = H - v
    return u, v
gap = float(sys.argv[3]) if len(sys.argv) > 3 else 0.018
conflicts = 0; checked = 0
for name, layer, x0, y0, x1, y1 in segs(top, "NETS", "END NETS"):
    for lname, lx, ly, o in lanes:
        if not (x1 > lx and x0 < lx + W and y1 > ly and y0 < ly + H): continue
        a = to_lane(x0, y0, lx, ly, o); b = to_lane(x1, y1, lx, ly, o)
        u0, u1 = sorted((a[0], b[0])); v0, v1 = sorted((a[1], b[1]))
        if not (v0 < 0.3 or v1 > H - 0.3): continue
        checked += 1
        for lnet, llayer, p0, q0, p1, q1 in lane_segs:
            if llayer == layer and u1 + gap > p0 and u0 - gap < p1 and v1 + gap > q0 and v0 - gap < q1:
                conflicts += 1
                print("conflict", lname, name, layer, round(u0,3), round(v0,3), round(u1,3), round(v1,3), "lane net", lnet, round(p0,3), round(q0,3), round(p1,3), round(q1,3))
print("top segments inside a lane within 0.3 um of its south or north edge:", checked, "; same-layer conflicts with the lane's wires within", gap, "um:", conflicts)
