#!/usr/bin/env python3
"""Replay clock path of the routed netlist for the timed mux simulation: the cut, its SDF,
the faulty variants and the timing checks of a run."""

import argparse
import re
import sys
from pathlib import Path

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

# Cells of the mux path that the trace starts from, by instance name
PATH_CELLS = ("u_rate_mux.", "u_replay_test_mux.", "u_replay_clk_buf.")
OR_CELL = "u_rate_mux.u_or.u_or"
ENABLE400 = re.compile(r"u_rate_mux\.enable400\$")
RELEASE_FLOP = re.compile(r"u_rate_mux\.release(400|200)\[\d\]\$")
FIRST_STAGE = re.compile(r"u_rate_mux\.u_sync_\w+\.u_stage1$")
SECOND_STAGE = re.compile(r"u_rate_mux\.u_sync_enable(200|400)\.u_stage2$")

# Ports that the testbench drives and watches
INPUTS = ("clk400", "clk200", "scan_clk", "rst_n", "test_mode", "scan_en")
OUTPUTS = ("replay_clk",)
RATE_FLOP = re.compile(r"u_replay_ctrl\.rate_200g\$")
MODULE = "replay_clock_path"


def fail(message):
    print(f"clock_path: {message}", file=sys.stderr)
    sys.exit(1)


def verilog_name(net):
    base, index = net
    text = base if SIMPLE_NAME.match(base) else f"\\{base} "
    return text if index is None else f"{text}[{index}]"


class Netlist:
    def __init__(self):
        self.ports = {}      # port base name -> direction
        self.cells = {}      # instance -> [cell type, {pin: net}]

    @classmethod
    def read(cls, path):
        netlist = cls()
        tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def net():
            token = take()
            if token == ")":
                return None
            if token == "{":
                while take() != "}":
                    pass
                take()
                return ("'{}", None)
            if "'" in token:
                take()
                return ("'" + token, None)
            base = name(token)
            if tokens[position] == "[":
                take()
                index = int(take())
                take()
                base = (base, index)
            else:
                base = (base, None)
            take()
            return base

        while position < len(tokens):
            token = take()
            if token == "module":
                while take() != ";":
                    pass
            elif token in ("input", "output", "wire"):
                if tokens[position] == "[":
                    while take() != "]":
                        pass
                names = []
                while True:
                    item = take()
                    if item == ";":
                        break
                    if item != ",":
                        names.append(name(item))
                if token != "wire":
                    for port in names:
                        netlist.ports[port] = token
            elif token == "endmodule":
                break
            else:
                cell_type = name(token)
                instance = name(take())
                if take() != "(":
                    fail(f"cannot read instance {instance}")
                pins = {}
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item == ",":
                        continue
                    if item != ".":
                        fail(f"positional connection in {instance}")
                    pin = take()
                    take()
                    connected = net()
                    if connected is not None:
                        pins[pin] = connected
                take()
                netlist.cells[instance] = [cell_type, pins]
        return netlist


def read_cell_pins(cells_dir):
    """Pin directions and the sequential cells, from the kit's RVT models."""
    directions = {}
    sequential = set()
    files = sorted(Path(cells_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        fail(f"no cell models in {cells_dir}")
    for path in files:
        current = None
        for line in path.read_text().splitlines():
            header = re.match(r"\s*module\s+(\w+)_ASAP7_75t_R\b", line)
            if header:
                current = header.group(1)
                directions[current] = {}
                if "_SEQ_" in path.name:
                    sequential.add(current)
                continue
            port = re.match(r"\s*(input|output)\s+([^;]+);", line)
            if current and port:
                for pin in port.group(2).split(","):
                    directions[current][pin.strip()] = port.group(1)
            if line.strip() == "endmodule":
                current = None
    return directions, sequential


def family(cell_type):
    match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell_type)
    if not match:
        fail(f"cell {cell_type} is not of the kit's 75t families")
    return match.group(1)


def cut(args):
    netlist = Netlist.read(args.netlist)
    directions, sequential = read_cell_pins(args.cells)

    def pin_direction(instance, pin):
        kind = family(netlist.cells[instance][0])
        if kind not in directions or pin not in directions[kind]:
            fail(f"no model pin {kind}.{pin} for {instance}")
        return directions[kind][pin]

    # drivers of every net
    drivers = {}
    for instance, (cell_type, pins) in netlist.cells.items():
        if not re.match(r"\w+_ASAP7_75t_(R|L|SL)$", cell_type):
            continue
        for pin, net in pins.items():
            if net[0].startswith("'"):
                continue
            if pin_direction(instance, pin) == "output":
                drivers[net] = (instance, pin)

    starts = [name for name in netlist.cells if name.startswith(PATH_CELLS)]
    if OR_CELL not in starts:
        fail(f"no {OR_CELL} in {args.netlist}")

    # trace back through combinational cells and the mux's own cells
    kept = set()
    inputs = set()
    cut_nets = {}
    pending = [("replay_clk", None)]
    for instance in starts:
        kept.add(instance)
        for pin, net in netlist.cells[instance][1].items():
            if pin_direction(instance, pin) == "input":
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net[0].startswith("'"):
            continue
        seen.add(net)
        if net not in drivers:
            if netlist.ports.get(net[0]) == "input":
                inputs.add(net[0])
                continue
            fail(f"net {verilog_name(net)} has no driver")
        instance, pin = drivers[net]
        kind = family(netlist.cells[instance][0])
        if kind in sequential and not instance.startswith(PATH_CELLS):
            cut_nets[net] = (instance, pin)
            continue
        if instance in kept:
            continue
        kept.add(instance)
        for in_pin, in_net in netlist.cells[instance][1].items():
            if pin_direction(instance, in_pin) == "input":
                pending.append(in_net)

    unexpected = sorted(inputs - set(INPUTS))
    if unexpected:
        fail(f"the clock path reaches ports that the testbench does not drive: {unexpected}")

    # A flop outside the mux becomes an input. Only the rate request is expected.
    port_of_cut = {}
    for net, (instance, pin) in sorted(cut_nets.items()):
        if not RATE_FLOP.match(instance):
            fail(f"the clock path starts at flop {instance}.{pin}, which the testbench does not drive")
        port_of_cut[net] = "rate_200g_" + pin.lower()

    # scanned flops on the path keep their scan inputs low
    tied = []
    for instance in sorted(kept):
        cell_type, pins = netlist.cells[instance]
        if family(cell_type).startswith("SDF"):
            for pin in ("SE", "SI"):
                pins[pin] = ("'1'b0", None)
            tied.append(instance)

    or_net = netlist.cells[OR_CELL][1]["Y"]

    # module text
    used = set()
    for instance in kept:
        used.update(netlist.cells[instance][1].values())
    ports = list(INPUTS) + sorted(port_of_cut.values()) + list(OUTPUTS) + ["mux_out"]
    lines = [f"// Replay clock path cut from {Path(args.netlist).name} by tests/mux/clock_path.py",
             f"module {MODULE} ("]
    lines.append(",\n".join(f"  {verilog_name((p, None))}" for p in ports))
    lines.append(");")
    for port in INPUTS:
        lines.append(f"  input {port};")
    for name in sorted(port_of_cut.values()):
        lines.append(f"  input {name};")
    for port in OUTPUTS:
        lines.append(f"  output {port};")
    lines.append("  output mux_out;")
    port_names = set(INPUTS) | set(OUTPUTS)
    buses = {}
    for net in sorted(used, key=lambda n: (n[0], -1 if n[1] is None else n[1])):
        if net[0].startswith("'") or net[0] in port_names or net in port_of_cut:
            continue
        if net[1] is None:
            lines.append(f"  wire {verilog_name(net)};")
        else:
            buses.setdefault(net[0], []).append(net[1])
    for base, indices in sorted(buses.items()):
        lines.append(f"  wire [{max(indices)}:{min(indices)}] {verilog_name((base, None))};")
    lines.append(f"  assign mux_out = {verilog_name(or_net)};")
    for instance in sorted(kept):
        cell_type, pins = netlist.cells[instance]
        connections = []
        for pin, net in pins.items():
            if net[0].startswith("'"):
                text = net[0][1:]
            elif net in port_of_cut:
                text = port_of_cut[net]
            else:
                text = verilog_name(net)
            connections.append(f".{pin}({text})")
        lines.append(f"  {cell_type} {verilog_name((instance, None))} ({', '.join(connections)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.instances).write_text("".join(f"{name} {netlist.cells[name][0]}\n" for name in sorted(kept)))

    # summary
    kinds = {}
    for instance in kept:
        kinds[netlist.cells[instance][0]] = kinds.get(netlist.cells[instance][0], 0) + 1
    print(f"clock path: {len(kept)} cells, inputs {' '.join(sorted(inputs))}")
    for net, (instance, pin) in sorted(cut_nets.items()):
        print(f"cut at flop {instance}.{pin} (net {verilog_name(net)}), driven as {port_of_cut[net]}")
    print(f"mux output: {OR_CELL}.Y (net {verilog_name(or_net)})")
    if tied:
        print(f"scan inputs held low: {' '.join(tied)}")
    for cell_type in sorted(kinds):
        print(f"  {kinds[cell_type]:3d} {cell_type}")


def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    """SDF 'inst.pin' or a port, split at the last divider that is not escaped."""
    match = re.match(r"^(.*[^\\])\.([^.\\]+)$", text)
    if not match:
        return None, sdf_unescape(text)
    return sdf_unescape(match.group(1)), match.group(2)


def sdf(args):
    listed = dict(line.split() for line in Path(args.instances).read_text().splitlines())
    kept = set(listed)
    timed = {name for name, cell_type in listed.items() if not cell_type.startswith("TIE")}
    ports = set(INPUTS) | set(OUTPUTS)

    def inside(end):
        instance, pin = split_pin(end)
        return instance in kept if instance is not None else pin in ports

    out = []
    cells = 0
    wires = 0
    dropped_checks = 0
    with open(args.sdf_in) as source:
        header = []
        for line in source:
            if line.startswith(" (CELL"):
                break
            header.append(line)
        out.extend(header)
        block = [line]
        for line in source:
            if line.startswith(" (CELL") or line.startswith(")"):
                kept_block, instance, count, checks = filter_cell(block, kept, inside)
                out.extend(kept_block)
                if instance:
                    cells += 1
                    timed.discard(instance)
                wires += count
                dropped_checks += checks
                block = [line]
            else:
                block.append(line)
        out.extend(block)
    Path(args.sdf_out).write_text("".join(out))
    print(f"sdf: {cells} cells of {len(kept)}, {wires} interconnects, {dropped_checks} timing checks of asynchronous inputs left out")
    if timed:
        fail(f"cells of the clock path without an SDF entry: {' '.join(sorted(timed))}")


def filter_cell(block, kept, inside):
    instance_line = next((line for line in block if "(INSTANCE" in line), None)
    if instance_line is None:
        return [], None, 0, 0
    match = re.search(r"\(INSTANCE\s*(.*?)\)", instance_line)
    instance = sdf_unescape(match.group(1).strip())
    if instance == "":
        # top cell: interconnects whose ends are both in the clock path
        result = []
        count = 0
        for line in block:
            wire = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
            if wire:
                if inside(wire.group(1)) and inside(wire.group(2)):
                    result.append(line)
                    count += 1
            else:
                result.append(line)
        return result, None, count, 0
    if instance not in kept:
        return [], None, 0, 0

    # The first stage of a synchronizer samples an asynchronous input, and the release
    # flops take rst_n asynchronously. Their checks are left out, because a violation
    # there is expected and the second stage resolves it.
    drop = None
    if FIRST_STAGE.search(instance):
        drop = r"\((SETUP|HOLD|SETUPHOLD)\b"
    elif RELEASE_FLOP.match(instance):
        drop = r"\((RECOVERY|REMOVAL|RECREM)\b.*RESETN"
    if drop is None:
        return block, instance, 0, 0
    result = []
    dropped = 0
    for line in block:
        if re.search(drop, line):
            dropped += 1
        else:
            result.append(line)
    return result, instance, 0, dropped


def fault(args):
    text = Path(args.netlist_in).read_text()
    cells = {}
    for match in re.finditer(r"^  (\w+) (\\\S+ |\w+) \((.*)\);$", text, re.M):
        cells[match.group(2).strip().lstrip("\\")] = match
    if args.fault == 1:
        # Each side stops waiting for the other: the synchronized enable of the other
        # side reads as idle (low) at the enable logic.
        edits = 0
        for instance, match in cells.items():
            if not SECOND_STAGE.match(instance):
                continue
            net = re.search(r"\.QN\(([^)]*)\)", match.group(3)).group(1)
            pattern = re.compile(r"(\.\w+\()" + re.escape(net) + r"\)")
            loads = [name for name, other in cells.items() if name != instance and pattern.search(other.group(3))]
            if not loads:
                fail(f"no load on {instance}.QN")
            for load in loads:
                text = text.replace(cells[load].group(0), pattern.sub(r"\g<1>1'b0)", cells[load].group(0)))
                edits += 1
        if edits < 2:
            fail("fault 1 found fewer than two enable inputs to tie")
        print(f"fault 1: {edits} synchronized enable inputs tied low")
    else:
        # rst_n sets the clk400 enable at once: the flop's reset connection moves to its set
        # pin, and its reset pin is tied high.
        # The layout can name a tie cell after the flop whose pin it ties, so only flops count
        flops = [name for name, match in cells.items() if ENABLE400.match(name) and match.group(1).startswith("DFF")]
        if len(flops) != 1:
            fail(f"expected one clk400 enable flop, found {flops}")
        line = cells[flops[0]].group(0)
        reset = re.search(r"\.RESETN\(([^)]*)\)", line).group(1)
        edited = re.sub(r"\.SETN\([^)]*\)", f".SETN({reset})", line)
        edited = re.sub(r"\.RESETN\([^)]*\)", ".RESETN(1'b1)", edited)
        text = text.replace(line, edited)
        print(f"fault 2: {flops[0]} set by {reset}")
    Path(args.netlist_out).write_text(text)


# Cells whose checks may fire while rst_n is low: the release and enable flops, whose D
# moves while they are held in reset, and the clock gates, whose enable is cleared at any
# phase of their clock.
RESET_CELLS = re.compile(r"u_rate_mux\.(release(400|200)\[\d\]\$|enable(400|200)\$|u_gate(400|200)\.u_icg$)")


def checks(args):
    windows = []
    for line in Path(args.log).read_text().splitlines():
        edge = re.match(r"\s*([0-9.]+) ps: rst_n (falls|rises)", line)
        if edge and edge.group(2) == "falls":
            windows.append([float(edge.group(1)), None])
        elif edge:
            if not windows or windows[-1][1] is not None:
                fail(f"rst_n rises at {edge.group(1)} ps without a fall before it in {args.log}")
            windows[-1][1] = float(edge.group(1))
    if not windows:
        fail(f"no reset in {args.log}")
    in_reset = {}
    elsewhere = []
    gate_hits = 0
    # A check with a condition and its plain twin report the same event twice
    for line in sorted(set(Path(args.violations).read_text().splitlines())):
        time, instance, check = line.split()
        time = float(time)
        inside = any(fall <= time and (rise is None or time <= rise) for fall, rise in windows)
        cell = instance.split(".", 2)[-1] if instance.startswith("tb_rate_mux.") else instance
        if inside and RESET_CELLS.search(cell):
            in_reset[(cell, check)] = in_reset.get((cell, check), 0) + 1
            gate_hits += cell.endswith("u_icg")
        else:
            elsewhere.append(f"{time} ps {cell} {check}")
    print(f"timing checks: {sum(in_reset.values())} violations while rst_n was low, "
          f"{gate_hits} of them at a clock gate, {len(elsewhere)} elsewhere")
    for (cell, check), count in sorted(in_reset.items()):
        print(f"  in reset: {count} x {cell} {check}")
    for text in elsewhere[:20]:
        print(f"  VIOLATION {text}")
    if elsewhere:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cut")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cells", required=True, help="folder of the kit's RVT cell models")
    command.add_argument("--out", required=True)
    command.add_argument("--instances", required=True, help="list of the kept instances")
    command = commands.add_parser("sdf")
    command.add_argument("--instances", required=True)
    command.add_argument("sdf_in")
    command.add_argument("sdf_out")
    command = commands.add_parser("checks")
    command.add_argument("--log", required=True, help="simulation log with the rst_n edges")
    command.add_argument("--violations", required=True, help="time in ps, instance and check, a line each")
    command = commands.add_parser("fault")
    command.add_argument("--fault", type=int, choices=(1, 2), required=True)
    command.add_argument("netlist_in")
    command.add_argument("netlist_out")
    args = parser.parse_args()
    {"cut": cut, "sdf": sdf, "checks": checks, "fault": fault}[args.command](args)


if __name__ == "__main__":
    main()
