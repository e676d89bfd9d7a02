#!/usr/bin/env python3
"""Ring write register hold ends of several views from scripts/hold_groute_paths.tcl: slack, clock terms, clock nets and the ends that a repair padded."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(u_ring\.g_lane\[(\d)\]\.u_lane\.g_bank\[(\d)\]\.bank_word\[\d+\])")
HOLD = re.compile(r"^hold\d+/")
BANDS = [(0, 10), (10, 16), (16, 19.5), (19.5, 25), (25, 1000)]


def fail(message):
    sys.exit(f"hold_groute_compare: {message}")


def read_records(path):
    """[(lane, bank, checks)] from the JSON records written one after another."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    decoder = json.JSONDecoder()
    records = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        try:
            record, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError:
            fail(f"{path}: unparsed record at character {position}")
        records.append((record["lane"], record["bank"], record["report"]["checks"]))
    if len(records) != 8:
        fail(f"{path}: {len(records)} lane and bank records, not 8")
    return records


def worst_slack(path):
    """{register: least hold slack in ps over the modes}"""
    found = {}
    for _, _, checks in read_records(path):
        for check in checks:
            match = REGISTER.match(check["endpoint"])
            if not match:
                fail(f"{path}: endpoint {check['endpoint']} is no write register")
            slack = 1e12 * check["slack"]
            found[match.group(1)] = min(slack, found.get(match.group(1), slack))
    if len(found) != 1024:
        fail(f"{path}: {len(found)} write registers timed, not 1024")
    return found


def gate_clock(path):
    """Clock arrival at the clock pin of the ring gate on a clock path, in ps."""
    for index, point in enumerate(path):
        if point["pin"].endswith("/GCLK") and point["pin"].startswith("u_ring."):
            return 1e12 * path[index - 1]["arrival"]
    fail(f"no ring gate on the clock path to {path[-1]['pin']}")


def held(check):
    """Delay of the hold buffers on a path, in ps: each buffer's own arc and the wire to the next one of its chain."""
    path = check["source_path"]
    total = 0.0
    for index in range(1, len(path)):
        pin = path[index]["pin"]
        if not HOLD.match(pin) or not pin.endswith("/Y"):
            continue
        total += path[index]["arrival"] - path[index - 1]["arrival"]
        if index + 1 < len(path) and HOLD.match(path[index + 1]["pin"]):
            total += path[index + 1]["arrival"] - path[index]["arrival"]
    return 1e12 * total


def terms(path):
    """Mean clock and data terms of the entry 2 paths of each lane and bank, without hold buffers."""
    table = {}
    for lane, bank, checks in read_records(path):
        if len(checks) != 128:
            fail(f"{path}: lane {lane} bank {bank} has {len(checks)} entry 2 paths, not 128")
        launch = [1e12 * c["source_clock_path"][-1]["arrival"] for c in checks]
        capture = [1e12 * c["target_clock_path"][-1]["arrival"] for c in checks]
        credit = [-1e12 * c["crpr"] for c in checks]
        buffers = [held(c) for c in checks]
        data = [1e12 * c["data_arrival_time"] - a - b for c, a, b in zip(checks, launch, buffers)]
        bare = [1e12 * c["slack"] - b for c, b in zip(checks, buffers)]
        mean = statistics.mean
        table[(lane, bank)] = {
            "least": min(bare),
            "slack": mean(bare),
            "launch": mean(launch),
            "capture": mean(capture),
            "credit": mean(credit),
            "skew": mean(capture) - mean(launch) - mean(credit),
            "data": mean(data),
            "entry_gate": mean(gate_clock(c["source_clock_path"]) for c in checks),
            "word_gate": mean(gate_clock(c["target_clock_path"]) for c in checks),
        }
    return table


def read_buffers(path):
    """{register: hold buffers on its most buffered input}"""
    found = defaultdict(int)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0] != "register\tbuffers\tinput\tsource":
        fail(f"{path}: no buffer table header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line")
        match = REGISTER.match(fields[0])
        if not match:
            fail(f"{path}:{number}: {fields[0]} is no write register")
        found[match.group(1)] = max(found[match.group(1)], int(fields[1]))
    if len(found) != 1024:
        fail(f"{path}: {len(found)} write registers, not 1024")
    return found


def read_nets(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("net\tdriver\t"):
        fail(f"{path}: no clock net table header")
    return [line.split("\t") for line in lines[1:]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs="+", required=True, metavar="NAME=PREFIX",
                        help="HOLD_OUT prefixes of scripts/hold_groute_paths.tcl runs that timed")
    parser.add_argument("--padded", nargs="*", default=[], metavar="NAME=BEFORE,AFTER",
                        help="buffer tables of the databases before and after a repair, for the view of that name")
    args = parser.parse_args()

    views = {}
    for item in args.view:
        name, _, prefix = item.partition("=")
        if not prefix:
            fail(f"--view {item}: no prefix")
        views[name] = prefix

    print("Entry 2 into the write register, FF func400, ps (means over the 128 bits, slack and data without hold buffers)")
    print(f"{'view':12s} {'lane':>4s} {'bank':>4s} {'least':>6s} {'slack':>6s} {'launch':>7s} {'capture':>7s}"
          f" {'credit':>6s} {'skew':>5s} {'data':>5s} {'entry gate':>10s} {'word gate':>9s}")
    for name, prefix in views.items():
        for (lane, bank), row in sorted(terms(prefix + ".entry2.json").items(), key=lambda item: (-item[0][1], item[0][0])):
            print(f"{name:12s} {lane:4d} {bank:4d} {row['least']:6.1f} {row['slack']:6.1f} {row['launch']:7.1f}"
                  f" {row['capture']:7.1f} {row['credit']:6.1f} {row['skew']:5.1f} {row['data']:5.1f}"
                  f" {row['entry_gate']:10.1f} {row['word_gate']:9.1f}")

    print("\nClock nets above the ring gates: wire capacitance at FF (fF) and wire by layer (um)")
    for name, prefix in views.items():
        for fields in read_nets(prefix + ".clock_nets.tsv"):
            if len(fields) != 13:
                fail(f"{prefix}.clock_nets.tsv: unparsed line")
            layers = " ".join(f"{layer} {float(length):5.1f}" for layer, length in
                              zip(("M2", "M3", "M4", "M5", "M6", "M7"), fields[7:]))
            print(f"{name:12s} {fields[0]:26s} at ({fields[2]}, {fields[3]}) loads {fields[4]:>2s} gates {fields[5]:>2s}"
                  f" wire {float(fields[6]):5.1f}  {layers}")

    for item in args.padded:
        name, _, pair = item.partition("=")
        files = pair.split(",")
        if name not in views or len(files) != 2:
            fail(f"--padded {item}: give a view's name and two buffer tables")
        before, after = (read_buffers(path) for path in files)
        padded = {register for register in after if after[register] > before[register]}
        slack = worst_slack(views[name] + ".ends.json")
        print(f"\n{name}: write registers padded by the repair, by least hold slack before it (ps, every mode)")
        for low, high in BANDS:
            inside = [r for r in slack if low <= slack[r] < high]
            count = sum(1 for r in inside if r in padded)
            lanes = defaultdict(int)
            for register in inside:
                if register in padded:
                    match = REGISTER.match(register)
                    lanes[f"lane {match.group(2)} bank {match.group(3)}"] += 1
            detail = ", ".join(f"{key} {value}" for key, value in sorted(lanes.items()))
            print(f"  {low:5.1f} to {high:6.1f}: {len(inside):4d} ends, {count:4d} padded  {detail}")
        print(f"  least slack {min(slack.values()):.1f}, padded {len(padded)}, most slack of a padded end "
              f"{max((slack[r] for r in padded), default=float('nan')):.1f}")


if __name__ == "__main__":
    main()
