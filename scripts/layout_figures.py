#!/usr/bin/env python3
"""Print the layout's main figures for both levels as one table."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

SLICE_COPIES = 6
ESTIMATES = {"shaper_slice": 40000, "shaper_top": 25000}
CELL_TARGET = 310000
HOLD_TARGETS = {"shaper_slice": 2000, "shaper_top": 3000}
SCAN_HOLD_TARGETS = {"shaper_slice": 800, "shaper_top": 300}
SLVT_LIMIT = 0.32
CHAIN_LIMIT = 2000
TOP_CHANNEL_LIMIT = 12.0
ROW_HEIGHT = 0.27
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Placed cells by kind, from the names that each flow step gives its cells; the rest is synthesized logic
CELL_KINDS = [
    ("hold buffers", re.compile(r"^(port_)?hold\d")),
    ("setup repair (rebuffer, split, clone)", re.compile(r"^(rebuffer|split|clone)\d")),
    ("design repair (slew, load, length)", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d")),
    ("restructured logic (remap)", re.compile(r"^remap\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|macro_clock_buffer|clock_sink_buffer|u_slice_\d_clock_delay)")),
    ("scan_en tree", re.compile(r"^scan_en_")),
    ("bus repeaters", re.compile(r"^bus_repeater")),
    ("slew buffers on routed wires", re.compile(r"^slew_buffer")),
]
HOLD_BUFFER = re.compile(r"(port_)?hold\d+")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
ENDPOINTS = ["scan input (SI)", "data input (D)", "SRAM inputs", "slice inputs", "through logic", "port", "mixed"]
CLOCK_COLUMNS = ["level", "corner", "clock", "sinks", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps",
                 "skew_ps", "basis"]


class Unreadable(Exception):
    pass


def read_level(path, masters):
    if not os.path.isfile(path):
        raise Unreadable(f"missing input: {path}")
    design = floorplan.read_def(path)
    declared = design["declared"].get("COMPONENTS")
    if declared is None or declared != len(design["components"]):
        raise Unreadable(f"{path}: {len(design['components'])} components read, {declared} declared")
    declared = design["declared"].get("NETS")
    if declared is None or declared != len(design["nets"]):
        raise Unreadable(f"{path}: {len(design['nets'])} nets read, {declared} declared")
    unplaced = [name for name, c in design["components"].items() if not c["placed"]]
    if unplaced:
        raise Unreadable(f"{path}: {len(unplaced)} components not placed, {unplaced[0]} first")
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        raise Unreadable(f"{path}: no LEF for {', '.join(unknown[:3])}")
    if not design["rows"] or not design["die"]:
        raise Unreadable(f"{path}: no rows or die area")
    return design


def placed_cells(design, masters):
    return sum(1 for c in design["components"].values()
               if floorplan.is_cell(c, masters) and not c["master"].startswith(PHYSICAL))


def cells_by_kind(design, masters):
    counts = {kind: 0 for kind, _ in CELL_KINDS}
    counts["ties"] = 0
    counts["synthesized logic and registers"] = 0
    for name, component in design["components"].items():
        if not floorplan.is_cell(component, masters) or component["master"].startswith(PHYSICAL):
            continue
        if component["master"].startswith("TIE"):
            counts["ties"] += 1
            continue
        kind = next((kind for kind, pattern in CELL_KINDS if pattern.match(name)), "synthesized logic and registers")
        counts[kind] += 1
    return counts


def read_directions(paths):
    """MACRO name -> pin -> DIRECTION, from the same LEFs as the masters."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    directions[master] = {}
                elif master and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, master):
                    pin = None
    return directions


def read_port_directions(path):
    """Port name -> DIRECTION from the DEF's PINS section, which read_def leaves out."""
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PINS"]:
                lines = [""]
            elif words[:2] == ["END", "PINS"]:
                break
            elif lines:
                lines.append(line)
    ports = {}
    for statement in " ".join(lines).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s.*?\+\s*DIRECTION\s+(\w+)", statement, re.S)
        if match:
            ports[match.group(1)] = match.group(2)
    return ports


class Unclassified(Exception):
    pass


def pin_class(master, pin, masters):
    if PASS_THROUGH.match(master):
        return "pass"
    if master.startswith("SDF") and pin == "SI":
        return "scan input (SI)"
    if master.startswith(REGISTERS):
        return "data input (D)" if pin == "D" else None
    if master.startswith("fakeram"):
        return "SRAM inputs"
    if master == "shaper_slice":
        return "slice inputs"
    return "through logic" if masters.get(master, {}).get("class") == "CORE" else None


def chain_ends(name, design, masters, directions, ports, pin_net):
    """Classes of the pins that end the chain of buffers and inverters behind one hold buffer."""
    components = design["components"]

    def driven_nets(inst):
        master = components[inst]["master"]
        outputs = [pin for pin, direction in directions.get(master, {}).items() if direction == "OUTPUT"]
        if not outputs:
            raise Unclassified(f"{inst} ({master}) has no output pin in the LEFs")
        for pin in outputs:
            if (inst, pin) not in pin_net:
                raise Unclassified(f"output {pin}{'' if inst == name else ' of ' + inst} is on no net")
        return [pin_net[(inst, pin)] for pin in outputs]

    classes = set()
    pending = driven_nets(name)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = 0
        for inst, pin in design["nets"][net]:
            if inst == "PIN":
                direction = ports.get(pin)
                if direction is None:
                    raise Unclassified(f"net {net} reaches port {pin}, which has no direction")
                if direction != "INPUT":
                    classes.add("port")
                    loads += 1
                continue
            if inst not in components:
                raise Unclassified(f"net {net} names {inst}, which is not placed")
            master = components[inst]["master"]
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise Unclassified(f"net {net} reaches pin {pin} of {master}, which has no direction in the LEFs")
            if direction == "OUTPUT":
                continue
            loads += 1
            kind = pin_class(master, pin, masters)
            if kind is None:
                raise Unclassified(f"net {net} ends on pin {pin} of {inst} ({master}), which fits no class")
            if kind == "pass":
                pending.extend(driven_nets(inst))
            else:
                classes.add(kind)
        if not loads:
            raise Unclassified(f"net {net} reaches no input pin")
    return classes


def hold_endpoints(design, masters, directions, ports):
    """Hold buffers by the class of the pins they protect, and the faults of those that fit none."""
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    counts = dict.fromkeys(ENDPOINTS, 0)
    problems = []
    for name in design["components"]:
        if not HOLD_BUFFER.fullmatch(name):
            continue
        try:
            classes = chain_ends(name, design, masters, directions, ports, pin_net)
        except Unclassified as error:
            problems.append(f"hold buffer {name}: {error}")
            continue
        counts[classes.pop() if len(classes) == 1 else "mixed"] += 1
    return counts, problems


def read_clocks(path, log):
    if not os.path.isfile(path):
        reason = ""
        if log and os.path.isfile(log):
            with open(log) as handle:
                failures = [line.strip() for line in handle if ": FAIL " in line]
            reason = f" ({failures[-1]})" if failures else ""
        raise Unreadable(f"no clock figures in {path}{reason}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Unreadable(f"{path} holds no clock")
    for row in rows:
        if list(row) != CLOCK_COLUMNS or None in row.values():
            raise Unreadable(f"{path}: can't read {row}")
        try:
            for column in CLOCK_COLUMNS[3:8]:
                float(row[column])
        except ValueError:
            raise Unreadable(f"{path}: can't read {row}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--slice-clocks", required=True, help="clock figures of the slice's database")
    parser.add_argument("--top-clocks", required=True, help="clock figures of the top's database")
    parser.add_argument("--clock-log", action="append", default=[], help="logs that tell why figures are missing")
    args = parser.parse_args()

    rows = []
    faults = []

    def add(figure, value, target="", status=""):
        rows.append((figure, value, target, status))
        if status == "OVER":
            faults.append(f"{figure}: {value} against {target}")

    missing = [lef for lef in args.lef if not os.path.isfile(lef)]
    if missing or not args.lef:
        sys.exit(f"layout figures: missing LEF {missing or '(none given)'}")
    masters = floorplan.read_lefs(args.lef)
    directions = read_directions(args.lef)

    designs = {}
    ports = {}
    for level, path in (("shaper_slice", args.slice_def), ("shaper_top", args.top_def)):
        try:
            designs[level] = read_level(path, masters)
            ports[level] = read_port_directions(path)
        except Unreadable as error:
            faults.append(str(error))

    # Targets are listed as met or missed and never fail the check
    targets = []

    def add_target(figure, value, limit):
        status = "MET" if value <= limit else "MISSED"
        add(figure, f"{value:,}", f"<= {limit:,}", status)
        targets.append(status)

    # Cells, utilization and Vt per level
    counts = {}
    endpoints = {}
    slvt_all = [0, 0]
    for level, design in designs.items():
        cells, macros, core = floorplan.utilization(design, masters)
        if level == "shaper_slice":
            add("slice utilization (cells and macros)", f"{100 * (cells + macros) / core:.1f}%", "63% at floorplan")
        else:
            # The top's rows run only through the spine and the channels, so its core is taken as the die
            die = floorplan.area(design["die"])
            row_area = sum(count * step * ROW_HEIGHT for _, _, count, step in design["rows"])
            add("top utilization (cells and slices over the die)", f"{100 * (cells + macros) / die:.1f}%")
            add("top logic utilization of its rows", f"{100 * cells / row_area:.1f}%")
        slvt, total = floorplan.slvt_count(design, masters)
        copies = SLICE_COPIES if level == "shaper_slice" else 1
        slvt_all[0] += copies * slvt
        slvt_all[1] += copies * total
        short = level.split("_")[1]
        add(f"{short} SLVT share", f"{100 * slvt / max(total, 1):.1f}%", f"<= {100 * SLVT_LIMIT:.0f}%",
            "OVER" if slvt > SLVT_LIMIT * total else "ok")
        counts[level] = placed_cells(design, masters)
        add(f"{short} placed cells", f"{counts[level]:,}", f"about {ESTIMATES[level]:,}",
            f"x{counts[level] / ESTIMATES[level]:.2f}")
        for kind, count in cells_by_kind(design, masters).items():
            if count:
                add(f"  {short} {kind}", f"{count:,}", f"{100 * count / max(counts[level], 1):.1f}%")

        endpoints[level], problems = hold_endpoints(design, masters, directions, ports[level])
        faults.extend(f"{level}: {problem}" for problem in problems[:3])
        if len(problems) > 3:
            faults.append(f"{level}: {len(problems)} hold buffers in all fit no endpoint class")
        endpoints[level]["unclassified"] = len(problems)
        add_target(f"{short} hold buffers", sum(endpoints[level].values()), HOLD_TARGETS[level])
        add_target(f"{short} hold buffers on scan inputs (SI)", endpoints[level]["scan input (SI)"],
                   SCAN_HOLD_TARGETS[level])
    if len(counts) == 2:
        total = SLICE_COPIES * counts["shaper_slice"] + counts["shaper_top"]
        add_target("placed cells in all (six slices and the top)", total, CELL_TARGET)
        add("SLVT share in all", f"{100 * slvt_all[0] / max(slvt_all[1], 1):.1f}%", f"<= {100 * SLVT_LIMIT:.0f}%",
            "OVER" if slvt_all[0] > SLVT_LIMIT * slvt_all[1] else "ok")

    # Channels
    if "shaper_slice" in designs:
        gaps = [gap for _, _, gap in floorplan.channel_widths(designs["shaper_slice"], masters) if gap > 5.0]
        if not gaps:
            faults.append("slice: no logic channel between macros found")
        else:
            add("slice logic channels between macros", f"{min(gaps):.2f} to {max(gaps):.2f} um ({len(gaps)})",
                "about 20 um")
    if "shaper_top" in designs:
        gaps = [gap for _, _, gap in floorplan.channel_widths(designs["shaper_top"], masters)]
        if not gaps:
            faults.append("top: no channel between slices found")
        else:
            add("top channels between slices", f"{min(gaps):.2f} to {max(gaps):.2f} um ({len(gaps)})",
                f"<= {TOP_CHANNEL_LIMIT:g} um", "OVER" if max(gaps) > TOP_CHANNEL_LIMIT + 1e-3 else "ok")

    # Scan chains, traced through the netlist of each DEF
    for level, first, last in (("shaper_slice", 0, 5), ("shaper_top", 36, 40)):
        if level not in designs:
            continue
        lengths = floorplan.chain_lengths(designs[level])
        own = {index: lengths.get(index) for index in range(first, last + 1)}
        broken = [index for index, entry in own.items() if not entry or not entry[1]]
        if broken:
            faults.append(f"{level}: chains {broken} do not reach their scan_out")
            continue
        flops = [entry[0] for entry in own.values()]
        short = level.split("_")[1]
        add(f"{short} scan chains {first} to {last}", f"{min(flops)} to {max(flops)} flops",
            f"<= {CHAIN_LIMIT}", "OVER" if max(flops) > CHAIN_LIMIT else "ok")

    # Clock tree, per clock and corner
    for level, path in (("shaper_slice", args.slice_clocks), ("shaper_top", args.top_clocks)):
        log = next((item for item in args.clock_log if level in os.path.basename(item)), None)
        try:
            for row in read_clocks(path, log):
                short = level.split("_")[1]
                add(f"{short} {row['clock']} {row['corner']} insertion (min/mean/max)",
                    f"{float(row['insertion_min_ps']):.0f} / {float(row['insertion_mean_ps']):.0f} / "
                    f"{float(row['insertion_max_ps']):.0f} ps", "", row["basis"])
                add(f"{short} {row['clock']} {row['corner']} skew", f"{float(row['skew_ps']):.1f} ps",
                    f"{row['sinks']} sinks", row["basis"])
        except Unreadable as error:
            faults.append(str(error))

    widths = [max(len(str(row[column])) for row in rows + [("figure", "value", "target", "status")])
              for column in range(4)]
    for row in [("figure", "value", "target", "status")] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Hold buffers by endpoint, a column per level and one for the block in all
    if endpoints:
        table = [["hold buffers by endpoint"] + [level.split("_")[1] for level in endpoints]]
        if len(endpoints) == 2:
            table[0].append("in all")
        kinds = ENDPOINTS + ["unclassified"] * any(counted["unclassified"] for counted in endpoints.values())
        for kind in kinds + ["total"]:
            values = [sum(counted.values()) if kind == "total" else counted[kind] for counted in endpoints.values()]
            if len(endpoints) == 2:
                values.append(SLICE_COPIES * values[0] + values[1])
            table.append([kind] + [f"{value:,}" for value in values])
        widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
        print()
        for row in table:
            cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
            print("  ".join(cells))
        print("Each hold buffer is followed through buffers, inverters and delay cells to the pins that end its chain.")
        print("A hold buffer whose pins fall in more than one class counts as mixed.")
        print()

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"targets: {targets.count('MET')} met, {targets.count('MISSED')} missed")
    print(f"layout figures: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
