#!/usr/bin/env python3
"""Flow against sign-off, pin by pin (slew) or endpoint by endpoint (hold, setup), from margin_probe.tcl tables."""

import argparse
import math
import sys


def fail(message):
    sys.exit(f"margin compare: FAIL {message}")


def probe_rows(path, kind):
    """{name: (value_ps, extra...)} of one kind from a probe table, worst value per name."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"missing input: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != kind:
                continue
            value = float(fields[2])
            name = fields[1]
            if name in rows:
                worse = max if kind == "slew" else min
                if worse(value, rows[name][0]) == rows[name][0]:
                    continue
            rows[name] = (value, *fields[3:])
    if not rows:
        fail(f"no {kind} rows in {path}")
    return rows


def signoff_slacks(path, check):
    """{endpoint: slack_ps} from sign-off's sta.tsv, worst per endpoint."""
    side = {"hold": "min", "setup": "max"}[check]
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"missing input: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side or fields[2] != check:
                continue
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, math.inf))
    if not slacks:
        fail(f"no {check} slack lines in {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    at = min(len(ordered) - 1, max(0, math.ceil(share / 100.0 * len(ordered)) - 1))
    return ordered[at]


def spread(label, values):
    points = [50, 90, 99, 99.9]
    cells = "  ".join(f"p{point:g} {percentile(values, point):8.2f}" for point in points)
    print(f"{label:<28} n {len(values):6d}  min {min(values):8.2f}  {cells}  max {max(values):8.2f}")


def compare_slew(arguments):
    flow = probe_rows(arguments.flow, "slew")
    signoff = probe_rows(arguments.signoff, "slew")
    common = sorted(set(flow) & set(signoff))
    if len(common) < 0.9 * len(signoff):
        fail(f"only {len(common)} of {len(signoff)} pins match by name")
    print(f"slew: {len(common)} pins in both; flow {arguments.flow}, sign-off {arguments.signoff}")

    # Ratios only where the slew is large enough to matter
    for label, held in (("all pins", None), ("pins on timed nets", "X"), ("pins on held nets", "held")):
        names = [name for name in common if held is None
                 or (held == "X") == (signoff[name][2] not in ("0", "1"))]
        if not names:
            continue
        spread(f"{label}: sign-off - flow", [signoff[name][0] - flow[name][0] for name in names])
        ratios = [signoff[name][0] / flow[name][0] for name in names
                  if signoff[name][0] >= arguments.floor and flow[name][0] > 0]
        if ratios:
            spread(f"{label}: ratio >= {arguments.floor:g} ps", ratios)

    print(f"worst {arguments.count} by sign-off slew: pin, sign-off, flow, difference (ps), loads, held")
    for name in sorted(common, key=lambda name: -signoff[name][0])[:arguments.count]:
        print(f"  {name}  {signoff[name][0]:.1f}  {flow[name][0]:.1f}  {signoff[name][0] - flow[name][0]:+.1f}"
              f"  {signoff[name][1]}  {signoff[name][2]}")
    print(f"worst {arguments.count} by difference:")
    for name in sorted(common, key=lambda name: flow[name][0] - signoff[name][0])[:arguments.count]:
        print(f"  {name}  {signoff[name][0]:.1f}  {flow[name][0]:.1f}  {signoff[name][0] - flow[name][0]:+.1f}"
              f"  {signoff[name][1]}  {signoff[name][2]}")


def compare_slack(arguments):
    flow = probe_rows(arguments.flow, arguments.check)
    if arguments.signoff.endswith("sta.tsv"):
        signoff = signoff_slacks(arguments.signoff, arguments.check)
    else:
        signoff = {name: row[0] for name, row in probe_rows(arguments.signoff, arguments.check).items()}
    common = sorted(set(flow) & set(signoff))
    if len(common) < 0.5 * len(signoff):
        fail(f"only {len(common)} of {len(signoff)} endpoints match by name")
    print(f"{arguments.check}: {len(common)} endpoints in both ({len(signoff) - len(common)} at sign-off alone,"
          f" {len(flow) - len(common)} in the flow alone); flow {arguments.flow}, sign-off {arguments.signoff}")
    spread("all: flow - sign-off", [flow[name][0] - signoff[name] for name in common])
    near = [name for name in common if signoff[name] < arguments.near]
    if near:
        spread(f"sign-off under {arguments.near:g} ps", [flow[name][0] - signoff[name] for name in near])
    print(f"worst sign-off {min(signoff.values()):.2f} ps, worst flow {min(row[0] for row in flow.values()):.2f} ps")
    print(f"most optimistic {arguments.count}: endpoint, flow, sign-off, difference (ps)")
    for name in sorted(common, key=lambda name: signoff[name] - flow[name][0])[:arguments.count]:
        print(f"  {name}  {flow[name][0]:.1f}  {signoff[name]:.1f}  {flow[name][0] - signoff[name]:+.1f}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
slew = commands.add_parser("slew", help="sign-off minus flow slew per pin")
slew.add_argument("--flow", required=True)
slew.add_argument("--signoff", required=True, help="probe table of sign-off's setup")
slew.add_argument("--floor", type=float, default=100.0, help="least sign-off slew (ps) for the ratio")
slew.add_argument("--count", type=int, default=8)
slew.set_defaults(run=compare_slew)
slack = commands.add_parser("slack", help="flow minus sign-off slack per endpoint")
slack.add_argument("--flow", required=True)
slack.add_argument("--signoff", required=True, help="sign-off's sta.tsv, or a probe table")
slack.add_argument("--check", choices=("hold", "setup"), default="hold")
slack.add_argument("--near", type=float, default=50.0, help="sign-off slack (ps) under which ends count as near")
slack.add_argument("--count", type=int, default=5)
slack.set_defaults(run=compare_slack)
arguments = parser.parse_args()
arguments.run(arguments)
