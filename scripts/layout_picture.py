#!/usr/bin/env python3
"""Layout picture of a placed DEF: macros, cells, taps, supply straps, pins and congestion."""
import argparse
import re
import struct
import zlib

import numpy as np

COLOURS = {
    "die": (250, 250, 250),
    "cell": (180, 180, 180),
    "tap": (60, 60, 60),
    "macro": (90, 120, 200),
    "block": (240, 200, 200),
    "strap": (40, 150, 40),
    "pin": (210, 0, 0),
    "heat1": (245, 215, 0),
    "heat2": (255, 120, 0),
    "heat3": (220, 0, 0),
}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes, strap_layers):
    units = 1000.0
    die = None
    shapes = []
    section = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(v) / units for v in match.groups()]
    for statement in text.split(";"):
        words = statement.split()
        while len(words) >= 2 and words[0] == "END":
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
            section = words[0]
            words = words[2:]
            if not words:
                continue
        if section == "COMPONENTS" and words[0] == "-":
            master = words[2]
            if "+" not in words:
                continue
            for key in ("PLACED", "FIXED", "FIRM"):
                if key in words:
                    at = words.index(key)
                    x, y = float(words[at + 2]) / units, float(words[at + 3]) / units
                    orient = words[at + 5]
                    width, height = sizes.get(master, (0.0, 0.0))
                    if orient in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    kind = "tap" if master.startswith("TAPCELL") else "cell" if "ASAP7" in master else "macro"
                    shapes.append((kind, x, y, x + width, y + height))
        elif section == "PINS" and words[0] == "-":
            joined = " ".join(words)
            rect = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined)
            place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", joined)
            if rect and place and "+ SPECIAL" not in joined:
                x1, y1, x2, y2 = (int(v) / units for v in rect.groups())
                px, py = int(place.group(2)) / units, int(place.group(3)) / units
                half = max(abs(x2 - x1), abs(y2 - y1), 1.0)
                shapes.append(("pin", px - half / 2, py - half / 2, px + half / 2, py + half / 2))
        elif section == "BLOCKAGES" and words[0] == "-" and "PLACEMENT" in words:
            joined = " ".join(words)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", joined):
                x1, y1, x2, y2 = (int(v) / units for v in rect.groups())
                shapes.append(("block", x1, y1, x2, y2))
        elif section == "SPECIALNETS" and words[0] == "-":
            joined = " ".join(words)
            for wire in re.finditer(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", joined):
                layer, width, x1, y1, x2, y2 = wire.groups()
                if layer not in strap_layers:
                    continue
                half = int(width) / units / 2
                x1, y1 = int(x1) / units, int(y1) / units
                x2 = x1 if x2 == "*" else int(x2) / units
                y2 = y1 if y2 == "*" else int(y2) / units
                shapes.append(("strap", min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return die, shapes


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--straps", default="M5")
    parser.add_argument("--heatmap", help="CSV of x1,y1,x2,y2,usage in um, drawn over the cells")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, shapes = read_def(args.def_file, sizes, set(args.straps.split(",")))
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    image = np.zeros((height, args.width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["die"]

    def fill(kind, bx1, by1, bx2, by2):
        c1 = int((bx1 - x0) * scale)
        c2 = max(c1 + 1, int(round((bx2 - x0) * scale)))
        r1 = height - int(round((by2 - y0) * scale))
        r2 = max(r1 + 1, height - int((by1 - y0) * scale))
        image[max(r1, 0):min(r2, height), max(c1, 0):min(c2, args.width)] = COLOURS[kind]

    order = ["block", "cell", "tap", "macro", "strap"]
    for kind in order:
        for shape in shapes:
            if shape[0] == kind:
                fill(*shape)
    if args.heatmap:
        with open(args.heatmap) as handle:
            for line in handle:
                fields = line.strip().split(",")
                if len(fields) != 5 or not fields[0][0].isdigit():
                    continue
                bx1, by1, bx2, by2, usage = map(float, fields)
                level = "heat3" if usage > 1.0 else "heat2" if usage > 0.9 else "heat1" if usage > 0.8 else None
                if level:
                    fill(level, bx1, by1, bx2, by2)
    for shape in shapes:
        if shape[0] == "pin":
            fill(*shape)
    write_png(args.png, image)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
