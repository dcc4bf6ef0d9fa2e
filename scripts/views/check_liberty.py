#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def wrapper(args):
    """a top that holds the block's model, with its ports wired straight through"""
    text = re.sub(r"//.*|/\*.*?\*/", "", Path(args.netlist).read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"check_liberty: no module in {args.netlist}")
    name, _, body = module.groups()
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M)
    if not ports:
        sys.exit(f"check_liberty: no ports in {args.netlist}")
    lines = [f"module {name}_wrapper ({', '.join(port for _, _, port in ports)});"]
    lines += [f"  {direction} {width or ''}{port};" for direction, width, port in ports]
    lines.append(f"  {name} u_{name} ({', '.join(f'.{port}({port})' for _, _, port in ports)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")


def constraints(args):
    """the view's SDC with port delays counted from the clock ports, which the model and the layout both have"""
    text = Path(args.sdc).read_text()
    text, references = re.subn(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", text)
    text = re.sub(r"^current_design\b.*\n", "", text, flags=re.M)
    Path(args.out).write_text(text)
    print(f"check_liberty: {references} reference pins taken out of {args.sdc}")


# the flat run that each direction of port is compared with
FLAT_RUNS = {"input": "layout derates", "output": "cell derate on nets"}


def fail(args, reason):
    verdict = f"liberty {args.corner}: FAIL, {reason}"
    Path(args.report).write_text(verdict + "\n")
    print(verdict)
    sys.exit(1)


def slacks(args, path, role):
    """worst setup and hold slack by port, as port_slack.tcl writes them"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(args, f"{role} slacks not read from {path} ({error.strerror})")
    found = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            name, direction, late, early = fields
            if direction not in FLAT_RUNS:
                raise ValueError(direction)
            found[name] = (direction, *(None if "INF" in value else float(value) for value in (late, early)))
        except ValueError:
            fail(args, f"line {number} of the {role} slacks in {path} not understood: {line.strip()!r}")
    if not found:
        fail(args, f"no {role} slacks in {path}")
    return found


def compare(args):
    """setup and hold slack at each port with an input or output delay, model against layout; inputs against the
    flat run as it is, outputs against the flat run with the cell derate on the block's nets"""
    text = Path(args.sdc).read_text()
    ports = set()
    for command in re.findall(r"^set_(?:input|output)_delay\b.*$", text, re.M):
        ports.update(re.findall(r"get_ports\s+\{([^}]*)\}", command)[-1:])
    clocks = set(re.findall(r"^create_clock\b.*get_ports\s+\{([^}]*)\}", text, re.M))
    ports -= clocks
    if not ports:
        fail(args, f"no port delays in {args.sdc}")
    flat = {"input": slacks(args, args.flat, "layout"), "output": slacks(args, args.flat_outputs, "layout outputs")}
    model = slacks(args, args.model, "model")
    rows, faults = [], []
    for port in sorted(ports):
        missing = [role for role, found in (("layout", flat["input"]), ("layout outputs", flat["output"]),
                                            ("model", model)) if port not in found]
        if missing:
            faults.append(f"{port}: missing from the {' and '.join(missing)} slacks")
            continue
        direction = model[port][0]
        if flat["input"][port][0] != direction or flat["output"][port][0] != direction:
            faults.append(f"{port}: {direction} in the model, not in the layout")
            continue
        layout = flat[direction]
        for index, side in ((1, "setup"), (2, "hold")):
            layout_slack, model_slack = layout[port][index], model[port][index]
            if layout_slack is None and model_slack is None:
                continue
            if layout_slack is None or model_slack is None:
                faults.append(f"{port} {side}: timed in only one of layout and model")
                continue
            difference = model_slack - layout_slack
            rows.append((abs(difference), port, side, FLAT_RUNS[direction], layout_slack, model_slack, difference))
            if abs(difference) > args.tolerance:
                faults.append(f"{port} {side}: model {model_slack:.4f} ns against layout {layout_slack:.4f} ns "
                              f"({FLAT_RUNS[direction]})")
    rows.sort(reverse=True)
    worst = {side: max((row[0] for row in rows if row[2] == side), default=0.0) for side in ("setup", "hold")}
    lines = [f"{'port':28s} {'check':6s} {'flat run':20s} {'layout ns':>10s} {'model ns':>10s} {'model - layout':>15s}"]
    lines += [f"{port:28s} {side:6s} {run:20s} {layout:10.4f} {model:10.4f} {difference * 1000:12.1f} ps"
              for _, port, side, run, layout, model, difference in rows[:args.rows]]
    lines += [f"FAIL {fault}" for fault in faults]
    verdict = (f"liberty {args.corner}: {'FAIL' if faults else 'PASS'}, {len(rows)} port checks, inputs against the "
               f"layout with its own derates and outputs against the layout with the cell derate on its nets, "
               f"largest difference {worst['setup'] * 1000:.1f} ps in setup and {worst['hold'] * 1000:.1f} ps in hold "
               f"(tolerance {args.tolerance * 1000:.0f} ps), {len(faults)} faults")
    Path(args.report).write_text("\n".join(lines + [verdict]) + "\n")
    for line in [f"FAIL {fault}" for fault in faults][:20] + [verdict]:
        print(line)
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=wrapper)
    command = commands.add_parser("sdc")
    command.add_argument("--sdc", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=constraints)
    command = commands.add_parser("compare")
    command.add_argument("--sdc", required=True)
    command.add_argument("--flat", required=True, help="flat slacks for the inputs")
    command.add_argument("--flat-outputs", required=True, help="flat slacks with the cell derate on the nets")
    command.add_argument("--model", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--tolerance", type=float, default=0.020, help="ns")
    command.add_argument("--rows", type=int, default=40)
    command.add_argument("--report", required=True)
    command.set_defaults(run=compare)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
