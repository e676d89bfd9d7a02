#!/usr/bin/env python3
"""Effective input pin capacitance for a hand-off Liberty view, and its check against the lumped view."""

import argparse
import bisect
import gzip
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"

# Rounding allowed between the view, the timer's loads and Ceff, in fF. Both print six
# decimals, and on release 1.5 they agreed within 1.1e-5 fF.
ROUNDING = 1e-4


# Table written by views_effective_cap.tcl

TRACE = {
    "seed": re.compile(r"delay_calc: seed driver slew (\S+)$"),
    "driver": re.compile(r"delay_calc:   driver cell (\S+) ([v^])$"),
    "arc": re.compile(r"delay_calc:   (\S+) ([v^]) -> (\S+) ([v^]) \(combinational\)$"),
    "input": re.compile(rf"delay_calc:     in_slew = ({NUMBER}) load_cap = ({NUMBER}) lumped$"),
    "gate": re.compile(rf"delay_calc:     gate delay = ({NUMBER}) intrinsic = ({NUMBER}) slew = ({NUMBER})$"),
    "load": re.compile(rf"delay_calc:     (\S+) load delay = ({NUMBER}) slew = ({NUMBER})$"),
}
EDGES = {"^": "rise", "v": "fall"}


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_timing(path):
    timing = {"libraries": [], "clocks": set(), "inputs": [], "cap": {}, "slew": {}, "drive": {}}
    trace = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        kind = words[0] if words else ""
        try:
            if kind == "library" and len(words) == 2:
                timing["libraries"].append(words[1])
            elif kind == "clock" and len(words) == 2:
                timing["clocks"].add(words[1])
            elif kind == "input" and len(words) == 2:
                timing["inputs"].append(words[1])
            elif kind == "cap" and len(words) == 4:
                timing["cap"][words[1]] = (float(words[2]), float(words[3]))
            elif kind == "slew" and len(words) == 5 and words[2] in ("rise", "fall") and words[3] in ("min", "max"):
                timing["slew"][tuple(words[1:4])] = float(words[4])
            elif kind == "trace":
                trace.append((number, line[len("trace "):]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number}: cannot parse '{line}'")
    if not timing["inputs"]:
        raise Failure(f"{path}: no input ports")
    blocks = read_trace(path, trace)

    # Two blocks for each edge of a port, min analysis first, each held to the port's slew
    for port in timing["inputs"]:
        if port not in blocks:
            raise Failure(f"{path}: no driver delay for input {port}")
        if port not in timing["cap"]:
            raise Failure(f"{path}: no load for input {port}")
        found = {"rise": [], "fall": []}
        for block in blocks[port]:
            if "arc" not in block or "gate" not in block or not block["slews"]:
                raise Failure(f"{path} line {block['line']}: incomplete driver delay for {port}")
            if len(set(block["slews"])) != 1:
                raise Failure(f"{path} line {block['line']}: two input slews for {port}")
            if block["arc"][3] != block["edge"]:
                raise Failure(f"{path} line {block['line']}: arc {block['arc']} does not end in {block['edge']}")
            found[block["edge"]].append(block)
        for edge, pair in found.items():
            if len(pair) != 2:
                raise Failure(f"{path}: {len(pair)} {edge} driver delays for {port}, expected 2")
            for limit, block in zip(("min", "max"), pair):
                slew = timing["slew"].get((port, edge, limit))
                if slew is None:
                    raise Failure(f"{path}: no {edge} {limit} slew for {port}")
                if abs(slew - block["drive_slew"]) > 1e-5:
                    raise Failure(f"{path}: {port} {edge} {limit} slew {slew} against {block['drive_slew']} in the trace")
                timing["drive"][(port, edge, limit)] = block
    return timing


def read_trace(path, trace):
    """Driver blocks of each seeded port. The recalculation behind a port ends its blocks."""
    blocks = {}
    port = None
    block = None
    for number, line in trace:
        if not line.startswith("delay_calc: "):
            raise Failure(f"{path} line {number}: not a delay calculator line: '{line}'")
        seed = TRACE["seed"].match(line)
        driver = TRACE["driver"].match(line)
        arc = TRACE["arc"].match(line)
        given = TRACE["input"].match(line)
        gate = TRACE["gate"].match(line)
        if seed:
            port = seed.group(1)
            if port in blocks:
                raise Failure(f"{path} line {number}: {port} seeded twice")
            blocks[port] = []
            block = None
        elif port is None:
            continue
        elif driver:
            block = {"cell": driver.group(1), "edge": EDGES[driver.group(2)], "line": number, "slews": []}
            blocks[port].append(block)
        elif block is not None and arc and "arc" not in block:
            block["arc"] = (arc.group(1), EDGES[arc.group(2)], arc.group(3), EDGES[arc.group(4)])
        elif block is not None and given and "gate" not in block:
            block["slews"].append(float(given.group(1)))
        elif block is not None and gate and "gate" not in block:
            block["gate"], block["intrinsic"], block["drive_slew"] = (float(value) for value in gate.groups())
        elif block is not None and "gate" in block and TRACE["load"].match(line):
            continue
        else:
            port = None
            block = None
    return blocks


# Driving cell tables

def group_body(text, start):
    """Text inside the braces of the group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise Failure("unbalanced braces")


def groups(text, kind, name):
    label = re.escape(name)
    return [group_body(text, match.start()) for match in re.finditer(rf"\b{kind}\s*\(\s*\"?{label}\"?\s*\)\s*\{{", text)]


def numbers(text, key):
    match = re.search(rf"\b{key}\s*\(([^)]*)\)", text)
    if not match:
        return None
    return [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", match.group(1))]


class Table:
    """A Liberty table of input slew and load, interpolated and extrapolated as the timer does."""

    def __init__(self, slews, loads, values, where):
        self.slews, self.loads, self.values, self.where = slews, loads, values, where
        if len(values) != len(slews) or any(len(row) != len(loads) for row in values):
            raise Failure(f"{where}: table size does not match its axes")
        if len(slews) < 2 or len(loads) < 2:
            raise Failure(f"{where}: an axis with fewer than two points")

    @staticmethod
    def segment(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def row_at(self, slew):
        index, fraction = self.segment(self.slews, slew)
        return [a + fraction * (b - a) for a, b in zip(self.values[index], self.values[index + 1])]

    def value(self, slew, load):
        row = self.row_at(slew)
        index, fraction = self.segment(self.loads, load)
        return row[index] + fraction * (row[index + 1] - row[index])

    def load_for(self, slew, target):
        """The load at which the table gives target at this input slew."""
        row = self.row_at(slew)
        if any(b <= a for a, b in zip(row, row[1:])):
            raise Failure(f"{self.where}: the table does not rise with the load at slew {slew}")
        index = min(max(bisect.bisect_right(row, target) - 1, 0), len(row) - 2)
        fraction = (target - row[index]) / (row[index + 1] - row[index])
        return self.loads[index] + fraction * (self.loads[index + 1] - self.loads[index])


def driver_tables(libraries, cell, from_pin, to_pin):
    for library in libraries:
        text = read_text(library)
        cells = groups(text, "cell", cell)
        if not cells:
            continue
        for pin in groups(cells[0], "pin", to_pin):
            for timing in groups(pin, "timing", ""):
                related = re.search(r"\brelated_pin\s*:\s*\"?(\w+)\"?", timing)
                if related and related.group(1) == from_pin:
                    return {kind: arc_table(library, text, cell, timing, kind)
                            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        raise Failure(f"{library}: {cell} has no arc from {from_pin} to {to_pin}")
    raise Failure(f"no library of the session holds {cell}")


def arc_table(library, text, cell, timing, kind):
    where = f"{library} {cell} {kind}"
    match = re.search(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*\)\s*\{{", timing)
    if not match:
        raise Failure(f"{where}: missing")
    body = group_body(timing, match.start())
    templates = groups(text, "lu_table_template", match.group(1))
    if not templates:
        raise Failure(f"{where}: no template {match.group(1)}")
    variables = []
    for n in (1, 2):
        found = re.search(rf"\bvariable_{n}\s*:\s*(\w+)", templates[0])
        variables.append(found.group(1) if found else None)
    axes = [numbers(body, f"index_{n}") or numbers(templates[0], f"index_{n}") for n in (1, 2)]
    values = numbers(body, "values")
    if None in axes or values is None:
        raise Failure(f"{where}: an index or the values missing")
    axes = [axis[0] for axis in axes]
    if variables == ["input_net_transition", "total_output_net_capacitance"]:
        return Table(axes[0], axes[1], values, where)
    if variables == ["total_output_net_capacitance", "input_net_transition"]:
        return Table(axes[1], axes[0], [list(row) for row in zip(*values)], where)
    raise Failure(f"{where}: table variables {variables}")


# Liberty view

ATTRIBUTE = re.compile(rf"^(\s*)(capacitance|rise_capacitance|fall_capacitance)\s*:\s*({NUMBER})\s*;\s*$")
RANGE = re.compile(rf"^(\s*)(rise|fall)_capacitance_range\s*\(\s*({NUMBER})\s*,\s*({NUMBER})\s*\)\s*;\s*$")
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
SIMPLE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
KEYS = ("capacitance", "rise_capacitance", "fall_capacitance", "rise_range", "fall_range")


def read_view(path):
    """Lines of the view and, for each pin, its direction, clock flag and capacitance lines."""
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no file {path}")
    lines = path.read_bytes().decode("utf-8").splitlines(keepends=True)
    pins = {}
    stack = []
    for index, raw in enumerate(lines):
        line = raw.rstrip("\r\n")
        braces = re.sub(r"\"[^\"]*\"", "", re.sub(r"/\*.*?\*/", "", line))
        pin = stack[-1] if stack and stack[-1] is not None and stack[-1]["open"] else None
        if pin is not None:
            attribute = ATTRIBUTE.match(line)
            span = RANGE.match(line)
            simple = SIMPLE.match(line)
            key = None
            if attribute:
                key, value = attribute.group(2), float(attribute.group(3))
            elif span:
                key, value = span.group(2) + "_range", (float(span.group(3)), float(span.group(4)))
            elif "capacitance" in line and not re.match(r"^\s*max_capacitance\s*:", line):
                raise Failure(f"{path} line {index + 1}: cannot parse '{line.strip()}'")
            elif simple and simple.group(1) == "direction":
                pin["direction"] = simple.group(2).strip()
            elif simple and simple.group(1) == "clock":
                pin["clock"] = simple.group(2).strip() == "true"
            if key is not None:
                if key in pin["lines"]:
                    raise Failure(f"{path} line {index + 1}: second {key} in pin {pin['name']}")
                pin["lines"][key] = index
                pin["values"][key] = value
        for _ in range(braces.count("{")):
            group = GROUP.match(line)
            if group and group.group(1) == "pin" and braces.count("{") == 1:
                name = group.group(2)
                if name in pins:
                    raise Failure(f"{path} line {index + 1}: pin {name} twice")
                pins[name] = {"name": name, "lines": {}, "values": {}, "clock": False, "open": True}
                stack.append(pins[name])
            else:
                stack.append(None)
        for _ in range(braces.count("}")):
            if not stack:
                raise Failure(f"{path} line {index + 1}: unbalanced braces")
            closed = stack.pop()
            if closed is not None:
                closed["open"] = False
    if stack:
        raise Failure(f"{path}: unbalanced braces at the end")
    if not pins:
        raise Failure(f"{path}: no pins")
    for pin in pins.values():
        if pin.get("direction") == "input" and sorted(pin["lines"]) != sorted(KEYS):
            raise Failure(f"{path}: input pin {pin['name']} has {sorted(pin['lines'])}, expected {list(KEYS)}")
    return lines, pins


def cap_lines(lines, pin, values):
    """New text of the pin's capacitance lines whose value changes, in the view's own format."""
    out = {}
    for key in KEYS:
        if values[key] == pin["values"][key]:
            continue
        line = lines[pin["lines"][key]]
        ending = line[len(line.rstrip("\r\n")):]
        indent = re.match(r"^\s*", line).group(0)
        if key == "capacitance":
            text = f"capacitance : {values[key]:.4f};"
        elif key.endswith("_range"):
            text = f"{key[:4]}_capacitance_range ({values[key][0]:.6f}, {values[key][1]:.6f});"
        else:
            text = f"{key} : {values[key]:.6f};"
        out[pin["lines"][key]] = indent + text + ending
    return out


# Rewrite

def effective(timing, pins, path, max_end):
    """New capacitance of every data input, and a row per port, edge and analysis."""
    clocks = timing["clocks"] | {name for name, pin in pins.items() if pin["clock"]}
    view_inputs = {name for name, pin in pins.items() if pin.get("direction") == "input"}
    flat_inputs = set(timing["inputs"])
    if view_inputs != flat_inputs:
        raise Failure(f"{path}: inputs only in the view {sorted(view_inputs - flat_inputs)[:5]}, "
                      f"only in the layout {sorted(flat_inputs - view_inputs)[:5]}")
    tables = {}
    rows = []
    errors = []
    result = {}
    for port in timing["inputs"]:
        if port in clocks:
            continue
        pin = pins[port]
        lumped = {edge: pin["values"][f"{edge}_range"] for edge in ("rise", "fall")}
        low_total, high_total = timing["cap"][port]
        if abs(min(lumped["rise"][0], lumped["fall"][0]) - low_total) > ROUNDING or \
                abs(max(lumped["rise"][1], lumped["fall"][1]) - high_total) > ROUNDING:
            raise Failure(f"{path}: {port} carries {lumped} fF in the view and {low_total} to {high_total} fF "
                          f"on the layout, so the view was written from another layout")
        values = {}
        for edge in ("rise", "fall"):
            found = {}
            for limit, lumped_value in zip(("min", "max"), lumped[edge]):
                block = timing["drive"][(port, edge, limit)]
                key = (block["cell"], block["arc"][0], block["arc"][2])
                if key not in tables:
                    tables[key] = driver_tables(timing["libraries"], *key)
                delay = tables[key]["cell_" + edge]
                slew = block["slews"][0]
                if abs(delay.value(slew, 0.0) - block["intrinsic"]) > 0.001:
                    raise Failure(f"{port} {edge}: {block['cell']} table gives {delay.value(slew, 0.0):.6f} ps "
                                  f"at no load, the timer {block['intrinsic']:.6f} ps")

                # Match the driver's delay, not its slew. The slew at the driver of a resistive
                # net has a long tail and would ask for more than the lumped load.
                load = delay.load_for(slew, block["gate"])
                if load < -ROUNDING:
                    raise Failure(f"{port} {edge} {limit}: driver delay {block['gate']} ps is under the "
                                  f"table's delay at no load")
                if load > lumped_value + ROUNDING:
                    errors.append(f"{port} {edge} {limit}: {load:.6f} fF against {lumped_value:.6f} fF lumped")
                found[limit] = min(max(load, 0.0), lumped_value)
                rows.append((port, edge, limit, lumped_value, found[limit], delay.value(slew, lumped_value),
                             block["gate"], block["drive_slew"],
                             tables[key][edge + "_transition"].value(slew, found[limit])))

            # By default only the low end of the range, which hold reads, takes Ceff. The view's
            # arcs time the port wire from an ideal ramp at the pin, faster than from the real
            # driver, so Ceff at the high end reads setup optimistic (up to 10 ps at SS on
            # release 1.5). The low end takes the smaller figure, since the timer settles Ceff
            # only to about 1%.
            low = round(min(found.values()), 6)
            high = round(max(found.values()), 6) if max_end == "effective" else lumped[edge][1]
            values[edge] = (low, high)
        capacitance = round(max(values["rise"][1], values["fall"][1]), 4)
        result[port] = {
            "capacitance": min(capacitance, pin["values"]["capacitance"]),
            "rise_capacitance": values["rise"][1],
            "fall_capacitance": values["fall"][1],
            "rise_range": values["rise"],
            "fall_range": values["fall"],
        }
    if errors:
        raise Failure("effective capacitance above the lumped value, which a resistive net cannot give:\n  "
                      + "\n  ".join(errors))
    return result, rows, clocks & view_inputs


def rewrite(arguments):
    timing = read_timing(arguments.timing)
    lines, pins = read_view(arguments.lumped)
    values, rows, clocks = effective(timing, pins, arguments.lumped, arguments.max_end)
    out = list(lines)
    changed = set()
    for port, pin_values in values.items():
        for index, text in cap_lines(lines, pins[port], pin_values).items():
            if text != lines[index]:
                out[index] = text
                changed.add(port)
    output = Path(arguments.out)
    scratch = output.with_name(output.name + ".new")
    scratch.write_bytes("".join(out).encode("utf-8"))
    problems = compare(lines, pins, scratch)
    if problems:
        scratch.unlink()
        raise Failure("the rewritten view fails its own check:\n  " + "\n  ".join(problems[:20]))
    scratch.replace(output)

    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("port edge analysis lumped_fF effective_fF lumped_delay_ps routed_delay_ps "
                        "routed_slew_ps effective_slew_ps\n")
            for row in rows:
                table.write("%s %s %s %.6f %.6f %.4f %.4f %.4f %.4f\n" % row)

    written = ("min", "max") if arguments.max_end == "effective" else ("min",)
    shifts = sorted((row for row in rows if row[2] in written and row[4] < row[3]), key=lambda row: row[4] - row[3])
    print(f"{'view':<18}{arguments.out}")
    print(f"{'inputs':<18}{len(timing['inputs'])}, {len(clocks)} of them clocks and left as they are")
    print(f"{'ports changed':<18}{len(changed)} of {len(values)} data inputs, {' and '.join(written)} analysis")
    if shifts:
        port, edge, limit, lumped, load, lumped_delay, delay = shifts[0][:7]
        print(f"{'largest change':<18}{port} {edge} {limit}, {lumped:.4f} to {load:.4f} fF "
              f"(driver {lumped_delay:.2f} to {delay:.2f} ps)")
    print(f"\n{'port':<18}{'edge':<6}{'analysis':<10}{'lumped fF':>10}{'Ceff fF':>10}{'lumped ps':>11}{'routed ps':>11}")
    for port, edge, limit, lumped, load, lumped_delay, delay in (row[:7] for row in shifts[:arguments.rows]):
        print(f"{port:<18}{edge:<6}{limit:<10}{lumped:>10.4f}{load:>10.4f}{lumped_delay:>11.2f}{delay:>11.2f}")


# Check of a rewritten view against the lumped one

def compare(lumped_lines, lumped_pins, path):
    lines, pins = read_view(path)
    if len(lines) != len(lumped_lines):
        return [f"{path}: {len(lines)} lines against {len(lumped_lines)}"]
    owner = {}
    for name, pin in lumped_pins.items():
        if pin.get("direction") == "input" and not pin["clock"]:
            for index in pin["lines"].values():
                owner[index] = name
    problems = [f"{path} line {index + 1}: changed outside the capacitance of a data input"
                for index, (old, new) in enumerate(zip(lumped_lines, lines)) if old != new and index not in owner]
    for name in sorted(set(owner.values())):
        old, new = lumped_pins[name]["values"], pins[name]["values"]
        for key in KEYS:
            before = old[key] if isinstance(old[key], tuple) else (old[key],)
            after = new[key] if isinstance(new[key], tuple) else (new[key],)
            shown = ", ".join(f"{value:g}" for value in after)
            if any(a > b for a, b in zip(after, before)):
                problems.append(f"{name} {key}: {shown} fF above the lumped {', '.join(f'{v:g}' for v in before)} fF")
            if any(a < 0 for a in after):
                problems.append(f"{name} {key}: {shown} fF below zero")
        for edge in ("rise", "fall"):
            low, high = new[f"{edge}_range"]
            if low > high or abs(new[f"{edge}_capacitance"] - high) > 5e-7:
                problems.append(f"{name} {edge}: capacitance {new[f'{edge}_capacitance']} against range {low}, {high}")
        if abs(new["capacitance"] - max(new["rise_capacitance"], new["fall_capacitance"])) > 6e-5:
            problems.append(f"{name}: capacitance {new['capacitance']} is not the larger of rise and fall")
    return problems


def check(arguments):
    lines, pins = read_view(arguments.lumped)
    problems = compare(lines, pins, arguments.view)
    if problems:
        more = f"\n  and {len(problems) - 20} more" if len(problems) > 20 else ""
        raise Failure(f"{arguments.view} against {arguments.lumped}:\n  " + "\n  ".join(problems[:20]) + more)
    changed = sum(1 for a, b in zip(lines, read_view(arguments.view)[0]) if a != b)
    print(f"{arguments.view}: {changed} capacitance lines at or below the lumped view's, no other line changed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("rewrite", help="write the view with effective capacitance")
    make.add_argument("--lumped", required=True, help="view as the layout tool wrote it")
    make.add_argument("--timing", required=True, help="table from views_effective_cap.tcl")
    make.add_argument("--out", required=True, help="view to write")
    make.add_argument("--max-end", choices=("lumped", "effective"), default="lumped",
                      help="what the high end of each range and the pin capacitance take")
    make.add_argument("--table", help="file for every port, edge and analysis with its figures")
    make.add_argument("--rows", type=int, default=10, help="largest changes to print")
    verify = commands.add_parser("check", help="hold a rewritten view to the lumped one")
    verify.add_argument("--lumped", required=True)
    verify.add_argument("--view", required=True)
    arguments = parser.parse_args()
    try:
        rewrite(arguments) if arguments.command == "rewrite" else check(arguments)
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
