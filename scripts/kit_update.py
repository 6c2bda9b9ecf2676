#!/usr/bin/env python3
"""Derive the updated ASAP7 kit from the installed platform: banned cells, RC table, extraction rules."""
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import zlib

CAP_FACTOR = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}
WIRE_FACTOR = 1.12
TOLERANCE = 1e-6
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SMALLEST = "slvt_smallest_drive"
WIDE = "aoi_oai_five_inputs"
LIBERTY_FILE = re.compile(r"^asap7sc7p5t_\w+?_(LVT|RVT|SLVT)_[A-Z]+_nldm_\w+\.lib(\.gz)?$")
CELL_NAME = re.compile(r"^(?P<stem>.+?)x(?P<drive>\d+(?:p\d+)?|p\d+)(?P<variant>[A-Za-z]*)_ASAP7_75t_(?P<vt>SL|L|R)$")
LIBERTY_GROUP = re.compile(r"\s*(cell|pin|bus|bundle)\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{")
LIBERTY_DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")


class KitError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise KitError(f"{path}: cannot read ({error.strerror})")


# Liberty

def read_liberty(path):
    """Cell name -> list of [pin, direction] from one Liberty file."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
    except (OSError, EOFError, zlib.error) as error:
        raise KitError(f"{path}: cannot read ({error})")
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    groups = []
    for line in text.splitlines():
        opens = line.count("{")
        closes = line.count("}")
        if not (opens or closes or "direction" in line):
            continue
        header = LIBERTY_GROUP.match(line) if opens else None
        if header:
            depth += 1
            opens -= 1
            kind, name = header.groups()
            if kind == "cell":
                cell, cell_depth = name, depth
                cells[cell] = []
            elif cell:
                groups.append({"name": name, "direction": None, "depth": depth, "members": []})
        direction = LIBERTY_DIRECTION.search(line) if "direction" in line else None
        if direction and groups:
            groups[-1]["direction"] = direction.group(1)
        depth += opens
        for _ in range(closes):
            if groups and depth == groups[-1]["depth"]:
                # Pins of a bus or bundle take its direction unless they give their own
                closed = groups.pop()
                pins = closed["members"] or [[closed["name"], None]]
                for pin in pins:
                    pin[1] = pin[1] or closed["direction"]
                (groups[-1]["members"] if groups else cells[cell]).extend(pins)
            elif cell and depth == cell_depth:
                cell = None
            depth -= 1
    if not cells:
        raise KitError(f"{path}: Liberty holds no cells")
    return cells


def read_cells(platform):
    """Every cell of the L, R and SL Liberty files, with its inputs and outputs."""
    folder = os.path.join(platform, "lib", "NLDM")
    try:
        names = sorted(name for name in os.listdir(folder) if LIBERTY_FILE.match(name))
    except OSError as error:
        raise KitError(f"{folder}: cannot read ({error.strerror})")
    if not names:
        raise KitError(f"{folder}: no Liberty files of the L, R or SL cells")
    cells = {}
    for name in names:
        for cell, pins in read_liberty(os.path.join(folder, name)).items():
            entry = cells.setdefault(cell, {"inputs": set(), "outputs": set()})
            for pin, direction in pins:
                if direction == "input":
                    entry["inputs"].add(pin)
                elif direction in ("output", "inout"):
                    entry["outputs"].add(pin)
    return cells, names


def drive_value(text):
    return float(("0" + text if text.startswith("p") else text).replace("p", "."))


def banned_cells(cells):
    """Cell -> rules that ban it, and the cells the drive rule could not rank."""
    # A function is the name before the drive suffix, so NAND2x1p5 ranks with NAND2xp33. A letter after
    # the drive (BUFx4f, ICGx4DC) marks a variant of the same function. Tap, fill and decap cells have no
    # output and are never functions. Tie cells do drive an output, so each counts as a function, and
    # having one drive, their SL versions are banned. A cell without a drive suffix has no strength to
    # rank and stays allowed, and the summary lists it.
    smallest = {}
    unranked = []
    for name, cell in sorted(cells.items()):
        if not name.endswith("_ASAP7_75t_SL") or not cell["outputs"]:
            continue
        match = CELL_NAME.match(name)
        if not match:
            unranked.append(name)
            continue
        drive = drive_value(match.group("drive"))
        stem = match.group("stem")
        if stem not in smallest or drive < smallest[stem][0]:
            smallest[stem] = (drive, [name])
        elif drive == smallest[stem][0]:
            smallest[stem][1].append(name)
    rules = {}
    for drive, names in smallest.values():
        for name in names:
            rules.setdefault(name, []).append(SMALLEST)
    for name, cell in cells.items():
        if name.startswith(("AOI", "OAI")) and len(cell["inputs"]) >= 5:
            rules.setdefault(name, []).append(WIDE)
    return rules, unranked


def banned_report(rules, unranked, files):
    lines = [f"Liberty files read: {len(files)}"]
    for rule in (SMALLEST, WIDE):
        names = sorted(name for name, cell_rules in rules.items() if rule in cell_rules)
        by_vt = {}
        for name in names:
            vt = name.rsplit("_", 1)[1]
            by_vt[vt] = by_vt.get(vt, 0) + 1
        split = ", ".join(f"{VT_SUFFIX.get(vt, vt)} {count}" for vt, count in sorted(by_vt.items()))
        lines.append(f"{rule}: {len(names)} cells ({split})")
    both = sum(1 for cell_rules in rules.values() if len(cell_rules) > 1)
    lines.append(f"under both rules: {both}")
    lines.append(f"banned cells: {len(rules)}")
    lines.append(f"SL cells without a drive suffix, left allowed: {', '.join(unranked) or 'none'}")
    return lines


# RC table

def scale_option(line, option, factor):
    pattern = re.compile(rf"({re.escape(option)}\s+)(\S+)")
    match = pattern.search(line)
    if not match:
        raise KitError(f"setRC.tcl: no {option} in: {line.strip()}")
    try:
        value = float(match.group(2))
    except ValueError:
        raise KitError(f"setRC.tcl: {option} is not a number in: {line.strip()}")
    return line[:match.start(2)] + f"{value * factor:.6E}" + line[match.end(2):]


def scale_rc_table(text):
    lines = ["# Generated by scripts/kit_update.py from the platform's setRC.tcl"]
    found = set()
    noted = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            match = re.fullmatch(r"M(\d+)", layer)
            if match and int(match.group(1)) in CAP_FACTOR:
                found.add(int(match.group(1)))
                line = scale_option(line, "-capacitance", CAP_FACTOR[int(match.group(1))])
        elif words[:1] == ["set_wire_rc"] and "-capacitance" in words:
            if not noted:
                lines.append(f"# Average wires take the larger factor, {WIRE_FACTOR}, to stay on the safe side")
                noted = True
            line = scale_option(line, "-capacitance", WIRE_FACTOR)
        lines.append(line)
    missing = [f"M{layer}" for layer in CAP_FACTOR if layer not in found]
    if missing:
        raise KitError(f"setRC.tcl: no set_layer_rc line for {', '.join(missing)}")
    return "\n".join(lines) + "\n"


def rc_table_values(text):
    """(layer or wire kind) -> (resistance, capacitance)."""
    values = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] not in (["set_layer_rc"], ["set_wire_rc"]) or "-capacitance" not in words:
            continue
        key = words[words.index("-layer") + 1] if "-layer" in words else words[1]
        resistance = float(words[words.index("-resistance") + 1]) if "-resistance" in words else 0.0
        values[key] = (resistance, float(words[words.index("-capacitance") + 1]))
    return values


# Extraction rules

def scale_rules(text):
    # Rows between DIST and END DIST read: spacing, coupling, fringe, resistance. In OVER, UNDER,
    # DIAGUNDER and OVER-UNDER tables the coupling and fringe columns are capacitance and are scaled.
    # RESOVER tables hold resistance against two spacings, and their third column repeats a spacing on
    # the last row, so they are copied unchanged, as is every spacing and resistance column.
    lines = []
    layer = kind = None
    in_table = False
    scaled = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            try:
                layer = int(words[1])
            except ValueError:
                raise KitError(f"rcx_patterns.rules line {number}: layer is not a number: {line.strip()}")
            kind = words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and words:
            if len(words) != 4:
                raise KitError(f"rcx_patterns.rules line {number}: expected 4 columns: {line.strip()}")
            if kind != "RESOVER" and layer in CAP_FACTOR:
                factor = CAP_FACTOR[layer]
                for column in (1, 2):
                    value = float(words[column])
                    words[column] = f"{value * factor:.9g}" if value else words[column]
                line = " ".join(words)
                scaled[layer] = scaled.get(layer, 0) + 1
        lines.append(line)
    missing = [f"Metal {layer}" for layer in CAP_FACTOR if not scaled.get(layer)]
    if missing:
        raise KitError(f"rcx_patterns.rules: no capacitance table rows for {', '.join(missing)}")
    return "\n".join(lines) + "\n", scaled


def rules_rows(text):
    """(layer, kind, row index) -> four numbers, in file order."""
    rows = []
    layer = kind = None
    in_table = False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            layer, kind = int(words[1]), words[2]
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and words:
            try:
                rows.append((layer, kind, [float(word) for word in words]))
            except ValueError:
                raise KitError(f"rules row is not numbers: {line.strip()}")
    return rows


# Ratio check

def ratio_range(pairs):
    ratios = [new / old for old, new in pairs if old]
    return (min(ratios), max(ratios)) if ratios else None


def show_range(span):
    if span is None:
        return "-"
    low, high = span
    return f"{low:.6f}" if abs(high - low) < TOLERANCE else f"{low:.6f}..{high:.6f}"


def check_ratios(old_rc, new_rc, old_rules, new_rules):
    """Print new over old per layer and return the faults."""
    faults = []

    def expect(what, span, factor):
        if span is not None and (abs(span[0] - factor) > TOLERANCE or abs(span[1] - factor) > TOLERANCE):
            faults.append(f"{what}: ratio {show_range(span)}, expected {factor:.2f}")

    old_values = rc_table_values(old_rc)
    new_values = rc_table_values(new_rc)
    print("RC table, new over old")
    print(f"  {'layer':<8}{'resistance':>14}{'capacitance':>14}")
    for key, (resistance, capacitance) in old_values.items():
        if key not in new_values:
            faults.append(f"setRC.tcl: {key} missing from the new table")
            continue
        layer = re.fullmatch(r"M(\d+)", key)
        factor = CAP_FACTOR.get(int(layer.group(1)), 1.0) if layer else WIRE_FACTOR
        res_span = ratio_range([(resistance, new_values[key][0])])
        cap_span = ratio_range([(capacitance, new_values[key][1])])
        print(f"  {key:<8}{show_range(res_span):>14}{show_range(cap_span):>14}")
        expect(f"setRC.tcl {key} resistance", res_span, 1.0)
        expect(f"setRC.tcl {key} capacitance", cap_span, factor)

    old_rows = rules_rows(old_rules)
    new_rows = rules_rows(new_rules)
    if len(old_rows) != len(new_rows):
        faults.append(f"rcx_patterns.rules: {len(new_rows)} table rows, the platform has {len(old_rows)}")
        return faults
    print("Extraction rules, new over old (capacitance tables; RESOVER separately)")
    print(f"  {'layer':<8}{'spacing':>12}{'coupling':>12}{'fringe':>12}{'resistance':>12}{'resover':>12}")
    for layer in sorted({row[0] for row in old_rows}):
        table = [(old, new) for old, new in zip(old_rows, new_rows) if old[0] == layer]
        if any(old[:2] != new[:2] or len(old[2]) != len(new[2]) for old, new in table):
            faults.append(f"rcx_patterns.rules: Metal {layer} tables differ in layout")
            continue
        capacitance = [(old[2], new[2]) for old, new in table if old[1] != "RESOVER"]
        resistance = [(old[2], new[2]) for old, new in table if old[1] == "RESOVER"]
        spans = [ratio_range([(old[column], new[column]) for old, new in capacitance]) for column in range(4)]
        resover = ratio_range([(old[column], new[column]) for old, new in resistance for column in range(4)])
        print(f"  Metal {layer:<2}" + "".join(f"{show_range(span):>12}" for span in spans)
              + f"{show_range(resover):>12}")
        factor = CAP_FACTOR.get(layer, 1.0)
        expect(f"Metal {layer} spacing", spans[0], 1.0)
        expect(f"Metal {layer} coupling", spans[1], factor)
        expect(f"Metal {layer} fringe", spans[2], factor)
        expect(f"Metal {layer} resistance", spans[3], 1.0)
        expect(f"Metal {layer} RESOVER", resover, 1.0)
    return faults


# Kit

def build_kit(platform, out):
    rc_table = read_text(os.path.join(platform, "setRC.tcl"))
    rules = read_text(os.path.join(platform, "rcx_patterns.rules"))
    new_rc_table = scale_rc_table(rc_table)
    new_rules, scaled = scale_rules(rules)
    cells, files = read_cells(platform)
    rules_by_cell, unranked = banned_cells(cells)
    summary = banned_report(rules_by_cell, unranked, files)
    faults = check_ratios(rc_table, new_rc_table, rules, new_rules)
    if faults:
        raise KitError("ratio check failed:\n  " + "\n  ".join(faults))

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "banned_cells.txt"), "w") as handle:
        for name in sorted(rules_by_cell):
            handle.write(f"{name} {','.join(rules_by_cell[name])}\n")
    with open(os.path.join(out, "banned_summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    with open(os.path.join(out, "setRC.tcl"), "w") as handle:
        handle.write(new_rc_table)
    with open(os.path.join(out, "rcx_patterns.rules"), "w") as handle:
        handle.write(new_rules)

    print("Banned cells")
    for name in sorted(rules_by_cell):
        print(f"  {name:<32}{','.join(rules_by_cell[name])}")
    for line in summary:
        print(line)
    print("Capacitance rows scaled per layer: " + ", ".join(f"Metal {layer} {count}"
                                                           for layer, count in sorted(scaled.items())))
    print(f"kit written to {out}")


def check_files(platform, old, new):
    """Ratio check of two platform-relative files (setRC.tcl or rcx_patterns.rules)."""
    old_text = read_text(os.path.join(platform, old))
    new_text = read_text(os.path.join(platform, new))
    if old.endswith(".tcl"):
        rules = read_text(os.path.join(platform, "rcx_patterns.rules"))
        faults = check_ratios(old_text, new_text, rules, scale_rules(rules)[0])
    else:
        rc_table = read_text(os.path.join(platform, "setRC.tcl"))
        faults = check_ratios(rc_table, scale_rc_table(rc_table), old_text, new_text)
    if faults:
        raise KitError("ratio check failed:\n  " + "\n  ".join(faults))


# Cases

def fake_platform(platform, folder, case, cases_folder):
    """A platform of links to the real files, with the case's files swapped in, added or removed."""
    os.makedirs(os.path.join(folder, "lib", "NLDM"))
    for name in ("setRC.tcl", "rcx_patterns.rules"):
        os.symlink(os.path.join(platform, name), os.path.join(folder, name))
    liberty = os.path.join(platform, "lib", "NLDM")
    for name in os.listdir(liberty):
        os.symlink(os.path.join(liberty, name), os.path.join(folder, "lib", "NLDM", name))
    for target, source in case.get("swap", {}).items():
        path = os.path.join(folder, target)
        if os.path.lexists(path):
            os.remove(path)
        shutil.copyfile(os.path.join(cases_folder, source), path)
    for target in case.get("remove", []):
        os.remove(os.path.join(folder, target))


def run_cases(path, platform):
    """Each case must fail with its message, or pass when it names none."""
    with open(path) as handle:
        cases = json.load(handle)
    cases_folder = os.path.dirname(os.path.abspath(path))
    wrong = 0
    for case in cases:
        with tempfile.TemporaryDirectory(prefix="kit_case_") as work:
            fake = os.path.join(work, "platform")
            fake_platform(platform, fake, case, cases_folder)
            command = [sys.executable, os.path.abspath(__file__), "--platform", fake]
            if "check" in case:
                command += ["--check"] + case["check"]
            else:
                command += ["--out", os.path.join(work, "kit")]
            result = subprocess.run(command, capture_output=True, text=True, check=False)
        message = (result.stdout + result.stderr).strip().splitlines()
        last = [line for line in message if "error" in line][:1] or message[-1:]
        print(f"case {case['name']}: exit {result.returncode}, {last[0] if last else 'no output'}")
        expected = case.get("error")
        if expected is None and result.returncode:
            print(f"WRONG {case['name']}: expected to pass")
            wrong += 1
        elif expected is not None and (not result.returncode or expected not in result.stderr):
            print(f"WRONG {case['name']}: expected to fail with '{expected}'")
            wrong += 1
    print(f"{len(cases) - wrong} of {len(cases)} cases ended as expected")
    return 1 if wrong or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", help="folder for the updated kit")
    parser.add_argument("--check", nargs=2, metavar=("OLD", "NEW"),
                        help="only the ratio check of two platform-relative files")
    parser.add_argument("--cases", help="JSON list of bad inputs that must fail")
    args = parser.parse_args()
    try:
        if args.cases:
            return run_cases(args.cases, args.platform)
        if args.check:
            check_files(args.platform, *args.check)
            return 0
        if not args.out:
            parser.error("--out is needed")
        build_kit(args.platform, args.out)
    except KitError as error:
        print(f"kit_update: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
