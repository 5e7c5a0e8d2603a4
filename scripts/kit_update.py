#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# kit_update.py  Updated ASAP7 kit derived from the installed one
# -----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path("/opt/orfs/flow/platforms/asap7")
DERIVED = REPO / "build/kit_update/derived"
SCALE = Decimal("1.12")
SCALED_METALS = range(1, 6)

# Liberty views read by the flow and by sign-off
FAMILIES = {"AO": ("LVT", "SLVT"), "INVBUF": ("LVT", "SLVT", "RVT"), "OA": ("LVT", "SLVT"),
            "SEQ": ("LVT", "SLVT"), "SIMPLE": ("LVT", "SLVT")}
CORNERS = ("SS", "TT", "FF")

# Banned SLVT cells
# A rule gives the kind and the reason, or None for a cell that it leaves in.
def sequential(kind):
    return lambda size: (kind, f"every SLVT {kind} is banned")


def inverter(size):
    drive = drive_strength(size)
    if drive < 2:
        return ("inverter", f"drive x{size} ({drive:g}) is below x2")
    return None


def smallest(family):
    return lambda size: ("buffer", f"smallest {family} buffer")


RULES = [
    (re.compile(r"^(?:DFF|SDF)\w*?x(\w+)$"), sequential("flip-flop")),
    (re.compile(r"^(?:DHL|DLL)x(\w+)$"), sequential("latch")),
    (re.compile(r"^ICGx(\w+)$"), sequential("clock gate")),
    (re.compile(r"^INVx(\w+)$"), inverter),
    (re.compile(r"^BUFx(2)$"), smallest("BUF")),
    (re.compile(r"^HB1x(p67)$"), smallest("HB")),
]
SLVT_SUFFIX = "_ASAP7_75t_SL"
LVT_SUFFIX = "_ASAP7_75t_L"

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")


class Miss(Exception):
    pass


def drive_strength(size):
    """x2 is 2, xp33 is 0.33, x2p67 is 2.67."""
    match = re.fullmatch(r"(\d*)(?:p(\d+))?", size)
    if not match or not (match.group(1) or match.group(2)):
        raise Miss(f"inverter size x{size} is not a drive strength")
    whole = match.group(1) or "0"
    part = match.group(2) or "0"
    return float(f"{whole}.{part}")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", newline="") as stream:
        return stream.read()


def write_text(path, text):
    if path.suffix == ".gz":
        # No name and no time in the header, so that a re-run gives the same bytes.
        with open(path, "wb") as raw:
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=6) as stream:
                stream.write(text.encode("utf-8"))
    else:
        with open(path, "w", encoding="utf-8", newline="") as stream:
            stream.write(text)


def cell_spans(text):
    """Each cell group of a Liberty file as name and (start, end) of its lines."""
    spans = {}
    lines = text.splitlines(keepends=True)
    offset = 0
    index = 0
    while index < len(lines):
        match = CELL_START.match(lines[index])
        if not match:
            offset += len(lines[index])
            index += 1
            continue
        start = offset
        depth = 0
        while True:
            if index == len(lines):
                raise Miss(f"cell {match.group(1)} has no closing brace")
            line = re.sub(r'"[^"]*"', "", lines[index])
            depth += line.count("{") - line.count("}")
            offset += len(lines[index])
            index += 1
            if depth == 0:
                break
        spans[match.group(1)] = (start, offset)
    return spans


def liberty_path(kit, family, vt, corner):
    found = sorted((kit / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
    if len(found) != 1:
        raise Miss(f"{len(found)} Liberty files for {family} {vt} {corner} in {kit}/lib/NLDM")
    return found[0]


def banned_cells(kit):
    """Banned cells of the SLVT SS views, with kind, reason and LVT twin."""
    banned = {}
    used_rules = set()
    for family, vts in FAMILIES.items():
        if "SLVT" not in vts:
            continue
        slvt = cell_spans(read_text(liberty_path(kit, family, "SLVT", "SS")))
        lvt = cell_spans(read_text(liberty_path(kit, family, "LVT", "SS")))
        for cell in slvt:
            if not cell.endswith(SLVT_SUFFIX):
                raise Miss(f"{cell} in the SLVT {family} view has no {SLVT_SUFFIX} suffix")
            base = cell[:-len(SLVT_SUFFIX)]
            for number, (pattern, rule) in enumerate(RULES):
                match = pattern.match(base)
                if not match:
                    continue
                verdict = rule(match.group(1))
                if verdict is None:
                    break
                twin = base + LVT_SUFFIX
                if twin not in lvt:
                    raise Miss(f"{cell} has no LVT twin {twin} in the {family} view")
                banned[cell] = (family,) + verdict + (twin,)
                used_rules.add(number)
                break
    for number, (pattern, rule) in enumerate(RULES):
        if number not in used_rules:
            raise Miss(f"ban rule {pattern.pattern} matches no SLVT cell")
    return banned


def derive_liberty(kit, target, banned, manifest):
    directory = target / "lib/NLDM"
    directory.mkdir(parents=True)
    for family, vts in FAMILIES.items():
        for vt in vts:
            for corner in CORNERS:
                source = liberty_path(kit, family, vt, corner)
                derived = directory / source.name
                names = sorted(cell for cell, entry in banned.items() if entry[0] == family)
                if vt != "SLVT" or not names:
                    shutil.copyfile(source, derived)
                    manifest.append((derived, source, "copied"))
                    continue
                text = read_text(source)
                spans = cell_spans(text)
                missing = [name for name in names if name not in spans]
                if missing:
                    raise Miss(f"{source.name} lacks {', '.join(missing)}")
                # Cut from the end, so that earlier offsets stay valid.
                for start, end in sorted((spans[name] for name in names), reverse=True):
                    text = text[:start] + text[end:]
                write_text(derived, text)
                manifest.append((derived, source, f"{len(names)} banned cells removed"))


def withdraw_liberty(kit, target, banned, manifest):
    """The banned cells alone, under a library name of their own.

    Netlists written before the update still hold banned cells, and a tool
    that compares such a netlist with its ECO needs their functions. These
    views are for reading only; no flow or timing view of the kit lists them.
    """
    directory = target / "lib/withdrawn"
    directory.mkdir(parents=True)
    for family, vts in FAMILIES.items():
        names = sorted(cell for cell, entry in banned.items() if entry[0] == family)
        if "SLVT" not in vts or not names:
            continue
        for corner in CORNERS:
            source = liberty_path(kit, family, "SLVT", corner)
            text = read_text(source)
            spans = cell_spans(text)
            first = min(start for start, end in spans.values())
            last = max(end for start, end in spans.values())
            cells = "".join(text[spans[name][0]:spans[name][1]] for name in names)
            text, count = re.subn(r"^(\s*library\s*\(\s*)", r"\1withdrawn_", text[:first], count=1,
                                  flags=re.MULTILINE)
            if count != 1:
                raise Miss(f"{source.name} has no library statement")
            name = source.name.replace("asap7sc7p5t_", "asap7sc7p5t_withdrawn_", 1)
            if name.endswith(".gz"):
                name = name[:-3]
            withdrawn = directory / name
            write_text(withdrawn, text + cells + read_text(source)[last:])
            manifest.append((withdrawn, source, f"{len(names)} banned cells, for reading old netlists"))


def scaled_text(value, like):
    """An exact product in the notation of the kit's value."""
    if value == 0:
        return like
    value = value.normalize()
    sign, digits, exponent = value.as_tuple()
    if not re.search(r"[eE]", like):
        return format(value, "f")
    mantissa = "".join(map(str, digits))
    if len(mantissa) > 1:
        mantissa = mantissa[0] + "." + mantissa[1:]
    letter = "E" if "E" in like else "e"
    return f"{'-' if sign else ''}{mantissa}{letter}{value.adjusted():+03d}"


def derive_layer_rc(kit, target, manifest):
    source = kit / "setRC.tcl"
    layer_rc = re.compile(r"^(set_layer_rc -layer M(\d+) -resistance \S+ -capacitance )(\S+)(\s*)$")
    scaled = []
    lines = []
    for line in read_text(source).splitlines(keepends=True):
        match = layer_rc.match(line)
        if match and int(match.group(2)) in SCALED_METALS:
            capacitance = match.group(3)
            line = match.group(1) + scaled_text(Decimal(capacitance) * SCALE, capacitance) + match.group(4)
            scaled.append(int(match.group(2)))
        lines.append(line)
    if sorted(scaled) != list(SCALED_METALS):
        found = ", ".join(f"M{metal}" for metal in scaled) or "no layer"
        raise Miss(f"{source} gives layer capacitance for {found}, not for M1 to M5 once each")
    header = f"# Derived by scripts/kit_update.py from {source}: M1 to M5 capacitance x{SCALE}\n"
    write_text(target / "setRC.tcl", header + "".join(lines))
    manifest.append((target / "setRC.tcl", source, f"M1 to M5 capacitance x{SCALE}"))


def derive_rules(kit, target, manifest):
    source = kit / "rcx_patterns.rules"
    number = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
    row = re.compile(rf"^({number}) ({number}) ({number}) ({number})(\s*)$")
    section = re.compile(r"^Metal (\d+) (\S+)")
    metal = None
    kind = None
    counts = {layer: 0 for layer in SCALED_METALS}
    lines = []
    for number_of_line, line in enumerate(read_text(source).splitlines(keepends=True), 1):
        match = section.match(line)
        if match:
            metal = int(match.group(1))
            kind = match.group(2)
        match = row.match(line)
        # RESOVER rows hold resistance and wire spacings, not capacitance.
        if match and metal in SCALED_METALS and kind != "RESOVER":
            distance, coupling, fringe, resistance, end = match.groups()
            coupling = scaled_text(Decimal(coupling) * SCALE, coupling)
            fringe = scaled_text(Decimal(fringe) * SCALE, fringe)
            line = f"{distance} {coupling} {fringe} {resistance}{end}"
            counts[metal] += 1
        elif metal in SCALED_METALS and kind != "RESOVER" and re.match(rf"^\s*{number}(\s|$)", line):
            raise Miss(f"{source}:{number_of_line}: a row of M{metal} that is not distance, coupling, fringe, resistance")
        lines.append(line)
    empty = [layer for layer, count in counts.items() if count == 0]
    if empty:
        raise Miss(f"{source} has no capacitance row for M{', M'.join(map(str, empty))}")
    write_text(target / "rcx_patterns.rules", "".join(lines))
    rows = ", ".join(f"M{layer} {count}" for layer, count in counts.items())
    manifest.append((target / "rcx_patterns.rules", source, f"capacitance rows x{SCALE}: {rows}"))


def write_ban_list(target, banned, manifest):
    path = target / "banned_cells.tsv"
    with open(path, "w") as stream:
        stream.write("# Derived by scripts/kit_update.py from the SLVT SS Liberty views\n")
        stream.write("cell\tkind\treason\tlvt_twin\n")
        for cell in sorted(banned):
            family, kind, reason, twin = banned[cell]
            stream.write(f"{cell}\t{kind}\t{reason}\t{twin}\n")
    manifest.append((path, None, f"{len(banned)} cells"))


def main():
    parser = argparse.ArgumentParser(description="Derive the updated ASAP7 kit.")
    parser.add_argument("out", nargs="?", type=Path, default=DERIVED, help=f"default {DERIVED}")
    parser.add_argument("--kit", type=Path, default=KIT)
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    kit = arguments.kit.resolve()

    # Only a folder that this script wrote, or an empty one, is replaced.
    if out.exists() and any(out.iterdir()) and not (out / "manifest.tsv").is_file():
        raise Miss(f"{out} is not empty and holds no manifest.tsv of an earlier run")
    banned = banned_cells(kit)
    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)

    manifest = []
    try:
        derive_liberty(kit, staging, banned, manifest)
        withdraw_liberty(kit, staging, banned, manifest)
        derive_layer_rc(kit, staging, manifest)
        derive_rules(kit, staging, manifest)
        write_ban_list(staging, banned, manifest)
    except (Miss, OSError):
        shutil.rmtree(staging, ignore_errors=True)
        raise

    with open(staging / "manifest.tsv", "w") as stream:
        stream.write("# Derived by scripts/kit_update.py\n")
        for path, source, change in manifest:
            stream.write(f"{path.relative_to(staging)}\t{source or '-'}\t{change}\n")
    if out.exists():
        shutil.rmtree(out)
    os.replace(staging, out)

    kinds = {}
    for family, kind, reason, twin in banned.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"kit_update: {len(banned)} SLVT cells banned ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")
    for path, source, change in manifest:
        if change != "copied":
            print(f"kit_update: {path.relative_to(staging)}: {change}")
    print(f"kit_update: {sum(1 for entry in manifest if entry[2] == 'copied')} views copied unchanged to {out}")


if __name__ == "__main__":
    try:
        main()
    except (Miss, OSError) as error:
        print(f"kit_update: FAIL, {error}")
        sys.exit(1)
