#!/usr/bin/env python3
"""Hold an ECO's DEF to its targets against the signed-off DEF and the updated kit's banned cells."""
import argparse
import json
import os
import subprocess
import sys
import tempfile

KEPT_SHARE = 0.92
MACRO_PREFIXES = ("fakeram",)
MACRO_MASTERS = ("shaper_slice",)
FILL_PREFIXES = ("FILLER", "DECAP")
PLACE_WORDS = ("PLACED", "FIXED", "COVER")
SHOWN = 5


class TargetError(Exception):
    pass


# Inputs

def read_banned(path):
    """Cell name -> rules, from the kit's banned_cells.txt."""
    banned = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    if len(words) != 2:
                        raise TargetError(f"{path}: expected a cell and its rules: {line.strip()}")
                    banned[words[0]] = words[1].split(",")
    except OSError as error:
        raise TargetError(f"{path}: cannot read ({error.strerror})")
    if not banned:
        raise TargetError(f"{path}: no banned cells listed")
    return banned


def split_clauses(words):
    clauses, clause = [], []
    for word in words:
        if word == "+":
            if clause:
                clauses.append(tuple(clause))
            clause = []
        else:
            clause.append(word)
    if clause:
        clauses.append(tuple(clause))
    return clauses


def pin_ports(words):
    """Shapes and placement of each port of one PINS statement, in a comparable form."""
    ports = []
    shapes, place = [], None
    for clause in split_clauses(words[2:]):
        if clause[0] == "PORT":
            if shapes or place:
                ports.append((tuple(sorted(shapes)), place))
            shapes, place = [], None
        elif clause[0] in ("LAYER", "POLYGON", "VIA"):
            shapes.append(clause)
        elif clause[0] in PLACE_WORDS:
            place = clause[1:]
    if shapes or place:
        ports.append((tuple(sorted(shapes)), place))
    return tuple(sorted(ports, key=repr))


def component(words):
    """(master, (x, y, orientation) or None) of one COMPONENTS statement."""
    for index, word in enumerate(words):
        if word in PLACE_WORDS and words[index - 1] == "+":
            return words[2], (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    return words[2], None


def read_def(path, clocks):
    """Outline, components, pins and the nets of the clock ports, read line by line."""
    design = {"die": None, "components": {}, "fill": 0, "pins": {}, "clock_nets": {}}
    section = None
    statement = []
    net = None
    connections = []
    collecting = False

    def close_net():
        for port in clocks:
            if ("PIN", port) in connections:
                design["clock_nets"][port] = (net, sorted(connection for connection in connections
                                                          if connection[0] != "PIN"))

    try:
        handle = open(path)
    except OSError as error:
        raise TargetError(f"{path}: cannot read ({error.strerror})")
    with handle:
        for line in handle:
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    if collecting:
                        close_net()
                    words = stripped.split()
                    net, connections, collecting = words[1], [], True
                    words = words[2:]
                elif collecting:
                    words = stripped.split()
                elif stripped.startswith("END NETS"):
                    section = None
                    continue
                else:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        close_net()
                        collecting = False
                        break
                    if word == "(" and index + 2 < len(words):
                        connections.append((words[index + 1], words[index + 2]))
                continue

            if section in ("COMPONENTS", "PINS"):
                words = line.split()
                if words[:2] == ["END", section]:
                    section = None
                    continue
                statement.extend(words)
                if not statement or statement[-1] != ";":
                    continue
                words, statement = statement, []
                if words[0] != "-":
                    continue
                # Fill and decap are removed and put back around every change, so they are only
                # counted and stay out of the kept share
                if section == "COMPONENTS" and words[2].startswith(FILL_PREFIXES):
                    design["fill"] += 1
                elif section == "COMPONENTS":
                    design["components"][words[1]] = component(words)
                else:
                    design["pins"][words[1]] = pin_ports(words[:-1])
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA" or statement:
                statement.extend(words)
                if statement[-1] == ";":
                    design["die"] = tuple(statement[1:-1])
                    statement = []
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
    if design["die"] is None:
        raise TargetError(f"{path}: no DIEAREA")
    if not design["components"] and not design["fill"]:
        raise TargetError(f"{path}: no COMPONENTS")
    return design


# Targets; each returns (figure, faults)

def is_macro(master):
    return master.startswith(MACRO_PREFIXES) or master in MACRO_MASTERS


def examples(names):
    names = sorted(names)
    shown = ", ".join(names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def check_outline(start, final, figures):
    figures["outline"] = {"start": " ".join(start["die"]), "final": " ".join(final["die"])}
    if start["die"] != final["die"]:
        return f"{' '.join(final['die'])}, was {' '.join(start['die'])}", ["outline changed"]
    return f"{' '.join(start['die'])} unchanged", []


def check_pins(start, final, figures):
    missing = sorted(set(start["pins"]) - set(final["pins"]))
    added = sorted(set(final["pins"]) - set(start["pins"]))
    changed = sorted(name for name in start["pins"] if name in final["pins"]
                     and start["pins"][name] != final["pins"][name])
    figures["pins"] = {"start": len(start["pins"]), "changed": changed, "missing": missing, "added": added}
    faults = []
    if changed:
        faults.append(f"pins changed: {examples(changed)}")
    if missing:
        faults.append(f"pins missing: {examples(missing)}")
    if added:
        faults.append(f"pins added: {examples(added)}")
    return f"{len(start['pins'])} pins, {len(changed)} changed, {len(missing)} missing, {len(added)} added", faults


def check_macros(start, final, figures):
    macros = {name: entry for name, entry in start["components"].items() if is_macro(entry[0])}
    changed = sorted(name for name, entry in macros.items() if final["components"].get(name) != entry)
    figures["macros"] = {"start": len(macros), "changed": changed}
    faults = [f"macros moved, turned, swapped or removed: {examples(changed)}"] if changed else []
    if not macros:
        faults.append("no macros in the start DEF")
    return f"{len(macros)} macros, {len(changed)} changed", faults


def check_clocks(start, final, clocks, figures):
    parts, faults = [], []
    figures["clocks"] = {}
    for port in clocks:
        if port not in start["clock_nets"]:
            raise TargetError(f"clock port {port} drives no net in the start DEF")
        net, sinks = start["clock_nets"][port]
        final_net, final_sinks = final["clock_nets"].get(port, (None, []))
        changed = sorted(f"{instance}/{pin}" for instance, pin in set(sinks) ^ set(final_sinks))
        changed += sorted(instance for instance, pin in sinks if (instance, pin) in final_sinks
                          and start["components"].get(instance) != final["components"].get(instance))
        figures["clocks"][port] = {"net": net, "final_net": final_net, "sinks": len(sinks), "changed": changed}
        parts.append(f"{port} on net {net}, {len(sinks)} {'cell' if len(sinks) == 1 else 'cells'} driven, "
                     f"{len(changed)} changed")
        if final_net != net:
            faults.append(f"{port}: net {final_net}, was {net}")
        if changed:
            faults.append(f"{port}: first tree level changed at {examples(changed)}")
    return "; ".join(parts), faults


def check_placement(start, final, figures):
    counted = start["components"]
    kept, resized, moved, removed = [], [], [], []
    for name, (master, place) in counted.items():
        if name not in final["components"]:
            removed.append(name)
            continue
        final_master, final_place = final["components"][name]
        if final_place != place:
            moved.append(name)
            continue
        kept.append(name)
        if final_master != master:
            resized.append(name)
    added = [name for name in final["components"] if name not in counted]
    fill = {"start": start["fill"], "final": final["fill"]}
    share = len(kept) / len(counted) if counted else 0.0
    figures["placement"] = {"cells": len(counted), "kept": len(kept), "share": round(share, 5),
                            "resized": len(resized), "moved": len(moved), "removed": len(removed),
                            "added": len(added), "fill_start": fill["start"], "fill_final": fill["final"]}
    details = [("resized in place (kept)", resized), ("moved", moved), ("removed", removed), ("added", added)]
    faults = []
    if share < KEPT_SHARE:
        faults.append(f"{100 * share:.2f}% of cells kept their place, below {100 * KEPT_SHARE:.0f}%")
    return f"{len(kept)} of {len(counted)} cells kept ({100 * share:.2f}%)", faults, details, fill


def check_banned(final, banned, figures):
    rules = sorted({rule for cell_rules in banned.values() for rule in cell_rules})
    found = {rule: [] for rule in rules}
    for name, (master, place) in final["components"].items():
        for rule in banned.get(master, []):
            found[rule].append(name)
    figures["banned"] = {rule: len(names) for rule, names in found.items()}
    faults = [f"{len(names)} {rule} cells: {examples(names)}" for rule, names in found.items() if names]
    return ", ".join(f"{rule} {len(names)}" for rule, names in found.items()), faults


def run(start_path, final_path, banned_path, clocks, json_path):
    banned = read_banned(banned_path)
    start = read_def(start_path, clocks)
    final = read_def(final_path, clocks)
    figures = {"start": start_path, "final": final_path, "failed": []}
    outline, outline_faults = check_outline(start, final, figures)
    pins, pin_faults = check_pins(start, final, figures)
    macros, macro_faults = check_macros(start, final, figures)
    clock, clock_faults = check_clocks(start, final, clocks, figures)
    placement, placement_faults, details, fill = check_placement(start, final, figures)
    cells, banned_faults = check_banned(final, banned, figures)
    rows = [("outline", outline, "unchanged", outline_faults), ("pins", pins, "unchanged", pin_faults),
            ("macros", macros, "unchanged", macro_faults), ("clock", clock, "unchanged", clock_faults),
            ("placement", placement, f">= {100 * KEPT_SHARE:.0f}% kept", placement_faults),
            ("banned", cells, "0 each", banned_faults)]

    print(f"ECO targets, {start_path} to {final_path}")
    print(f"{'target':<11}{'result':<7}{'limit':<13}figure")
    for name, figure, limit, faults in rows:
        print(f"{name:<11}{'FAIL' if faults else 'PASS':<7}{limit:<13}{figure}")
    print("Placement detail")
    for label, names in details:
        print(f"  {label:<24}{len(names):>8}  {examples(names)}")
    print(f"  {'fill and decap, apart':<24}{fill['start']:>8} in start, {fill['final']} in final")
    failed = [name for name, figure, limit, faults in rows if faults]
    for name, figure, limit, faults in rows:
        for fault in faults:
            print(f"FAIL {name}: {fault}")
    figures["failed"] = failed
    if json_path:
        with open(json_path, "w") as handle:
            json.dump(figures, handle, indent=1)
    print(f"ECO targets: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


# Cases

def run_cases(path):
    """Each case must fail exactly the targets it names, or stop with its error."""
    with open(path) as handle:
        cases = json.load(handle)
    folder = os.path.dirname(os.path.abspath(path))
    wrong = 0
    for case in cases:
        with tempfile.TemporaryDirectory(prefix="eco_case_") as work:
            start = os.path.join(folder, case["start"])
            with open(start) as handle:
                text = handle.read()
            for old, new in case.get("edits", []):
                if text.count(old) != 1:
                    raise SystemExit(f"case {case['name']}: edit '{old}' matches {text.count(old)} times")
                text = text.replace(old, new)
            final = os.path.join(work, "final.def")
            with open(final, "w") as handle:
                handle.write(text)
            figures = os.path.join(work, "figures.json")
            command = [sys.executable, os.path.abspath(__file__), "--start", start, "--final", final,
                       "--banned", os.path.join(folder, case["banned"]), "--json", figures]
            for clock in case.get("clocks", ["sched_clk"]):
                command += ["--clock", clock]
            result = subprocess.run(command, capture_output=True, text=True, check=False)
            failed = json.load(open(figures))["failed"] if os.path.exists(figures) else None
        print(f"case {case['name']}: exit {result.returncode}")
        for line in (result.stdout + result.stderr).splitlines():
            if line.startswith(("FAIL", "eco_targets: error")):
                print(f"  {line}")
        if "error" in case:
            good = result.returncode != 0 and case["error"] in result.stderr
        else:
            good = failed is not None and sorted(failed) == sorted(case["fails"]) \
                and bool(result.returncode) == bool(case["fails"])
        if not good:
            print(f"WRONG {case['name']}: expected {case.get('error') or case['fails'] or 'a pass'}")
            wrong += 1
    print(f"{len(cases) - wrong} of {len(cases)} cases ended as expected")
    return 1 if wrong or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", help="DEF of the signed-off database")
    parser.add_argument("--final", help="DEF after the ECO")
    parser.add_argument("--banned", help="banned_cells.txt of the updated kit")
    parser.add_argument("--clock", action="append", help="clock port (default sched_clk); repeat for more")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--cases", help="JSON list of DEF pairs with the targets they must fail")
    args = parser.parse_args()
    if args.cases:
        return run_cases(args.cases)
    if not (args.start and args.final and args.banned):
        parser.error("--start, --final and --banned are needed")
    try:
        return run(args.start, args.final, args.banned, args.clock or ["sched_clk"], args.json)
    except TargetError as error:
        print(f"eco_targets: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
