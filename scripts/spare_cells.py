#!/usr/bin/env python3
"""Hold one level's spare cells to their settings, their placed state, their own pins and their reach."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import layout_figures as figures  # noqa: E402

SPARE_SETTINGS = ["spare_prefix", "spare_mix", "spare_ties", "spare_sites", "spare_clock"]
REACH_LIMIT = 30.0
SHARE_LIMIT = 2.0
REGISTER = "SDF"
CLOCK_GATE = "ICG"
INVERTER = ("INV", "CKINV")
SCAN_ENABLE = "scan_en"
PHYSICAL = figures.PHYSICAL + ("ENDCAP",)
TRACE_DEPTH = 64
LISTED = 20
BEYOND = "connected beyond its ties, clock and scan pins"
STATUS = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|FIRM|COVER|UNPLACED)\b", re.S)


class Unreadable(Exception):
    pass


# Inputs

def read_spare_settings(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing settings {path}")
    # The top's settings read PNR_VIEWS for the slice's views, and read_settings dumps only the names in its list
    os.environ.setdefault("PNR_VIEWS", os.path.join("build", "shaper_slice", "views"))
    floorplan.SETTINGS.extend(name for name in SPARE_SETTINGS if name not in floorplan.SETTINGS)
    settings = floorplan.read_settings(path)
    unset = [name for name in SPARE_SETTINGS if not settings.get(name, "").strip()]
    if unset:
        raise Unreadable(f"settings {path}: {', '.join(unset)} not set after sourcing it in tclsh")

    mix = floorplan.tcl_list(settings["spare_mix"])
    ties = floorplan.tcl_list(settings["spare_ties"])
    if len(mix) % 3 or not mix or len(ties) != 2:
        raise Unreadable(f"settings {path}: spare_mix is not master, count, kind triples or spare_ties not two masters")
    try:
        counts = [int(count) for count in mix[1::3]]
        sites = [tuple(float(value) for value in floorplan.tcl_list(site))
                 for site in floorplan.tcl_list(settings["spare_sites"])]
    except ValueError as error:
        raise Unreadable(f"settings {path}: {error}")
    if not sites or any(len(site) != 2 for site in sites):
        raise Unreadable(f"settings {path}: spare_sites is not a list of x y pairs")

    prefix = settings["spare_prefix"].strip()
    clusters = {}
    for index in range(len(sites)):
        cluster = f"{prefix}c{index:02d}"
        members = {f"{cluster}_tielo": ties[0], f"{cluster}_tiehi": ties[1]}
        for master, count, kind in zip(mix[0::3], counts, mix[2::3]):
            for k in range(count):
                members[f"{cluster}_{kind}{k}"] = master
        clusters[cluster] = members
    return {"prefix": prefix, "clock": settings["spare_clock"].strip(), "clusters": clusters}


def read_status(path, prefix):
    """Placement status of every component that carries the spare prefix, which read_def leaves out."""
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statements.append(line)
    status = {}
    for statement in "".join(statements).split(";"):
        statement = statement.strip()
        if not statement.startswith(f"- {prefix}"):
            continue
        match = STATUS.match(statement)
        if not match:
            raise Unreadable(f"{path}: can't read the component statement '{' '.join(statement.split())[:80]}'")
        status[match.group(1)] = match.group(3)
    return status


class Layout:
    """One DEF with the lookups that the checks share."""

    def __init__(self, path, masters, directions, prefix):
        self.path = path
        self.name = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
        self.design = figures.read_level(path, masters)
        self.components = self.design["components"]
        self.nets = self.design["nets"]
        self.status = read_status(path, prefix)
        self.masters = masters
        self.directions = directions
        self.ports = figures.read_port_directions(path)
        self.pin_net = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        if inst not in self.components:
            raise Unreadable(f"{self.path}: a net names {inst}, which is no component")
        return self.directions.get(self.components[inst]["master"], {}).get(pin)

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) == "OUTPUT"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def master(self, inst):
        return self.components[inst]["master"]

    def centre(self, inst):
        x1, y1, x2, y2 = floorplan.component_box(self.components[inst], self.masters)
        return ((x1 + x2) / 2, (y1 + y2) / 2)

    def location(self, inst, pin):
        if inst == "PIN":
            port = self.design["pins"].get(pin)
            return (port["x"], port["y"]) if port else None
        return self.centre(inst)

    def signal_pins(self, inst, direction):
        pins = self.directions.get(self.master(inst), {})
        return [pin for pin, way in pins.items() if way == direction]


def passes_through(master):
    return bool(figures.PASS_THROUGH.match(master))


def output_nets(layout, inst):
    return [layout.pin_net[(inst, pin)] for pin in layout.signal_pins(inst, "OUTPUT") if (inst, pin) in layout.pin_net]


def trace_back(layout, net):
    """Follow a net back through buffers and inverters: (driver pin, inversions, fault)."""
    inversions = 0
    for _ in range(TRACE_DEPTH):
        drivers = layout.drivers(net)
        if len(drivers) != 1:
            return None, inversions, f"net {net} has {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN":
            return drivers[0], inversions, None
        master = layout.master(inst)
        if not passes_through(master):
            return drivers[0], inversions, None
        inversions += master.startswith(INVERTER)
        inputs = [layout.pin_net.get((inst, name)) for name in layout.signal_pins(inst, "INPUT")]
        if len(inputs) != 1 or inputs[0] is None:
            return None, inversions, f"{inst} ({master}) has no single input net"
        net = inputs[0]
    return None, inversions, f"no end within {TRACE_DEPTH} cells"


# Count

def check_count(layout, spares, expected):
    faults = []
    for name, master in expected.items():
        component = layout.components.get(name)
        if component is None:
            faults.append(f"{name} ({master}) is missing")
        elif component["master"] != master:
            faults.append(f"{name} is {component['master']}, not {master}")
    for name in sorted(layout.components):
        if name.startswith(spares["prefix"]) and name not in expected:
            faults.append(f"{name} ({layout.master(name)}) carries the spare prefix but is no expected spare")
    return faults


# Unchanged

def check_unchanged(reference, layout, expected):
    faults = []
    for name in expected:
        if name not in layout.components:
            continue
        if name not in reference.components:
            faults.append(f"{name} is not in the reference {reference.name}")
            continue
        before, after = reference.components[name], layout.components[name]
        if before["master"] != after["master"]:
            faults.append(f"{name} resized from {before['master']} to {after['master']}")
        if (before["x"], before["y"], before["orient"]) != (after["x"], after["y"], after["orient"]):
            faults.append(f"{name} moved from ({before['x']:.3f}, {before['y']:.3f}) {before['orient']} to "
                          f"({after['x']:.3f}, {after['y']:.3f}) {after['orient']}")
        for checked in (reference, layout):
            status = checked.status.get(name, "no status")
            if status != "FIXED":
                faults.append(f"{name} is {status} in {checked.name}, not FIXED")
    return faults


# Connections

def beyond(name, detail):
    return f"{name}: {detail}: {BEYOND}"


def unconnected(name, pin):
    return f"{name}: {pin} is on no net"


def pin_name(inst, pin):
    return f"port {pin}" if inst == "PIN" else f"{inst} {pin}"


def is_open(layout, name, pin):
    net = layout.pin_net.get((name, pin))
    return net is None or layout.nets[net] == [(name, pin)]


def check_gate(layout, name, tie_net):
    faults = []
    for pin in layout.signal_pins(name, "INPUT"):
        net = layout.pin_net.get((name, pin))
        if net is None:
            faults.append(unconnected(name, pin))
        elif net != tie_net:
            faults.append(beyond(name, f"{pin} on net {net}"))
    for pin in layout.signal_pins(name, "OUTPUT"):
        if not is_open(layout, name, pin):
            faults.append(beyond(name, f"{pin} on net {layout.pin_net[(name, pin)]}"))
    return faults


def check_tie(layout, name, tie_net, low):
    faults = []
    for pin in layout.signal_pins(name, "OUTPUT"):
        net = layout.pin_net.get((name, pin))
        if low and net is None:
            faults.append(unconnected(name, pin))
        elif low and net != tie_net:
            faults.append(beyond(name, f"{pin} on net {net}, not {tie_net}"))
        elif not low and not is_open(layout, name, pin):
            faults.append(beyond(name, f"{pin} on net {net}"))
    return faults


def check_tie_net(layout, cluster, members, tie_net):
    tie = f"{cluster}_tielo"
    if tie_net not in layout.nets:
        return [f"{tie}: tie net {tie_net} is missing"]
    faults = []
    drivers = layout.drivers(tie_net)
    if [inst for inst, _ in drivers] != [tie]:
        faults.append(beyond(tie, f"tie net {tie_net} has the drivers {', '.join(pin_name(*pin) for pin in drivers)}"))
    for inst, pin in layout.loads(tie_net):
        if inst not in members or inst.endswith(("_tielo", "_tiehi")) or \
                (members[inst].startswith(REGISTER) and pin != "D"):
            faults.append(beyond(tie, f"tie net {tie_net} reaches {pin_name(inst, pin)}"))
    return faults


def check_clock(layout, name, clock):
    net = layout.pin_net.get((name, "CLK"))
    if net is None:
        return [unconnected(name, "CLK")], None
    leaf = layout.drivers(net)
    leaf = leaf[0] if len(leaf) == 1 else None
    driver, inversions, fault = trace_back(layout, net)
    if fault:
        return [beyond(name, f"CLK on net {net} does not trace back to {clock} ({fault})")], leaf
    inst, pin = driver
    if inst != "PIN":
        kind = "clock gate" if layout.master(inst).startswith(CLOCK_GATE) else "cell"
        return [beyond(name, f"CLK on net {net} comes from the {kind} {inst} ({layout.master(inst)}), "
                             f"not from {clock}")], leaf
    if pin != clock:
        return [beyond(name, f"CLK on net {net} comes from port {pin}, not {clock}")], leaf
    if inversions % 2:
        return [beyond(name, f"CLK on net {net} is {clock} inverted")], leaf
    return [], leaf


def check_scan_enable(layout, name):
    net = layout.pin_net.get((name, "SE"))
    if net is None:
        return [unconnected(name, "SE")]
    driver, inversions, fault = trace_back(layout, net)
    if fault:
        return [beyond(name, f"SE on net {net} does not trace back to {SCAN_ENABLE} ({fault})")]
    if driver != ("PIN", SCAN_ENABLE) or inversions % 2:
        source = pin_name(*driver) + (" inverted" if inversions % 2 else "")
        return [beyond(name, f"SE on net {net} comes from {source}, not the {SCAN_ENABLE} tree")]
    return []


def scan_source(layout, inst, pin):
    if inst == "PIN":
        return pin.startswith("scan_in")
    if layout.master(inst).startswith(REGISTER):
        return pin == "QN"
    return floorplan.is_macro(layout.components[inst], layout.masters) and pin.startswith("scan_out")


def scan_sink(layout, inst, pin):
    if inst == "PIN":
        return pin.startswith("scan_out")
    if layout.master(inst).startswith(REGISTER):
        return pin == "SI"
    return floorplan.is_macro(layout.components[inst], layout.masters) and pin.startswith("scan_in")


def check_scan_in(layout, name):
    net = layout.pin_net.get((name, "SI"))
    if net is None:
        return [unconnected(name, "SI")]
    driver, _, fault = trace_back(layout, net)
    if fault:
        return [beyond(name, f"SI on net {net} has no scan source ({fault})")]
    if not scan_source(layout, *driver):
        return [beyond(name, f"SI on net {net} comes from {pin_name(*driver)}, not a scan path")]
    return []


def check_scan_out(layout, name):
    net = layout.pin_net.get((name, "QN"))
    if net is None:
        return [unconnected(name, "QN")]
    faults = []
    ends = 0
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in layout.loads(current):
            if scan_sink(layout, inst, pin):
                ends += 1
            elif inst != "PIN" and passes_through(layout.master(inst)):
                pending.extend(output_nets(layout, inst))
            else:
                faults.append(beyond(name, f"QN reaches {pin_name(inst, pin)} through net {current}"))
    if not ends and not faults:
        faults.append(f"{name}: QN on net {net} reaches no SI pin or scan output")
    return faults


def check_register(layout, name, tie_net, clock):
    faults = []
    net = layout.pin_net.get((name, "D"))
    if net is None:
        faults.append(unconnected(name, "D"))
    elif net != tie_net:
        faults.append(beyond(name, f"D on net {net}, not {tie_net}"))
    clock_faults, leaf = check_clock(layout, name, clock)
    faults += clock_faults
    faults += check_scan_enable(layout, name)
    faults += check_scan_in(layout, name)
    faults += check_scan_out(layout, name)
    for pin in layout.signal_pins(name, "INPUT") + layout.signal_pins(name, "OUTPUT"):
        if pin not in ("CLK", "D", "SE", "SI", "QN") and (name, pin) in layout.pin_net:
            faults.append(beyond(name, f"{pin} on net {layout.pin_net[(name, pin)]}"))
    return faults, leaf


def check_connections(layout, spares):
    faults = []
    leaves = {}
    for cluster, members in spares["clusters"].items():
        tie_net = f"{cluster}_lo"
        faults += check_tie_net(layout, cluster, members, tie_net)
        for name, master in members.items():
            if name not in layout.components:
                continue
            if name.endswith(("_tielo", "_tiehi")):
                faults += check_tie(layout, name, tie_net, name.endswith("_tielo"))
            elif master.startswith(REGISTER):
                register_faults, leaves[name] = check_register(layout, name, tie_net, spares["clock"])
                faults += register_faults
            else:
                faults += check_gate(layout, name, tie_net)

    # Pins that the master lacks
    names = {name for members in spares["clusters"].values() for name in members if name in layout.components}
    for inst, pin in sorted(key for key in layout.pin_net if key[0] in names):
        master = layout.master(inst)
        if pin not in layout.directions.get(master, {}):
            faults.append(beyond(inst, f"{pin}, which {master} lacks, on net {layout.pin_net[(inst, pin)]}"))
    return faults, leaves


# Reach

def logic_cells(layout, prefix):
    for name, component in layout.components.items():
        if floorplan.is_cell(component, layout.masters) and not component["master"].startswith(PHYSICAL) \
                and not name.startswith(prefix):
            yield name


def largest_reach(layout, spares):
    """Largest distance from a logic cell's centre to the farthest cell of its nearest full cluster."""
    corners = []
    for members in spares["clusters"].values():
        if not all(name in layout.components for name in members):
            continue
        centres = [layout.centre(name) for name in members]
        corners.append([min(a * x + b * y for x, y in centres) for a, b in ((1, 1), (1, -1), (-1, 1), (-1, -1))])
    if not corners:
        return None, None

    # The farthest member is the largest of the four signed sums taken against each cluster's minima
    largest, cell = -1.0, None
    for name in logic_cells(layout, spares["prefix"]):
        x, y = layout.centre(name)
        sums = (x + y, x - y, y - x, -x - y)
        reach = min(max(sums[k] - cluster[k] for k in range(4)) for cluster in corners)
        if reach > largest:
            largest, cell = reach, name
    return largest, cell


# Report

def spare_area(expected, masters):
    return sum(masters[master]["size"][0] * masters[master]["size"][1] for master in expected.values()
               if master in masters)


def listed(faults):
    return faults[:LISTED] + ([f"... {len(faults)} in all"] if len(faults) > LISTED else [])


def print_table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def run(args):
    level = args.level
    missing = [lef for lef in args.lef if not os.path.isfile(lef)]
    if missing or not args.lef:
        raise Unreadable(f"missing LEF {missing or '(none given)'}")
    spares = read_spare_settings(args.settings)
    masters = floorplan.read_lefs(args.lef)
    directions = figures.read_directions(args.lef)
    expected = {name: master for members in spares["clusters"].values() for name, master in members.items()}
    unknown = sorted(set(expected.values()) - set(masters))
    if unknown:
        raise Unreadable(f"no LEF for {', '.join(unknown)}")
    reference = Layout(args.placed, masters, directions, spares["prefix"])
    same = os.path.realpath(args.checked) == os.path.realpath(args.placed)
    layout = reference if same else Layout(args.checked, masters, directions, spares["prefix"])

    print(f"spare cells {level}: {layout.path} against {reference.path}")
    faults = {}
    faults["count"] = check_count(layout, spares, expected)
    if not same:
        faults["count"] += [f"{fault} in {reference.name}" for fault in check_count(reference, spares, expected)]
    faults["unchanged"] = check_unchanged(reference, layout, expected)
    faults["connections"], leaves = check_connections(layout, spares)

    rows = []
    present = [name for name in expected if name in layout.components]
    registers = [name for name in present if layout.master(name).startswith(REGISTER)]
    placed = figures.placed_cells(layout.design, masters)
    share = 100 * len(present) / max(placed, 1)
    rows.append(("clusters", f"{len(spares['clusters'])}", "", ""))
    rows.append(("spare cells", f"{len(present):,} of {len(expected):,}", "", ""))
    rows.append(("spare registers", f"{len(registers)}", "", ""))
    rows.append(("spare area", f"{spare_area({name: expected[name] for name in present}, masters):,.1f} um2", "", ""))
    rows.append(("spares of the placed cells", f"{share:.2f}% of {placed:,}", f"<= {args.max_share:g}%",
                 "OVER" if share > args.max_share else "ok"))
    faults["share"] = [f"spares are {share:.2f}% of {placed:,} placed cells, over {args.max_share:g}%"] \
        if share > args.max_share else []

    faults["reach"] = []
    for judged in [reference] + ([] if same else [layout]):
        reach, cell = largest_reach(judged, spares)
        if judged is reference:
            if reach is None:
                faults["reach"].append(f"{judged.name} holds no full cluster")
            elif reach > REACH_LIMIT:
                faults["reach"].append(f"{cell} lies {reach:.1f} um from the nearest full cluster in {judged.name}, "
                                       f"over {REACH_LIMIT:g} um")
        value = "no full cluster" if reach is None else \
            "no logic cell" if cell is None else f"{reach:.1f} um at {cell}"
        status = ("OVER" if reach is None or reach > REACH_LIMIT else "ok") if judged is reference else "information"
        rows.append((f"largest distance to a full cluster ({judged.name})", value, f"<= {REACH_LIMIT:g} um", status))

    distances = []
    for name in sorted(leaves):
        leaf = leaves[name]
        where = layout.location(*leaf) if leaf else None
        if where is None:
            distances.append((name, "-", "-"))
            continue
        x, y = layout.centre(name)
        distance = abs(x - where[0]) + abs(y - where[1])
        driver = f"port {leaf[1]}" if leaf[0] == "PIN" else f"{leaf[0]} ({layout.master(leaf[0])})"
        distances.append((name, driver, f"{distance:.1f}"))
    measured = [float(row[2]) for row in distances if row[2] != "-"]
    value = f"{min(measured):.1f} to {max(measured):.1f} um" if measured else "no register on a clock net"
    rows.append(("spare register to leaf driver", value, "", ""))

    print_table(rows, ("figure", "value", "target", "status"))
    print()
    if distances:
        print_table(distances, ("spare register", "leaf driver", "distance (um)"))
        print()

    failed = []
    for check, found in faults.items():
        print(f"{'FAIL' if found else 'pass'} {check}")
        for fault in listed(found):
            print(f"FAULT {fault}")
        if found:
            failed.append(check)
    print(f"spare cells {level}: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name for the report")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--placed", required=True, help="DEF after placement, the spares' reference")
    parser.add_argument("--def", dest="checked", required=True, help="DEF to check")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-share", type=float, default=SHARE_LIMIT,
                        help="spares as a percentage of the placed cells")
    args = parser.parse_args()
    try:
        return run(args)
    except (Unreadable, figures.Unreadable) as error:
        print(f"FAULT {error}")
        print(f"spare cells {args.level}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
