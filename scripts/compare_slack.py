#!/usr/bin/env python3
"""Worst slack of each mode and corner, and the slack of every endpoint, under the source and the resolved constraints,
and the worst slack that the hand-off views give alone."""

import argparse
import glob
import re
import sys

LINE = re.compile(r"^(\S+) (\S+) setup_ps (-?[0-9.]+) hold_ps (-?[0-9.]+)$")


def read_folder(folder):
    """{(mode, corner): (setup, hold)} from every figures file in the folder, and the lines not understood."""
    figures = {}
    unread = []
    for path in sorted(glob.glob(f"{folder}/*.txt")):
        with open(path) as handle:
            for line in handle:
                match = LINE.match(line.strip())
                if not match:
                    unread.append(f"{path}: {line.strip()}")
                    continue
                figures[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    return figures, unread


def read_endpoints(path):
    """{(corner, check, group, endpoint): slack}, or None where the file is missing or a line is not understood."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None
    slacks = {}
    for line in lines:
        words = line.split()
        if len(words) != 5:
            return None
        try:
            slacks[tuple(words[:4])] = float(words[4])
        except ValueError:
            return None
    return slacks


def compare_endpoints(mode, source, resolved, tolerance):
    """Failure lines, and a summary, for the endpoints of one mode."""
    if source is None or resolved is None:
        missing = "source" if source is None else "resolved"
        return [f"MISSING {mode} endpoints: no readable endpoint slacks under the {missing} constraints"], ""
    failures = []
    for key in sorted(set(source) | set(resolved)):
        if key not in source or key not in resolved:
            side = "source" if key in source else "resolved"
            failures.append(f"FAIL {mode} endpoint {' '.join(key)}: timed under the {side} constraints only")
        elif abs(resolved[key] - source[key]) > tolerance:
            failures.append(f"FAIL {mode} endpoint {' '.join(key)}: {source[key]:.4f} ps under the source "
                            f"constraints, {resolved[key]:.4f} ps under the resolved ones")
    summary = f"{mode}: {len(source)} endpoint slacks compared (corner, check, path group), {len(failures)} differ"
    if len(failures) > 10:
        failures = failures[:10] + [f"FAIL {mode} endpoints: {len(failures) - 10} more differ"]
    return failures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="figures under the source constraints")
    parser.add_argument("--resolved", required=True, help="figures under the resolved constraints")
    parser.add_argument("--alone", help="figures under the source constraints with one corner a session, shown only")
    parser.add_argument("--views", help="figures of the hand-off views (their SPEF and the resolved constraints) with one "
                        "corner a session, which must have no negative slack")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()

    source, unread = read_folder(args.source)
    resolved, more = read_folder(args.resolved)
    unread += more
    alone = {}
    if args.alone:
        alone, more = read_folder(args.alone)
        unread += more
    views = {}
    if args.views:
        views, more = read_folder(args.views)
        unread += more
    failures = [f"UNREAD {line}" for line in unread]

    heading = f"{'mode':8} {'corner':6} {'setup source':>13} {'setup resolved':>15} {'hold source':>12} {'hold resolved':>14}"
    if args.alone:
        heading += f" {'setup alone':>12} {'hold alone':>11}"
    if args.views:
        heading += f" {'setup views':>12} {'hold views':>11}"
    print(heading)
    for mode in args.modes.split():
        for corner in args.corners.split():
            key = (mode, corner)
            row = f"{mode:8} {corner:6}"
            columns = [(source, 0, 13), (resolved, 0, 15), (source, 1, 12), (resolved, 1, 14)]
            if args.alone:
                columns += [(alone, 0, 12), (alone, 1, 11)]
            if args.views:
                columns += [(views, 0, 12), (views, 1, 11)]
            for figures, index, width in columns:
                row += " " + (f"{figures[key][index]:.4f}" if key in figures else "missing").rjust(width)
            print(row)
            for name, figures, asked in (("source", source, True), ("resolved", resolved, True),
                                         ("alone", alone, args.alone), ("views", views, args.views)):
                if asked and key not in figures:
                    failures.append(f"MISSING {mode} {corner}: no figures in the {name} folder")
            if key in views:
                for index, check in enumerate(("setup", "hold")):
                    if views[key][index] < 0:
                        failures.append(f"FAIL {mode} {corner} {check}: {views[key][index]:.4f} ps on the hand-off "
                                        f"views alone")
            if key not in source or key not in resolved:
                continue
            for index, check in enumerate(("setup", "hold")):
                if abs(resolved[key][index] - source[key][index]) > args.tolerance:
                    failures.append(f"FAIL {mode} {corner} {check}: {source[key][index]:.4f} ps under the source "
                                    f"constraints, {resolved[key][index]:.4f} ps under the resolved ones")

    for mode in args.modes.split():
        lines, summary = compare_endpoints(mode, read_endpoints(f"{args.source}/{mode}.ends"),
                                           read_endpoints(f"{args.resolved}/{mode}.ends"), args.tolerance)
        failures += lines
        if summary:
            print(summary)
    if args.alone:
        print("The 'alone' columns read the source constraints with one corner a session, as sign-off does, so the")
        print("port budgets take the register nearest the mean at that corner alone. They are shown, not compared.")
    if args.views:
        print("The 'views' columns read the hand-off SPEF and resolved constraints with one corner a session, and")
        print("every slack there must be zero or more.")
    for failure in failures:
        print(failure)
    if failures:
        return 1
    print(f"source and resolved agree within {args.tolerance} ps in every mode, corner and endpoint")
    if args.views:
        print("the hand-off views alone give no negative slack in any mode or corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
