#!/usr/bin/env python3
"""Leakage of a layout by threshold-voltage flavour at SS and TT, from its DEF.

Each cell's leakage is the mean of its Liberty leakage_power values over the input
states that they list, which treats the states as equally likely.
"""
import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"FAIL leakage: {message}")
    sys.exit(1)


def liberty_files(directory, corner):
    files = []
    for flavour in FLAVOURS.values():
        for group in GROUPS:
            found = glob.glob(os.path.join(directory, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                fail(f"{len(found)} Liberty files for {group} {flavour} at {corner} in {directory}")
            files.append(found[0])
    for macro in ("fakeram_256x128", "fakeram_256x64"):
        path = os.path.join(directory, f"{macro}.lib")
        if not os.path.exists(path):
            fail(f"no Liberty {path}")
        files.append(path)
    return files


def read_leakage(path):
    """Mean leakage of every cell in one Liberty file, in uW."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?', text)
    if not unit:
        fail(f"no leakage_power_unit in {path}")
    scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}[unit.group(1)]
    cells = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        total = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
        values = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{[^{}]*?value\s*:\s*\"?([-\d.eE+]+)", body)]
        if values:
            cells[name] = scale * sum(values) / len(values)
        elif total:
            cells[name] = scale * float(total.group(1))
        else:
            fail(f"cell {name} in {path} has no leakage")
    if not cells:
        fail(f"no cells in {path}")
    return cells


def def_masters(path):
    if not os.path.exists(path):
        fail(f"no layout {path}")
    counts = Counter()
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"unparsed component line in {path}: {line.strip()}")
                counts[fields[2]] += 1
    if declared is None or not inside:
        fail(f"{path} has no COMPONENTS section")
    if sum(counts.values()) != declared:
        fail(f"read {sum(counts.values())} of the {declared} components in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--libraries", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms", "asap7", "lib", "NLDM"))
    args = parser.parse_args()

    masters = def_masters(args.def_file)
    corners = {}
    for corner in ("SS", "TT"):
        table = {}
        for path in liberty_files(args.libraries, corner):
            table.update(read_leakage(path))
        corners[corner] = table

    sums = {corner: Counter() for corner in corners}
    cells = Counter()
    physical = 0
    for master, count in masters.items():
        if PHYSICAL.match(master):
            physical += count
            continue
        if master.startswith("fakeram"):
            flavour = "macro"
        else:
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if not match:
                fail(f"no flavour in master {master}")
            flavour = FLAVOURS[match.group(1)]
        for corner, table in corners.items():
            if master not in table:
                fail(f"no {corner} Liberty for {master}")
            sums[corner][flavour] += count * table[master]
        cells[flavour] += count

    print(f"{args.def_file}: {sum(cells.values())} cells and macros, {physical} fill, tap and decap cells left out")
    print(f"{'flavour':8s} {'cells':>8s} {'SS uW':>10s} {'TT uW':>10s} {'SS/TT':>7s}")
    for flavour in ("RVT", "LVT", "SLVT", "macro"):
        ss, tt = sums["SS"][flavour], sums["TT"][flavour]
        ratio = f"{ss / tt:7.2f}" if tt else "      -"
        print(f"{flavour:8s} {cells[flavour]:8d} {ss:10.1f} {tt:10.1f} {ratio}")
    logic_ss = sum(v for k, v in sums["SS"].items() if k != "macro")
    logic_tt = sum(v for k, v in sums["TT"].items() if k != "macro")
    print(f"{'cells':8s} {sum(c for k, c in cells.items() if k != 'macro'):8d} {logic_ss:10.1f} {logic_tt:10.1f} {logic_ss / logic_tt:7.2f}")


if __name__ == "__main__":
    main()
