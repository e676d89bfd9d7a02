#!/usr/bin/env python3
"""Power by cell group, by module and by register from a per-instance power table."""

import argparse
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INDEX = re.compile(r"\[\d+\]")

# Instance names given by the layout tools, first match wins
KINDS = [
    ("clock tree buffers", re.compile(r"^(clkbuf|clkinv|cts)")),
    ("clock port buffers", re.compile(r"^(clk\d+|scan_clk|hclk|replay_clk)_buffer\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("split", re.compile(r"^split\d+$")),
    ("gate_sizing", re.compile(r"^gate_sizing\d+$")),
    ("wire", re.compile(r"^wire\d+$")),
    ("max_*", re.compile(r"^max_\w+\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("input port buffers", re.compile(r"^input\d+$")),
    ("output port buffers", re.compile(r"^output\d+$")),
]
REPAIR_KINDS = [kind for kind, _ in KINDS[2:]]

# Cells of the RTL's own clock wrappers (clock_mux, clock_buf, clock_or, clock_gate)
CLOCK_WRAPPER = re.compile(r"^u_(replay_test_mux|hclk_test_mux|replay_clk_buf|rate_mux\.u_or|"
                           r"rate_mux\.u_gate\d+)\.u_\w+$")


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: first line is not the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: expected {len(HEADER)} fields, got {len(fields)}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: power is not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total is not the sum of its parts")
        rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_masters(path):
    """Instance to master from a DEF COMPONENTS section, for tables that lack the cell."""
    masters = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    try:
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not masters:
        fail(f"{path}: no COMPONENTS")
    return masters


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if PHYSICAL_CELL.match(cell):
        return "physical cells"
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_WRAPPER.match(name):
        return "clock wrapper cells"
    if REGISTER_CELL.match(cell):
        return "registers"
    return "combinational"


def module_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    if re.match(r"^_\d+_", name):
        return "(synthesized, unnamed)"
    return "(layout tools)"


def register_of(name):
    return INDEX.sub("[*]", re.sub(r"\$.*$", "", name))


class Sum:
    def __init__(self):
        self.count = 0
        self.parts = [0.0, 0.0, 0.0]

    def add(self, internal, switching, leakage):
        self.count += 1
        self.parts[0] += internal
        self.parts[1] += switching
        self.parts[2] += leakage

    @property
    def total(self):
        return sum(self.parts)


def print_sums(title, sums, order=None, limit=None):
    names = order or sorted(sums, key=lambda name: -sums[name].total)
    if limit:
        names = names[:limit]
    width = max(len(title), *(len(name) for name in names))
    print(f"{title:{width}} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total':>9}")
    for name in names:
        entry = sums[name]
        print(f"{name:{width}} {entry.count:7} " +
              " ".join(f"{1e3 * part:9.3f}" for part in entry.parts) + f" {1e3 * entry.total:9.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-instance power table (instances.tsv)")
    parser.add_argument("--def", dest="def_file", help="DEF whose masters replace the table's cells")
    args = parser.parse_args()

    rows = read_table(args.table)
    if args.def_file:
        masters = read_masters(args.def_file)
        missing = [name for name, *_ in rows if name not in masters]
        if missing:
            fail(f"{len(missing)} instances of the table are not in {args.def_file}, e.g. {missing[0]}")
        rows = [(name, masters[name], *power) for name, _, *power in rows]

    groups = defaultdict(Sum)
    modules = defaultdict(Sum)
    registers = defaultdict(Sum)
    total = Sum()
    for name, cell, *power in rows:
        group = group_of(name, cell)
        groups[group].add(*power)
        if group != "physical cells":
            modules[module_of(name)].add(*power)
            total.add(*power)
        if group == "registers":
            registers[register_of(name)].add(*power)

    print(f"{args.table}: {len(rows)} instances, {total.count} not physical-only, "
          f"{1e3 * total.total:.3f} mW (mW below)")
    print()
    order = ["clock tree buffers", "clock port buffers", "clock gates", "clock wrapper cells",
             "registers", "combinational", "macros", *REPAIR_KINDS, "physical cells"]
    for name in order:
        groups[name]
    groups["all"] = total
    print_sums("group", groups, order + ["all"])
    clock = Sum()
    repair = Sum()
    for name in order:
        target = clock if name.startswith("clock") else repair if name in REPAIR_KINDS else None
        if target:
            target.count += groups[name].count
            target.parts = [a + b for a, b in zip(target.parts, groups[name].parts)]
    print()
    print_sums("summary", {"clock network": clock, "registers": groups["registers"],
                           "combinational": groups["combinational"], "repair buffers": repair,
                           "macros": groups["macros"]})
    print()
    print_sums("module", modules)
    print()
    print_sums("register group (top 30)", registers, limit=30)


if __name__ == "__main__":
    main()
