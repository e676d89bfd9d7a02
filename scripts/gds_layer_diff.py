#!/usr/bin/env python3
"""Layer-by-layer comparison of a base GDS and its metal-only ECO."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")
ROUTING_MASK = re.compile(r"^[MV][1-9]\d*$")
TILE_SIZE = 20.0


class Refused(Exception):
    pass


def fail(message):
    raise Refused(message)


# Kit layer names
def read_layer_names():
    script = f"source {{{SETTINGS}}}\nputs $klayout_tech\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        fail(f"layer map: cannot read klayout_tech from {SETTINGS}: {result.stderr.strip()}")
    technology_file = result.stdout.strip().splitlines()[-1]
    try:
        technology = ElementTree.parse(technology_file).getroot()
        properties_file = os.path.join(os.path.dirname(technology_file),
                                       technology.findtext("layer-properties_file"))
        properties = ElementTree.parse(properties_file).getroot()
    except (OSError, TypeError, ElementTree.ParseError) as error:
        fail(f"layer map: {error}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and label:
            names.setdefault((int(source[1]), int(source[2])), label)

    # The layer properties leave a few layers unnamed, such as the die area that the
    # DEF reader writes, so the technology's own DEF layer map fills those in
    for mapping in technology.iter("layer-map"):
        for label, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), label.strip())
    if not names:
        fail(f"layer map: no layers named in {technology_file} or {properties_file}")
    return names


def mask_of(name):
    return re.split(r"[\s.]", name, maxsplit=1)[0]


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"file: {path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"file: {path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"top: no cell {top_name} in {path}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        fail(f"top: {path} holds other top cells outside {top_name}: {' '.join(others[:5])}")
    return layout, top


# Via cells carry nothing but metal and via shapes. Their instances are the routing
# itself, which an ECO is allowed to change, so the layer comparison judges them.
def routing_cells(layout, names):
    found = set()
    for cell in layout.each_cell():
        if cell.child_instances():
            continue
        masks = {mask_of(names.get((layout.get_info(index).layer, layout.get_info(index).datatype), ""))
                 for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        if masks and all(ROUTING_MASK.match(mask) for mask in masks):
            found.add(cell.cell_index())
    return found


def placement_key(instance):
    key = (instance.cell.name, str(instance.cplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def placed_instances(top, routing):
    placements = Counter()
    vias = 0
    for instance in top.each_inst():
        if instance.cell_index in routing:
            vias += 1
        else:
            placements[placement_key(instance)] += 1
    return placements, vias


def describe(top, keys):
    wanted = set(keys)
    found = []
    for instance in top.each_inst():
        key = placement_key(instance)
        if key in wanted:
            wanted.discard(key)
            found.append(f"{key[0]} {instance.property(1) or ''} at {instance.dcplx_trans}")
    return found


# Cells that are placed alike in both files: leaves of the top alone, not via cells, and
# with the same placements
def placed_alike(layout, top, routing, moved):
    alike = set()
    for cell in layout.each_cell():
        if (cell.cell_index() not in routing and not cell.child_instances()
                and list(cell.each_parent_cell()) == [top.cell_index()] and cell.name not in moved):
            alike.add(cell.name)
    return alike


def label_key(text):
    return (text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())


def own_labels(cell, index):
    return Counter(label_key(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def flat_labels(top, index):
    return Counter(label_key(text) for text in db.Texts(top.begin_shapes_rec(index)).each())


# Labels of one layer. Flattening them costs about a second a layer, so where every cell
# that carries labels there is placed alike and holds the same labels in both files, its
# labels cancel and only the tops' own labels are compared.
def label_changes(base, base_top, eco, eco_top, info, alike):
    carriers = []
    for layout, top in ((base, base_top), (eco, eco_top)):
        index = layout.layer(info)
        found = {}
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index():
                labels = own_labels(cell, index)
                if labels:
                    found[cell.name] = labels
        carriers.append(found)
    base_carriers, eco_carriers = carriers
    if base_carriers == eco_carriers and all(name in alike for name in base_carriers):
        base_labels = own_labels(base_top, base.layer(info))
        eco_labels = own_labels(eco_top, eco.layer(info))
    else:
        base_labels = flat_labels(base_top, base.layer(info))
        eco_labels = flat_labels(eco_top, eco.layer(info))
    return sum((base_labels - eco_labels).values()), sum((eco_labels - base_labels).values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--may-change", default="", help="masks the ECO may change, such as M3,V2")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    lines, problems = [], []
    try:
        compare(args, lines, problems)
    except Refused as error:
        problems.append(str(error))
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"{'FAIL' if problems else 'PASS'} gds_layer_diff in {time.time() - start:.0f} s "
                 f"with {args.threads} threads")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if problems else 0


def compare(args, lines, problems):
    names = read_layer_names()
    kit_masks = {mask_of(name) for name in names.values()}
    allowed = {mask for mask in args.may_change.split(",") if mask}
    unknown = sorted(allowed - kit_masks)
    if unknown:
        fail(f"may-change: {' '.join(unknown)} is not a mask of the kit")

    base, base_top = read_layout(args.base, args.top)
    eco, eco_top = read_layout(args.eco, args.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"file: database units differ, {base.dbu} um against {eco.dbu} um")
    dbu = base.dbu
    lines += [f"base {args.base}", f"eco  {args.eco}", f"top  {args.top}"]

    # Layers of both files, each named by the kit
    layers = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                     for layout in (base, eco) for index in layout.layer_indexes()})
    unnamed = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
    if unnamed:
        fail(f"layer map: the kit names no layer {' '.join(unnamed)}")

    # Outline
    if base_top.bbox() != eco_top.bbox():
        problems.append(f"bbox: base {base_top.dbbox()} against ECO {eco_top.dbbox()}")
    lines.append(f"bounding box {base_top.dbbox()} um")

    # Placed cells
    base_routing = routing_cells(base, names)
    eco_routing = routing_cells(eco, names)
    base_cells, base_vias = placed_instances(base_top, base_routing)
    eco_cells, eco_vias = placed_instances(eco_top, eco_routing)
    removed = base_cells - eco_cells
    added = eco_cells - base_cells
    lines.append(f"placed instances: base {sum(base_cells.values())}, ECO {sum(eco_cells.values())}; "
                 f"via instances left to the layer comparison: base {base_vias}, ECO {eco_vias}")
    if removed or added:
        problems.append(f"instances: {sum(removed.values())} only in base, {sum(added.values())} only in ECO")
        lines += [f"  only in base: {line}" for line in describe(base_top, list(removed)[:10])]
        lines += [f"  only in ECO:  {line}" for line in describe(eco_top, list(added)[:10])]
    moved = {key[0] for key in removed} | {key[0] for key in added}
    alike = placed_alike(base, base_top, base_routing, moved) & placed_alike(eco, eco_top, eco_routing, moved)

    # Region XOR in tiles, one thread a tile. Each result is clipped to its tile and
    # merged again afterwards, so a shape that spans tiles is counted once.
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = dbu
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    results = []
    script = []
    for number, (layer, datatype) in enumerate(layers):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"base{number}", base_top.begin_shapes_rec(base.layer(info)))
        processor.input(f"eco{number}", eco_top.begin_shapes_rec(eco.layer(info)))
        base_only, eco_only = db.Region(), db.Region()
        processor.output(f"base_only{number}", base_only)
        processor.output(f"eco_only{number}", eco_only)
        results.append((base_only, eco_only))
        script.append(f"var xor{number} = base{number} ^ eco{number}; "
                      f"_output(base_only{number}, xor{number} & base{number}); "
                      f"_output(eco_only{number}, xor{number} & eco{number})")
    processor.queue("; ".join(script))
    processor.execute("GDS layer XOR")

    header = (f"{'layer':<8} {'name':<18} {'base polygons':>13} {'base um2':>12} {'base labels':>11} "
              f"{'ECO polygons':>12} {'ECO um2':>12} {'ECO labels':>10}  result")
    lines += ["", header]
    changed = []
    for (layer, datatype), (base_only, eco_only) in zip(layers, results):
        info = db.LayerInfo(layer, datatype)
        base_only.merge()
        eco_only.merge()
        base_labels_only, eco_labels_only = label_changes(base, base_top, eco, eco_top, info, alike)
        differs = not base_only.is_empty() or not eco_only.is_empty() or base_labels_only or eco_labels_only
        name = names[(layer, datatype)]
        if differs:
            changed.append(name)
        lines.append(f"{f'{layer}/{datatype}':<8} {name:<18} {base_only.count():>13} "
                     f"{base_only.area() * dbu * dbu:>12.6f} {base_labels_only:>11} {eco_only.count():>12} "
                     f"{eco_only.area() * dbu * dbu:>12.6f} {eco_labels_only:>10}  "
                     f"{'changed' if differs else 'same'}")

    # Masks
    masks = sorted({mask_of(name) for name in changed})
    lines += ["", f"changed masks: {' '.join(masks) if masks else 'none'}",
              f"masks allowed to change: {' '.join(sorted(allowed)) if allowed else 'none'}"]
    refused = [mask for mask in masks if mask not in allowed]
    if refused:
        problems.append(f"layers: changed masks not allowed: {' '.join(refused)}")


if __name__ == "__main__":
    sys.exit(main())
