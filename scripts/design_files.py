#!/usr/bin/env python3
"""Rewrites the "files" lists of designs/shaper_slice.json and designs/shaper_top.json from rtl/.

The lists are generated: run this script after adding or renaming an RTL file. Packages come first, then
every module after the modules it instantiates, and the level's top last. The slice is tested where it stands
in the top, so its bench files are the rest of the top's RTL followed by the testbench.
"""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = {"fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"}
BENCH_LIST = ROOT / "tb" / "files.f"
BENCH_DEFAULT = ["tb/shaper_tb.sv"]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def scan_rtl():
    """Maps each module and package of rtl/ to its file and the names it uses."""
    units = {}
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = strip_comments(path.read_text())
        names = re.findall(r"^\s*(?:module|package)\s+(?:automatic\s+|static\s+)?(\w+)", text, flags=re.M)
        for name in names:
            units[name] = {"file": path.relative_to(ROOT).as_posix(), "text": text}
    for name, unit in units.items():
        used = set(re.findall(r"\b(\w+)\s*::", unit["text"]))
        for other in units:
            if other != name and re.search(r"\b%s\b\s*(?:#\s*\(|\w+\s*[\[(])" % re.escape(other), unit["text"]):
                used.add(other)
        unit["uses"] = sorted(used & set(units))
        unit["package"] = bool(re.search(r"^\s*package\s+%s\b" % re.escape(name), unit["text"], flags=re.M))
    return units


def ordered_files(units, top):
    if top not in units:
        sys.exit(f"design_files: no module {top} in rtl/")
    order = []

    def visit(name, trail):
        if name in trail:
            sys.exit(f"design_files: {' -> '.join(trail + [name])} instantiates itself")
        for used in units[name]["uses"]:
            visit(used, trail + [name])
        if units[name]["file"] not in order:
            order.append(units[name]["file"])

    visit(top, [])
    packages = [units[name]["file"] for name in units if units[name]["package"] and units[name]["file"] in order]
    packages.sort(key=lambda file: (file != "rtl/shaper_pkg.sv", file))
    return packages + [file for file in order if file not in packages]


def bench_files(design_files):
    if not BENCH_LIST.exists():
        return list(BENCH_DEFAULT)
    files = []
    for line in BENCH_LIST.read_text().splitlines():
        word = line.split("#")[0].split("//")[0].strip()
        if not word or word[0] in "-+":
            continue
        if word in design_files or Path(word).stem in MACRO_MODELS or word.startswith("rtl/"):
            continue
        files.append(word)
    return files


def update(name, files, bench):
    path = ROOT / "designs" / f"{name}.json"
    design = json.loads(path.read_text())
    design["files"] = files
    design["bench"]["files"] = bench
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{path.relative_to(ROOT)}: {len(files)} files, bench {len(bench)}")


def main():
    units = scan_rtl()
    top_files = ordered_files(units, "shaper_top")
    slice_files = ordered_files(units, "shaper_slice")
    tests = bench_files(set(top_files))
    rest = [file for file in top_files if file not in slice_files]
    update("shaper_top", top_files, tests)
    update("shaper_slice", slice_files, rest + tests)


if __name__ == "__main__":
    main()
