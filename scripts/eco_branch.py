#!/usr/bin/env python3
"""ECO wiring by cut and branch: a touched net keeps its routing, loses the vias onto the
pins it no longer reaches, and gets a branch from each new pin to its nearest kept shape.

hold:   writes the scratch DEF for the router (every net held as fixed special wiring,
        the branches and new nets to route, a tap pin on each branch's target shape)
        and a plan (cuts, taps, stubs) as JSON.
splice: puts the cut wiring, the branches and the new nets into the connected DEF.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

import eco_route_split as split

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
PIN_PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)$")
BRANCH = "__eco_branch"
TAP = "__eco_tap"


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


class Net:
    """A NETS entry: its header (name and pins), and its wiring as statements"""

    def __init__(self, text):
        self.text = text
        head, routed, rest = text.partition("+ ROUTED")
        self.name = split.unescape(text.split()[1])
        self.raw_name = text.split()[1]
        pins_text = head.split("+", 1)[0]
        self.pins = [(split.unescape(a), b) for a, b in PIN_PAIR.findall(pins_text.split(None, 2)[2])
                     if a != self.raw_name]
        self.head = head.rstrip()
        self.statements = []
        if routed:
            body = rest.rsplit(";", 1)[0]
            self.statements = [s.strip() for s in re.split(r"\bNEW\b", body) if s.strip()]

    def header_only(self):
        return self.head.rstrip(";").rstrip()

    def render(self, statements=None):
        statements = self.statements if statements is None else statements
        head = self.header_only()
        if not statements:
            return head + " ;"
        lines = [head, "      + ROUTED " + statements[0]]
        lines += ["      NEW " + s for s in statements[1:]]
        return "\n".join(lines) + " ;"


def parse_statement(statement):
    """Layer, points, via name or None, rect or None of one wiring statement"""
    words = statement.split()
    layer = words[0]
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
    text = statement[:rect.start()] if rect else statement
    points, last_x, last_y = [], None, None
    for x, y, _ in POINT.findall(text):
        x = last_x if x == "*" else int(x)
        y = last_y if y == "*" else int(y)
        points.append((x, y))
        last_x, last_y = x, y
    tail = [w for w in POINT.sub("", text).split()[1:] if w != "TAPER"]
    via = tail[0] if tail else None
    if len(tail) > 1 or not points:
        fail(f"unparsed wiring: {statement[:80]}")
    return layer, points, via, rect.groups() if rect else None


def nets_of(lines):
    start, end = split.sections(lines, "NETS")
    return start, end, [Net("\n".join(e)) for e in split.entries(lines[start + 1:end])]


def tracks(lines):
    """Track coordinates: ('X', layer) are vertical tracks' x, ('Y', layer) horizontal tracks' y"""
    found = defaultdict(set)
    for line in lines:
        words = line.split()
        if words[:1] == ["TRACKS"]:
            axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
            found[(axis, layer)].update(range(start, start + count * step, step))
        elif words[:1] == ["NETS"]:
            break
    return {key: sorted(values) for key, values in found.items()}


def nearest(values, target):
    import bisect
    i = bisect.bisect_left(values, target)
    best = [v for v in values[max(0, i - 1):i + 1]]
    return min(best, key=lambda v: abs(v - target))


def layer_number(layer):
    match = re.fullmatch(r"M(\d)", layer)
    return int(match.group(1)) if match else None


def segments(net):
    """Wire segments (layer, x1, y1, x2, y2) and vias (name, x, y, lower, upper) of a net"""
    wires, vias = [], []
    for statement in net.statements:
        layer, points, via, rect = parse_statement(statement)
        if rect:
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                fail(f"{net.name}: diagonal segment")
            wires.append((layer, x1, y1, x2, y2))
        if via:
            match = VIA_LAYERS.match(via)
            if not match:
                fail(f"{net.name}: via {via} of unknown layers")
            x, y = points[-1]
            vias.append((via, x, y, f"M{match.group(1)}", f"M{match.group(2)}"))
    return wires, vias


def stub_length(net, terminals):
    """Wiring left hanging once pins are cut: prune every end that is no pin, and sum"""
    wires, vias = segments(net)
    # split segments at every node that lies inside them
    nodes = defaultdict(set)
    for layer, x1, y1, x2, y2 in wires:
        nodes[layer].update({(x1, y1), (x2, y2)})
    for via, x, y, low, high in vias:
        nodes[low].add((x, y))
        nodes[high].add((x, y))
    edges = []
    for layer, x1, y1, x2, y2 in wires:
        if (x1, y1) == (x2, y2):
            continue
        if y1 == y2:
            inner = sorted({x for x, y in nodes[layer] if y == y1 and min(x1, x2) <= x <= max(x1, x2)})
            points = [(x, y1) for x in inner]
        else:
            inner = sorted({y for x, y in nodes[layer] if x == x1 and min(y1, y2) <= y <= max(y1, y2)})
            points = [(x1, y) for y in inner]
        for a, b in zip(points, points[1:]):
            edges.append(((layer,) + a, (layer,) + b, abs(a[0] - b[0]) + abs(a[1] - b[1])))
    for via, x, y, low, high in vias:
        edges.append(((low, x, y), (high, x, y), 0))
    graph = defaultdict(set)
    for index, (a, b, _) in enumerate(edges):
        graph[a].add(index)
        graph[b].add(index)
    removed, length, vias_removed = set(), 0, 0
    queue = [n for n in graph if len(graph[n]) == 1 and n not in terminals]
    while queue:
        node = queue.pop()
        if len(graph[node]) != 1 or node in terminals:
            continue
        index = graph[node].pop()
        removed.add(index)
        a, b, size = edges[index]
        length += size
        vias_removed += size == 0
        other = b if a == node else a
        graph[other].discard(index)
        if len(graph[other]) == 1 and other not in terminals:
            queue.append(other)
    return length, vias_removed, len(removed)


def wiring_graph(statements):
    """Edges (node, node, length, statement index) of wiring, wires split at every node on them"""
    parsed = [parse_statement(statement) for statement in statements]
    nodes = defaultdict(set)
    for layer, points, via, rect in parsed:
        if rect:
            continue
        for point in points:
            nodes[layer].add(point)
        if via:
            match = VIA_LAYERS.match(via)
            if not match:
                fail(f"via {via} of unknown layers")
            nodes[f"M{match.group(1)}"].add(points[-1])
            nodes[f"M{match.group(2)}"].add(points[-1])
    edges = []
    for index, (layer, points, via, rect) in enumerate(parsed):
        if rect:
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                fail("diagonal segment")
            if y1 == y2:
                inner = sorted({x for x, y in nodes[layer] if y == y1 and min(x1, x2) <= x <= max(x1, x2)})
                run = [(x, y1) for x in inner]
            else:
                inner = sorted({y for x, y in nodes[layer] if x == x1 and min(y1, y2) <= y <= max(y1, y2)})
                run = [(x1, y) for y in inner]
            for a, b in zip(run, run[1:]):
                edges.append(((layer,) + a, (layer,) + b, abs(a[0] - b[0]) + abs(a[1] - b[1]), index))
        if via:
            match = VIA_LAYERS.match(via)
            x, y = points[-1]
            edges.append(((f"M{match.group(1)}", x, y), (f"M{match.group(2)}", x, y), 0, index))
    return parsed, edges


def stub_edges(edges, terminals):
    """Indices of edges that lead to no terminal: prune every end that is no terminal"""
    graph = defaultdict(set)
    for index, (a, b, _, _) in enumerate(edges):
        graph[a].add(index)
        graph[b].add(index)
    removed = set()
    queue = [n for n in graph if len(graph[n]) == 1 and n not in terminals]
    while queue:
        node = queue.pop()
        if len(graph[node]) != 1 or node in terminals:
            continue
        index = graph[node].pop()
        removed.add(index)
        a, b = edges[index][:2]
        other = b if a == node else a
        graph[other].discard(index)
        if len(graph[other]) == 1 and other not in terminals:
            queue.append(other)
    return removed


def trim(statements, terminals, zones, layers, prune_layers, min_piece):
    """Stub wiring on the given layers that lies in a zone is removed with all of the stub
    beyond it, so that what stays is one piece from the driver. Returns the new statements
    and the number of wire pieces removed."""
    parsed, edges = wiring_graph(statements)
    stubs = stub_edges(edges, terminals)
    if not stubs:
        return statements, 0
    live_nodes = set(terminals)
    for index, (a, b, _, _) in enumerate(edges):
        if index not in stubs:
            live_nodes.update((a, b))
    touching = defaultdict(list)
    for index in stubs:
        a, b = edges[index][:2]
        touching[a].append(index)
        touching[b].append(index)
    # orient the stub trees away from the live wiring
    children, seen, order = defaultdict(list), set(), []
    frontier = [n for n in touching if n in live_nodes]
    while frontier:
        node = frontier.pop()
        for index in touching[node]:
            if index in seen:
                continue
            seen.add(index)
            a, b = edges[index][:2]
            far = b if a == node else a
            children[node].append(index)
            order.append((index, far))
            frontier.append(far)
    if len(seen) != len(stubs):
        fail("stub wiring that does not hang from the live wiring")

    def in_zone(index):
        a, b, _, statement = edges[index]
        if parsed[statement][2]:
            via_layers = {a[0], b[0]}
            if not via_layers & layers:
                return False
            point = a[1:]
            return any(inside(point, zone) for zone in zones)
        if a[0] not in layers:
            return False
        xs, ys = sorted((a[1], b[1])), sorted((a[2], b[2]))
        return any(xs[0] <= z[2] and xs[1] >= z[0] and ys[0] <= z[3] and ys[1] >= z[1] for z in zones)

    far_of = dict(order)
    drop = set()

    def drop_from(index):
        stack = [index]
        while stack:
            current = stack.pop()
            if current in drop:
                continue
            drop.add(current)
            stack.extend(children[far_of[current]])

    for index in stubs:
        if in_zone(index):
            drop_from(index)
    if not drop:
        return statements, 0
    # a stub may not end in a bare via or a sliver: such tips go too, on the layers that may change
    parent_of = {}
    for node, indices in children.items():
        for index in indices:
            parent_of[index] = node
    into = {far: index for index, far in far_of.items()}
    kept_children = defaultdict(int)
    for node, indices in children.items():
        kept_children[node] = sum(index not in drop for index in indices)
    changed = True
    while changed:
        changed = False
        for index in list(seen):
            if index in drop or kept_children[far_of[index]]:
                continue
            a, b, size, _ = edges[index]
            if not {a[0], b[0]} <= prune_layers | {"M1"}:
                continue
            above = into.get(parent_of[index])
            if above is not None and kept_children[parent_of[index]] == 1 and \
                    not {edges[above][0][0], edges[above][1][0]} <= prune_layers | {"M1"}:
                continue
            if size == 0 or size < min_piece:
                drop.add(index)
                kept_children[parent_of[index]] -= 1
                changed = True
    by_statement = defaultdict(list)
    for index, edge in enumerate(edges):
        by_statement[edge[3]].append((index, edge))
    out = []
    for number, statement in enumerate(statements):
        layer, points, via, rect = parsed[number]
        pieces = by_statement.get(number, [])
        if rect:
            anchor = (layer,) + points[0]
            if layer in layers and any(inside(points[0], zone) for zone in zones) and anchor not in live_nodes:
                continue
            out.append(statement)
            continue
        kept = [edge for index, edge in pieces if index not in drop]
        if len(kept) == len(pieces):
            out.append(statement)
            continue
        if POINT.findall(statement) and any(ext for _, _, ext in POINT.findall(statement)):
            fail(f"cannot trim a wire with an extension: {statement[:80]}")
        if via:
            if not kept:
                continue
            out.append(statement)
            continue
        # the kept pieces of a wire, joined into runs
        runs = []
        for a, b, _, _ in sorted(kept, key=lambda e: (min(e[0][1:], e[1][1:]))):
            a, b = sorted((a[1:], b[1:]))
            if runs and runs[-1][1] == a:
                runs[-1][1] = b
            else:
                runs.append([a, b])
        for a, b in runs:
            out.append(f"{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )")
    return out, len(drop)


def inside(point, box, margin=0):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def hold(args):
    layers = open(args.layers).read().split()
    if not layers or any(layer_number(layer) is None or layer == "M1" for layer in layers):
        fail(f"branch layers must be metal above M1: {layers}")
    base_lines = read_lines(args.base)
    lines = read_lines(args.def_in)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:200])).group(1))
    grid = tracks(lines)
    touched = {split.unescape(n.strip()) for n in open(args.touched) if n.strip()}
    if not touched:
        fail("no touched net listed")
    boxes = {}
    for line in open(args.pins):
        words = line.split()
        if len(words) != 7:
            fail(f"unparsed pin line: {line.strip()}")
        boxes[(split.unescape(words[1].strip("{}")), words[2])] = tuple(int(v) for v in words[3:])

    _, _, base_nets = nets_of(base_lines)
    base = {net.name: net for net in base_nets if net.name in touched}
    start, end, nets = nets_of(lines)
    plan = {"layers": layers, "units": units, "nets": {}}
    held, to_route, pins_out = [], [], []
    widths = split.layer_widths(args.lef)
    rules = split.ndr_widths(lines, units)
    for net in nets:
        if net.name not in touched:
            held.append(net)
            continue
        old = base.get(net.name)
        old_pins = set(old.pins) if old else set()
        new_pins = set(net.pins)
        lost = sorted(old_pins - new_pins)
        gained = sorted(new_pins - old_pins)
        entry = {"lost": lost, "gained": gained, "cuts": [], "taps": [], "new": old is None}
        plan["nets"][net.name] = entry
        if old is None:
            if net.statements:
                fail(f"new net {net.name} has wiring")
            to_route.append(net.text)
            continue
        if net.statements != old.statements:
            fail(f"{net.name}: wiring differs from the base before the cut")
        entry["base_wiring"] = list(net.statements)
        # the cut: each via from M1 onto a pin that the net no longer reaches
        keep = []
        for statement in net.statements:
            layer, points, via, rect = parse_statement(statement)
            if layer == "M1" and not via:
                fail(f"{net.name}: wiring on M1, which the ECO may not change")
            hit = None
            if via and layer == "M1":
                hit = next((pin for pin in lost if inside(points[-1], boxes[pin])), None)
            if hit:
                entry["cuts"].append({"pin": list(hit), "layer": "V1", "via": via, "at": list(points[-1])})
            else:
                keep.append(statement)
        for pin in lost:
            if not any(tuple(cut["pin"]) == pin for cut in entry["cuts"]):
                fail(f"{net.name}: no via onto lost pin {pin[0]}/{pin[1]}")
        net.statements = keep
        # stubs: wiring that reaches no pin once the cut is made
        terminals = set()
        kept_boxes = [boxes[pin] for pin in net.pins if pin in boxes]
        for statement in keep:
            layer, points, via, rect = parse_statement(statement)
            if via and layer == "M1":
                terminals.add(("M1",) + points[-1])
            elif layer == "M2":
                # some pins carry M2 shapes, which the router reaches without a via
                terminals.update(("M2",) + point for point in points
                                 if any(inside(point, box) for box in kept_boxes))
        # where the cut leaves stub wiring over a lost pin, the stub is cut back on M2 and the
        # vias next to it, so that the pin's new connection finds its tracks free
        zones = [(boxes[p][0] - args.pin_clearance, boxes[p][1] - args.pin_clearance,
                  boxes[p][2] + args.pin_clearance, boxes[p][3] + args.pin_clearance) for p in lost]
        if zones:
            keep, dropped = trim(keep, terminals, zones, {"M2"}, set(layers), args.min_piece)
            entry["trimmed_pieces"] = dropped
            net.statements = keep
        entry["after_cut"] = keep
        length, vias_left, pieces = stub_length(net, terminals)
        entry["stub_length"] = length
        entry["stub_vias"] = vias_left
        if not gained:
            held.append(net)
            continue
        # the branch: its tap on the nearest kept shape on a branch layer, clear of the net's vias
        wires, vias = segments(net)
        cx = sum((boxes[p][0] + boxes[p][2]) / 2 for p in gained) / len(gained)
        cy = sum((boxes[p][1] + boxes[p][3]) / 2 for p in gained) / len(gained)
        # runs: the net's wires on one track joined end to end
        runs = defaultdict(list)
        for layer, x1, y1, x2, y2 in wires:
            if layer in layers:
                key = (layer, "H", y1) if y1 == y2 else (layer, "V", x1)
                runs[key].append(tuple(sorted((x1, x2) if y1 == y2 else (y1, y2))))
        joined = []
        for (layer, direction, fixed), spans in runs.items():
            spans.sort()
            current = list(spans[0])
            for low, high in spans[1:]:
                if low <= current[1]:
                    current[1] = max(current[1], high)
                else:
                    joined.append((layer, direction, fixed, *current))
                    current = [low, high]
            joined.append((layer, direction, fixed, *current))
        best = None
        # the first of these that finds a place: clear of the net's vias and of its wires' ends,
        # then nearer its vias, then nearer the ends, then a short tap
        attempts = [(args.via_clearance, args.tap_length, args.end_clearance), (0, args.tap_length, args.end_clearance),
                    (0, args.tap_length, 0), (0, 2 * args.tap_length // 8, 0)]
        for clearance, tap_length, end_clearance in attempts:
            inset = tap_length // 2 + end_clearance
            for layer, direction, fixed, low, high in joined:
                number = layer_number(layer)
                near = [(vx, vy) for name, vx, vy, lower, upper in vias if layer in (lower, upper)]
                if direction == "H":
                    across = grid.get(("X", f"M{number + 1}" if f"M{number + 1}" in layers else f"M{number - 1}"))
                    candidates = [(x, fixed) for x in (across or []) if low + inset <= x <= high - inset]
                else:
                    across = grid.get(("Y", f"M{number - 1}" if number > 2 else f"M{number + 1}"))
                    candidates = [(fixed, y) for y in (across or []) if low + inset <= y <= high - inset]
                # a tap on the top branch layer can be reached from below only
                penalty = args.top_penalty if layer == layers[-1] and len(layers) > 1 else 0
                for x, y in candidates:
                    if any(abs(x - vx) + abs(y - vy) < clearance for vx, vy in near):
                        continue
                    distance = abs(x - cx) + abs(y - cy)
                    if best is None or distance + penalty < best[0] + best[5]:
                        best = (distance, layer, x, y, direction == "H", penalty, tap_length)
            if best:
                break
        if best is None:
            fail(f"{net.name}: no shape on {layers} to branch from")
        distance, layer, x, y, horizontal, _, tap_length = best
        half = round(widths[layer] * units) // 2
        along = tap_length // 2
        box = (-along, -half, along, half) if horizontal else (-half, -along, half, along)
        tap = {"layer": layer, "at": [x, y], "box": list(box), "distance": distance}
        entry["taps"].append(tap)
        branch = f"{net.raw_name}{BRANCH}"
        pin_name = f"{net.raw_name}{TAP}"
        pins_out.append(f"- {pin_name} + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                        f"  + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) + FIXED ( {x} {y} ) N ;")
        pin_text = " ".join(f"( {raw_inst(net, p)} {p[1]} )" for p in gained)
        to_route.append(f"- {branch} ( PIN {pin_name} ) {pin_text} + USE SIGNAL ;")
        # the scratch holds the net's wiring, less a window around the tap
        window = (x + box[0] - args.window, y + box[1] - args.window,
                  x + box[2] + args.window, y + box[3] + args.window)
        net.window = window
        net.window_layer = layer
        held.append(net)

    # held nets as special wiring, cut out where a tap sits
    special = []
    for net in held:
        header = net.header_only()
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

        if not net.statements:
            special.append(header + " ;")
            continue
        text = net.render()
        wiring = split.special_wiring(text, width_of, units)
        if hasattr(net, "window"):
            wiring = carve(wiring, net.window, net.window_layer)
        special.append("\n".join([header] + wiring) + " ;")

    special_start, special_end = split.sections(lines, "SPECIALNETS")
    count = int(lines[special_start].split()[1])
    pins_start, pins_end = split.sections(lines, "PINS")
    pin_count = int(lines[pins_start].split()[1])
    if not (pins_start < special_start < start):
        fail("sections out of the expected order PINS, SPECIALNETS, NETS")
    out = (lines[:pins_start] + [f"PINS {pin_count + len(pins_out)} ;"] + lines[pins_start + 1:pins_end]
           + pins_out + lines[pins_end:special_start]
           + [f"SPECIALNETS {count + len(special)} ;"] + lines[special_start + 1:special_end] + special
           + lines[special_end:start] + [f"NETS {len(to_route)} ;"] + to_route + lines[end:])
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(out))
    json.dump(plan, open(args.plan, "w"), indent=1, sort_keys=True)
    cuts = sum(len(e["cuts"]) for e in plan["nets"].values())
    taps = sum(len(e["taps"]) for e in plan["nets"].values())
    new = sum(e["new"] for e in plan["nets"].values())
    stubs = [e for e in plan["nets"].values() if e.get("stub_length")]
    print(f"{len(plan['nets'])} touched nets: {cuts} cuts, {taps} branches, {new} new nets, "
          f"{len(stubs)} nets with stubs ({sum(e['stub_length'] for e in stubs) / units:.2f} um)")
    for name, e in sorted(plan["nets"].items()):
        for tap in e["taps"]:
            print(f"  branch {name}: tap on {tap['layer']} at {tap['at'][0] / units:.3f} "
                  f"{tap['at'][1] / units:.3f} um, {tap['distance'] / units:.2f} um from its new pins")


def raw_inst(net, pin):
    """The instance name as the DEF spells it"""
    for inst, name in PIN_PAIR.findall(net.text.split("+", 1)[0]):
        if split.unescape(inst) == pin[0] and name == pin[1]:
            return inst
    fail(f"{net.name}: no pin {pin[0]}/{pin[1]}")


def carve(wiring, window, layer):
    """Special wiring with the window's area cleared on its layer. The tap pin fills the window,
    so the scratch layout sees the net's metal unbroken, and the router may only touch it at the tap."""
    out = []
    x1w, y1w, x2w, y2w = window
    rect = re.compile(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    via = re.compile(r"(?:\+ ROUTED|NEW) (\S+) 0 \( (-?\d+) (-?\d+) \) (\S+)")
    vias = []
    for line in wiring:
        match = rect.search(line)
        if match:
            name = match.group(1)
            a, b, c, d = (int(v) for v in match.groups()[1:])
            if name != layer or c <= x1w or a >= x2w or d <= y1w or b >= y2w:
                out.append(line)
                continue
            pieces = [(a, b, min(c, x1w), d), (max(a, x2w), b, c, d),
                      (max(a, x1w), b, min(c, x2w), min(d, y1w)), (max(a, x1w), max(b, y2w), min(c, x2w), d)]
            for p in pieces:
                if p[2] > p[0] and p[3] > p[1]:
                    out.append(f"      + RECT {name} ( {p[0]} {p[1]} ) ( {p[2]} {p[3]} )")
            continue
        match = via.search(line)
        if not match:
            fail(f"unparsed special wiring: {line.strip()}")
        name, x, y, via_name = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        vias.append((name, x, y, via_name))
    for index, (name, x, y, via_name) in enumerate(vias):
        out.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {name} 0 ( {x} {y} ) {via_name}")
    return out


def router_markers(path, plan, margin):
    """The router's markers, less those where a branch meets its own net's held wiring"""
    windows = {}
    for name, entry in plan["nets"].items():
        for tap in entry["taps"]:
            x, y = tap["at"]
            box = tap["box"]
            windows[name] = (x + box[0] - margin, y + box[1] - margin, x + box[2] + margin, y + box[3] + margin)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the router's report {path}: {error}")
    real, merged = [], 0
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        sources = re.search(r"srcs:([^\n]*)", block)
        box = re.search(r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)\s*on Layer (\S+)", block)
        if not sources or not box:
            fail(f"unparsed marker in {path}: {block.strip()[:120]}")
        names = {split.unescape(s[4:]) for s in sources.group(1).split() if s.startswith("net:")}
        others = [s for s in sources.group(1).split() if not s.startswith("net:")]
        owners = {n[:-len(BRANCH)] if n.endswith(BRANCH) else n for n in names}
        units = plan["units"]
        rect = [round(float(v) * units) for v in box.groups()[:4]]
        # at a tap the scratch layout has the pin's edges and the cut ends of its net's wiring,
        # where the spliced layout has the net's wire unbroken
        at_tap = [name for name in owners if name in windows
                  and rect[0] <= windows[name][2] and rect[2] >= windows[name][0]
                  and rect[1] <= windows[name][3] and rect[3] >= windows[name][1]]
        own = bool(at_tap)
        if own:
            merged += 1
        else:
            real.append(f"{kind} {sources.group(1).strip()} at {box.group(1)} {box.group(2)} on {box.group(5)}")
    return real, merged


def splice(args):
    plan = json.load(open(args.plan))
    real, merged = router_markers(args.report, plan, args.margin)
    print(f"router markers: {merged} where a branch meets its own net's wiring, {len(real)} others")
    for line in real:
        print(f"  {line}")
    if real:
        fail(f"the router left {len(real)} markers between different nets or off the taps")
    routed_lines = read_lines(args.routed)
    _, _, routed = nets_of(routed_lines)
    wiring = {}
    for net in routed:
        if not net.statements:
            if len(net.pins) > 1:
                fail(f"net {net.name} with {len(net.pins)} pins is not routed")
            continue
        wiring[net.name] = net.statements
    lines = read_lines(args.def_in)
    start, end, nets = nets_of(lines)
    out, report = [], {}
    for net in nets:
        entry = plan["nets"].get(net.name)
        if entry is None:
            out.append(net.text)
            continue
        if entry["new"]:
            if net.name not in wiring:
                fail(f"new net {net.name} has no wiring from the router")
            out.append(net.render(wiring.pop(net.name)))
            continue
        if entry["cuts"] or entry.get("trimmed_pieces"):
            if net.statements != entry["base_wiring"]:
                fail(f"{net.name}: wiring in {args.def_in} is not what the cut started from")
            keep = list(entry["after_cut"])
        else:
            keep = list(net.statements)
        if entry["taps"]:
            name = net.name + BRANCH
            if name not in wiring:
                fail(f"branch of {net.name} has no wiring from the router")
            keep += wiring.pop(name)
        out.append(net.render(keep))
    if wiring:
        fail(f"{len(wiring)} routed nets without a place, such as {sorted(wiring)[0]}")
    with open(args.def_out, "w") as handle:
        handle.write("\n".join(lines[:start] + [f"NETS {len(out)} ;"] + out + lines[end:]))
    print(f"{len(plan['nets'])} touched nets spliced into {args.def_out}")


def report(args):
    """Cuts, branches, new nets and stubs of a finished ECO route, as a reStructuredText table"""
    plan = json.load(open(args.plan))
    units = plan["units"]
    _, _, routed = nets_of(read_lines(args.routed))
    routed = {net.name: net for net in routed}

    def wiring(name):
        net = routed.get(name)
        if net is None or not net.statements:
            fail(f"no wiring for {name} in {args.routed}")
        wires, vias = segments(net)
        length = sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in wires)
        layers = sorted(({w[0] for w in wires} | {v[3] for v in vias} | {v[4] for v in vias}) - {"M1"})
        return length, len(vias), layers

    rows, totals = [], defaultdict(float)
    for name, entry in sorted(plan["nets"].items()):
        if entry["new"]:
            length, vias, layers = wiring(name)
            rows.append((name, "new net", f"{length / units:.2f}", str(vias), " ".join(layers), ""))
            totals["new"] += length
            continue
        cuts = ", ".join(f"{c['pin'][0]}/{c['pin'][1]} ({c['layer']})" for c in entry["cuts"])
        if entry["taps"]:
            length, vias, layers = wiring(name + BRANCH)
            tap = entry["taps"][0]
            rows.append((name, "branch", f"{length / units:.2f}", str(vias), " ".join(layers),
                         f"tap on {tap['layer']} {tap['distance'] / units:.2f} um away"
                         + (f"; cut at {cuts}" if cuts else "")))
            totals["branch"] += length
            totals["branches"] += 1
        else:
            rows.append((name, "cut", "", "", "", cuts))
        totals["stub"] += entry.get("stub_length", 0)
        totals["stubs"] += bool(entry.get("stub_length"))
        totals["cuts"] += len(entry["cuts"])
        totals["trimmed"] += entry.get("trimmed_pieces", 0)
    print(".. list-table::\n   :header-rows: 1\n")
    for row in [("Net", "Change", "Length (um)", "Vias", "Layers", "Tap and cuts")] + rows:
        print("   * - " + "\n     - ".join(cell or "-" for cell in row))
    print()
    print(f"{int(totals['cuts'])} cuts, {int(totals['trimmed'])} stub pieces trimmed next to them, "
          f"{int(totals['branches'])} branches ({totals['branch'] / units:.2f} um), "
          f"new nets {totals['new'] / units:.2f} um, stubs on {int(totals['stubs'])} nets ({totals['stub'] / units:.2f} um)")


def canonical(statements):
    """A net's wiring as merged runs per layer and track, vias and patches, whatever its order"""
    runs, vias, rects = defaultdict(list), set(), set()
    for statement in statements:
        layer, points, via, rect = parse_statement(statement)
        if rect:
            rects.add((layer, points[0], tuple(int(v) for v in rect)))
            continue
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                runs[(layer, "H", y1)].append(tuple(sorted((x1, x2))))
            else:
                runs[(layer, "V", x1)].append(tuple(sorted((y1, y2))))
        if via:
            vias.add((via,) + points[-1])
    merged = {}
    for key, spans in runs.items():
        spans.sort()
        out = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= out[-1][1]:
                out[-1][1] = max(out[-1][1], high)
            else:
                out.append([low, high])
        merged[key] = [tuple(span) for span in out]
    return merged, vias, rects


def verify(args):
    """Each touched net's wiring in the finished layout is the base's less the cuts and trims,
    plus its branch; each new net's is the router's; no other net changed"""
    plan = json.load(open(args.plan))
    _, _, routed = nets_of(read_lines(args.routed))
    routed = {net.name: net.statements for net in routed}
    _, _, base = nets_of(read_lines(args.base))
    base = {net.name: net for net in base}
    _, _, final = nets_of(read_lines(args.final))
    final = {net.name: net for net in final}
    bad = []
    for name, net in final.items():
        entry = plan["nets"].get(name)
        if entry is None:
            if name not in base:
                bad.append(f"{name}: a net that the plan does not have")
            elif base[name].statements != net.statements or base[name].pins != net.pins:
                if canonical(base[name].statements) != canonical(net.statements) or base[name].pins != net.pins:
                    bad.append(f"{name}: changed, and not a touched net")
            continue
        if entry["new"]:
            expected = routed.get(name, [])
        else:
            expected = list(entry.get("after_cut", base[name].statements)) + \
                (routed.get(name + BRANCH, []) if entry["taps"] else [])
        if canonical(expected) != canonical(net.statements):
            bad.append(f"{name}: wiring is not the base's less its cuts plus its branch")
    missing = set(plan["nets"]) - set(final)
    bad += [f"{name}: touched net missing from the layout" for name in sorted(missing)]
    for line in bad[:10]:
        print(f"  {line}")
    if bad:
        fail(f"{len(bad)} nets differ from the cut and branch plan")
    print(f"PASS cut and branch: {len(plan['nets'])} touched nets are their base wiring less "
          f"the cuts plus their branches, and the other {len(final) - len(plan['nets'])} nets are unchanged")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("hold")
    first.add_argument("--base", required=True, help="the base's routed DEF")
    first.add_argument("--def-in", required=True, help="the connected DEF, wiring still the base's")
    first.add_argument("--touched", required=True)
    first.add_argument("--pins", required=True, help="net, instance, pin and box of each touched net's pins")
    first.add_argument("--layers", required=True, help="file with the layers that branches may use")
    first.add_argument("--lef", required=True, help="technology LEF")
    first.add_argument("--via-clearance", type=int, default=120, help="tap to the net's own vias, DEF units")
    first.add_argument("--end-clearance", type=int, default=100, help="tap to the end of its wire, DEF units")
    first.add_argument("--top-penalty", type=int, default=1000, help="distance added to a tap on the top layer")
    first.add_argument("--tap-length", type=int, default=144, help="tap pin length along its wire, DEF units")
    first.add_argument("--min-piece", type=int, default=144, help="shortest wire a trimmed stub may end in")
    first.add_argument("--pin-clearance", type=int, default=45, help="stub cleared around a lost pin, DEF units")
    first.add_argument("--window", type=int, default=0, help="kept wiring cleared around a tap beyond it, DEF units")
    first.add_argument("--def-out", required=True)
    first.add_argument("--plan", required=True)
    second = sub.add_parser("splice")
    second.add_argument("--def-in", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--report", required=True, help="the scratch route's marker report")
    second.add_argument("--margin", type=int, default=40, help="around a tap, where its own net's markers are the scratch's")
    second.add_argument("--def-out", required=True)
    third = sub.add_parser("report")
    third.add_argument("--plan", required=True)
    third.add_argument("--routed", required=True, help="the scratch route's DEF")
    fourth = sub.add_parser("verify")
    fourth.add_argument("--plan", required=True)
    fourth.add_argument("--routed", required=True, help="the scratch route's DEF")
    fourth.add_argument("--base", required=True, help="the base's routed DEF")
    fourth.add_argument("--final", required=True, help="the finished ECO layout's DEF")
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "report": report, "verify": verify}[args.command](args)


if __name__ == "__main__":
    main()
