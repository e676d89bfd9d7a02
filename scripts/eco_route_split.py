#!/usr/bin/env python3
"""Moves a DEF's untouched nets into fixed special wiring, and splices routed nets back."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def layer_widths(lef_path):
    widths, layer, routing = {}, None, False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        fail(f"no routing layer widths in {lef_path}")
    return widths


def sections(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        fail(f"no {name} section")
    return start, end


def entries(lines):
    """Net entries of a NETS or SPECIALNETS body, each a list of lines"""
    entry = []
    for line in lines:
        if not entry and not line.strip().startswith("- "):
            fail(f"unparsed line in nets: {line.strip()[:80]}")
        entry.append(line)
        if line.rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        fail("net entry without its closing semicolon")


def unescape(name):
    return name.replace("\\", "")


def ndr_widths(lines, units):
    rules, current = {}, None
    try:
        start, end = sections(lines, "NONDEFAULTRULES")
    except SystemExit:
        return rules
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            current = words[1]
            rules[current] = {}
        elif current and words[:2] == ["+", "LAYER"]:
            rules[current][words[2]] = int(words[4]) / units
    return rules


def special_wiring(text, width_of, units):
    """Rectangles and vias of a net's regular wiring, as special wiring statements"""
    body = text.split("+ ROUTED", 1)[1]
    body = body.rsplit(";", 1)[0]
    statements = re.split(r"\bNEW\b", body)
    rects, vias = [], []
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        taper = "TAPER" in words[1:2]
        if "TAPERRULE" in words or "MASK" in words or "VIRTUAL" in words or "STYLE" in words:
            fail(f"unsupported wiring: {statement.strip()[:80]}")
        width = round(width_of(layer, taper) * units)
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
        points = []
        last_x = last_y = None
        point_text = statement[:rect.start()] if rect else statement
        for x, y, ext in POINT.findall(point_text):
            x = last_x if x == "*" else int(x)
            y = last_y if y == "*" else int(y)
            points.append((x, y, int(ext) if ext else width // 2))
            last_x, last_y = x, y
        if not points:
            fail(f"wiring without a point: {statement.strip()[:80]}")
        if rect:
            x, y, _ = points[0]
            dx1, dy1, dx2, dy2 = (int(v) for v in rect.groups())
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            continue
        tail = POINT.sub("", point_text).split()[1:]
        tail = [word for word in tail if word != "TAPER"]
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            half = width // 2
            if y1 == y2:
                left, right = sorted(((x1, e1), (x2, e2)))
                rects.append((layer, left[0] - left[1], y1 - half, right[0] + right[1], y1 + half))
            elif x1 == x2:
                low, high = sorted(((y1, e1), (y2, e2)))
                rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                fail(f"diagonal segment: {statement.strip()[:80]}")
        if tail:
            if len(tail) != 1:
                fail(f"unparsed wiring: {statement.strip()[:80]}")
            x, y, _ = points[-1]
            vias.append((layer, tail[0], x, y))
    out = []
    for layer, x1, y1, x2, y2 in rects:
        out.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for index, (layer, via, x, y) in enumerate(vias):
        out.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    return out


def hold(args):
    lines = open(args.def_in).read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:200])).group(1))
    widths = layer_widths(args.lef)
    rules = ndr_widths(lines, units)
    touched = {unescape(n.strip()) for n in open(args.touched) if n.strip()}
    if not touched:
        fail("no touched net listed")

    start, end = sections(lines, "NETS")
    kept, held, found = [], [], set()
    for entry in entries(lines[start + 1:end]):
        text = "\n".join(entry)
        name = text.split()[1]
        if unescape(name) in touched:
            if "+ ROUTED" in text:
                fail(f"touched net {name} still has wiring")
            kept.append(text)
            found.add(unescape(name))
            continue
        header = text.split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)

        def width_of(layer, taper, rule=rule):
            if rule and not taper:
                if layer not in rules.get(rule.group(1), {}):
                    fail(f"rule {rule.group(1)} has no width on {layer}")
                return rules[rule.group(1)][layer]
            if layer not in widths:
                fail(f"no width for layer {layer}")
            return widths[layer] * 1.0

        wiring = special_wiring(text, width_of, units) if "+ ROUTED" in text else []
        held.append("\n".join([header] + wiring) + " ;")
    missing = touched - found
    if missing:
        fail(f"{len(missing)} touched nets not in the DEF, such as {sorted(missing)[0]}")

    special_start, special_end = sections(lines, "SPECIALNETS")
    specials = lines[special_start + 1:special_end]
    count = int(lines[special_start].split()[1])
    out = (lines[:special_start] + [f"SPECIALNETS {count + len(held)} ;"] + specials + held
           + lines[special_end:start] + [f"NETS {len(kept)} ;"] + kept + lines[end:])
    if special_start > start:
        fail("SPECIALNETS after NETS")
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(out))
    print(f"{len(kept)} nets to route, {len(held)} nets held as fixed wiring")


def splice(args):
    routed_lines = open(args.routed).read().split("\n")
    start, end = sections(routed_lines, "NETS")
    wiring = {}
    for entry in entries(routed_lines[start + 1:end]):
        text = "\n".join(entry)
        name = unescape(text.split()[1])
        if "+ ROUTED" not in text:
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+", 1)[0]))
            if pins > 1:
                fail(f"net {name} with {pins} pins is not routed")
            print(f"net {name} keeps no wiring: {pins} pin")
            continue
        wiring[name] = "      + ROUTED" + text.split("+ ROUTED", 1)[1].rsplit(";", 1)[0].rstrip()
    lines = open(args.def_in).read().split("\n")
    start, end = sections(lines, "NETS")
    out, placed = [], set()
    for entry in entries(lines[start + 1:end]):
        text = "\n".join(entry)
        name = unescape(text.split()[1])
        if name in wiring:
            if "+ ROUTED" in text:
                fail(f"net {name} already has wiring")
            text = text.rstrip().rstrip(";").rstrip() + "\n" + wiring[name] + " ;"
            placed.add(name)
        out.append(text)
    if placed != set(wiring):
        fail(f"{len(set(wiring) - placed)} routed nets not found in {args.def_in}")
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(lines[:start + 1] + out + lines[end:]))
    print(f"{len(placed)} routed nets spliced into {args.def_out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("hold")
    first.add_argument("--def-in", required=True)
    first.add_argument("--touched", required=True)
    first.add_argument("--lef", required=True, help="technology LEF")
    first.add_argument("--def-out", required=True)
    second = sub.add_parser("splice")
    second.add_argument("--def-in", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--def-out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
