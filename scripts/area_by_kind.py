#!/usr/bin/env python3
"""Cell area of a layout by kind, from its DEF and the LEF files."""

import argparse
import re
import sys
from collections import defaultdict

from power_groups import group_of

# Kinds of the power groups, gathered as the floorplan derivation counts them
SUMMARY = {
    "combinational": "logic",
    "registers": "registers",
    "clock tree buffers": "clock tree and gates",
    "clock gates": "clock tree and gates",
    "clock wrapper cells": "clock tree and gates",
    "clock port buffers": "port buffers",
    "input port buffers": "port buffers",
    "output port buffers": "port buffers",
    "hold buffers": "hold buffers",
    "macros": "macros",
    "physical cells": "taps and fill",
}
ORDER = ["logic", "registers", "clock tree and gates", "repair", "hold buffers", "port buffers",
         "macros", "taps and fill"]
MACRO_CLOCK = re.compile(r"^macro_clkbuf_\d+$")


def fail(message):
    sys.exit(f"area_by_kind: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes


def read_components(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not body:
        fail(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body.group(2), re.M)
    if len(components) != int(body.group(1)):
        fail(f"{path}: read {len(components)} of {body.group(1)} components")
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail(f"{path}: no ROW")
    left = min(int(x) for x, _, _, _, _, _ in rows)
    bottom = min(int(y) for _, y, _, _, _, _ in rows)
    right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows)
    height = max(int(y) for _, y, _, _, _, _ in rows) - bottom
    return [(name.replace("\\", ""), master) for name, master in components], \
        (right - left) / scale, height / scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--row-height", type=float, default=0.27)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    components, width, height = read_components(args.def_file)
    height += args.row_height
    area = defaultdict(float)
    count = defaultdict(int)
    for name, master in components:
        if master not in sizes:
            fail(f"{args.def_file}: no LEF size for {master} ({name})")
        group = group_of(name, master)
        kind = "clock tree and gates" if MACRO_CLOCK.match(name) else SUMMARY.get(group, "repair")
        area[kind] += sizes[master]
        count[kind] += 1

    core = width * height
    cells = sum(area[kind] for kind in ORDER[:6])
    print(f"{'kind':22} {'count':>7} {'um2':>10} {'of core':>8}")
    for kind in ORDER:
        print(f"{kind:22} {count[kind]:7} {area[kind]:10.1f} {100 * area[kind] / core:7.2f}%")
    print(f"{'cells':22} {sum(count[k] for k in ORDER[:6]):7} {cells:10.1f} {100 * cells / core:7.2f}%")
    print(f"core {width:.2f} x {height:.2f} um, {core:.1f} um2; cells and macros "
          f"{cells + area['macros']:.1f} um2, utilization {100 * (cells + area['macros']) / core:.2f}%")


if __name__ == "__main__":
    main()
