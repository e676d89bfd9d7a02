#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, read from its timing reports."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Printed values carry four decimals in ns, so a figure may differ by half a unit
ROUNDING_NS = 0.00005
SUM_TOLERANCE_NS = 0.00016

COLUMNS = ("Fanout", "Cap", "Slew", "Delay", "Time")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
PIN_LINE = re.compile(r"^([\^v]) (\S+) \(([^)]*)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
KNOWN_LABELS = {
    "clock source latency",
    "clock network delay (propagated)",
    "clock network delay (ideal)",
    "input external delay",
    "output external delay",
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "library hold time",
    "library recovery time",
    "library removal time",
    "max_delay",
    "min_delay",
    "data arrival time",
    "data required time",
}


class ReportError(Exception):
    pass


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def ps(value_ns):
    return f"{1000 * value_ns:+.1f}"


# Report parsing

def column_ends(header, where):
    ends = {}
    for name in COLUMNS:
        match = re.search(rf"\b{name}\b", header)
        if not match:
            raise ReportError(f"{where}: table header has no {name} column")
        ends[name] = match.end()
    description = header.find("Description")
    if description < 0:
        raise ReportError(f"{where}: table header has no Description column")
    return ends, description


def parse_row(line, ends, description, where):
    # Numbers are right-aligned under their header word, and the text starts after the last one
    row = {}
    position = 0
    for match in NUMBER.finditer(line):
        if line[position:match.start()].strip():
            break
        column = next((name for name, end in ends.items() if abs(match.end() - end) <= 1), None)
        if column is None:
            break
        if column in row:
            raise ReportError(f"{where}: two values under {column}: {line.strip()}")
        row[column] = float(match.group())
        position = match.end()
    if "Time" not in row:
        raise ReportError(f"{where}: no time value: {line.strip()}")
    text = line[position:].strip()
    if not text:
        raise ReportError(f"{where}: no description: {line.strip()}")
    row["text"] = text
    pin = PIN_LINE.match(text)
    if pin:
        row["edge"], row["pin"], row["cell"] = pin.groups()
    elif CLOCK_EDGE.match(text):
        row["clock"] = CLOCK_EDGE.match(text).group(1)
    elif text.startswith(("^ ", "v ")) and text[2:] in KNOWN_LABELS:
        row["label"] = text[2:]
    elif text in KNOWN_LABELS:
        row["label"] = text
    else:
        raise ReportError(f"{where}: unknown line: {line.strip()}")
    return row


def split_paths(text, where):
    blocks = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Startpoint:"):
            if current is not None:
                blocks.append(current)
            current = []
        if current is None:
            if line.strip():
                raise ReportError(f"{where}:{number}: text before the first path: {line.strip()}")
            continue
        current.append((number, line))
    if current is not None:
        blocks.append(current)
    return blocks


def parse_path(block, where):
    first = block[0][0]
    here = f"{where}:{first}"
    header = {}
    last = None
    lines = iter(block)
    table_header = None
    for number, line in lines:
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                value = line.split(":", 1)[1].strip()
                name, _, note = value.partition(" (")
                header[key] = name
                if note:
                    header[key + " note"] = "(" + note
                last = key
        if line.startswith("Fanout"):
            table_header = line
            break
        if line.strip().startswith("(") and last in ("Startpoint", "Endpoint"):
            header[last + " note"] = line.strip()
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in header:
            raise ReportError(f"{here}: path without {key}")
    if table_header is None:
        raise ReportError(f"{here}: path without its table")
    ends, description = column_ends(table_header, here)

    sections = [[]]
    slack = None
    state = None
    for number, line in lines:
        stripped = line.strip()
        if not stripped:
            continue
        if set(stripped) == {"-"}:
            sections.append([])
            continue
        if stripped.endswith("slack (MET)") or stripped.endswith("slack (VIOLATED)"):
            value = NUMBER.match(stripped)
            if not value:
                raise ReportError(f"{where}:{number}: slack line without a value: {stripped}")
            slack = float(value.group())
            state = stripped.split("(")[1].rstrip(")")
            continue
        if slack is not None:
            raise ReportError(f"{where}:{number}: text after the slack: {stripped}")
        row = parse_row(line, ends, description, f"{where}:{number}")
        row["line"] = number
        sections[-1].append(row)
    if slack is None:
        raise ReportError(f"{here}: path of {header['Endpoint']} ends without a slack line")
    if state == "MET" and slack < 0 or state == "VIOLATED" and slack > 0:
        raise ReportError(f"{here}: slack {slack} marked {state}")

    # Dashes open the table, close the path and close the summary
    if len(sections) != 4 or sections[0] or sections[3]:
        raise ReportError(f"{here}: path of {header['Endpoint']} is not a table, a summary and a slack")
    rows, summary = sections[1], sections[2]
    arrival_at = next((i for i, row in enumerate(rows) if row.get("label") == "data arrival time"), None)
    required_at = next((i for i, row in enumerate(rows) if row.get("label") == "data required time"), None)
    if arrival_at is None or required_at is None or required_at < arrival_at:
        raise ReportError(f"{here}: path of {header['Endpoint']} lacks its arrival or required time")
    launch = rows[:arrival_at]
    capture = rows[arrival_at + 1:required_at]
    arrival = rows[arrival_at]["Time"]
    required = rows[required_at]["Time"]
    for section, name in ((launch, "launch"), (capture, "capture")):
        check_sums(section, where, f"{name} side of {header['Endpoint']}")
    if launch and abs(launch[-1]["Time"] - arrival) > SUM_TOLERANCE_NS:
        raise ReportError(f"{here}: arrival {arrival} is not the last launch time {launch[-1]['Time']}")
    if capture and abs(capture[-1]["Time"] - required) > SUM_TOLERANCE_NS:
        raise ReportError(f"{here}: required {required} is not the last capture time {capture[-1]['Time']}")
    totals = {row.get("label"): row["Time"] for row in summary}
    if set(totals) != {"data required time", "data arrival time"} or len(summary) != 2:
        raise ReportError(f"{here}: summary of {header['Endpoint']} is not the required and arrival times")
    if abs(totals["data required time"] - required) > SUM_TOLERANCE_NS or \
            abs(abs(totals["data arrival time"]) - arrival) > SUM_TOLERANCE_NS:
        raise ReportError(f"{here}: summary of {header['Endpoint']} differs from its table")
    path_type = header["Path Type"]
    if path_type not in ("max", "min"):
        raise ReportError(f"{here}: unknown path type {path_type}")
    expected = required - arrival if path_type == "max" else arrival - required
    if abs(expected - slack) > SUM_TOLERANCE_NS:
        raise ReportError(f"{here}: slack {slack} against required {required} and arrival {arrival}")
    return describe(header, launch, capture, slack, here)


def check_sums(rows, where, side):
    previous = None
    for row in rows:
        if previous is not None and "Delay" in row:
            if abs(previous + row["Delay"] - row["Time"]) > SUM_TOLERANCE_NS:
                raise ReportError(f"{where}:{row['line']}: {side}: {previous} + {row['Delay']} is not {row['Time']}")
        previous = row["Time"]


def parse_report(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    text = path.read_text(errors="replace")
    blocks = split_paths(text, str(path))
    if not blocks:
        raise ReportError(f"{path} holds no path")
    return [parse_path(block, str(path)) for block in blocks]


# What the path is made of

def describe(header, launch, capture, slack, where):
    start_name = header["Startpoint"]
    end_name = header["Endpoint"]
    path = {
        "startpoint": start_name,
        "endpoint": end_name,
        "group": header["Path Group"],
        "type": header["Path Type"],
        "slack": slack,
        "where": where,
    }

    edges = [row for row in launch if "clock" in row]
    path["launch_clock"] = edges[0]["clock"] if edges else noted_clock(header.get("Startpoint note", ""))
    path["launch_timed"] = bool(edges)
    launch_edge = edges[0]["Time"] if edges else 0.0

    # The data path starts at the external delay, or at the first output of the startpoint
    data_from = None
    for index, row in enumerate(launch):
        if row.get("label") == "input external delay":
            data_from = index
            break
        if "pin" in row and row["pin"].startswith(start_name + "/") and "Fanout" in row:
            data_from = index
            break
        if "pin" in row and row["pin"] == start_name and row["cell"] == "in" and not edges:
            data_from = index
            break
    if data_from is None:
        raise ReportError(f"{where}: no data path start found for {start_name}")
    clock_rows = launch[:data_from]
    launch_time = clock_rows[-1]["Time"] if clock_rows else launch_edge
    clock_pins = [row for row in clock_rows if "pin" in row]
    path["launch_reference"] = clock_pins[-1]["pin"] if clock_pins else None
    path["launch_latency"] = launch_time - launch_edge

    external_in = 0.0
    data_rows = launch[data_from:]
    if data_rows and data_rows[0].get("label") == "input external delay":
        external_in = data_rows[0]["Delay"]
        data_rows = data_rows[1:]
    path["input_delay"] = external_in if launch[data_from].get("label") == "input external delay" else None
    path["data_delay"] = launch[-1]["Time"] - launch_time - external_in
    path["stages"] = [row for row in data_rows if "pin" in row]

    capture_edges = [row for row in capture if "clock" in row]
    path["capture_clock"] = capture_edges[0]["clock"] if capture_edges else noted_clock(header.get("Endpoint note", ""))
    path["capture_timed"] = bool(capture_edges)
    limit = next((row for row in capture if row.get("label") in ("max_delay", "min_delay")), None)
    path["limit"] = (limit["label"], limit["Delay"]) if limit else None
    capture_edge = capture_edges[0]["Time"] if capture_edges else (limit["Time"] if limit else 0.0)
    capture_pins = [row for row in capture if "pin" in row]
    path["capture_reference"] = capture_pins[-1]["pin"] if capture_pins else None
    path["capture_latency"] = capture_pins[-1]["Time"] - capture_edge if capture_pins else 0.0
    path["skew"] = path["capture_latency"] - path["launch_latency"] if capture_pins and clock_pins else None
    for label, key in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "crpr"),
                       ("output external delay", "output_delay")):
        row = next((row for row in capture if row.get("label") == label), None)
        path[key] = row["Delay"] if row else None
    check = next((row for row in capture if str(row.get("label", "")).startswith("library ")), None)
    path["check"] = (check["label"].split()[1], check["Delay"]) if check else None

    if start_name in [row["pin"] for row in path["stages"] if row["cell"] == "in"] or path["input_delay"] is not None:
        source = "input port"
    else:
        source = "register"
    if any(row["pin"] == end_name and row["cell"] == "out" for row in path["stages"]):
        sink = "output port"
    else:
        sink = "register"
    path["class"] = f"{source} to {sink}"
    return path


def noted_clock(note):
    match = re.search(r"clocked by (\S+?)\)?$", note) or re.search(r"clock (\S+?)\)$", note)
    return match.group(1) if match else None


def contributors(path, count, macro):
    stages = path["stages"]
    items = []
    for index, row in enumerate(stages):
        cell = row["cell"]
        name = row["pin"].rsplit("/", 1)[0]
        if cell in ("in", "out"):
            kind = "port"
        elif index == 0 and path["class"].startswith("register") and macro.search(cell):
            kind = "macro clock-to-output"
        elif index == 0 and path["class"].startswith("register"):
            kind = "clock-to-output"
        elif "Fanout" not in row:
            kind = "last wire"
        elif HOLD_BUFFER.match(name):
            kind = "hold buffer"
        else:
            kind = "stage"
        load = f", fanout {int(row['Fanout'])}, {row['Cap']:.1f} fF" if "Fanout" in row else ""
        items.append((row.get("Delay", 0.0), f"{kind} {row['pin']} ({cell}) {1000 * row.get('Delay', 0.0):.1f} ps{load}"))
    items.sort(key=lambda item: -item[0])
    return [text for _, text in items[:count]]


def vt_mix(path):
    counts = {}
    for row in path["stages"]:
        if row["cell"] in ("in", "out") or "Fanout" not in row:
            continue
        flavour = row["cell"].rsplit("_", 1)[-1]
        counts[flavour] = counts.get(flavour, 0) + 1
    return ", ".join(f"{name} {counts[name]}" for name in sorted(counts))


def hold_buffers(path):
    rows = [row for row in path["stages"] if HOLD_BUFFER.match(row["pin"].rsplit("/", 1)[0])]
    return len(rows), sum(row.get("Delay", 0.0) for row in rows)


def print_path(path, mode, corner, figure, rank, contributor_count, macro):
    check = "setup" if path["type"] == "max" else "hold"
    head = f"{mode} {corner} {check}"
    if rank:
        head += f" #{rank}"
    figure_text = f", report.json {ps(figure)} ps" if figure is not None else ""
    if rank in (0, 1) and figure is None:
        figure_text = ", no report.json figure"
    print(f"{head}: slack {ps(path['slack'])} ps{figure_text}")
    print(f"  group {path['group']}, {path['class']}")
    print(f"  from {path['startpoint']} ({path['launch_clock'] or 'no clock'})")
    print(f"  to   {path['endpoint']} ({path['capture_clock'] or 'no clock'})")
    clocks = []
    if path["launch_timed"]:
        clocks.append(f"launch clock {ps(path['launch_latency'])} ps")
        if path["launch_reference"] and path["input_delay"] is not None:
            clocks[-1] += f" at reference {path['launch_reference']}"
    else:
        clocks.append("launch clock latency not counted")
    if path["capture_timed"]:
        clocks.append(f"capture clock {ps(path['capture_latency'])} ps")
        if path["capture_reference"] and path["output_delay"] is not None:
            clocks[-1] += f" at reference {path['capture_reference']}"
    else:
        clocks.append("capture clock latency not counted")
    if path["skew"] is not None and path["launch_timed"] and path["capture_timed"]:
        clocks.append(f"skew {ps(path['skew'])} ps")
    print("  " + ", ".join(clocks))
    budget = []
    if path["input_delay"] is not None:
        budget.append(f"input delay {ps(path['input_delay'])} ps")
    if path["output_delay"] is not None:
        budget.append(f"output delay {ps(-path['output_delay'])} ps")
    if path["limit"]:
        budget.append(f"{path['limit'][0]} {ps(path['limit'][1])} ps")
    if path["uncertainty"] is not None:
        budget.append(f"uncertainty {ps(abs(path['uncertainty']))} ps")
    if path["crpr"]:
        budget.append(f"CRPR {ps(path['crpr'])} ps")
    if path["check"]:
        budget.append(f"{path['check'][0]} {ps(abs(path['check'][1]))} ps")
    print("  " + ", ".join(budget))
    buffers, buffer_delay = hold_buffers(path)
    cells = len([row for row in path["stages"] if "Fanout" in row and row["cell"] not in ("in", "out")])
    extra = f", {buffers} hold buffers {1000 * buffer_delay:.1f} ps" if buffers else ""
    print(f"  data path {ps(path['data_delay'])} ps through {cells} {'cell' if cells == 1 else 'cells'} ({vt_mix(path)}){extra}")
    for text in contributors(path, contributor_count, macro):
        print(f"    {text}")


# Run folder

def load_figures(run):
    report = run / "report.json"
    if not report.is_file():
        fail(f"missing {report}")
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report}: {error}")
    figures = data.get("figures")
    if not isinstance(figures, dict):
        fail(f"{report} has no figures")
    return data, figures


def modes_named(figures):
    names = set()
    for key in figures:
        match = re.match(r"^(?:setup|hold)_slack_(.+)_([A-Za-z]+)_ns$", key)
        if match:
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Print the worst setup path at the slow corner and the worst hold path at the fast "
        "corner of every mode of a sign-off run, checked against the run's report.json.")
    parser.add_argument("run", type=Path, help="the run folder that holds report.json and timing/")
    parser.add_argument("--setup-corners", default="SS", help="corners whose setup report is read (default SS)")
    parser.add_argument("--hold-corners", default="FF", help="corners whose hold report is read (default FF)")
    parser.add_argument("--mode", action="append", default=[], help="a mode that must be there; default every mode")
    parser.add_argument("--top", type=int, default=1, help="paths listed from the worst path's group (default 1)")
    parser.add_argument("--contributors", type=int, default=3, help="largest data path stages listed (default 3)")
    parser.add_argument("--macro", default="fakeram", help="regular expression for macro cell names")
    args = parser.parse_args()

    run = args.run
    data, figures = load_figures(run)
    timing = run / "timing"
    if not timing.is_dir():
        fail(f"missing {timing}")
    found = sorted(entry.name for entry in timing.iterdir() if entry.is_dir())
    if not found:
        fail(f"no mode folder under {timing}")
    wanted = args.mode or sorted(set(found) | modes_named(figures))
    missing = [mode for mode in wanted if mode not in found]
    if missing:
        fail(f"no mode folder under {timing} for {', '.join(missing)}")
    macro = re.compile(args.macro)

    print(f"run {run}: verdict {data.get('verdict')}, modes {', '.join(wanted)}")
    errors = []
    checks = [("setup", corner) for corner in args.setup_corners.split(",") if corner] + \
             [("hold", corner) for corner in args.hold_corners.split(",") if corner]
    for mode in wanted:
        for kind, corner in checks:
            report = timing / mode / corner / f"{kind}.rpt"
            try:
                paths = parse_report(report)
            except ReportError as error:
                errors.append(str(error))
                continue
            wrong = [path for path in paths if path["type"] != ("max" if kind == "setup" else "min")]
            if wrong:
                errors.append(f"{report}: {len(wrong)} paths of type {wrong[0]['type']} in a {kind} report")
                continue
            paths.sort(key=lambda path: path["slack"])
            worst = paths[0]
            figure = figures.get(f"{kind}_slack_{mode}_{corner}_ns")
            if figure is not None:
                if not isinstance(figure, (int, float)) or not math.isfinite(figure):
                    errors.append(f"report.json {kind}_slack_{mode}_{corner}_ns is not a number: {figure}")
                    continue
                if abs(worst["slack"] - figure) > ROUNDING_NS + 1e-9:
                    errors.append(f"{report}: worst slack {1000 * worst['slack']:+.3f} ps, report.json says {1000 * figure:+.3f} ps")
            group = [path for path in paths if path["group"] == worst["group"]]
            print()
            for rank, path in enumerate(group[:args.top], 1):
                print_path(path, mode, corner, figure if rank == 1 else None,
                           rank if args.top > 1 else 0, args.contributors, macro)
            if args.top > len(group):
                print(f"  note: {report.name} holds only {len(group)} paths of group {worst['group']}")
    if errors:
        print(file=sys.stderr)
        for error in errors:
            print(f"worst_paths: {error}", file=sys.stderr)
        print(f"worst_paths: FAIL, {len(errors)} errors", file=sys.stderr)
        sys.exit(1)
    print()
    print(f"worst_paths: PASS, {len(wanted)} modes, {len(wanted) * len(checks)} reports")


if __name__ == "__main__":
    main()
