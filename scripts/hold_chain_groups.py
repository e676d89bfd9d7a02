#!/usr/bin/env python3
"""Hold buffer chains of two layouts by group, with the clock and data terms of each chain's worst path."""

import argparse
import json
import re
import sys
from collections import defaultdict

HOLD = re.compile(r"^hold\d+$")
GROUPS = [
    ("walker beat queue D", "flop D", re.compile(r"^u_walker\.u_read\.g_queue\[\d+\]\.beat\[\d+\]\S*/D$")),
    ("ring bank_word D", "flop D", re.compile(r"^u_ring\.g_lane\[\d+\]\.u_lane\.g_bank\[\d+\]\.bank_word\[\d+\]\S*/D$")),
    ("other flop D", "flop D", re.compile(r"/D$")),
    ("logic into ring wd_in", "logic input", re.compile(r"^u_ring\.\S+\.u_macro/wd_in\[\d+\]$")),
    ("other logic input", "logic input", re.compile(r".")),
    ("flop SI", "flop SI", re.compile(r".")),
    ("macro input", "macro input", re.compile(r".")),
    ("input buffer", "input buffer", re.compile(r".")),
]

ENDPOINT_GROUPS = [
    ("walker beat queue D", re.compile(r"^u_walker\.u_read\.g_queue\[\d+\]\.beat\[\d+\]\S*/D$")),
    ("ring bank_word D", re.compile(r"^u_ring\.\S+\.bank_word\[\d+\]\S*/D$")),
    ("ring macro wd_in", re.compile(r"^u_ring\.\S+\.u_macro/wd_in")),
    ("ring macro address, enables", re.compile(r"^u_ring\.\S+\.u_macro/(addr_in|ce_in|we_in)")),
    ("extent queue macro inputs", re.compile(r"^u_issuer\.u_extent_queue\.u_ram\.u_macro/")),
    ("ingest beat_data D", re.compile(r"^u_ingest\.beat_data\[\d+\]\S*/D$")),
    ("scan inputs", re.compile(r"/SI$")),
    ("other D", re.compile(r"/D$")),
]


def fail(message):
    sys.exit(f"hold_chain_groups: {message}")


def read_reports(path):
    """{target: check} from the reports written one after another, the check being None without a timed path."""
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    decoder = json.JSONDecoder()
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        try:
            record, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError:
            fail(f"{path}: unparsed report at character {position}")
        checks = record["report"]["checks"]
        if "endpoints" in record:
            for check in checks:
                found[check["endpoint"]] = check
            continue
        if "head" not in record or len(checks) > 1:
            fail(f"{path}: report at character {position} names no chain or holds several paths")
        found[record["head"]] = checks[0] if checks else None
    if not found:
        fail(f"{path}: no reports")
    return found


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def read_sinks(path):
    """{sink: (early rising clock arrival in s, clock net)} from the sink table."""
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("sink\tmaster\t"):
        fail(f"{path}: no sink table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}:{number}: unparsed line")
        if fields[4] not in ("INF", "-INF"):
            arrivals[fields[0]] = (float(fields[4]) * 1e-12, fields[6])
    return arrivals


def terms(check, sinks):
    """Clock and data terms of a hold check, in ps. The report's data path starts at the
    launching pin, so a register's launch clock is its early arrival from the sink table."""
    source = check["source_path"]
    start = check["startpoint"]
    start_inst = instance(start)
    if start_inst:
        if start_inst not in sinks:
            fail(f"no clock arrival for {start_inst}")
        launch, launch_leaf = sinks[start_inst]
    else:
        launch, launch_leaf = source[0]["arrival"], None
    capture = check["target_clock_path"][-1]["arrival"]
    capture_leaf = sinks.get(instance(check["endpoint"]), (None, None))[1]

    # Hold buffer delay: each buffer's own arc and the wire to the next one of its chain
    held = 0.0
    cells = 0
    for index, point in enumerate(source):
        name = instance(point["pin"])
        if not HOLD.match(name) or not point["pin"].endswith("/Y"):
            continue
        cells += 1
        held += point["arrival"] - source[index - 1]["arrival"]
        if index + 1 < len(source) and HOLD.match(instance(source[index + 1]["pin"])):
            held += source[index + 1]["arrival"] - point["arrival"]

    # The load that the chain's last buffer drives gives the chain's class
    last = max((i for i, p in enumerate(source) if HOLD.match(instance(p["pin"]))), default=None)
    load = source[last + 1] if last is not None and last + 1 < len(source) else None
    if load is None:
        kind = "none"
    elif load["cell"].startswith("fakeram"):
        kind = "macro input"
    elif re.match(r"^(DFF|SDF)", load["cell"]):
        kind = "flop " + load["pin"].rsplit("/", 1)[1]
    elif re.match(r"^input\d+$", instance(load["pin"])):
        kind = "input buffer"
    else:
        kind = "logic input"

    scale = 1e12
    # The report gives the common path credit as a negative term of the required time
    crpr = check["crpr"]
    margin = check["margin"]
    uncertainty = check["required_time"] - capture - margin - crpr
    return {
        "start": start,
        "end": check["endpoint"],
        "kind": kind,
        "slack": scale * check["slack"],
        "launch": scale * launch,
        "capture": scale * capture,
        "skew": scale * (capture - launch + crpr),
        "data": scale * (check["data_arrival_time"] - launch - held),
        "held": scale * held,
        "cells": cells,
        "margin": scale * (margin + uncertainty),
        "bare": scale * (check["slack"] - held),
        "leaves": launch_leaf is not None and launch_leaf != capture_leaf,
    }


def worst(reports_by_mode):
    """Each target's terms in the mode whose path through it has the least slack."""
    chosen = {}
    for mode, (reports, sinks) in reports_by_mode.items():
        for key, check in reports.items():
            if check is None:
                continue
            found = terms(check, sinks)
            found["mode"] = mode
            if key not in chosen or found["slack"] < chosen[key]["slack"]:
                chosen[key] = found
    return chosen


def group_of(found):
    for name, kind, pattern in GROUPS:
        if found["kind"] == kind and pattern.search(found["end"]):
            return name
    return "other"


def mean(values):
    return sum(values) / len(values) if values else float("nan")


def label(pin):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$[^/]*", "", pin))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs="+", required=True, metavar="MODE=FILE",
                        help="reports of scripts/hold_chain_paths.tcl, the sink table beside each")
    parser.add_argument("--after", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--starts", type=int, default=4, help="launch groups shown for each group")
    parser.add_argument("--under", type=float, default=10.0,
                        help="bare slack under which an end is counted, ps (the repair's margin is 10 ps)")
    parser.add_argument("--detail", help="regular expression that names a path's launch and capture group")
    args = parser.parse_args()

    layouts = {}
    kinds = set()
    for name, items in (("before", args.before), ("after", args.after)):
        reports = {}
        for item in items:
            mode, _, path = item.partition("=")
            if not path:
                fail(f"{item}: give MODE=FILE")
            table = re.sub(r"\.(heads|endpoints)\.json$", ".sinks.tsv", path)
            if table == path:
                fail(f"{path}: not a .heads.json or .endpoints.json file")
            kinds.add(path.endswith(".endpoints.json"))
            reports[mode] = (read_reports(path), read_sinks(table))
        layouts[name] = worst(reports)
    if len(kinds) != 1:
        fail("give chain reports or endpoint reports, not both")

    print("terms in ps: skew = capture clock - launch clock less the common path credit, data = launch clock "
          "to D without the hold buffers, margin = library hold + uncertainty, bare slack = data - skew - margin")
    if kinds.pop():
        endpoint_summary(layouts, args)
    else:
        chain_summary(layouts, args)


def row(name, layout, rows, extra=""):
    print(f"{name:30} {layout:7} {len(rows):6} {sum(r['cells'] for r in rows):6} "
          f"{mean([r['held'] for r in rows]):6.1f} {mean([r['launch'] for r in rows]):7.1f} "
          f"{mean([r['capture'] for r in rows]):7.1f} {mean([r['skew'] for r in rows]):6.1f} "
          f"{mean([r['data'] for r in rows]):6.1f} {mean([r['margin'] for r in rows]):6.1f} "
          f"{mean([r['bare'] for r in rows]):6.1f}  {extra}")


def header(first):
    print(f"{first:30} {'layout':7} {'paths':>6} {'cells':>6} {'held':>6} {'launch':>7} {'capture':>7} "
          f"{'skew':>6} {'data':>6} {'margin':>6} {'bare':>6}")


def chain_summary(layouts, args):
    header("chain group")
    for name, _, _ in GROUPS + [("other", None, None)]:
        for layout in ("before", "after"):
            rows = [found for found in layouts[layout].values() if group_of(found) == name]
            modes = defaultdict(int)
            for found in rows:
                modes[found["mode"]] += 1
            row(name, layout, rows, ", ".join(f"{m} {c}" for m, c in sorted(modes.items())))
    for name, _, _ in GROUPS:
        for layout in ("before", "after"):
            detail(f"{name}, {layout}: the worst path through each chain",
                   [found for found in layouts[layout].values() if group_of(found) == name], args)


def endpoint_summary(layouts, args):
    """Every listed endpoint's worst path, by group, with the ends under the repair's margin."""
    header("endpoint group")
    grouped = {layout: defaultdict(list) for layout in layouts}
    for layout, found in layouts.items():
        for end, terms_of_end in found.items():
            name = next((group for group, pattern in ENDPOINT_GROUPS if pattern.search(end)), "other")
            grouped[layout][name].append(terms_of_end)
    for name, _ in ENDPOINT_GROUPS:
        if not grouped["before"][name] and not grouped["after"][name]:
            continue
        for layout in ("before", "after"):
            rows = grouped[layout][name]
            buffered = sum(1 for r in rows if r["cells"])
            short = sum(1 for r in rows if r["bare"] < args.under)
            row(name, layout, rows, f"{buffered} with hold buffers, {short} under {args.under:g} ps bare")
            split = [r for r in rows if r["leaves"]]
            row("  launch and capture leaves differ", layout, split,
                f"{sum(1 for r in split if r['cells'])} with hold buffers, "
                f"{sum(1 for r in split if r['bare'] < args.under)} under {args.under:g} ps bare")
    for name, _ in ENDPOINT_GROUPS[:-2]:
        if not grouped["before"][name] and not grouped["after"][name]:
            continue
        for layout in ("before", "after"):
            detail(f"{name}, {layout}: worst path to each endpoint", grouped[layout][name], args)


def detail(title, rows, args):
    starts = defaultdict(list)
    for found in rows:
        if args.detail:
            start = re.search(args.detail, found["start"])
            end = re.search(args.detail, found["end"])
            key = (start.group(0) if start else label(found["start"])) + " -> " + (end.group(0) if end else label(found["end"]))
        else:
            key = label(found["start"]) + " -> " + label(found["end"])
        starts[key].append(found)
    print(f"\n{title}")
    for key, members in sorted(starts.items(), key=lambda item: -len(item[1]))[:args.starts]:
        short = sum(1 for m in members if m["bare"] < args.under)
        print(f"  {len(members):5}  {key}: launch {mean([m['launch'] for m in members]):.1f}, capture "
              f"{mean([m['capture'] for m in members]):.1f}, skew {mean([m['skew'] for m in members]):.1f}, "
              f"data {mean([m['data'] for m in members]):.1f}, bare {mean([m['bare'] for m in members]):.1f}, "
              f"{short} under {args.under:g} ps, hold buffers {sum(m['cells'] for m in members)}")


if __name__ == "__main__":
    main()
