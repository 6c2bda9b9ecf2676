#!/usr/bin/env python3
"""Hold a placed level and its layout settings to the floorplan and scan targets."""
import argparse
import json
import os
import re
import subprocess
import sys

SLVT_LIMIT = 0.32
TOP_LAYER = {"slice": "M5", "top": "M7"}
SLICE_INSTANCES = [f"u_slice_{index}" for index in range(6)]
PASS_THROUGH = {"A": "Y", "CLK": "GCLK"}
SETTINGS = ["utilization_max", "held_core_height", "macro_halo", "slice_halo", "channel_min", "slice_channel", "channel_max",
            "short_row", "routing_layers", "scan_groups", "scan_max_length", "scan_skip", "pin_span",
            "pin_edge", "pin_groups", "spine_height", "bus_columns", "bus_column_width"]


# Inputs

def read_settings(path):
    """Source a settings file in tclsh and return the known variables as strings."""
    dump = 'if {[info exists NAME]} { puts "NAME\t[string map [list \\n { }] $NAME]" }\n'
    script = "source {" + path + "}\n" + "".join(dump.replace("NAME", name) for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if result.returncode:
        raise SystemExit(f"settings {path}: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_list(text):
    """Split a Tcl list of words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lefs(paths):
    """MACRO name -> size, class and the box of its signal pins."""
    masters = {}
    for path in paths:
        name = pin = None
        use = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not pin:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin, use = words[1], ""
                elif name and pin and words[0] == "USE":
                    use = words[1]
                elif name and pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                    masters[name]["pins"].append(tuple(float(value) for value in words[1:5]))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "layers": set(), "declared": {}}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design["units"] = float(match.group(1))
    units = design["units"]
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        design["die"] = tuple(int(value) / units for value in match.groups())
    section = None
    for statement in text.split(";"):
        words = statement.split()
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
            if len(words) > 1 and words[1].isdigit():
                design["declared"][section] = int(words[1])
            continue
        joined = " ".join(words)
        if words[0] == "ROW" and section is None:
            design["rows"].append((int(words[3]) / units, int(words[4]) / units, int(words[7]),
                                   int(words[11]) / units if len(words) > 11 else 0.0))
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", joined)
            design["components"][words[1]] = {
                "master": words[2], "x": int(place.group(2)) / units if place else 0.0,
                "y": int(place.group(3)) / units if place else 0.0, "orient": place.group(4) if place else "N",
                "placed": bool(place)}
        elif section == "PINS" and words[0] == "-":
            layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
            place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", joined)
            special = "+ SPECIAL" in joined or "USE POWER" in joined or "USE GROUND" in joined
            if layer:
                design["layers"].add(layer.group(1))
            if layer and place and not special:
                x = int(place.group(2)) / units
                y = int(place.group(3)) / units
                design["pins"][words[1]] = {"layer": layer.group(1), "x": x, "y": y}
        elif section in ("NETS", "SPECIALNETS") and words[0] == "-":
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", joined):
                design["layers"].add(layer)
            if section == "NETS":
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", joined.split("+")[0])
    return design


# Geometry

def component_box(component, masters):
    width, height = masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, masters):
    """Which side of the placed instance its signal pins lie on."""
    master = masters[component["master"]]
    width, height = master["size"]
    sides = set()
    for x1, y1, x2, y2 in master["pins"]:
        if x1 <= 0.05:
            side = "west"
        elif x2 >= width - 0.05:
            side = "east"
        elif y1 <= 0.05:
            side = "south"
        elif y2 >= height - 0.05:
            side = "north"
        else:
            continue
        flip = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west",
                "north": "south", "south": "north"}, "FS": {"north": "south", "south": "north"}}
        sides.add(flip.get(component["orient"], {}).get(side, side))
    return sides


def is_macro(component, masters):
    return masters.get(component["master"], {}).get("class") == "BLOCK"


def is_cell(component, masters):
    master = masters.get(component["master"], {})
    return master.get("class") == "CORE" and "TAPCELL" not in component["master"]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def core_box(design):
    rows = design["rows"]
    if not rows:
        return design["die"]
    x1 = min(row[0] for row in rows)
    y1 = min(row[1] for row in rows)
    x2 = max(row[0] + row[2] * row[3] for row in rows)
    y2 = max(row[1] for row in rows) + 0.27
    return (x1, y1, x2, y2)


# Checks; each returns a list of faults

def utilization(design, masters, skip=("FILLER",)):
    """Cell and macro area over the core, filler aside: (cells, macros, core) in um2."""
    cells = sum(area(component_box(c, masters)) for c in design["components"].values()
                if is_cell(c, masters) and not c["master"].startswith(skip))
    macros = sum(area(component_box(c, masters)) for c in design["components"].values() if is_macro(c, masters))
    return cells, macros, area(core_box(design))


def check_utilization(level, settings, design, masters):
    if level != "slice":
        return []
    ceiling = float(settings["utilization_max"])
    held = float(settings["held_core_height"])
    cells, macros, core = utilization(design, masters)
    share = (cells + macros) / core
    box = core_box(design)
    height = box[3] - box[1]
    print(f"  utilization at floorplan {100 * share:.1f}% (at most {100 * ceiling:.0f}%), core height {height:.3f} um "
          f"(held at {held:.3f} um)")
    faults = []
    if share > ceiling:
        faults.append(f"utilization {100 * share:.1f}% is over {100 * ceiling:.0f}%")
    if abs(height - held) > 0.27:
        faults.append(f"core height {height:.3f} um is not the held {held:.3f} um")
    return faults


def check_halos(level, settings, design, masters):
    halo = float(settings["macro_halo" if level == "slice" else "slice_halo"])
    faults = [] if halo > 0 else ["no macro halo is set"]
    macros = [component_box(c, masters) for c in design["components"].values() if is_macro(c, masters)]
    inside = 0
    for name, component in design["components"].items():
        if not is_cell(component, masters):
            continue
        x1, y1, x2, y2 = component_box(component, masters)
        for mx1, my1, mx2, my2 in macros:
            if x1 < mx2 + halo - 1e-3 and x2 > mx1 - halo + 1e-3 and y1 < my2 + halo - 1e-3 and y2 > my1 - halo + 1e-3:
                inside += 1
                if inside <= 3:
                    faults.append(f"{name} lies within {halo} um of a macro")
                break
    if inside > 3:
        faults.append(f"... {inside} cells in all within the halo")
    return faults


def check_orientation(level, settings, design, masters):
    faults = []
    macros = {name: c for name, c in design["components"].items() if is_macro(c, masters)}
    if level == "top":
        die = design["die"]
        spine = (die[1] + die[3]) / 2
        for name, component in macros.items():
            box = component_box(component, masters)
            facing = "south" if box[1] > spine else "north"
            if pin_side(component, masters) != {facing}:
                faults.append(f"{name} ({component['orient']}) has pins on {sorted(pin_side(component, masters))}, "
                              f"not the spine side ({facing})")
        return faults
    channel = float(settings["channel_min"])
    for name, component in macros.items():
        sides = pin_side(component, masters)
        box = component_box(component, masters)
        if len(sides) != 1 or not sides <= {"east", "west"}:
            faults.append(f"{name} has pins on {sorted(sides)}")
            continue
        side = sides.pop()
        others = [(other, component_box(c, masters)) for other, c in macros.items() if other != name]
        facing = [(other, ob) for other, ob in others if ob[1] < box[3] and ob[3] > box[1]
                  and (ob[0] >= box[2] if side == "east" else ob[2] <= box[0])]
        if not facing:
            faults.append(f"{name} faces the core edge with its pins")
            continue
        other, ob = min(facing, key=lambda item: abs(item[1][0] - box[2]) if side == "east" else abs(box[0] - item[1][2]))
        gap = ob[0] - box[2] if side == "east" else box[0] - ob[2]
        back = {"east": "west", "west": "east"}[side]
        if gap < channel - 0.01:
            faults.append(f"{name} pins face {other} across {gap:.2f} um, under the {channel} um channel")
        elif gap < channel + 4.0 and back not in pin_side(macros[other], masters):
            faults.append(f"{name} pins face the back of {other}")
    return faults


def channel_widths(design, masters):
    """Gap from each macro to the nearest macro east of it in the same rows: (name, other, um)."""
    boxes = sorted((component_box(c, masters), name) for name, c in design["components"].items()
                   if is_macro(c, masters))
    channels = []
    for index, (box, name) in enumerate(boxes):
        right = [(other, oname) for other, oname in boxes[index + 1:]
                 if other[1] < box[3] and other[3] > box[1] and other[0] >= box[2] - 1e-3]
        if right:
            other, oname = min(right)
            channels.append((name, oname, other[0] - box[2]))
    return channels


def check_channels(level, settings, design, masters):
    if level != "top":
        return []
    limit = float(settings["channel_max"])
    faults = []
    for name, oname, gap in channel_widths(design, masters):
        print(f"  channel {name} to {oname}: {gap:.2f} um")
        if gap > limit + 1e-3:
            faults.append(f"channel {name} to {oname} is {gap:.2f} um, over {limit} um")
    return faults


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"left": pin["x"] - x1, "right": x2 - pin["x"], "bottom": pin["y"] - y1, "top": y2 - pin["y"]}
    return min(distances, key=distances.get)


def check_pins(level, settings, design, masters):
    faults = []
    die = design["die"]
    width = die[2] - die[0]
    if level == "slice":
        edge = settings["pin_edge"]
        span = float(settings["pin_span"])
        centre = (die[0] + die[2]) / 2
        for name, pin in design["pins"].items():
            if edge_of(pin, die) != edge or abs(pin["x"] - centre) > span / 2 + 0.5:
                faults.append(f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is off the {edge} edge centre")
        return faults[:5] + ([f"... {len(faults)} pins in all"] if len(faults) > 5 else [])
    for group in tcl_list(settings["pin_groups"]):
        edge, start, end, patterns = tcl_list(group)
        patterns = tcl_list(patterns)
        for name, pin in design["pins"].items():
            base = name.split("[")[0]
            if not any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns):
                continue
            if edge_of(pin, die) != edge:
                faults.append(f"pin {name} is not on the {edge} edge")
            elif start != "spine" and not float(start) * width - 0.5 <= pin["x"] <= float(end) * width + 0.5:
                faults.append(f"pin {name} lies outside {start} to {end} of the {edge} edge")
    return faults[:5] + ([f"... {len(faults)} pins in all"] if len(faults) > 5 else [])


def check_layers(level, settings, design, masters):
    order = [f"M{index}" for index in range(1, 10)]
    low, high = tcl_list(settings["routing_layers"])
    faults = []
    if order.index(high) > order.index(TOP_LAYER[level]) or order.index(low) < 0:
        faults.append(f"signal layers {low} to {high} reach above {TOP_LAYER[level]}")
    signal_layers = {pin["layer"] for pin in design["pins"].values()}
    for layer in sorted(signal_layers):
        if layer in order and order.index(layer) > order.index(TOP_LAYER[level]):
            faults.append(f"signal pins on {layer}, above {TOP_LAYER[level]}")
    if level == "slice":
        above = sorted(layer for layer in design["layers"] if layer in order and order.index(layer) > order.index("M5"))
        if above:
            faults.append(f"the slice uses {', '.join(above)}")
    return faults


def slvt_count(design, masters):
    """SLVT cells and all standard cells, taps aside."""
    cells = [c["master"] for c in design["components"].values() if is_cell(c, masters)]
    return sum(1 for master in cells if master.endswith("_SL")), len(cells)


def check_slvt(level, settings, design, masters):
    slvt, cells = slvt_count(design, masters)
    share = slvt / max(cells, 1)
    print(f"  SLVT {slvt} of {cells} cells ({100 * share:.1f}%)")
    return [f"SLVT share {100 * share:.1f}% over {100 * SLVT_LIMIT:.0f}%"] if share > SLVT_LIMIT else []


def trace_chains(design):
    """Follow each scan_in port through SI/QN and buffers to a scan_out port."""
    loads, drivers = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    def next_stop(net):
        """Nearest SI, slice scan input or scan output behind a net, through buffers, delay cells and inverters."""
        frontier, seen = [net], set()
        for _ in range(32):
            later = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return ("end", pin)
                    if pin == "SI":
                        return ("flop", inst)
                    if inst in SLICE_INSTANCES and pin.startswith("scan_in"):
                        return ("slice", inst, pin.replace("scan_in", "scan_out"))
                    master = design["components"].get(inst, {}).get("master", "")
                    if pin == "A" and master.startswith(("BUF", "INV", "HB", "CKINV")):
                        later.append(pin_net.get((inst, "Y")))
            frontier = [item for item in later if item]
        return None

    chains = {}
    for port in design["pins"]:
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        net = pin_net.get(("PIN", port))
        members, end = [], None
        while net and len(members) < 100000:
            stop = next_stop(net)
            if stop is None:
                break
            if stop[0] == "end":
                end = stop[1]
                break
            members.append(stop[1])
            net = pin_net.get((stop[1], "QN" if stop[0] == "flop" else stop[2]))
        chains[int(match.group(1))] = {"members": members, "end": end}
    return chains, pin_net, loads


def chain_lengths(design):
    """Scan flops on each chain by index, and whether the chain ends on its own scan_out."""
    chains, _, _ = trace_chains(design)
    lengths = {}
    for index, chain in chains.items():
        flops = sum(1 for inst in chain["members"]
                    if design["components"].get(inst, {}).get("master", "").startswith("SDF"))
        lengths[index] = (flops, chain["end"] == f"scan_out[{index}]")
    return lengths


def clock_of(inst, pin_net, driver_of):
    """Port behind a flop's clock pin, through buffers, inverters and clock gates."""
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        inst = driver[0]
        net = pin_net.get((inst, "CLK")) or pin_net.get((inst, "A"))
    return None


def check_scan(level, settings, design, masters):
    faults = []
    limit = int(settings["scan_max_length"])
    chains, pin_net, loads = trace_chains(design)
    expected = {}
    for group in tcl_list(settings["scan_groups"]):
        clock, count, first = tcl_list(group)
        for index in range(int(first), int(first) + int(count)):
            expected[index] = clock
    if level == "top":
        for slice_index, name in enumerate(SLICE_INSTANCES):
            for chain in range(6):
                expected[6 * slice_index + chain] = name
    stitched = set()
    driver_cache = {}
    driver_of = {}
    for key, value in pin_net.items():
        if key[1] in ("Y", "GCLK") or key[0] == "PIN":
            driver_of.setdefault(value, key)
    for index, owner in sorted(expected.items()):
        chain = chains.get(index)
        if not chain or chain["end"] != f"scan_out[{index}]":
            faults.append(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        flops = [inst for inst in chain["members"] if design["components"].get(inst, {}).get("master", "").startswith("SDF")]
        blocks = [inst for inst in chain["members"] if inst in SLICE_INSTANCES]
        stitched.update(flops)
        if owner.startswith("u_slice_"):
            if blocks != [owner] or flops:
                faults.append(f"chain {index} should pass through {owner} alone, not {blocks} and {len(flops)} flops")
            continue
        if blocks:
            faults.append(f"chain {index} leaves its partition through {blocks}")
        if len(flops) > limit:
            faults.append(f"chain {index} has {len(flops)} flops, over {limit}")
        clocks = set()
        for inst in flops:
            if inst not in driver_cache:
                driver_cache[inst] = clock_of(inst, pin_net, driver_of)
            clocks.add(driver_cache[inst])
        if clocks != {owner}:
            faults.append(f"chain {index} is clocked by {sorted(str(clock) for clock in clocks)}, not {owner}")
        print(f"  chain {index}: {len(flops)} flops on {owner}")
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    if scan_flops - stitched:
        faults.append(f"{len(scan_flops - stitched)} scan flops are on no chain")
    skip = [pattern.replace("*", ".*") for pattern in tcl_list(settings.get("scan_skip", ""))]
    plain = [name for name, c in design["components"].items()
             if re.match(r"DFF", c["master"]) and not any(re.fullmatch(pattern, name) for pattern in skip)]
    for name in plain:
        if not re.match(r"DFFASR", design["components"][name]["master"]):
            faults.append(f"{name} is a plain flop with a scan twin")
    return faults


CHECKS = [check_utilization, check_halos, check_orientation, check_channels, check_pins, check_layers,
          check_slvt, check_scan]


def run(level, settings_path, floorplan, placed, lefs):
    settings = read_settings(settings_path)
    masters = read_lefs(lefs)
    placed_design = read_def(placed)
    floorplan_design = read_def(floorplan) if floorplan else placed_design
    failed = []
    for check in CHECKS:
        name = check.__name__.replace("check_", "")
        design = floorplan_design if check is check_utilization else placed_design
        try:
            faults = check(level, settings, design, masters)
        except (KeyError, ValueError, IndexError, TypeError) as error:
            faults = [f"could not run: {error!r}"]
        print(f"{'FAIL' if faults else 'pass'} {name}")
        for fault in faults:
            print(f"  {fault}")
        if faults:
            failed.append(name)
    return failed


def run_cases(path):
    """Each case must fail exactly the checks it names."""
    with open(path) as handle:
        cases = json.load(handle)
    folder = os.path.dirname(path)
    os.environ.setdefault("PNR_VIEWS", os.path.join("build", "shaper_slice", "views"))
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    wrong = 0
    for case in cases:
        lefs = [os.path.join(platform, lef) for lef in case.get("kit_lefs", [])] + \
               [os.path.join(folder, lef) for lef in case.get("lefs", [])]
        print(f"case {case['name']}")
        failed = run(case["level"], case["settings"], None, os.path.join(folder, case["def"]), lefs)
        missing = sorted(set(case["fails"]) - set(failed))
        if missing:
            print(f"WRONG {case['name']}: expected {missing} to fail")
            wrong += 1
    print(f"{len(cases) - wrong} of {len(cases)} cases failed as expected")
    return 1 if wrong or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=["slice", "top"])
    parser.add_argument("--settings")
    parser.add_argument("--floorplan", help="DEF after the floorplan, for its utilization")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cases", help="JSON list of bad inputs that must fail")
    args = parser.parse_args()
    if args.cases:
        return run_cases(args.cases)
    if not (args.level and args.settings and args.placed):
        parser.error("level, --settings and --placed are needed")
    failed = run(args.level, args.settings, args.floorplan, args.placed, args.lef)
    print(f"{args.level}: {'FAIL ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
