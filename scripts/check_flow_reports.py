#!/usr/bin/env python3
"""Flow's final figures for CI: slack on extracted wires and router markers, per level."""

import argparse
import re
import sys
from pathlib import Path


def read_slack(path):
    """Rows of the final report's slack table: (clock, check, corner, wns_ps)."""
    lines = path.read_text().splitlines()
    header = None
    rows = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and "wns_ps" in words:
            header = words
            continue
        if header is None:
            continue
        if words[0].startswith(("cells", "kit-update", "Startpoint")):
            break
        if len(words) != len(header):
            raise ValueError(f"{path}: unparsed line: {line}")
        row = dict(zip(header, words))
        check = row["check"]
        corner = row.get("corner", "")
        if "/" in check:
            check, corner = check.split("/")
        wns = row["wns_ps"]
        if wns == "nan":
            continue
        rows.append((row["clock"], check, corner, float(wns)))
    if header is None or not rows:
        raise ValueError(f"{path}: no slack table")
    return rows


def count_markers(path):
    return len(re.findall(r"violation type", path.read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "REPORT", "DRC"), required=True,
                        help="level name, its final slack report and its final router marker report")
    args = parser.parse_args()

    failed = False
    for name, report, drc in args.level:
        report, drc = Path(report), Path(drc)
        for path in (report, drc):
            if not path.is_file():
                print(f"{name}: FAIL: {path} is missing")
                failed = True
        if failed:
            continue
        try:
            rows = read_slack(report)
        except ValueError as error:
            print(f"{name}: FAIL: {error}")
            failed = True
            continue
        for clock, check, corner, wns in rows:
            verdict = "ok" if wns >= 0 else "FAIL"
            failed |= wns < 0
            print(f"{name}: {clock} {check} {corner}: worst slack {wns:.1f} ps {verdict}")
        markers = count_markers(drc)
        failed |= markers > 0
        print(f"{name}: router markers {markers} {'ok' if markers == 0 else 'FAIL'}")

    print("flow reports: FAIL" if failed else "flow reports: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
