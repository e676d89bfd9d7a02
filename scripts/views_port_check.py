#!/usr/bin/env python3
"""Port timing of the hand-off Liberty views against the flat timing of the final layout."""

import argparse
import re
import sys
import tomllib

CHECKS = ("setup", "hold")


def fail(message):
    print(f"FAIL views: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"missing {path} ({error.strerror})")


# Liberty view

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)\s*;")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def view_pins(path):
    """[(pin, direction)] of the view's one cell, in the order of the file. A bus group lists its bits as pins."""
    cells = []
    pins = []
    pending = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = CELL.match(line)
        if match:
            cells.append(match.group(1))
            continue
        match = PIN.match(line)
        if match:
            if pending:
                fail(f"{path}:{number}: pin {pending} has no direction")
            pending = match.group(1)
            continue
        match = DIRECTION.match(line)
        if match and pending:
            pins.append((pending, match.group(1)))
            pending = None
    if pending:
        fail(f"{path}: pin {pending} has no direction")
    if cells != ["replay_engine"]:
        fail(f"{path}: expected the one cell replay_engine, found {cells}")
    if not pins:
        fail(f"{path}: no pins")
    return pins


def write_wrapper(args):
    """One instance of the view, with a top port of the same name and direction on every pin."""
    ports = {}
    for pin, direction in view_pins(args.view):
        if direction not in ("input", "output"):
            fail(f"{args.view}: pin {pin} is {direction}")
        match = BIT.match(pin)
        name, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        if name not in ports:
            ports[name] = (direction, None if index is None else set())
        elif ports[name][0] != direction or ports[name][1] is None or index is None:
            fail(f"{args.view}: pin {pin} clashes with another pin of {name}")
        if index is not None:
            if index in ports[name][1]:
                fail(f"{args.view}: pin {pin} is listed twice")
            ports[name][1].add(index)
    lines = ["// One replay_engine instance for timing its Liberty view at the ports; written by",
             "// scripts/views_port_check.py from " + args.view.split("/")[-1],
             f"module replay_engine_wrapper ({', '.join(ports)});"]
    for name, (direction, indices) in ports.items():
        if indices:
            if sorted(indices) != list(range(max(indices) + 1)):
                fail(f"{args.view}: bus {name} has gaps")
            lines.append(f"  {direction} [{max(indices)}:0] {name};")
        else:
            lines.append(f"  {direction} {name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [f"  replay_engine u_block ({connections});", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    bits = sum(len(indices) if indices else 1 for _, indices in ports.values())
    print(f"wrapper: {len(ports)} ports, {bits} bits, from {args.view}")
    return 0


def raise_capacitance(args):
    """A copy of the view with one input pin's capacitance raised, as a bad input for the check."""
    text = read_text(args.view)
    start = text.find(f'pin("{args.port}") {{')
    if start < 0 or text.find(f'pin("{args.port}") {{', start + 1) >= 0:
        fail(f"{args.view}: pin {args.port} is not listed exactly once")
    ends = [text.find(word, start + 1) for word in ("timing()", "pin(")]
    end = min(at for at in ends if at > 0) if any(at > 0 for at in ends) else len(text)
    head = text[start:end]
    if not re.search(r"direction\s*:\s*input\s*;", head):
        fail(f"{args.view}: pin {args.port} is not an input")

    def raised(match):
        return f"{float(match.group(0)) + args.add:.6f}"

    changed, count = re.subn(r"(?<=capacitance : )[0-9.]+|(?<=capacitance_range \()[0-9.]+|(?<=, )[0-9.]+(?=\);)",
                             raised, head)
    if count != 7:
        fail(f"{args.view}: expected 7 capacitance figures in pin {args.port}, found {count}")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"bad view: {args.port} capacitance raised by {args.add} fF in {args.out}")
    return 0


# Constraints

GET = r"\[get_(\w+) \{([^}]*)\}\]"
REFERENCE = re.compile(r"^(set_(?:input|output)_delay) -clock (\S+) -reference_pin \[get_pins \{[^}]*\}\] "
                       r"-(max|min) (-?[0-9.]+) (\[get_ports \{[^}]*\}\])$")
KEPT = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_max_delay", "set_min_delay",
        "set_false_path", "set_multicycle_path", "set_propagated_clock", "set_input_delay", "set_output_delay")


def sdc_commands(path):
    """Commands of a constraints file, one a line, with continuations joined and comments left out."""
    text = read_text(path).replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def sdc_objects(command):
    return [(kind, names.split()) for kind, names in re.findall(GET, command)]


def untimed_ports(path):
    """{port: reason} of the clock sources and the ports held constant, which have no data budget."""
    ports = {}
    for command in sdc_commands(path):
        objects = sdc_objects(command)
        if command.startswith(("create_clock", "create_generated_clock")) and objects and objects[-1][0] == "ports":
            for name in objects[-1][1]:
                ports[name] = "clock"
        elif command.startswith("set_case_analysis") and objects and objects[0][0] == "ports":
            for name in objects[0][1]:
                ports[name] = "constant"
    return ports


def port_limits(path):
    """The driving cell and the output load of the block's port limits."""
    try:
        limits = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    drivers = [entry["driver"] for entry in limits.get("timing", {}).get("port", []) if "driver" in entry]
    loads = [entry["load_ff"] for entry in limits.get("timing", {}).get("port", []) if "load_ff" in entry]
    if len(drivers) != 1 or len(loads) != 1:
        fail(f"{path}: expected one driver and one load_ff in [[timing.port]], found {drivers} and {loads}")
    return drivers[0], float(loads[0])


def read_slacks(path):
    """{port: (direction, setup, hold)}, {clock: (pin, late, early)} and the lines not understood."""
    ports = {}
    references = {}
    unread = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None, None, [f"{path}: missing"]
    for line in lines:
        words = line.split()
        try:
            if len(words) == 5 and words[0] == "port" and words[2] in ("input", "output"):
                setup, hold = (None if word == "INF" else float(word) for word in words[3:5])
                ports[words[1]] = (words[2], setup, hold)
                continue
            if len(words) == 5 and words[0] == "reference":
                references[words[1]] = (words[2], float(words[3]), float(words[4]))
                continue
        except ValueError:
            pass
        unread.append(f"{path}: {line}")
    if not ports:
        unread.append(f"{path}: no port lines")
    return ports, references, unread


def write_constraints(args):
    """The resolved constraints on the wrapper. A budget that counts from a register clock pin counts from the
    clock's arrival there in the flat session instead, late for -max and early for -min."""
    driver, load = port_limits(args.limits)
    _, references, unread = read_slacks(args.flat)
    if unread:
        fail("; ".join(unread))
    lines = [f"# The resolved {args.sdc.split('/')[-1]} on the view's wrapper, written by scripts/views_port_check.py",
             f"# with the flat session's reference arrivals of {args.flat.split('/')[-1]}"]
    left_out = []
    for command in sdc_commands(args.sdc):
        objects = sdc_objects(command)
        kinds = {kind for kind, _ in objects}
        match = REFERENCE.match(command)
        if match:
            name, clock, side, value, ports = match.groups()
            if clock not in references:
                fail(f"{args.sdc}: the flat session has no reference arrival of {clock}")
            arrival = references[clock][1 if side == "max" else 2]
            value = float(value) + arrival if name == "set_input_delay" else float(value) - arrival
            lines.append(f"{name} -clock {clock} -{side} {value:.6f} {ports}")
        elif command.startswith("set_driving_cell") or command.startswith("set_load"):
            continue
        elif command.startswith("set_timing_derate") and not objects:
            lines.append(command)
        elif (command.startswith(("set_timing_derate", "set_case_analysis")) and objects
              and kinds <= {"pins", "lib_cells"}):
            left_out.append(command)
        elif command.startswith(KEPT + ("set_case_analysis",)) and kinds <= {"ports", "clocks"}:
            lines.append(command)
        else:
            fail(f"{args.sdc}: not understood: {command}")
    lines += [f"set_driving_cell -lib_cell {driver} [all_inputs]", f"set_load {load:g} [all_outputs]", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for command in left_out:
        print(f"left out, inside the view: {command[:120]}")
    print(f"wrapper constraints: {len(lines) - 3} commands in {args.out}, driver {driver}, load {load:g} fF")
    return 0


# Comparison

def compare_run(mode, corner, flat_path, view_path, untimed, bound, waivers, waived):
    """Figures of one mode and corner, its failure lines and one detail line per port and check."""
    flat, flat_references, unread = read_slacks(flat_path)
    view, _, more = read_slacks(view_path)
    failures = [f"UNREAD {line}" for line in unread + more]
    row = {"mode": mode, "corner": corner, "ports": 0, "checks": 0, "untimed": 0, "over": 0,
           "setup": None, "hold": None, "pessimism": None}
    details = []
    if flat is None or view is None:
        failures.append(f"MISSING {mode} {corner}: no slacks from the {'flat' if flat is None else 'view'} session")
        return row, failures, details
    for port in sorted(set(flat) | set(view)):
        if port not in flat or port not in view:
            failures.append(f"MISSING {mode} {corner} {port}: a port of the {'flat' if port in flat else 'view'} "
                            f"design only")
            continue
        if flat[port][0] != view[port][0]:
            failures.append(f"MISSING {mode} {corner} {port}: {flat[port][0]} in the flat design, "
                            f"{view[port][0]} in the view")
            continue
        if port in untimed:
            details.append(f"{mode} {corner} {port} - not compared, {untimed[port]}")
            continue
        row["ports"] += 1
        for index, check in enumerate(CHECKS, 1):
            flat_slack, view_slack = flat[port][index], view[port][index]
            if flat_slack is None and view_slack is None:
                row["untimed"] += 1
                details.append(f"{mode} {corner} {port} {check} untimed in both")
                continue
            if flat_slack is None or view_slack is None:
                side = "flat" if view_slack is None else "view"
                failures.append(f"MISSING {mode} {corner} {port} {check}: timed in the {side} session only")
                continue
            row["checks"] += 1
            difference = view_slack - flat_slack
            details.append(f"{mode} {corner} {port} {check} flat {flat_slack:.3f} view {view_slack:.3f} "
                           f"difference {difference:+.3f}")
            if row[check] is None or difference > row[check][0]:
                row[check] = (difference, port)
            if row["pessimism"] is None or difference < row["pessimism"][0]:
                row["pessimism"] = (difference, f"{port} {check}")
            if difference > bound and (port, check) in waivers:
                waived.append(f"WAIVED {mode} {corner} {port} {check}: {view_slack:.2f} ps through the view, "
                              f"{flat_slack:.2f} ps flat, {difference:.2f} ps above")
            elif difference > bound:
                row["over"] += 1
                failures.append(f"FAIL {mode} {corner} {port} {check}: {view_slack:.2f} ps through the view, "
                                f"{flat_slack:.2f} ps flat, {difference:.2f} ps above")
    for clock, (pin, late, early) in sorted((flat_references or {}).items()):
        details.append(f"{mode} {corner} reference {clock} {pin} late {late:.3f} early {early:.3f}")
    return row, failures, details


def compare(args):
    rows = []
    failures = []
    details = []
    waived = []
    waivers = set()
    for entry in args.waive:
        port, _, check = entry.rpartition(":")
        if not port or check not in CHECKS:
            fail(f"waiver '{entry}' is not PORT:CHECK with CHECK one of {', '.join(CHECKS)}")
        waivers.add((port, check))
    for mode in args.modes.split():
        untimed = untimed_ports(f"{args.sdc}/replay_engine_{mode}.sdc")
        for corner in args.corners.split():
            row, lines, more = compare_run(mode, corner, f"{args.flat}/{mode}.{corner}.txt",
                                           f"{args.view}/{mode}.{corner}.txt", untimed, args.bound,
                                           waivers, waived)
            rows.append(row)
            failures += lines
            details += more

    def worst(entry):
        return f"{'-':>8} {'':16}" if entry is None else f"{entry[0]:+8.2f} {entry[1]:16}"

    print(f"{'mode':8} {'corner':6} {'ports':>5} {'checks':>6} {'untimed':>7} {'over':>4} {'setup':>8} {'at':16} "
          f"{'hold':>8} {'at':16} {'least':>8} at")
    for row in rows:
        print(f"{row['mode']:8} {row['corner']:6} {row['ports']:5} {row['checks']:6} {row['untimed']:7} "
              f"{row['over']:4} {worst(row['setup'])} {worst(row['hold'])} {worst(row['pessimism'])}".rstrip())
    print("Each figure is the view's slack less the flat slack in ps: the largest for setup and for hold, and the")
    print(f"least of either. A view may read at most {args.bound} ps above the flat slack. 'over' counts the port")
    print("checks above that, and 'untimed' those that neither side times. Clock and constant ports are not compared.")
    if args.details:
        with open(args.details, "w") as handle:
            handle.write("\n".join(details + failures) + "\n")
    used = {tuple(line.split()[3:5]) for line in waived}
    for port, check in sorted(waivers):
        if (port, check + ":") not in used:
            failures.append(f"UNUSED waiver {port}:{check}: it reads within the bound in every mode and corner")
    for line in waived:
        print(line)
    shown = [line for line in failures if not line.startswith("FAIL")]
    over = sorted((line for line in failures if line.startswith("FAIL")),
                  key=lambda line: -float(re.search(r"(-?[0-9.]+) ps above$", line).group(1)))
    for line in shown + over[:args.show]:
        print(line)
    if len(over) > args.show:
        print(f"FAIL views: {len(over) - args.show} more port checks over the bound"
              + (f", every one in {args.details}" if args.details else ""))
    if failures:
        return 1
    print(f"every port reads within {args.bound} ps of the flat slack through its view, in every mode and corner"
          + (f", but for {len(waived)} waived port checks" if waived else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="Verilog wrapper of a view")
    wrapper.add_argument("--view", required=True)
    wrapper.add_argument("--out", required=True)
    constraints = commands.add_parser("constraints", help="resolved constraints on the wrapper")
    constraints.add_argument("--sdc", required=True, help="resolved constraints of the mode")
    constraints.add_argument("--flat", required=True, help="slacks of the flat session, with its reference arrivals")
    constraints.add_argument("--limits", required=True)
    constraints.add_argument("--out", required=True)
    table = commands.add_parser("compare", help="view against flat slack at every port")
    table.add_argument("--flat", required=True, help="folder of MODE.CORNER.txt from the flat sessions")
    table.add_argument("--view", required=True, help="folder of MODE.CORNER.txt from the view sessions")
    table.add_argument("--sdc", required=True, help="folder of the resolved constraints")
    table.add_argument("--modes", required=True)
    table.add_argument("--corners", required=True)
    table.add_argument("--bound", type=float, required=True, help="ps")
    table.add_argument("--details")
    table.add_argument("--show", type=int, default=12, help="port checks over the bound to print")
    table.add_argument("--waive", action="append", default=[], help="PORT:CHECK over the bound that is listed as open")
    bad = commands.add_parser("bad", help="copy of a view with one input's capacitance raised")
    bad.add_argument("--view", required=True)
    bad.add_argument("--port", required=True)
    bad.add_argument("--add", type=float, required=True, help="fF")
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"wrapper": write_wrapper, "constraints": write_constraints, "compare": compare,
            "bad": raise_capacitance}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
