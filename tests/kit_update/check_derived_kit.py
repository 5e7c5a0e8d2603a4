#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_derived_kit.py  Derived ASAP7 kit against the installed one
# -----------------------------------------------------------------------------

import argparse
import gzip
import re
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
KIT = Path("/opt/orfs/flow/platforms/asap7")
DERIVED = REPO / "build/kit_update/derived"
SCALE = Decimal("1.12")
SCALED_METALS = {1, 2, 3, 4, 5}
NAMED_BUFFERS = {"BUFx2_ASAP7_75t_SL", "HB1xp67_ASAP7_75t_SL"}

# Views that the flow reads, with the Vt flavours of the project
VIEWS = [(family, vt) for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE") for vt in ("LVT", "SLVT")]
VIEWS.append(("INVBUF", "RVT"))
CORNERS = ("SS", "TT", "FF")

# Braces are counted outside comments. A quoted brace would break the count, so
# a file that has one fails instead.
TOKEN = re.compile(r"/\*.*?\*/|[{}]", re.S)
QUOTED_BRACE = re.compile(r'"[^"\n]*[{}][^"\n]*"')
CELL = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*$')

failures = []


def fail(message):
    failures.append(message)
    print(f"check_derived_kit: FAIL, {message}")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="utf-8", newline="") as stream:
        return stream.read()


def cells(text):
    """Cell groups as name and text, whole lines, and the text outside them."""
    quoted = QUOTED_BRACE.search(text)
    if quoted:
        raise ValueError(f"a brace in a string: {quoted.group(0)}")
    found = {}
    outside = []
    depth = 0
    last = 0
    opened_at = None
    name = None
    for token in TOKEN.finditer(text):
        mark = token.group(0)
        if mark == "{":
            if depth == 1:
                header = CELL.search(text, text.rfind("\n", 0, token.start()) + 1, token.start())
                if header:
                    name = header.group(1)
                    opened_at = text.rfind("\n", 0, token.start()) + 1
            depth += 1
        elif mark == "}":
            depth -= 1
            if depth == 1 and name is not None:
                end = text.find("\n", token.end())
                end = len(text) if end < 0 else end + 1
                outside.append(text[last:opened_at])
                found[name] = text[opened_at:end]
                last = end
                name = None
    outside.append(text[last:])
    return found, "".join(outside)


def pins(block):
    """Signal pins of a cell as name, direction and function."""
    result = []
    headers = list(re.finditer(r'(?<![\w])pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block))
    for index, header in enumerate(headers):
        stop = headers[index + 1].start() if index + 1 < len(headers) else len(block)
        body = block[header.end():stop]
        direction = re.search(r'direction\s*:\s*"?(\w+)', body)
        function = re.search(r'function\s*:\s*"([^"]*)"', body)
        result.append((header.group(1), direction.group(1) if direction else None,
                       function.group(1) if function else None))
    return result


def drive(name):
    match = re.search(r"x(\d*p?\d+)[A-Za-z]*_ASAP7_75t_\w+$", name)
    return float(match.group(1).replace("p", ".")) if match else None


def kind_of(block):
    """Kind of a cell from its Liberty groups and pin functions."""
    if re.search(r"^\s*clock_gating_integrated_cell\s*:", block, re.M):
        return "clock gate"
    if re.search(r"^\s*(ff|ff_bank)\s*\(", block, re.M):
        return "flip-flop"
    if re.search(r"^\s*(latch|latch_bank)\s*\(", block, re.M):
        return "latch"
    signals = pins(block)
    inputs = [pin for pin, direction, function in signals if direction == "input"]
    outputs = [function for pin, direction, function in signals if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] is not None:
        function = re.sub(r"[\s()]", "", outputs[0])
        if function == "!" + inputs[0]:
            return "inverter"
        if function == inputs[0]:
            return "buffer"
    return None


def area(block):
    match = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", block, re.M)
    return float(match.group(1))


def liberty_name(root, family, vt, corner):
    found = sorted((root / "lib/NLDM").glob(f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_*.lib*"))
    if len(found) != 1:
        fail(f"{len(found)} Liberty files for {family} {vt} {corner} under {root}")
        return None
    return found[0].name


# =============================================================================
# Liberty views
# =============================================================================

def check_liberty(kit, derived):
    expected_all = {}
    for family, vt in VIEWS:
        for corner in CORNERS:
            name = liberty_name(kit, family, vt, corner)
            if name is None:
                continue
            source = kit / "lib/NLDM" / name
            target = derived / "lib/NLDM" / name
            if not target.is_file():
                fail(f"no derived view {target}")
                continue
            kit_text = read_text(source)
            derived_text = read_text(target)
            if vt != "SLVT":
                if derived_text != kit_text:
                    fail(f"{name}: the {vt} view differs from the kit's")
                continue
            try:
                kit_cells, kit_outside = cells(kit_text)
                derived_cells, derived_outside = cells(derived_text)
            except ValueError as error:
                fail(f"{name}: {error}")
                continue

            # Expected ban of this view
            kinds = {cell: kind_of(block) for cell, block in kit_cells.items()}
            expected = {}
            buffers = {}
            for cell, kind in kinds.items():
                if kind in ("flip-flop", "latch", "clock gate"):
                    expected[cell] = kind
                elif kind == "inverter":
                    if drive(cell) is None:
                        fail(f"{name}: no drive strength in the name {cell}")
                    elif drive(cell) < 2:
                        expected[cell] = kind
                elif kind == "buffer":
                    family_name = re.match(r"[A-Z]+", cell).group(0)
                    buffers.setdefault(family_name, []).append(cell)
            for members in buffers.values():
                smallest = min(members, key=lambda cell: area(kit_cells[cell]))
                expected[smallest] = "buffer"
            expected_all.update(expected)

            removed = set(kit_cells) - set(derived_cells)
            added = set(derived_cells) - set(kit_cells)
            if added:
                fail(f"{name}: cells not in the kit: {', '.join(sorted(added))}")
            if removed != set(expected):
                missing = sorted(set(expected) - removed)
                extra = sorted(removed - set(expected))
                if missing:
                    fail(f"{name}: not banned: {', '.join(missing)}")
                if extra:
                    fail(f"{name}: banned but allowed: {', '.join(extra)}")
            changed = [cell for cell in derived_cells if cell in kit_cells and derived_cells[cell] != kit_cells[cell]]
            if changed:
                fail(f"{name}: cells changed: {', '.join(sorted(changed))}")
            if derived_outside != kit_outside:
                fail(f"{name}: text outside the cells differs from the kit's")
            print(f"check_derived_kit: {name}: {len(removed)} banned, {len(derived_cells)} cells kept")

    if not NAMED_BUFFERS <= set(expected_all):
        fail(f"the smallest SLVT buffers are not {', '.join(sorted(NAMED_BUFFERS))}")
    return expected_all


def check_ban_list(derived, expected):
    path = derived / "banned_cells.tsv"
    if not path.is_file():
        fail(f"no ban list {path}")
        return
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or line.startswith("cell\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            fail(f"{path}:{number}: not cell, kind, reason, twin: {line!r}")
            continue
        listed[fields[0]] = fields[1]
    if listed != expected:
        for cell in sorted(set(expected) | set(listed)):
            if listed.get(cell) != expected.get(cell):
                fail(f"ban list: {cell} listed as {listed.get(cell)}, expected {expected.get(cell)}")
    else:
        kinds = {}
        for kind in expected.values():
            kinds[kind] = kinds.get(kind, 0) + 1
        print(f"check_derived_kit: ban list holds the {len(expected)} expected cells ("
              + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) + ")")


# =============================================================================
# Withdrawn views
# =============================================================================

def withdrawn_name(name):
    name = name.replace("asap7sc7p5t_", "asap7sc7p5t_withdrawn_", 1)
    return name[:-3] if name.endswith(".gz") else name


def library_name(text):
    match = re.search(r'^\s*library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    return match.group(1) if match else None


def check_withdrawn(kit, derived, expected):
    """The banned cells alone, as the kit has them, under withdrawn_ libraries."""
    directory = derived / "lib/withdrawn"
    if not directory.is_dir():
        fail(f"no withdrawn views {directory}")
        return []
    wanted = []
    before = len(failures)
    for corner in CORNERS:
        found = set()
        for family, vt in VIEWS:
            if vt != "SLVT":
                continue
            name = liberty_name(kit, family, vt, corner)
            if name is None:
                continue
            kit_text = read_text(kit / "lib/NLDM" / name)
            kit_cells, kit_outside = cells(kit_text)
            banned = set(kit_cells) & set(expected)
            path = directory / withdrawn_name(name)
            if not banned:
                if path.exists():
                    fail(f"{path.name}: a withdrawn view of a family with no banned cell")
                continue
            wanted.append(path)
            if not path.is_file():
                fail(f"no withdrawn view {path}")
                continue
            text = read_text(path)
            try:
                withdrawn_cells, outside = cells(text)
            except ValueError as error:
                fail(f"{path.name}: {error}")
                continue
            kit_library = library_name(kit_text)
            if library_name(text) != f"withdrawn_{kit_library}":
                fail(f"{path.name}: library {library_name(text)}, expected withdrawn_{kit_library}")

            # Blank lines between the kit's cells are not kept.
            renamed = re.sub(r'^(\s*library\s*\(\s*"?)', r"\1withdrawn_", kit_outside, count=1, flags=re.M)
            if [line for line in outside.splitlines() if line.strip()] != \
                    [line for line in renamed.splitlines() if line.strip()]:
                fail(f"{path.name}: text outside the cells differs from the kit's, library name aside")
            missing = sorted(banned - set(withdrawn_cells))
            extra = sorted(set(withdrawn_cells) - banned)
            if missing:
                fail(f"{path.name}: banned cells missing: {', '.join(missing)}")
            if extra:
                fail(f"{path.name}: cells that are not banned: {', '.join(extra)}")
            changed = sorted(cell for cell in set(withdrawn_cells) & banned if withdrawn_cells[cell] != kit_cells[cell])
            if changed:
                fail(f"{path.name}: cells changed from the kit's: {', '.join(changed)}")
            found |= set(withdrawn_cells) & banned
        if found != set(expected):
            fail(f"withdrawn views at {corner} lack {', '.join(sorted(set(expected) - found))}")
    others = sorted(path.name for path in directory.iterdir() if path not in wanted)
    if others:
        fail(f"{directory}: files that are no withdrawn view: {', '.join(others)}")
    if len(failures) == before:
        print(f"check_derived_kit: {len(wanted)} withdrawn views hold the {len(expected)} banned cells "
              "at each corner and nothing else, under withdrawn_ library names")
    return wanted


# =============================================================================
# Layer RC and extraction rules
# =============================================================================

def scaled(kit_value, derived_value):
    try:
        return Decimal(derived_value) == Decimal(kit_value) * SCALE
    except ArithmeticError:
        return False


def check_layer_rc(kit, derived):
    path = derived / "setRC.tcl"
    if not path.is_file():
        fail(f"no layer RC {path}")
        return
    commands = [[line.split() for line in read_text(root).splitlines() if line.strip() and not line.startswith("#")]
                for root in (kit / "setRC.tcl", path)]
    if len(commands[0]) != len(commands[1]):
        fail(f"setRC.tcl: {len(commands[1])} commands, the kit has {len(commands[0])}")
        return
    seen = set()
    before = len(failures)
    for kit_words, derived_words in zip(*commands):
        if kit_words[:2] == ["set_layer_rc", "-layer"] and re.fullmatch(r"M\d+", kit_words[2]):
            metal = int(kit_words[2][1:])
            if metal in SCALED_METALS:
                seen.add(metal)
                if derived_words[:-1] != kit_words[:-1] or not scaled(kit_words[-1], derived_words[-1]):
                    fail(f"setRC.tcl: {' '.join(derived_words)} is not the kit's {' '.join(kit_words)} with C x{SCALE}")
                continue
        if derived_words != kit_words:
            fail(f"setRC.tcl: {' '.join(derived_words)} differs from the kit's {' '.join(kit_words)}")
    if seen != SCALED_METALS:
        fail(f"setRC.tcl: capacitance of M{', M'.join(map(str, sorted(SCALED_METALS - seen)))} not found")
    elif len(failures) == before:
        print(f"check_derived_kit: setRC.tcl: M1 to M5 capacitance x{SCALE}, every other value as the kit's")


def check_rules(kit, derived):
    path = derived / "rcx_patterns.rules"
    if not path.is_file():
        fail(f"no extraction rules {path}")
        return
    kit_lines = read_text(kit / "rcx_patterns.rules").splitlines()
    derived_lines = read_text(path).splitlines()
    if len(kit_lines) != len(derived_lines):
        fail(f"rcx_patterns.rules: {len(derived_lines)} lines, the kit has {len(kit_lines)}")
        return
    metal = None
    kind = None
    rows = {metal: 0 for metal in SCALED_METALS}
    wrong = 0
    for number, (kit_line, derived_line) in enumerate(zip(kit_lines, derived_lines), 1):
        header = re.match(r"Metal (\d+) (\S+)", kit_line)
        if header:
            metal = int(header.group(1))
            kind = header.group(2)
        words = kit_line.split()
        numeric = len(words) == 4 and all(re.fullmatch(r"[-+.\deE]+", word) for word in words)
        if numeric and metal in SCALED_METALS and kind != "RESOVER":
            other = derived_line.split()
            if (len(other) != 4 or other[0] != words[0] or other[3] != words[3]
                    or not scaled(words[1], other[1]) or not scaled(words[2], other[2])):
                wrong += 1
                if wrong <= 5:
                    fail(f"rcx_patterns.rules:{number}: M{metal} {kind} row {derived_line!r} is not {kit_line!r} with C x{SCALE}")
            rows[metal] += 1
        elif derived_line != kit_line:
            wrong += 1
            if wrong <= 5:
                fail(f"rcx_patterns.rules:{number}: {derived_line!r} differs from the kit's {kit_line!r}")
    if wrong > 5:
        fail(f"rcx_patterns.rules: {wrong} wrong lines in all")
    empty = [metal for metal, count in rows.items() if count == 0]
    if empty:
        fail(f"rcx_patterns.rules: no capacitance row of M{', M'.join(map(str, empty))}")
    if not wrong and not empty:
        print("check_derived_kit: rcx_patterns.rules: capacitance rows x1.12 ("
              + ", ".join(f"M{metal} {count}" for metal, count in rows.items()) + "), every other line as the kit's")


# =============================================================================
# Reading by OpenSTA
# =============================================================================

def start_reading(files, expected):
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write("foreach path {%s} {\n" % " ".join(str(path) for path in files))
    script.write("    if {[catch {read_liberty $path} message]} {\n"
                 "        puts \"READ_FAIL $path: $message\"\n"
                 "        exit 1\n"
                 "    }\n"
                 "}\n")
    script.write("set found {}\n"
                 "foreach cell {%s} {\n"
                 "    if {[llength [get_lib_cells -quiet */$cell]]} { lappend found $cell }\n"
                 "}\n" % " ".join(sorted(expected)))
    script.write("puts \"READ_DONE [llength [get_libs *]] libraries, banned cells present: $found\"\n")
    script.close()
    try:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        Path(script.name).unlink(missing_ok=True)
        fail(f"OpenSTA cannot start: {error}")
        return None
    return process, script.name


def finish_reading(process, script, count):
    try:
        output, _ = process.communicate(timeout=120)
    except subprocess.TimeoutExpired:
        process.kill()
        fail("OpenSTA did not read the derived views within 120 s")
        return
    finally:
        Path(script).unlink(missing_ok=True)
    errors = [line for line in output.splitlines() if line.startswith(("Error", "READ_FAIL"))]
    done = re.search(r"^READ_DONE (\d+) libraries, banned cells present: (.*)$", output, re.M)
    if process.returncode != 0 or errors or not done:
        fail("OpenSTA could not read the derived views: " + (errors[0] if errors else output[-400:]))
        return
    if int(done.group(1)) != count:
        fail(f"OpenSTA read {done.group(1)} libraries of {count}")
    elif done.group(2).strip():
        fail(f"OpenSTA still finds banned cells: {done.group(2).strip()}")
    else:
        print(f"check_derived_kit: OpenSTA reads all {count} derived views, with no banned cell")


# The withdrawn views are read in a session of their own, since the derived
# views must show no banned cell.
def start_withdrawn_reading(files, expected):
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    script.write("foreach path {%s} {\n" % " ".join(str(path) for path in files))
    script.write("    if {[catch {read_liberty $path} message]} {\n"
                 "        puts \"READ_FAIL $path: $message\"\n"
                 "        exit 1\n"
                 "    }\n"
                 "}\n")
    script.write("foreach library [get_libs *] {\n"
                 "    puts \"LIBRARY [$library name] [llength [get_lib_cells [$library name]/*]]\"\n"
                 "}\n"
                 "foreach cell {%s} {\n"
                 "    puts \"CELL $cell [llength [get_lib_cells -quiet */$cell]]\"\n"
                 "}\n" % " ".join(sorted(expected)))
    script.write("puts \"READ_DONE [llength [get_libs *]] libraries\"\n")
    script.close()
    try:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        Path(script.name).unlink(missing_ok=True)
        fail(f"OpenSTA cannot start: {error}")
        return None
    return process, script.name


def finish_withdrawn_reading(process, script, count, expected):
    try:
        output, _ = process.communicate(timeout=120)
    except subprocess.TimeoutExpired:
        process.kill()
        fail("OpenSTA did not read the withdrawn views within 120 s")
        return
    finally:
        Path(script).unlink(missing_ok=True)
    errors = [line for line in output.splitlines() if line.startswith(("Error", "READ_FAIL"))]
    done = re.search(r"^READ_DONE (\d+) libraries$", output, re.M)
    if process.returncode != 0 or errors or not done:
        fail("OpenSTA could not read the withdrawn views: " + (errors[0] if errors else output[-400:]))
        return
    before = len(failures)
    libraries = dict((name, int(number)) for name, number in re.findall(r"^LIBRARY (\S+) (\d+)$", output, re.M))
    if int(done.group(1)) != count or len(libraries) != count:
        fail(f"OpenSTA read {done.group(1)} withdrawn libraries of {count}")
    unprefixed = sorted(name for name in libraries if not name.startswith("withdrawn_"))
    if unprefixed:
        fail(f"OpenSTA reads withdrawn views as libraries without the prefix: {', '.join(unprefixed)}")
    found = dict((cell, int(number)) for cell, number in re.findall(r"^CELL (\S+) (\d+)$", output, re.M))
    short = sorted(cell for cell in expected if found.get(cell, 0) != len(CORNERS))
    if short:
        fail(f"OpenSTA does not find each of {', '.join(short)} at all {len(CORNERS)} corners of the withdrawn views")
    if sum(libraries.values()) != len(expected) * len(CORNERS):
        fail(f"OpenSTA finds {sum(libraries.values())} cells in the withdrawn views, "
             f"expected {len(expected)} at each of {len(CORNERS)} corners")
    if len(failures) == before:
        print(f"check_derived_kit: OpenSTA reads all {count} withdrawn views, "
              f"{len(expected)} banned cells at each corner")


def main():
    parser = argparse.ArgumentParser(description="Check the derived ASAP7 kit against the installed one.")
    parser.add_argument("derived", nargs="?", type=Path, default=DERIVED)
    parser.add_argument("--kit", type=Path, default=KIT)
    arguments = parser.parse_args()
    derived = arguments.derived

    if not derived.is_dir():
        fail(f"no derived kit at {derived}")
        return 1
    views = [derived / "lib/NLDM" / name for name in
             (liberty_name(arguments.kit, family, vt, corner) for family, vt in VIEWS for corner in CORNERS) if name]
    ban_list = derived / "banned_cells.tsv"
    names = []
    if ban_list.is_file():
        names = [line.split("\t")[0] for line in ban_list.read_text().splitlines()
                 if line and not line.startswith(("#", "cell\t"))]
    reading = None
    if all(view.is_file() for view in views):
        reading = start_reading(views, names)
    else:
        fail("derived views missing, so none is read by OpenSTA")

    expected = check_liberty(arguments.kit, derived)
    check_ban_list(derived, expected)
    withdrawn = [path for path in check_withdrawn(arguments.kit, derived, expected) if path.is_file()]
    withdrawn_reading = None
    if withdrawn:
        withdrawn_reading = start_withdrawn_reading(withdrawn, expected)
    else:
        fail("no withdrawn view to read with OpenSTA")
    check_layer_rc(arguments.kit, derived)
    check_rules(arguments.kit, derived)
    if reading:
        finish_reading(*reading, len(views))
    if withdrawn_reading:
        finish_withdrawn_reading(*withdrawn_reading, len(withdrawn), expected)

    if failures:
        print(f"check_derived_kit: FAIL, {len(failures)} problems in {derived}")
        return 1
    print(f"check_derived_kit: PASS, {derived}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
