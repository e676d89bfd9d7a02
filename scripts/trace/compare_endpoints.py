#!/usr/bin/env python3
"""Makes the path-class table of the func400 setup trace: the endpoint slacks of one mode and corner in two
sign-off runs side by side, from each run's sta.tsv, and the worst slack of each class of path."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"compare_endpoints: {message}", file=sys.stderr)
    sys.exit(1)


def read_slacks(run, mode, corner, kind):
    path = run / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    worst_line = None
    with path.open() as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == kind:
                worst_line = float(fields[2])
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) != 7:
                fail(f"{path}: slack line with {len(fields)} fields: {line.strip()}")
            endpoint, startpoint = fields[5], fields[6]
            slack = float(fields[4])
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint, fields[2])
    if not slacks:
        fail(f"{path}: no {kind} slack lines")
    least = min(value[0] for value in slacks.values())
    if worst_line is None or abs(least - worst_line) > 1e-6:
        fail(f"{path}: least endpoint slack {least} against its worst line {worst_line}")
    return slacks


# Path classes by startpoint and endpoint
def path_class(endpoint, startpoint):
    port = "/" not in startpoint
    if port:
        name = re.sub(r"\[\d+\]$", "", startpoint)
        if name == "axi_rdata":
            return "axi_rdata in"
        if name.startswith("axi_"):
            return f"{name} in"
        return f"{name} in" if name.startswith("mac_") else "other input"
    if "/" not in endpoint:
        return "output port"
    if "u_macro" in startpoint:
        return "macro out"
    if "u_macro" in endpoint:
        return "macro in"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--mode", default="func400")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--kind", default="max", choices=("max", "min"))
    parser.add_argument("--top", type=int, default=5)
    args = parser.parse_args()

    before = read_slacks(args.before, args.mode, args.corner, args.kind)
    after = read_slacks(args.after, args.mode, args.corner, args.kind)
    print(f"{args.mode} {args.corner} {args.kind}: {len(before)} endpoints before, {len(after)} after, "
          f"{len(set(before) & set(after))} in both")

    for title, first, second in (("before", before, after), ("after", after, before)):
        print(f"\nworst {args.top} {title}, in ps (other run's slack of the same endpoint)")
        for endpoint, (slack, start, check) in sorted(first.items(), key=lambda item: item[1][0])[:args.top]:
            other = second.get(endpoint)
            other_text = f"{1000 * other[0]:+7.1f}" if other else "   none"
            print(f"  {1000 * slack:+7.1f}  {other_text}  {check}  {start} -> {endpoint}")

    classes = {}
    for endpoint in set(before) | set(after):
        for index, table in enumerate((before, after)):
            if endpoint in table:
                slack, start, _ = table[endpoint]
                entry = classes.setdefault(path_class(endpoint, start), [[], []])
                entry[index].append((slack, endpoint))
    print("\nworst slack by class, in ps")
    print(f"  {'class':<22} {'before':>8} {'after':>8} {'change':>8} {'count':>11}")
    for name, (first, second) in sorted(classes.items(), key=lambda item: min(s for s, _ in item[1][0] + item[1][1])):
        low_before = min(first)[0] if first else None
        low_after = min(second)[0] if second else None
        change = f"{1000 * (low_after - low_before):+8.1f}" if first and second else "        "
        text_before = f"{1000 * low_before:+8.1f}" if first else "    none"
        text_after = f"{1000 * low_after:+8.1f}" if second else "    none"
        print(f"  {name:<22} {text_before} {text_after} {change} {len(first):>5} {len(second):>5}")

    shared = [endpoint for endpoint in before if endpoint in after]
    changes = sorted(1000 * (after[endpoint][0] - before[endpoint][0]) for endpoint in shared)
    middle = changes[len(changes) // 2]
    print(f"\nchange over {len(shared)} shared endpoints, in ps: median {middle:+.1f}, "
          f"10% {changes[len(changes) // 10]:+.1f}, 90% {changes[9 * len(changes) // 10]:+.1f}")


if __name__ == "__main__":
    main()
