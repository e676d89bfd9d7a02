#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "tech_lef", "cell_lefs", "macro_lefs", "ring_master", "queue_master", "core_margin",
    "target_utilization", "aspect_ratio", "placed_band", "ring_channel", "macro_halo",
    "ring_orient_bank0", "ring_orient_bank1", "queue_orient", "west_ports", "east_ports",
    "centre_ports", "centre_span", "register_ports", "register_span",
    "pin_layers_horizontal", "pin_layers_vertical", "signal_layers", "clock_layers", "scan_chains",
]
DEF_ORIENT = {"R0": "N", "R180": "S", "R90": "W", "R270": "E", "MY": "FN", "MX": "FS",
              "MYR90": "FW", "MXR90": "FE"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# The specification's limits, which the settings must carry unchanged
SPEC = {"target_utilization": 0.56, "aspect_ratio": 1.3, "top_signal_layer": "M7", "scan_chains": 16}


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(
        f'puts "{name}\\t[join ${name} \\t]"\n' for name in SETTINGS)
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        name, *items = line.split("\t")
        values[name] = items
    missing = [n for n in SETTINGS if n not in values]
    if missing:
        raise SystemExit(f"FAIL settings: {' '.join(missing)} not set")
    return values


def read_lefs(paths):
    macros = {}
    name = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    return macros


def statements(text):
    return [s.split() for s in text.split(";") if s.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / design["units"] for v in die.groups())
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise SystemExit(f"FAIL def: no {name} section in {path}")
        sections[name] = found.group(1)
    scale = design["units"]
    components = {}
    for words in statements(sections["COMPONENTS"]):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
        if place:
            i = place[0]
            components[name] = (master, int(words[i + 2]) / scale, int(words[i + 3]) / scale, words[i + 5])
        else:
            components[name] = (master, None, None, None)
    pins = {}
    for words in statements(sections["PINS"]):
        if words[0] != "-" or "SPECIAL" in words:
            continue
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED")]
        point = (int(words[place[0] + 2]) / scale, int(words[place[0] + 3]) / scale) if place else None
        pins[words[1]] = (layers, point)
    nets = {}
    routed_layers = defaultdict(set)
    for words in statements(sections["NETS"]):
        if words[0] != "-":
            continue
        name = words[1]
        conns = []
        i = 2
        while i < len(words) and words[i] == "(":
            conns.append((words[i + 1], words[i + 2]))
            i += 4
        nets[name] = conns
        for j, word in enumerate(words):
            if word in ("ROUTED", "NEW") and j + 1 < len(words):
                routed_layers[name].add(words[j + 1])
    design.update(components=components, pins=pins, nets=nets, routed=routed_layers)
    return design


def plain(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="the layout is routed, so utilization is held to the target itself")
    parser.add_argument("--unstitched", action="store_true",
                        help="the layout comes before the scan stitch; chains are then reported as not checked")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    first = lambda name: settings[name][0]
    number = lambda name: float(first(name))
    lefs = read_lefs([first("tech_lef")] + settings["cell_lefs"] + settings["macro_lefs"])
    layout = read_def(args.def_file)
    report = Report()
    components, pins, nets = layout["components"], layout["pins"], layout["nets"]
    die_left, die_bottom, die_right, die_top = layout["die"]
    margin = number("core_margin")
    core = (die_left + margin, die_bottom + margin, die_right - margin, die_top - margin)

    def box(name):
        master, x, y, orient = components[name]
        width, height = lefs[master]["size"]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # The settings carry the specification's figures
    report.check("settings", number("target_utilization") == SPEC["target_utilization"]
                 and number("aspect_ratio") == SPEC["aspect_ratio"]
                 and settings["signal_layers"][-1] == SPEC["top_signal_layer"]
                 and int(first("scan_chains")) == SPEC["scan_chains"],
                 f"utilization {first('target_utilization')}, aspect {first('aspect_ratio')}, "
                 f"signal layers {'-'.join(settings['signal_layers'])}, {first('scan_chains')} chains")

    # Every component placed, masters known
    unknown = sorted({m for m, *_ in components.values() if m not in lefs})
    unplaced = [n for n, (m, x, *_rest) in components.items() if x is None]
    report.check("placed", not unknown and not unplaced,
                 f"{len(components)} components, {len(unplaced)} unplaced, unknown masters {unknown[:5]}")

    # Utilization: cells, taps and macros over the core. A placed layout leaves room for
    # the clock tree, hold buffers and timing repair, so it lies up to the band below the
    # target, which holds after routing.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = [n for n, (m, *_r) in components.items() if m in lefs and lefs[m]["class"].startswith("BLOCK")]
    macro_area = sum(lefs[components[n][0]]["size"][0] * lefs[components[n][0]]["size"][1] for n in macros)
    cell_area = sum(lefs[m]["size"][0] * lefs[m]["size"][1] for n, (m, *_r) in components.items()
                    if m in lefs and n not in macros and not re.match(r"(FILL|DECAP)", m))
    utilization = (cell_area + macro_area) / core_area
    target = number("target_utilization")
    low = target - (0.01 if args.routed else number("placed_band"))
    high = target + (0.01 if args.routed else 0.0)
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% of the core, held to {100 * low:.0f} to {100 * high:.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check("aspect", abs(aspect - number("aspect_ratio")) <= 0.013,
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {aspect:.3f}:1")

    # Ring macros: one row flush with the south core edge, lanes west to east, bank 0
    # and bank 1 of a lane facing each other across the channel
    ring = {}
    for name in macros:
        if components[name][0] != first("ring_master"):
            continue
        found = re.search(r"g_lane\[(\d+)\]\..*u_ram_bank(\d)\.u_macro$", plain(name))
        if found:
            ring[(int(found.group(1)), int(found.group(2)))] = name
    report.check("ring-macros", sorted(ring) == [(lane, bank) for lane in range(4) for bank in range(2)],
                 f"{len(ring)} ring macros found by name")
    wrong = [plain(n) for (lane, bank), n in ring.items()
             if components[n][3] != DEF_ORIENT[first(f"ring_orient_bank{bank}")]]
    queue = [n for n in macros if components[n][0] == first("queue_master")]
    wrong += [plain(n) for n in queue if components[n][3] != DEF_ORIENT[first("queue_orient")]]
    report.check("orientation", not wrong and len(queue) == 1,
                 f"bank 0 {first('ring_orient_bank0')}, bank 1 {first('ring_orient_bank1')}, "
                 f"queue {first('queue_orient')}; wrong: {wrong}")
    if len(ring) == 8:
        flush = all(abs(box(n)[1] - core[1]) < 0.001 for n in ring.values())
        order = [box(ring[(lane, bank)])[0] for lane in range(4) for bank in range(2)]
        channels = [box(ring[(lane, 1)])[0] - box(ring[(lane, 0)])[2] for lane in range(4)]
        report.check("ring-row", flush and order == sorted(order)
                     and all(abs(c - number("ring_channel")) < 0.06 for c in channels),
                     f"flush with the core's south edge: {flush}, channels {[round(c, 2) for c in channels]} um")
    if len(queue) == 1:
        left, bottom, right, top = box(queue[0])
        report.check("queue-place", abs(top - core[3]) < 0.001 and right < (core[0] + core[2]) / 2,
                     f"extent queue at ({left:.2f}, {bottom:.2f}), top edge {top:.2f} um against the core's {core[3]:.2f}")

    # Keep-outs: no cell inside a macro's halo
    halo_x, halo_y = (float(v) for v in settings["macro_halo"])
    grown = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in map(box, macros)]
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if name in macros or x is None or master not in lefs:
            continue
        cell = box(name)
        for keep in grown:
            if cell[0] < keep[2] - 1e-6 and keep[0] < cell[2] - 1e-6 and cell[1] < keep[3] - 1e-6 and keep[1] < cell[3] - 1e-6:
                intruders.append(plain(name))
                break
    report.check("keep-out", not intruders,
                 f"halo {halo_x} x {halo_y} um around {len(macros)} macros, {len(intruders)} cells inside: {intruders[:5]}")

    # Pin sides and layers
    ring_top = max((box(n)[3] for n in ring.values()), default=core[1])
    centre = (die_left + die_right) / 2
    allowed_layers = set(settings["pin_layers_horizontal"] + settings["pin_layers_vertical"])
    misplaced = []
    for name, (layers, point) in pins.items():
        bare = plain(name)
        if point is None:
            misplaced.append(f"{bare} unplaced")
            continue
        x, y = point
        side = ("west" if x <= die_left + 0.5 else "east" if x >= die_right - 0.5
                else "north" if y >= die_top - 0.5 else "south")
        if any(re.fullmatch(p.replace("*", ".*"), bare) for p in settings["west_ports"]):
            wanted = side == "west" and y > ring_top + halo_y
        elif any(re.fullmatch(p.replace("*", ".*"), bare) for p in settings["east_ports"]):
            wanted = side == "east" and y > ring_top + halo_y
        elif bare in settings["centre_ports"]:
            wanted = side == "north" and abs(x - centre) <= number("centre_span") / 2 + 0.5
        elif any(re.fullmatch(p.replace("*", ".*"), bare) for p in settings["register_ports"]):
            wanted = side == "north" and abs(x - centre) <= number("register_span") / 2 + 0.5
        else:
            wanted = side == "north"
        if not wanted:
            misplaced.append(f"{bare} on the {side} edge at ({x:.2f}, {y:.2f})")
        if not set(layers) <= allowed_layers:
            misplaced.append(f"{bare} on {layers}")
    report.check("pin-side", not misplaced and pins,
                 f"{len(pins)} signal pins, {len(misplaced)} misplaced: {misplaced[:5]}")

    # Routing layers: signals at most up to the top signal layer, clocks on their own
    top_index = LAYER_ORDER.index(settings["signal_layers"][-1])
    high = [plain(n) for n, layers in layout["routed"].items()
            if any(l in LAYER_ORDER and LAYER_ORDER.index(l) > top_index for l in layers)]
    high_pins = [plain(n) for n, (layers, _) in pins.items()
                 if any(LAYER_ORDER.index(l) > top_index for l in layers if l in LAYER_ORDER)]
    report.check("routing-layer", not high and not high_pins
                 and set(settings["clock_layers"]) <= set(LAYER_ORDER[:top_index + 1])
                 and settings["signal_layers"][-1] == SPEC["top_signal_layer"],
                 f"signals {'-'.join(settings['signal_layers'])}, clocks {'-'.join(settings['clock_layers'])}, "
                 f"{len(layout['routed'])} routed nets, {len(high)} above the top layer, pins above it: {high_pins[:5]}")

    # Scan chains, traced from each scan_in through buffers to its scan_out
    pin_net = {}
    loads = defaultdict(list)
    for net, conns in nets.items():
        for inst, pin in conns:
            if inst == "PIN":
                pin_net[pin] = net
            else:
                pin_net[(inst, pin)] = net
                master = components.get(inst, ("",))[0]
                if lefs.get(master, {}).get("pins", {}).get(pin) == "INPUT":
                    loads[net].append((inst, pin))

    def is_buffer(inst):
        return re.match(r"(BUF|HB|INV|CKINV)", components[inst][0]) is not None

    def on_source_clock(net, depth=0):
        """The net carries clk400 or clk200 straight from its port, through buffers at most"""
        if net is None or depth > 8:
            return False
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin in ("clk400", "clk200"):
                return True
            if inst != "PIN" and is_buffer(inst):
                master_pins = lefs[components[inst][0]]["pins"]
                outputs = [p for p, d in master_pins.items() if d == "OUTPUT"]
                inputs = [p for p, d in master_pins.items() if d == "INPUT"]
                if pin in outputs and inputs and on_source_clock(pin_net.get((inst, inputs[0])), depth + 1):
                    return True
        return False

    def next_stage(net, seen):
        """Scan flop SI reached from a net through buffers and inverters, and the scan_out port reached"""
        found, port, queue = [], None, [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if pin == "SI" and components[inst][0].startswith("SDF"):
                    found.append(inst)
                elif is_buffer(inst):
                    out = [p for p, d in lefs[components[inst][0]]["pins"].items() if d == "OUTPUT"]
                    if out and (inst, out[0]) in pin_net:
                        queue.append(pin_net[(inst, out[0])])
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    port = pin
        return found, port

    scan_flops = {n for n, (m, *_r) in components.items() if m.startswith("SDF")}
    stitched = any(pin == "SI" and net in [pin_net.get(f"scan_in[{i}]") for i in range(16)]
                   for net in loads for _, pin in loads[net])
    if args.unstitched and not stitched:
        print("NOT CHECKED chains: the layout comes before the scan stitch")
    else:
        chains, problems, members = {}, [], {}
        for index in range(int(first("scan_chains"))):
            net = pin_net.get(f"scan_in[{index}]")
            length, seen = 0, set()
            if net is None:
                problems.append(f"scan_in[{index}] drives nothing")
            while net is not None:
                found, port = next_stage(net, seen)
                if port is not None and not found:
                    if port != f"scan_out[{index}]":
                        problems.append(f"chain {index} ends at {port}")
                    break
                if len(found) != 1:
                    problems.append(f"chain {index} breaks after {length} flops ({len(found)} next flops)")
                    break
                flop = found[0]
                if flop in members:
                    problems.append(f"{plain(flop)} is in chains {members[flop]} and {index}")
                    break
                members[flop] = index
                length += 1
                net = pin_net.get((flop, "QN"))
                if net is None:
                    problems.append(f"chain {index} ends at the open output of {plain(flop)}")
            chains[index] = length
        first_stages = set()
        for name in components:
            found = re.match(r"(.*)\.u_stage1$", name)
            if found and (found.group(1) + ".u_stage2") in components:
                if pin_net.get((name, "QN")) == pin_net.get((found.group(1) + ".u_stage2", "D")):
                    first_stages.add(name)
        left_out = scan_flops - set(members)
        bad_members = [plain(f) for f in members if f in first_stages]
        # Spare flops have their clock tied low and stay out of the chains
        tied = {net for key, net in pin_net.items()
                if isinstance(key, tuple) and components.get(key[0], ("",))[0].startswith("TIE")}
        spares = [n for n, (m, *_r) in components.items()
                  if n.startswith("spare_") and re.match(r"DFF[HL]Q", m) and pin_net.get((n, "CLK")) in tied]
        unscanned = [plain(n) for n, (m, *_r) in components.items()
                     if re.match(r"DFF[HL]Q", m) and n not in first_stages and n not in spares
                     and not on_source_clock(pin_net.get((n, "CLK")))]
        lengths = sorted(chains.values())
        report.check("chains", not problems and not left_out and not bad_members and not unscanned,
                     f"{len(chains)} chains of {lengths[0] if lengths else 0} to {lengths[-1] if lengths else 0} flops, "
                     f"{len(members)} of {len(scan_flops)} scan flops chained, {len(spares)} spare flops, {len(unscanned)} plain flops "
                     f"that should be scanned, first stages in chains {bad_members[:3]}; {problems[:3]}")

    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
