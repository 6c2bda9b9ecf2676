#!/usr/bin/env python3
"""Compare the routed wires of two DEF files of one design, net by net.

Reports the nets whose wires changed (added, removed or different shapes), with
their wire length before and after, and writes them as JSON. Special nets
(supplies) are compared apart. A net is unchanged only if its set of wire
segments and vias is the same in both files.

  route_diff.py --before A.def --after B.def [--json OUT] [--list N]
                [--eco-nets ROUND.rpt ...] [--max-growth UM]
  route_diff.py --cases CASES.json     runs the script on bad inputs, each must fail

With --eco-nets (the ECO stage's round reports: one net a line, its name first and 'eco' second), a
changed net that the ECO did not route again was moved by the router, and none of those may grow by more
than --max-growth um; a net that changed while no report names it is counted the same way.
"""
import argparse
import json
import re
import sys

POINT = re.compile(r"\(\s*([-0-9*]+)\s+([-0-9*]+)(?:\s+[-0-9]+)?\s*\)")


class DefError(Exception):
    pass


def read_section(path, name):
    """Yield the statements of a DEF section (NETS or SPECIALNETS), one string each."""
    try:
        handle = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}") from error
    inside = False
    found = False
    ended = False
    statement = []
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not inside:
                if re.match(rf"^{name}\s+\d+\s*;", stripped):
                    inside = True
                    found = True
                continue
            if stripped.startswith(f"END {name}"):
                ended = True
                break
            if not stripped:
                continue
            if stripped.startswith("-") and statement:
                raise DefError(f"{path}:{number}: statement before line {number} has no ';'")
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not found:
        raise DefError(f"{path}: no {name} section")
    if not ended:
        raise DefError(f"{path}: {name} section has no end")
    if statement:
        raise DefError(f"{path}: last {name} statement has no ';'")


def parse_net(statement, path):
    """Net name, and its routed elements as a set of (layer, shape) tuples, with wire length in DEF units."""
    match = re.match(r"^-\s+(\S+)", statement)
    if not match:
        raise DefError(f"{path}: net statement without a name: {statement[:60]}")
    name = match.group(1)
    elements = set()
    length = 0
    routed = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+", statement)
    for part in routed[1:]:
        part = re.split(r"\s\+\s(?=USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|"
                        r"SHIELDNET|VOLTAGE|FIXEDBUMP|FREQUENCY|SUBNET)", part)[0]
        for piece in re.split(r"\s+NEW\s+", part):
            piece = piece.strip().rstrip(";").strip()
            if not piece:
                continue
            tokens = piece.split()
            layer = tokens[0]
            points = POINT.findall(piece)
            if not points:
                raise DefError(f"{path}: net {name}: routed element without a point: {piece[:60]}")
            coords = []
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                if x == "*" or y == "*":
                    raise DefError(f"{path}: net {name}: '*' with no point before it")
                last = (x, y)
                coords.append((int(x), int(y)))
            for (x0, y0), (x1, y1) in zip(coords, coords[1:]):
                length += abs(x1 - x0) + abs(y1 - y0)
            rest = POINT.sub(" ", piece[len(layer):]).split()
            elements.add((layer, tuple(coords), tuple(rest)))
    return name, elements, length


def read_nets(path, section):
    nets = {}
    for statement in read_section(path, section):
        name, elements, length = parse_net(statement, path)
        if name in nets:
            raise DefError(f"{path}: net {name} appears twice in {section}")
        nets[name] = (elements, length)
    return nets


def read_units(path):
    with open(path, encoding="ascii") as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line.strip())
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")


def read_eco_nets(paths):
    """The nets that the ECO routed again, from its round reports."""
    nets = set()
    for path in paths:
        try:
            handle = open(path, encoding="ascii")
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}") from error
        with handle:
            for number, line in enumerate(handle, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) < 4 or fields[1] not in ("eco", "router"):
                    raise DefError(f"{path}:{number}: unreadable line: {line[:60]}")
                if fields[1] == "eco":
                    nets.add(fields[0])
    return nets


def judge(result, eco_nets, max_growth):
    """Split the changed signal nets into the ECO's and the router's; the router's may not grow past the bound."""
    ours = []
    router = []
    grown = []
    for item in result["nets"]["list"]:
        if item["shapes_before"] and not item["shapes_after"]:
            grown.append(f"{item['net']} (unrouted after, {item['length_before_um']} um before)")
            if item["net"] not in eco_nets:
                router.append(item["net"])
            else:
                ours.append(item["net"])
            continue
        if item["net"] in eco_nets:
            ours.append(item["net"])
            continue
        router.append(item["net"])
        growth = (item["length_after_um"] or 0.0) - (item["length_before_um"] or 0.0)
        if item["state"] != "changed" or growth > max_growth:
            grown.append(f"{item['net']} ({item['state']}, {item['length_before_um']} -> {item['length_after_um']} um)")
    result["eco_nets"] = {"named": len(eco_nets), "changed": len(ours), "list": ours}
    result["router_nets"] = {"changed": len(router), "max_growth_um": max_growth, "over": grown, "list": router}
    return grown


def compare(before_path, after_path):
    units = read_units(before_path)
    if read_units(after_path) != units:
        raise DefError("the two files have different units")
    result = {"before": before_path, "after": after_path}
    for section, key in (("NETS", "nets"), ("SPECIALNETS", "special_nets")):
        before = read_nets(before_path, section)
        after = read_nets(after_path, section)
        changed = []
        for name in sorted(set(before) | set(after)):
            old = before.get(name)
            new = after.get(name)
            if old is not None and new is not None and old[0] == new[0]:
                continue
            changed.append({
                "net": name,
                "state": "added" if old is None else "removed" if new is None else "changed",
                "length_before_um": round(old[1] / units, 3) if old else None,
                "length_after_um": round(new[1] / units, 3) if new else None,
                "shapes_before": len(old[0]) if old else 0,
                "shapes_after": len(new[0]) if new else 0,
            })
        result[key] = {"compared": len(set(before) | set(after)), "changed": len(changed), "list": changed}
    return result


def run(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--json")
    parser.add_argument("--list", type=int, default=20, help="nets to print, the largest length change first")
    parser.add_argument("--eco-nets", nargs="*", default=None)
    parser.add_argument("--max-growth", type=float, default=10.0)
    parser.add_argument("--cases")
    args = parser.parse_args(argv)
    if args.cases:
        return run_cases(args.cases)
    if not args.before or not args.after:
        parser.error("--before and --after are needed")
    result = compare(args.before, args.after)
    nets = result["nets"]
    print(f"signal nets compared: {nets['compared']}, wires changed: {nets['changed']}")
    print(f"special nets compared: {result['special_nets']['compared']}, wires changed: "
          f"{result['special_nets']['changed']}")
    def delta(item):
        return abs((item["length_after_um"] or 0) - (item["length_before_um"] or 0))
    for item in sorted(nets["list"], key=delta, reverse=True)[:args.list]:
        print(f"  {item['net']:<40} {item['state']:<8} {item['length_before_um']} -> {item['length_after_um']} um")
    status = 0
    if args.eco_nets is not None:
        grown = judge(result, read_eco_nets(args.eco_nets), args.max_growth)
        print(f"nets the ECO routed again: {result['eco_nets']['named']}, of which changed: "
              f"{result['eco_nets']['changed']}")
        print(f"nets the router moved to make way: {result['router_nets']['changed']}; "
              f"nets left unrouted, or moved by the router and over {args.max_growth} um longer, added or "
              f"removed: {len(grown)}")
        for line in grown:
            print(f"  FAIL {line}")
        status = 1 if grown else 0
        print("route changes: " + ("FAIL" if status else "PASS"))
    if args.json:
        with open(args.json, "w", encoding="ascii") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
    return status


def run_cases(path):
    """Each case edits a small DEF (tests/cases/route_base.def) into the file after the ECO, and may give the
    ECO's round report. A case with fails_with must fail with that text in its message; one without must pass."""
    import os
    import tempfile
    folder_of_cases = os.path.dirname(os.path.abspath(path))
    with open(path, encoding="ascii") as handle:
        cases = json.load(handle)
    with open(os.path.join(folder_of_cases, "route_base.def"), encoding="ascii") as handle:
        base = handle.read()
    failures = 0
    for case in cases:
        with tempfile.TemporaryDirectory() as folder:
            texts = {"before": base, "after": base}
            for key in ("before", "after"):
                for old, new in case.get(f"{key}_edits", []):
                    if old not in texts[key]:
                        raise DefError(f"case {case['name']}: edit text not in the base file: {old[:40]}")
                    texts[key] = texts[key].replace(old, new, 1)
            files = {}
            for key in ("before", "after"):
                files[key] = os.path.join(folder, f"{key}.def")
                with open(files[key], "w", encoding="ascii") as handle:
                    handle.write(texts[key])
            try:
                result = compare(files["before"], files["after"])
                outcome = "passed"
                if "eco_report" in case:
                    files["eco"] = os.path.join(folder, "eco.rpt")
                    with open(files["eco"], "w", encoding="ascii") as handle:
                        handle.write(case["eco_report"])
                    grown = judge(result, read_eco_nets([files["eco"]]), case.get("max_growth", 10.0))
                    if grown:
                        outcome = "router net grown: " + "; ".join(grown)
            except DefError as error:
                outcome = str(error)
        expected = case["fails_with"]
        if expected is None and outcome == "passed":
            print(f"case {case['name']}: passes as expected")
        elif expected is not None and outcome != "passed" and expected in outcome:
            print(f"case {case['name']}: fails as expected ({outcome})")
        else:
            print(f"case {case['name']}: WRONG, expected {expected or 'a pass'}, got: {outcome}")
            failures += 1
    print(f"{len(cases) - failures} of {len(cases)} cases end as expected")
    return 1 if failures or not cases else 0


if __name__ == "__main__":
    try:
        sys.exit(run(sys.argv[1:]))
    except DefError as error:
        print(f"route_diff: {error}", file=sys.stderr)
        sys.exit(1)
