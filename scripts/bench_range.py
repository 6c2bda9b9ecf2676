#!/usr/bin/env python3
"""Testbench runs at other eligible-set sizes: file lists, timed runs and the verdict table."""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HEADER = re.compile(r"^shaper_tb: test (\S+) seed \d+ eligible entries (\d+)\b")
DETAIL = re.compile(r"^(BENCH ERROR|BENCH FAIL|ERROR|%Error|.*\berror:)")


def bench_section(design):
    return json.loads(Path(design).read_text())["bench"]


def list_files(args):
    design = json.loads(Path(args.design).read_text())
    print("\n".join(design["files"] + design["bench"]["files"]))


def list_tests(args):
    tests = [word.split("=", 1)[1] for word in bench_section(args.design)["plusargs"] if word.startswith("+test=")]
    if not tests:
        sys.exit(f"bench_range: {args.design} names no test")
    print(" ".join(tests))


def run(args):
    log = Path(args.log)
    result = log.with_suffix(".result")
    result.unlink(missing_ok=True)
    start = time.monotonic()
    with log.open("w") as output:
        code = subprocess.call(args.command, stdout=output, stderr=subprocess.STDOUT)
    result.write_text(f"exit={code} seconds={time.monotonic() - start:.1f}\n")


def judge(log):
    """Verdict, seconds and the lines that explain a failure, for one run."""
    size, test = log.parent.name, log.stem
    result = log.with_suffix(".result")
    if not log.exists() or not result.exists():
        return "FAIL", "-", ["no log or no result: the run did not take place"]
    fields = dict(item.split("=", 1) for item in result.read_text().split())
    lines = log.read_text(errors="replace").splitlines()
    details = [line for line in lines if DETAIL.match(line)][:8]
    header = next((HEADER.match(line) for line in lines if HEADER.match(line)), None)
    if header is None:
        return "FAIL", fields["seconds"], details + ["no bench header: the bench did not start"] + lines[-5:]
    if header.group(1) != test:
        return "FAIL", fields["seconds"], [f"the log is of test {header.group(1)}, not {test}"]
    if header.group(2) != size:
        return "FAIL", fields["seconds"], [f"the RTL was built with {header.group(2)} eligible entries, not {size}"]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    if fields["exit"] == "0" and passed and not any(line.startswith("BENCH FAIL") for line in lines):
        return "pass", fields["seconds"], []
    if not details:
        details = [f"exit code {fields['exit']} and no BENCH PASS"] + lines[-5:]
    return "FAIL", fields["seconds"], details


def summary(args):
    rows = []
    failures = []
    for name in args.logs:
        log = Path(name)
        verdict, seconds, details = judge(log)
        level, size, test = log.parent.parent.name, log.parent.name, log.stem
        rows.append((level, size, test, verdict, seconds))
        if verdict != "pass":
            failures.append((f"{level} {size} {test} ({log})", details))

    widths = [max(len(str(row[column])) for row in rows + [("level", "size", "test", "result", "seconds")])
              for column in range(5)]
    for row in [("level", "size", "test", "result", "seconds")] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    for name, details in failures:
        print(f"\n{name}:")
        for line in details:
            print(f"    {line}")
    passed = sum(1 for row in rows if row[3] == "pass")
    print(f"\nbench range: {passed} passed, {len(rows) - passed} failed")
    return 1 if failures or not rows else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="step", required=True)
    files = commands.add_parser("files", help="design and bench files of a design description")
    files.add_argument("design")
    tests = commands.add_parser("tests", help="test names of a design description's bench")
    tests.add_argument("design")
    timed = commands.add_parser("run", help="run a command into a log and record its exit code and time")
    timed.add_argument("--log", required=True)
    timed.add_argument("command", nargs=argparse.REMAINDER)
    table = commands.add_parser("summary", help="judge logs named LEVEL/SIZE/TEST.log")
    table.add_argument("logs", nargs="*")
    args = parser.parse_args()

    if args.step == "files":
        list_files(args)
    elif args.step == "tests":
        list_tests(args)
    elif args.step == "run":
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        if not args.command:
            sys.exit("bench_range: no command to run")
        run(args)
    else:
        sys.exit(summary(args))


if __name__ == "__main__":
    main()
