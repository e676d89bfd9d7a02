#!/usr/bin/env python3
"""Census of the buffers that the layout tools added, from the final DEF and the cell LEFs."""

import argparse
import re
import sys
from collections import Counter, defaultdict

KINDS = [
    ("hold", re.compile(r"^hold\d+$")),
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("split", re.compile(r"^split\d+$")),
    ("gate_sizing", re.compile(r"^gate_sizing\d+$")),
    ("wire", re.compile(r"^wire\d+$")),
    ("max_*", re.compile(r"^max_\w+\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("input", re.compile(r"^input\d+$")),
    ("output", re.compile(r"^output\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkinv|cts)")),
    ("clock port", re.compile(r"^\w+_buffer\d+$")),
]
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
TILES = 6


def fail(message):
    sys.exit(f"repair_census: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    """Master to (area in um2, {pin: direction})."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = [0.0, {}]
            elif name and words[0] == "SIZE":
                masters[name][0] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name][1][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def read_def(path):
    text = read_text(path)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not die or not units:
        fail(f"{path}: no DIEAREA or UNITS")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    components = section(text, "COMPONENTS", path)
    places = {}
    for record in components.split(";"):
        record = record.strip()
        if not record.startswith("-"):
            if record:
                fail(f"{path}: unparsed component {record[:80]}")
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\))?",
                         record, re.S)
        if not match:
            fail(f"{path}: unparsed component {record[:80]}")
        name = match.group(1).replace("\\", "")
        x = int(match.group(3)) / scale if match.group(3) else None
        y = int(match.group(4)) / scale if match.group(4) else None
        places[name] = (match.group(2), x, y)

    nets = {}
    for record in section(text, "NETS", path).split(";"):
        record = record.strip()
        if not record.startswith("-"):
            if record:
                fail(f"{path}: unparsed net {record[:80]}")
            continue
        head = record.split("+", 1)[0]
        name = head.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin)
                      for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return box, places, nets


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path}: no {name} section")
    return match.group(1)


def read_power(path):
    power = {}
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("instance\tcell\t"):
        fail(f"{path}: no instances.tsv header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0]] = float(fields[5])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line")
    return power


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return None


def module_of(name):
    if name.startswith("u_"):
        return name.split(".")[0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("table", help="per-instance power table (instances.tsv)")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    box, places, nets = read_def(args.def_file)
    power = read_power(args.table)

    # Connectivity
    driver = {}
    sinks = defaultdict(list)
    inputs = defaultdict(dict)
    outputs = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if inst not in places:
                fail(f"net {net} names unknown instance {inst}")
            master = places[inst][0]
            if master not in masters:
                fail(f"no LEF for master {master}")
            direction = masters[master][1].get(pin)
            if direction is None:
                fail(f"master {master} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
                outputs[inst][pin] = net
            else:
                sinks[net].append((inst, pin))
                inputs[inst][pin] = net
        for inst, pin in pins:
            if inst == "PIN":
                if net in driver:
                    sinks[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)

    def is_buffer(inst):
        return inst != "PIN" and kind_of(inst) in ("hold", "rebuffer", "split", "wire", "max_*",
                                                   "load_slew", "remap", "gate_sizing")

    def endpoints(inst, seen=None):
        """Sinks reached through added buffers from the output of inst."""
        reached = []
        for net in outputs[inst].values():
            for sink, pin in sinks[net]:
                if is_buffer(sink) and (seen is None or sink not in seen):
                    reached += endpoints(sink, (seen or set()) | {sink})
                else:
                    reached.append((sink, pin))
        return reached

    def source(inst):
        """First driver above inst that is not an added buffer, and the buffers passed."""
        passed = 0
        while True:
            nets_in = list(inputs[inst].values())
            if len(nets_in) != 1:
                return inst, None, passed
            up = driver.get(nets_in[0])
            if up is None:
                return None, None, passed
            if is_buffer(up[0]):
                inst = up[0]
                passed += 1
                continue
            return up[0], up[1], passed

    def endpoint_class(inst, pin):
        if inst == "PIN":
            return "output port"
        master = places[inst][0]
        if master.startswith("fakeram"):
            return "macro input"
        if REGISTER_CELL.match(master):
            return {"D": "flop D", "SI": "flop SI", "SE": "flop SE", "CLK": "flop CLK"}.get(pin, f"flop {pin}")
        if master.startswith("ICG"):
            return "clock gate"
        kind = kind_of(inst)
        if kind in ("input", "output", "clock tree", "clock port"):
            return f"{kind} buffer"
        return "logic input"

    def start_class(inst, pin):
        if inst is None:
            return "undriven"
        if inst == "PIN":
            return "port " + re.sub(r"\[\d+\]", "[*]", pin)
        master = places[inst][0]
        if master.startswith("fakeram"):
            return f"macro {re.sub(r'[.]u_macro$', '', inst)}"
        if REGISTER_CELL.match(master):
            return "register " + re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", inst))
        kind = kind_of(inst)
        if kind == "input":
            port = driver.get(list(inputs[inst].values())[0], ("?", "?"))
            return start_class(*port) if port[0] == "PIN" else "input buffer"
        return "logic " + (module_of(inst) or "(unnamed)")

    def launches(inst, limit=2000):
        """Registers, macros and ports in the fan-in cone of a logic cell."""
        found = set()
        stack = [inst]
        seen = set()
        while stack and len(seen) < limit:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in inputs[cell].values():
                up, pin = driver.get(net, (None, None))
                label = start_class(up, pin)
                if label.startswith("logic ") or (up and kind_of(up) and kind_of(up) != "input"):
                    stack.append(up)
                else:
                    found.add(label)
        if stack:
            found.add(f"(cone cut at {limit} cells)")
        return found

    def captures_of(inst, limit=2000):
        """Registers, macros and ports in the fan-out cone of a logic cell."""
        found = set()
        stack = [inst]
        seen = set()
        while stack and len(seen) < limit:
            cell = stack.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for net in outputs[cell].values():
                for sink, pin in sinks[net]:
                    label = endpoint_class(sink, pin)
                    if label == "logic input" or is_buffer(sink):
                        stack.append(sink)
                    elif sink == "PIN":
                        found.add(f"port {pin}")
                    elif places[sink][0].startswith("fakeram"):
                        found.add("macro " + sink[:-8] + " pin " + re.sub(r"\[\d+\]", "[*]", pin))
                    else:
                        found.add(start_class(sink, pin) + f" {pin}")
        if stack:
            found.add(f"(cone cut at {limit} cells)")
        return found

    def tile_of(inst):
        _, x, y = places[inst]
        column = min(TILES - 1, int(TILES * (x - box[0]) / (box[2] - box[0])))
        row = min(TILES - 1, int(TILES * (y - box[1]) / (box[3] - box[1])))
        return row, column

    members = defaultdict(list)
    for inst in places:
        kind = kind_of(inst)
        if kind:
            members[kind].append(inst)

    print(f"die {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, {len(places)} components")
    print()
    print(f"{'kind':12} {'count':>6} {'area um2':>9} {'power mW':>9}  masters")
    for kind, _ in KINDS:
        insts = members[kind]
        area = sum(masters[places[inst][0]][0] for inst in insts)
        total = sum(power.get(inst, 0.0) for inst in insts)
        missing = [inst for inst in insts if inst not in power]
        if missing:
            fail(f"{len(missing)} {kind} instances have no power, e.g. {missing[0]}")
        cells = Counter(re.sub(r"_ASAP7_75t_", "_", places[inst][0]) for inst in insts)
        top = ", ".join(f"{cell} {count}" for cell, count in cells.most_common(3))
        print(f"{kind:12} {len(insts):6} {area:9.1f} {1e3 * total:9.3f}  {top}")

    for kind in ("hold", "rebuffer"):
        grid = Counter(tile_of(inst) for inst in members[kind])
        print()
        print(f"{kind} buffers by tile ({TILES}x{TILES}, row 0 at the bottom, column 0 at the west)")
        for row in reversed(range(TILES)):
            print(f"  row {row}: " + " ".join(f"{grid[(row, column)]:5}" for column in range(TILES)))
        modules = Counter()
        for inst in members[kind]:
            loads = {module_of(sink) or ("(unnamed logic)" if endpoint_class(sink, pin) == "logic input"
                                         else endpoint_class(sink, pin))
                     for sink, pin in endpoints(inst)}
            modules[loads.pop() if len(loads) == 1 else "several modules"] += 1
        print(f"{kind} buffers by module of their loads: " +
              ", ".join(f"{module} {count}" for module, count in modules.most_common()))

    # Hold chains, from the first hold buffer after a non-buffer driver
    heads = []
    for inst in members["hold"]:
        nets_in = list(inputs[inst].values())
        up = driver.get(nets_in[0]) if len(nets_in) == 1 else None
        if up is None or not is_buffer(up[0]):
            heads.append(inst)
    classes = Counter()
    buffers_by_class = Counter()
    starts = defaultdict(Counter)
    captures = defaultdict(Counter)
    for head in heads:
        ends = endpoints(head)
        found = {endpoint_class(sink, pin) for sink, pin in ends}
        label = found.pop() if len(found) == 1 else "several classes"
        classes[label] += 1
        chain = count_chain(head, outputs, sinks, kind_of)
        buffers_by_class[label] += chain
        start, pin, _ = source(head)
        first = start_class(start, pin)
        for launch in (launches(start) if first.startswith("logic ") else {first}):
            starts[label][launch] += 1
        reached = set()
        for sink, sink_pin in ends:
            if sink == "PIN":
                reached.add(f"port {sink_pin}")
            elif places[sink][0].startswith("fakeram"):
                reached.add("macro " + sink[:-8] + " pin " + re.sub(r"\[\d+\]", "[*]", sink_pin))
            elif endpoint_class(sink, sink_pin) == "logic input":
                reached |= {"via logic: " + end for end in captures_of(sink)}
            else:
                reached.add(start_class(sink, sink_pin))
        for end in reached:
            captures[label][end] += 1
    print()
    print(f"hold chains: {len(heads)} chains, {len(members['hold'])} hold buffers")
    print(f"{'endpoint class':18} {'chains':>7} {'buffers':>8}")
    for label, count in classes.most_common():
        print(f"{label:18} {count:7} {buffers_by_class[label]:8}")
    for label, _ in classes.most_common(3):
        print(f"launch points of the chains ending at {label} (a chain counts once for each):")
        for start, count in starts[label].most_common(8):
            print(f"  {count:6}  {start}")
        print(f"capture points of the chains ending at {label} (a chain counts once for each):")
        for end, count in captures[label].most_common(8):
            print(f"  {count:6}  {end}")

    # Rebuffers, by the net they split
    sources = Counter()
    fanouts = Counter()
    lengths = Counter()
    for inst in members["rebuffer"]:
        start, pin, _ = source(inst)
        sources[start_class(start, pin)] += 1
        net = list(outputs[inst].values())[0] if outputs[inst] else None
        fanout = len(sinks[net]) if net else 0
        fanouts["1" if fanout <= 1 else "2-4" if fanout <= 4 else "5-16" if fanout <= 16 else ">16"] += 1
        points = [places[sink][1:] for sink, _ in sinks[net] if sink != "PIN"] + [places[inst][1:]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        lengths["<10" if length < 10 else "10-50" if length < 50 else "50-200" if length < 200 else ">=200"] += 1
    print()
    print("rebuffers by source: " + ", ".join(f"{name} {count}" for name, count in sources.most_common(12)))
    print("rebuffers by fanout of the net they drive: " +
          ", ".join(f"{name} {fanouts[name]}" for name in ("1", "2-4", "5-16", ">16")))
    print("rebuffers by half-perimeter of the net they drive, um: " +
          ", ".join(f"{name} {lengths[name]}" for name in ("<10", "10-50", "50-200", ">=200")))


def count_chain(head, outputs, sinks, kind_of):
    count = 0
    stack = [head]
    seen = set()
    while stack:
        inst = stack.pop()
        if inst in seen:
            continue
        seen.add(inst)
        count += 1
        for net in outputs[inst].values():
            stack += [sink for sink, _ in sinks[net] if sink != "PIN" and kind_of(sink) == "hold"]
    return count


if __name__ == "__main__":
    main()
