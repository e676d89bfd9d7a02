#!/usr/bin/env python3
"""Nets whose wiring or pins differ between a base DEF and its ECO, against the ECO's list."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL rerouted: {message}")
    sys.exit(1)


def nets(path, section):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = re.search(rf"^{section} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {section}")
    if not start or end < 0:
        fail(f"no {section} section in {path}")
    found = {}
    for entry in re.split(r"\n\s*- ", "\n" + text[start.end():end]):
        entry = entry.strip()
        if not entry:
            continue
        name, _, body = entry.partition(" ")
        found[name.replace("\\", "")] = " ".join(body.split())
    if len(found) != int(start.group(1)):
        fail(f"{path}: {section} says {start.group(1)} nets, {len(found)} read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--touched", required=True, help="nets that the ECO may change, one a line")
    args = parser.parse_args()

    touched = {line.strip().replace("\\", "") for line in open(args.touched) if line.strip()}
    if not touched:
        fail("the ECO lists no net")
    for section in ("SPECIALNETS",):
        if nets(args.base, section) != nets(args.eco, section):
            fail(f"{section} differ")
    base = nets(args.base, "NETS")
    eco = nets(args.eco, "NETS")
    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    stray = sorted(name for name in removed + added + changed if name not in touched)

    print(f"nets: {len(base)} in the base, {len(eco)} in the ECO, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} changed, {len(touched)} listed by the ECO")
    for name in stray[:10]:
        print(f"  changed but not listed: {name}")
    if removed:
        fail(f"{len(removed)} nets removed, such as {removed[0]}")
    if stray:
        fail(f"{len(stray)} nets changed that the ECO does not list")
    print(f"PASS rerouted: {len(added) + len(changed)} nets rerouted, all of them listed")


if __name__ == "__main__":
    main()
