#!/usr/bin/env python3
"""Pin file of a level from its final DEF, one row a pin shape, by edge and place along it."""
import argparse
import json
import os
import sys

EDGES = "NSEW"
COLUMNS = ["pin", "direction", "layer", "edge", "x", "y", "x1", "y1", "x2", "y2"]
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientation as a map of a shape's offset from the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class PinFileError(Exception):
    pass


def tokens(line):
    return line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def points(words, start):
    """Points ( x y ) from words[start] on, and the index after them."""
    found = []
    index = start
    while index + 3 < len(words) and words[index] == "(":
        found.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return found, index


def box(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


# Reading

def read_def(path):
    """Design name, DEF units, die box and the pin statements; stops at END PINS."""
    design, units, die = None, None, None
    statements, words = [], []
    section = None
    with open(path) as handle:
        for line in handle:
            if section == "PINS":
                if line.lstrip().startswith("END PINS"):
                    section = "done"
                    break
                words.extend(tokens(line))
                if words and words[-1] == ";":
                    statements.append(words)
                    words = []
                continue
            if section == "DIEAREA":
                words.extend(tokens(line))
            elif line.startswith("DIEAREA"):
                section = "DIEAREA"
                words = tokens(line)
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS"):
                section = "PINS"
                words = []
                continue
            if section == "DIEAREA" and ";" in words:
                corners, _ = points(words, 1)
                if len(corners) < 2:
                    raise PinFileError(f"{path}: DIEAREA has no outline")
                die = box(corners)
                if len(corners) > 2 and any(x not in (die[0], die[2]) or y not in (die[1], die[3])
                                            for x, y in corners):
                    raise PinFileError(f"{path}: DIEAREA is not a rectangle")
                section, words = None, []
    if die is None:
        raise PinFileError(f"{path}: no DIEAREA before the pins")
    if section != "done":
        raise PinFileError(f"{path}: no PINS section")
    if not units:
        raise PinFileError(f"{path}: no UNITS DISTANCE MICRONS")
    return design or os.path.basename(path), units, die, statements


def parse_pin(words):
    """Name, direction, use and its ports, each a list of (layer, box) and a place with orientation."""
    name = words[1]
    direction, use = "-", "SIGNAL"
    ports = [{"shapes": [], "place": None}]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            direction = words[index + 1]
            index += 2
        elif word == "USE":
            use = words[index + 1]
            index += 2
        elif word == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            index += 1
        elif word in ("LAYER", "POLYGON"):
            layer = words[index + 1]
            index += 2
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(words, index)
            if len(corners) < 2:
                raise PinFileError(f"pin {name}: {word} {layer} without a shape")
            ports[-1]["shapes"].append((layer, box(corners)))
        elif word in ("PLACED", "FIXED", "COVER"):
            corners, index = points(words, index + 1)
            ports[-1]["place"] = (corners[0], words[index])
            index += 1
        else:
            index += 1
    return name, direction, use, ports


# Rows

def edge_of(rect, die):
    reached = [edge for edge, hit in zip(EDGES, (rect[3] >= die[3], rect[1] <= die[1],
                                                 rect[2] >= die[2], rect[0] <= die[0])) if hit]
    return reached[0] if len(reached) == 1 else None, reached


def placed_shapes(name, ports):
    found = []
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise PinFileError(f"pin {name} is not placed")
        (x, y), orientation = port["place"]
        if orientation not in ORIENTATIONS:
            raise PinFileError(f"pin {name}: unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            found.append((layer, box([(x + dx, y + dy) for dx, dy in corners])))
    if not found:
        raise PinFileError(f"pin {name} has no shape")
    return found


def pin_rows(die, statements):
    rows, supplies = [], []
    for words in statements:
        if len(words) < 2 or words[0] != "-":
            continue
        name, direction, use, ports = parse_pin(words)
        shapes = placed_shapes(name, ports)

        # Supply pins stand over the core, not at an edge
        if use in SUPPLY_USES:
            layers = ",".join(sorted({layer for layer, _ in shapes}))
            rect = box([corner for _, (x1, y1, x2, y2) in shapes for corner in ((x1, y1), (x2, y2))])
            supplies.append((name, direction, layers, "-", rect))
            continue

        for layer, rect in shapes:
            edge, reached = edge_of(rect, die)
            if edge is None:
                where = " and ".join(reached) if reached else "no side"
                raise PinFileError(f"pin {name} on {layer} at {rect} reaches {where} of the die {die}")
            rows.append((name, direction, layer, edge, rect))

    def along(row):
        rect = row[4]
        centre = (rect[0] + rect[2], rect[1] + rect[3])
        return EDGES.index(row[3]), centre[0] if row[3] in "NS" else centre[1], row[0]

    if not rows and not supplies:
        raise PinFileError("PINS section without pins")
    return sorted(rows, key=along) + sorted(supplies)


def microns(value, units):
    digits = len(str(units)) - 1 if str(units).strip("0") == "1" else len(str(units))
    return f"{value / units:.{digits}f}"


def write_pin_file(path, out):
    design, units, die, statements = read_def(path)
    rows = pin_rows(die, statements)
    lines = [f"# {design} pins, generated by scripts/pin_file.py from the final DEF; do not edit",
             f"# um; die ({microns(die[0], units)} {microns(die[1], units)}) "
             f"({microns(die[2], units)} {microns(die[3], units)}); x y is the centre, x1 y1 x2 y2 the shape; "
             "supply pins span the core and give the box around their shapes",
             "\t".join(COLUMNS)]
    for name, direction, layer, edge, rect in rows:
        centre = [(rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2]
        lines.append("\t".join([name, direction.lower(), layer, edge] +
                               [microns(value, units) for value in centre + list(rect)]))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(rows)


# Bad inputs

def run_cases(path):
    """Each bad DEF must fail with its message, and each good one pass."""
    with open(path) as handle:
        cases = json.load(handle)
    folder = os.path.dirname(path)
    scratch = os.environ.get("TMPDIR", "/tmp")
    wrong = 0
    for case in cases:
        out = os.path.join(scratch, f"pin_file_case_{os.getpid()}.pins")
        try:
            count = write_pin_file(os.path.join(folder, case["def"]), out)
            result = f"passed with {count} rows"
            failed = False
        except (PinFileError, OSError, ValueError, IndexError) as error:
            result = f"failed: {error}"
            failed = True
        finally:
            if os.path.exists(out):
                os.remove(out)
        expected = case.get("fails")
        good = (failed and expected.lower() in result.lower()) if expected else not failed
        print(f"{'ok   ' if good else 'WRONG'} {case['name']}: {result}")
        wrong += not good
    print(f"{len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong or not cases else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", metavar="DEF")
    parser.add_argument("out", nargs="?", metavar="OUT")
    parser.add_argument("--cases", help="JSON list of DEF files that must fail or pass")
    args = parser.parse_args()
    if args.cases:
        return run_cases(args.cases)
    if not (args.def_file and args.out):
        parser.error("DEF and OUT are needed")
    try:
        count = write_pin_file(args.def_file, args.out)
    except (PinFileError, OSError) as error:
        print(f"pin_file: {error}", file=sys.stderr)
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1
    print(f"{args.out}: {count} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
