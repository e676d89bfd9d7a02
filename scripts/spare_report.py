#!/usr/bin/env python3
"""Spare cells of a placed layout and how far each control unit's registers are from them."""

import argparse
import math
import re
import sys
from collections import defaultdict

SPARE_MASTERS = [f"{cell}_ASAP7_75t_R" for cell in (
    "INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "NAND3x1", "NOR3x1", "AND4x1",
    "OR4x1", "AO21x1", "OA21x2", "AO22x1", "XOR2x2", "DFFHQNx1", "TIEHIx1", "TIELOx1")]
UNITS = ["u_replay_ctrl", "u_regs", "u_ctrl_fsm", "u_walker", "u_pacer"]
UNIT_OF = re.compile(r"^(%s)[./]" % "|".join(UNITS))
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z][a-z0-9]*\d)$")

# Fill, decaps and taps. Macros are BLOCK, never CORE.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}

LEF_BLOCK = re.compile(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", re.M | re.S)
LEF_SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", re.M)
LEF_CLASS = re.compile(r"^\s*CLASS\s+([^;]+);", re.M)
DEF_UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
DEF_COMPONENTS = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;", re.M)
DEF_END_COMPONENTS = re.compile(r"^\s*END\s+COMPONENTS\b", re.M)
DEF_ROW = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+"
                     r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"spare_report: {message}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        blocks = 0
        for kind, name, body in LEF_BLOCK.findall(read_text(path)):
            blocks += 1
            size = LEF_SIZE.search(body)
            try:
                width, height = float(size.group(1)), float(size.group(2))
            except (AttributeError, ValueError):
                fail(f"{path}: {kind} {name} has no readable SIZE")
            if width <= 0 or height <= 0:
                fail(f"{path}: {kind} {name} has SIZE {width} BY {height}")
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            words = LEF_CLASS.search(body)
            masters[name] = (width, height, words.group(1).split() if words else [])
        if not blocks:
            fail(f"{path}: no MACRO or SITE")
    return masters, sites


def is_standard_cell(lef_class):
    return bool(lef_class) and lef_class[0] == "CORE" and not PHYSICAL_CLASSES.intersection(lef_class[1:])


def read_def(path, masters, sites):
    text = read_text(path)
    units = DEF_UNITS.search(text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    header = DEF_COMPONENTS.search(text)
    if not header:
        fail(f"{path}: no COMPONENTS section")
    end = DEF_END_COMPONENTS.search(text, header.end())
    if not end:
        fail(f"{path}: COMPONENTS has no END COMPONENTS")

    # Core: bounding box of the rows
    left = bottom = math.inf
    right = top = -math.inf
    for site, x, y, across, up, step_x, step_y in DEF_ROW.findall(text):
        if site not in sites:
            fail(f"{path}: row site {site} is not in the LEF files")
        width, height = (round(value * scale) for value in sites[site])
        across, up = int(across or 1), int(up or 1)
        step_x, step_y = int(step_x or width), int(step_y or height)
        left, bottom = min(left, int(x)), min(bottom, int(y))
        right = max(right, int(x) + (across - 1) * step_x + width)
        top = max(top, int(y) + (up - 1) * step_y + height)
    if left == math.inf:
        fail(f"{path}: no ROW, so no core")
    core = ((right - left) / scale, (top - bottom) / scale)

    # Components
    cells = {"count": 0, "area": 0.0}
    spares = []
    registers = defaultdict(list)
    statements = 0
    for statement in text[header.end():end.start()].split(";"):
        component = COMPONENT.match(statement)
        if not component:
            if statement.strip():
                fail(f"{path}: cannot read component {statement.strip()[:80]!r}")
            continue
        statements += 1
        name, master = component.group(1).replace("\\", ""), component.group(2)
        if master not in masters:
            fail(f"{path}: {name} is a {master}, which is not in the LEF files")
        width, height, lef_class = masters[master]
        if is_standard_cell(lef_class):
            cells["count"] += 1
            cells["area"] += width * height

        spare = SPARE.match(name)
        unit = UNIT_OF.match(name)
        if not spare and not (unit and REGISTER.match(master)):
            continue
        place = PLACEMENT.search(statement)
        if spare:
            if not SPARE_NAME.match(name):
                fail(f"{path}: spare {name} is not named spare_<cluster>_<kind><index>")
            if master not in SPARE_MASTERS:
                fail(f"{path}: spare {name} is a {master}, which is not a spare master")
            if not place or place.group(1) not in ("PLACED", "FIXED"):
                fail(f"{path}: spare {name} is {place.group(1) if place else 'without placement'}, not PLACED or FIXED")
        elif not place or place.group(2) is None:
            fail(f"{path}: register {name} has no location")
        if place.group(4) in ROTATED:
            width, height = height, width
        centre = (int(place.group(2)) / scale + width / 2, int(place.group(3)) / scale + height / 2)
        if spare:
            spares.append((name, master, width * height, centre))
        else:
            registers[unit.group(1)].append((name, centre))

    if statements != int(header.group(1)):
        fail(f"{path}: read {statements} of {header.group(1)} components")
    return core, cells, spares, registers


class Nearest:
    """Nearest point by Manhattan distance, from square buckets searched ring by ring."""

    def __init__(self, points):
        xs = [x for _, (x, _) in points]
        ys = [y for _, (_, y) in points]
        span = max(max(xs) - min(xs), max(ys) - min(ys), 1.0)
        self.size = span / max(1, math.isqrt(len(points)))
        self.buckets = defaultdict(list)
        for name, (x, y) in points:
            self.buckets[(int(x // self.size), int(y // self.size))].append((x, y, name))
        keys = list(self.buckets)
        self.limits = (min(i for i, _ in keys), max(i for i, _ in keys),
                       min(j for _, j in keys), max(j for _, j in keys))

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        for i in range(column - radius, column + radius + 1):
            yield i, row - radius
            yield i, row + radius
        for j in range(row - radius + 1, row + radius):
            yield column - radius, j
            yield column + radius, j

    def find(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        low_i, high_i, low_j, high_j = self.limits
        reach = max(abs(column - low_i), abs(column - high_i), abs(row - low_j), abs(row - high_j))
        best, best_name = math.inf, None
        for radius in range(reach + 1):
            for key in self.ring(column, row, radius):
                for px, py, name in self.buckets.get(key, ()):
                    distance = abs(px - x) + abs(py - y)
                    if distance < best:
                        best, best_name = distance, name
            # Every bucket further out is more than radius bucket widths away
            if best <= radius * self.size:
                break
        return best, best_name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="cell and macro LEF (repeat), which must give every master in the DEF")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    core, cells, spares, registers = read_def(args.def_file, masters, sites)
    if not spares:
        fail(f"{args.def_file}: no spare found (no component named spare_*)")
    for unit in UNITS:
        if not registers[unit]:
            fail(f"{args.def_file}: unit {unit} has no register")

    core_area = core[0] * core[1]
    print(f"layout  {args.def_file}")
    print(f"core    {core[0]:.2f} x {core[1]:.2f} um, {core_area:.1f} um2 (bounding box of the rows)")
    print(f"cells   {cells['count']} standard cells, {cells['area']:.1f} um2 (LEF class CORE less SPACER "
          f"and WELLTAP, which leaves out fill, decaps, taps and macros and counts the spares)")

    # Count and area by master
    count = defaultdict(int)
    area = defaultdict(float)
    for _, master, cell_area, _ in spares:
        count[master] += 1
        area[master] += cell_area
    present = [master for master in SPARE_MASTERS if count[master]]
    print()
    print(f"{'spare master':22} {'count':>6} {'area um2':>9} {'of cells':>9} {'of core':>9}")
    for master in present + ["all"]:
        number = len(spares) if master == "all" else count[master]
        total = sum(area.values()) if master == "all" else area[master]
        print(f"{master:22} {number:6} {total:9.2f} {100 * total / cells['area']:8.3f}% "
              f"{100 * total / core_area:8.4f}%")
    missing = [master for master in SPARE_MASTERS if not count[master]]
    if missing:
        print(f"no spare of {', '.join(missing)}")

    # Farthest register of each unit from its nearest spare of each master
    searches = {master: Nearest([(name, centre) for name, kind, _, centre in spares if kind == master])
                for master in present}
    worst = {}
    for unit in UNITS:
        for master in present:
            search = searches[master]
            worst[unit, master] = max(search.find(*centre) + (name,) for name, centre in registers[unit])

    print()
    print("Farthest register of each unit from the nearest spare, um (Manhattan, between centres)")
    print(f"{'spare master':22}" + "".join(f"{unit:>14}" for unit in UNITS))
    for master in present:
        print(f"{master:22}" + "".join(f"{worst[unit, master][0]:14.1f}" for unit in UNITS))
    print(f"{'registers':22}" + "".join(f"{len(registers[unit]):14}" for unit in UNITS))

    print()
    print(f"{'unit':14} {'spare master':22} {'um':>7}  register, nearest spare")
    for unit in UNITS:
        for master in present:
            distance, spare, register = worst[unit, master]
            print(f"{unit:14} {master:22} {distance:7.1f}  {register}, {spare}")


if __name__ == "__main__":
    main()
