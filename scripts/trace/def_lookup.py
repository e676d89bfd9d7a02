#!/usr/bin/env python3
"""Makes the placement and wire figures of the func400 setup trace: where chosen instances are placed and
how long chosen nets are routed, by layer, read from a DEF."""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: def_lookup.py DEF NAME...")
    path, names = sys.argv[1], set(sys.argv[2:])
    scale = 1000.0
    section = None
    net = None
    lengths = {}
    layers = {}
    last = None
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            if re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section in ("COMPONENTS", "PINS") and stripped.startswith("- "):
                fields = stripped.split()
                name = fields[1].replace("\\", "")
                if name in names:
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    where = f"({int(match.group(2)) / scale:.2f}, {int(match.group(3)) / scale:.2f})" if match else "?"
                    cell = fields[2] if section == "COMPONENTS" else "pin"
                    print(f"{section.lower()[:-1] if section == 'COMPONENTS' else 'pin'} {name} {cell} {where}")
            if section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    last = None
                if net not in names:
                    continue
                for token in re.finditer(r"(ROUTED|NEW) (\w+)|\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", stripped):
                    if token.group(1):
                        layer = token.group(2)
                        last = None
                        continue
                    x = last[0] if token.group(3) == "*" else int(token.group(3))
                    y = last[1] if token.group(4) == "*" else int(token.group(4))
                    if last is not None:
                        step = (abs(x - last[0]) + abs(y - last[1])) / scale
                        lengths[net] = lengths.get(net, 0.0) + step
                        layers.setdefault(net, {})
                        layers[net][layer] = layers[net].get(layer, 0.0) + step
                    last = (x, y)
    for name in sorted(names):
        if name in lengths:
            split = ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(layers[name].items()))
            print(f"net {name} {lengths[name]:.1f} um ({split})")


if __name__ == "__main__":
    main()
