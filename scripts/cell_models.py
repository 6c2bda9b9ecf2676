#!/usr/bin/env python3
"""Write one simulation file of the kit's cell models for every Vt that the layout uses."""
import argparse
import glob
import os
import re
import sys

SUFFIX = "_ASAP7_75t_R"
VTS = ["L", "R", "SL"]
BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kit_dir", help="the platform's verilog/stdcell folder")
    parser.add_argument("output")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(args.kit_dir, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        sys.exit(f"cell models: kit files missing in {args.kit_dir}: {missing or 'the RVT models'}")

    primitives, modules = {}, {}
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0).strip())
    if not modules or not any(name.startswith("SDFH") for name in modules):
        sys.exit("cell models: no scan flop model found")

    # Each Vt gets its own copy of the RVT model, renamed; the tables are shared
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for vt in VTS:
            for name, body in modules.items():
                if not name.endswith(SUFFIX):
                    continue
                renamed = name[: -len(SUFFIX)] + f"_ASAP7_75t_{vt}"
                out.write(body.replace(name, renamed, 1) + "\n\n")
    print(f"cell models: {len(modules)} cells in {len(VTS)} Vts, {len(primitives)} tables -> {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
