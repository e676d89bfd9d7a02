#!/usr/bin/env python3
"""Gcell edges over capacity after global routing, counted by region of the ring row and drawn over the macros."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
REGIONS = ["channel", "gap", "over macro", "below row", "above row", "elsewhere"]
ABOVE_ROW = 20.0


def fail(message):
    print(f"FAIL congestion map: {message}")
    sys.exit(1)


def read_report(path):
    entries = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].split()
                if kind[:1] not in (["Horizontal"], ["Vertical"]):
                    fail(f"{path}:{number}: unknown violation type '{text}'")
                entries.append({"direction": kind[0][0], "line": number})
                continue
            if not entries:
                fail(f"{path}:{number}: unparsed line '{text[:60]}'")
            entry = entries[-1]
            if text.startswith("srcs:"):
                entry["nets"] = [word[4:] for word in text.split()[1:] if word.startswith("net:")]
            elif text.startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
                if not match:
                    fail(f"{path}:{number}: no capacity, usage and congestion in '{text}'")
                entry["capacity"], entry["usage"], entry["over"] = (int(match[i]) for i in range(1, 4))
            elif text.startswith("bbox"):
                match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+", text)
                if not match:
                    fail(f"{path}:{number}: unparsed box '{text}'")
                entry["box"] = tuple(float(match[i]) for i in range(1, 5))
            else:
                fail(f"{path}:{number}: unparsed line '{text[:60]}'")
    for entry in entries:
        missing = [key for key in ("nets", "capacity", "box") if key not in entry]
        if missing:
            fail(f"{path}:{entry['line']}: entry without {', '.join(missing)}")
        if entry["over"] < 1:
            fail(f"{path}:{entry['line']}: entry with no congestion")
    return entries


def read_macros(paths):
    """Size of each macro, and the span along its pin edge of each pin group (rd_out, wd_in ...)."""
    macros = {}
    name = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name, pin = words[1], None
                    macros[name] = {"size": None, "pins": {}}
                elif name and words[:1] == ["SIZE"]:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif name and pin and words[:1] == ["RECT"] and pin not in ("VDD", "VSS"):
                    low, high = float(words[2]), float(words[4])
                    old = macros[name]["pins"].get(pin, (low, high))
                    macros[name]["pins"][pin] = (min(old[0], low), max(old[1], high))
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
    return macros


def read_def(path, lefs, ring_master):
    units = die = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                    die = tuple(n / units for n in numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
                if not match:
                    fail(f"{path}: unplaced or unparsed component '{statement.strip()[:60]}'")
                components[match[1]] = (match[2], int(match[3]) / units, int(match[4]) / units, match[5])
            else:
                match = re.match(r"\s*- (\S+)", statement)
                if match:
                    nets[match[1]] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            statement = ""
    if die is None:
        fail(f"{path} has no DIEAREA")
    if ring_master not in lefs or not lefs[ring_master]["size"]:
        fail(f"no LEF size for {ring_master}")
    width, height = lefs[ring_master]["size"]
    macros = []
    for name, (master, x, y, orient) in components.items():
        if master != ring_master:
            continue
        if orient in ("W", "E", "FW", "FE"):
            fail(f"ring macro {name} is turned ({orient})")
        macros.append((x, y, x + width, y + height, name, orient))
    if len(macros) != 8:
        fail(f"expected 8 ring macros in {path}, found {len(macros)}")
    return units, die, sorted(macros), components, nets


def region_of(box, macros):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    row_bottom = min(m[1] for m in macros)
    row_top = max(m[3] for m in macros)
    if y >= row_top + ABOVE_ROW:
        return "elsewhere"
    if y >= row_top:
        return "above row"
    if y < row_bottom:
        return "below row"
    for left, _, right, _, _, _ in macros:
        if left <= x < right:
            return "over macro"
    for index in range(0, len(macros), 2):
        if macros[index][2] <= x < macros[index + 1][0]:
            return "channel"
    return "gap"


def net_pins(nets, name):
    """Pins of a net, whose name the report gives without the DEF's escapes."""
    return nets.get(name, nets.get(name.replace("[", "\\[").replace("]", "\\]")))


def module_of(instance):
    name = instance.replace("\\", "")
    if "." not in name:
        return None
    return ".".join(re.sub(r"\[\d+\]", "[*]", name).split(".")[:2])


def read_guides(path, wanted):
    guides = defaultdict(list)
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0] if words[0] in wanted else None
            elif net and len(words) == 5:
                guides[net].append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return guides


def through(guide, box, direction, units):
    left, bottom, right, top = (round(v * units) for v in box)
    gx0, gy0, gx1, gy1, _ = guide
    if gx0 >= right or gx1 <= left or gy0 >= top or gy1 <= bottom:
        return False
    if direction == "H":
        return gx0 < left or gx1 > right
    return gy0 < bottom or gy1 > top


def draw(path, die, macros, entries, title, pins):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {
        "die": (layout.layer(1, 0), 0x808080),
        "macro": (layout.layer(2, 0), 0x40c040),
        "label": (layout.layer(3, 0), 0xffffff),
        "rd_out": (layout.layer(4, 0), 0x00e0e0),
        "wd_in": (layout.layer(5, 0), 0xe000e0),
        "H1": (layout.layer(10, 1), 0xffa040),
        "H2": (layout.layer(10, 2), 0xff4020),
        "V1": (layout.layer(11, 1), 0x60a0ff),
        "V2": (layout.layer(11, 2), 0x2040ff),
    }

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    # Die outline as four thin boxes
    x0, y0, x1, y1 = die
    for edge in ((x0, y0, x1, y0 + 0.2), (x0, y1 - 0.2, x1, y1), (x0, y0, x0 + 0.2, y1), (x1 - 0.2, y0, x1, y1)):
        top.shapes(layers["die"][0]).insert(box(*edge))
    for x0, y0, x1, y1, name, orient in macros:
        top.shapes(layers["macro"][0]).insert(box(x0, y0, x1, y1))

        # Pin edge, west in R0 and MX, and the read and write data spans along it
        edge = x0 if orient in ("N", "FS") else x1 - 0.8
        for group in ("rd_out", "wd_in"):
            low, high = pins[group]
            if orient in ("FS", "S"):
                low, high = (y1 - y0) - high, (y1 - y0) - low
            top.shapes(layers[group][0]).insert(box(edge, y0 + low, edge + 0.8, y0 + high))
        match = re.search(r"g_lane\\?\[(\d)\\?\].*bank(\d)", name)
        label = f"lane {match[1]} bank {match[2]}" if match else name
        top.shapes(layers["label"][0]).insert(
            db.Text(label, db.Trans(round((x0 + 2) * 1000), round((y0 + 42) * 1000))))
    for entry in entries:
        level = "1" if entry["over"] == 1 else "2"
        top.shapes(layers[entry["direction"] + level][0]).insert(box(*entry["box"]))
    row_top = max(m[3] for m in macros)
    top.shapes(layers["label"][0]).insert(db.Text(title, db.Trans(round((die[0] + 2) * 1000), round((row_top + 48) * 1000))))
    legend = [("H1", "horizontal, 1 track over"), ("H2", "horizontal, 2 or more"),
              ("V1", "vertical, 1 track over"), ("V2", "vertical, 2 or more"),
              ("rd_out", "read data pins"), ("wd_in", "write data pins")]
    for index, (key, text) in enumerate(legend):
        x = die[0] + 2 + 38 * index
        top.shapes(layers[key][0]).insert(box(x, row_top + 42, x + 4, row_top + 46))
        top.shapes(layers["label"][0]).insert(db.Text(text, db.Trans(round((x + 6) * 1000), round((row_top + 42) * 1000))))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "2.5")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for key, (index, colour) in layers.items():
        info = layout.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 12 if key == "macro" else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    # The ring row and the band above it
    height = max(m[3] for m in macros) + 52 - die[1]
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[1] + height))
    view.save_image(path, 2400, round(2400 * (height + 2) / (die[2] - die[0] + 4)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the routed stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the ring macro's size")
    parser.add_argument("--guides", help="route guides of the same stage, for the layers")
    parser.add_argument("--ring-master", default="fakeram_256x128")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    for path in [args.report, args.layout] + args.lef + ([args.guides] if args.guides else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")

    entries = read_report(args.report)
    with open(args.report) as report:
        stated = sum(1 for line in report if line.strip().startswith("violation type:"))
    if stated != len(entries):
        fail(f"read {len(entries)} of the report's {stated} entries")
    lefs = read_macros(args.lef)
    units, die, macros, components, nets = read_def(args.layout, lefs, args.ring_master)
    missing = {net for entry in entries for net in entry["nets"] if net_pins(nets, net) is None}
    if missing:
        fail(f"{len(missing)} nets of the report are not in {args.layout}, first {sorted(missing)[0]}")
    for group in ("rd_out", "wd_in"):
        if group not in lefs[args.ring_master]["pins"]:
            fail(f"{args.ring_master} has no {group} pins in its LEF")
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            fail(f"line {entry['line']}: gcell {entry['box']} lies outside the die")
        entry["region"] = region_of(entry["box"], macros)

    # Edges by region and direction
    counts = Counter((e["region"], e["direction"]) for e in entries)
    print(f"gcell edges over capacity: {len(entries)}")
    print(f"{'region':<12} {'horizontal':>10} {'vertical':>9} {'all':>5}")
    for region in REGIONS:
        h, v = counts[(region, "H")], counts[(region, "V")]
        print(f"{region:<12} {h:>10} {v:>9} {h + v:>5}")
    ring = [e for e in entries if e["region"] not in ("above row", "elsewhere")]
    print(f"{'ring row':<12} {sum(e['direction'] == 'H' for e in ring):>10} "
          f"{sum(e['direction'] == 'V' for e in ring):>9} {len(ring):>5}")
    row_bottom = min(m[1] for m in macros)
    low = sum(1 for e in ring if (e["box"][1] + e["box"][3]) / 2 < row_bottom + 20)
    print(f"ring row edges within 20 um of the row's bottom: {low}")

    # Layers of the nets through each edge, from the guides
    if args.guides:
        wanted = {net for entry in entries for net in entry["nets"]}
        guides = read_guides(args.guides, wanted)
        if wanted - set(guides):
            fail(f"{len(wanted - set(guides))} of the report's {len(wanted)} nets have no guide in {args.guides}")
        layers = defaultdict(Counter)
        for entry in entries:
            names = HORIZONTAL if entry["direction"] == "H" else VERTICAL
            for net in entry["nets"]:
                for guide in guides.get(net, []):
                    if guide[4] in names and through(guide, entry["box"], entry["direction"], units):
                        layers[entry["region"]][guide[4]] += 1
        print("nets through the overflowing gcells, by layer (guides)")
        print(f"{'region':<12} " + " ".join(f"{name:>6}" for name in HORIZONTAL + VERTICAL))
        for region in REGIONS:
            if layers[region]:
                print(f"{region:<12} " + " ".join(f"{layers[region][name]:>6}" for name in HORIZONTAL + VERTICAL))

    # Where the pins of the nets through the ring row's edges lie, and their modules
    modules = Counter()
    spans = Counter()
    crossing = {net for entry in ring for net in entry["nets"]}
    for net in crossing:
        seen = set()
        places = set()
        channels = set()
        for instance, pin in net_pins(nets, net):
            if instance == "PIN":
                places.add("port")
                continue
            master, x, y, _ = components.get(instance, ("", 0.0, 0.0, ""))
            if master == args.ring_master:
                seen.add("ring macro " + re.sub(r"\[\d+\]", "", pin))
                places.add("macro pin")
                continue
            if module_of(instance):
                seen.add(module_of(instance))
            region = region_of((x, y, x, y), macros)
            if region == "channel":
                channels.add(min(range(0, len(macros), 2), key=lambda i: abs(macros[i][2] - x)))
            elif region in ("above row", "elsewhere"):
                places.add("above the row")
            else:
                places.add(region)
        modules.update(seen or {"unnamed cells only"})
        if len(channels) > 1:
            places.add(f"{len(channels)} channels")
        elif channels:
            places.add("one channel")
        spans[", ".join(sorted(places))] += 1
    print(f"nets through the ring row's edges: {len(crossing)}, by where their pins lie")
    for places, count in spans.most_common(8):
        print(f"  {count:>5} {places}")
    print("the same nets by the modules on them")
    for module, count in modules.most_common(8):
        print(f"  {count:>5} {module}")

    # Cells placed in the ring row
    placed = defaultdict(Counter)
    for instance, (master, x, y, _) in components.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master == args.ring_master:
            continue
        region = region_of((x, y, x, y), macros)
        if region in ("channel", "gap"):
            placed[region][module_of(instance) or "unnamed"] += 1
    for region in ("channel", "gap"):
        total = sum(placed[region].values())
        top = ", ".join(f"{module} {count}" for module, count in placed[region].most_common(4))
        print(f"cells in the {region}s: {total} ({top})")

    if args.png:
        draw(args.png, die, macros, entries, args.title or f"{len(entries)} gcell edges over capacity",
             lefs[args.ring_master]["pins"])
        print(f"wrote {args.png}")


if __name__ == "__main__":
    main()
