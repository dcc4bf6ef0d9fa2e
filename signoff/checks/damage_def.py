#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from clock_trunks import clock_nets, read_def, segments, uncommented, OUTPUT_PINS

DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
SMALL_BUFFER = "sky130_fd_sc_hd__clkbuf_1"
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf)_\d+$")
ADDRESS = re.compile(r"^addr[01]\[\d+\]$")


def by_pin(design):
    found = {}
    for net, (connections, _) in design["nets"].items():
        for connection in connections:
            found[connection] = net
    return found


# register and macro pins below each tree cell
def sinks_below(design, nets):
    pins = by_pin(design)
    counts = {}

    def count(net):
        _, tree, sinks = nets[net]
        total = len(sinks)
        for cell in tree:
            total += counts.setdefault(cell, sum(count(pins[(cell, pin)]) for pin in OUTPUT_PINS if (cell, pin) in pins))
        return total

    for net in nets:
        count(net)
    return counts


def written(name):
    return re.escape(name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")


def swap(text, design, cell, master):
    pattern = re.compile(rf"^(\s*-\s+{written(cell)}\s+){re.escape(design['components'][cell][0])}\b", re.M)
    text, replaced = pattern.subn(rf"\g<1>{master}", text)
    if replaced != 1:
        sys.exit(f"damage_def: {cell} not found in COMPONENTS")
    return text


# a branch carrying the most sinks short of a quarter of its clock gets a delay cell, which shifts it against the
# rest of the tree, and the leaf buffer with the most sinks gets the smallest clock buffer, which cannot drive them
def slow_clock(text, design, nets):
    buffers = {cell for _, tree, _ in nets.values() for cell in tree if BUFFER.search(design["components"][cell][0])}
    counts = sinks_below(design, nets)
    total = max(counts.values())
    branch = max((cell for cell in buffers if counts[cell] <= total / 4), key=counts.get)
    pins = by_pin(design)
    direct = {cell: len(nets[pins[(cell, "X")]][2]) for cell in buffers if (cell, "X") in pins}
    leaf = max(direct, key=direct.get)
    for cell, master, note in ((branch, DELAY_CELL, f"{counts[branch]} sinks below"), (leaf, SMALL_BUFFER, f"{direct[leaf]} sinks")):
        print(f"damage_def: {cell} ({design['components'][cell][0]}, {note}) is now {master}")
        text = swap(text, design, cell, master)
    return text


# the trunk net nearest the root loses its non-default rule
def strip_rule(text, design, nets):
    trunks = [net for net, (_, tree, sinks) in nets.items() if tree and not sinks and
              re.search(r"\+\s+NONDEFAULTRULE", design["nets"][net][1])]
    if not trunks:
        sys.exit("damage_def: no trunk net carries a rule")
    net = trunks[0]
    pattern = re.compile(rf"(^\s*-\s+{written(net)}\s[^;]*?)\+\s+NONDEFAULTRULE\s+\S+\s*", re.M | re.S)
    text, replaced = pattern.subn(r"\g<1>", text)
    if replaced != 1:
        sys.exit(f"damage_def: the rule of {net} not found")
    print(f"damage_def: {net} has no rule now")
    return text


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", uncommented(path), re.S | re.M):
            outputs[name] = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M)
                             if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    return outputs


def weakest(master, outputs):
    family = re.match(r"(.*_)\d+$", master)
    if not family:
        return master
    twins = [name for name in outputs if name.startswith(family.group(1)) and name[len(family.group(1)):].isdigit()]
    return min(twins, key=lambda name: int(name[len(family.group(1)):]))


# the cell that drives the longest sram address net becomes the weakest cell of its family; the net keeps
# its wires, so the extracted parasitics of the undamaged layout still fit
def weak_address(text, design, lefs):
    outputs = cell_outputs(lefs)
    candidates = []
    for net, (connections, properties) in design["nets"].items():
        pins = [f"{owner}/{pin}" for owner, pin in connections if owner in design["components"] and
                design["components"][owner][0].startswith("sky130_sram_") and ADDRESS.match(pin)]
        drivers = [owner for owner, pin in connections if owner in design["components"] and
                   pin in outputs.get(design["components"][owner][0], ())]
        if not pins or len(drivers) != 1:
            continue
        master = design["components"][drivers[0]][0]
        if weakest(master, outputs) == master:
            continue
        _, wires = segments(design, {}, set(), properties)
        length = sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in wires) / design["units"]
        candidates.append((length, net, drivers[0], master, pins[0]))
    if not candidates:
        sys.exit("damage_def: no sram address net has a driver with a weaker twin")
    length, net, cell, master, pin = max(candidates)
    print(f"damage_def: {cell} ({master}, driving {pin} over {length:.0f} um of {net}) is now {weakest(master, outputs)}")
    return swap(text, design, cell, weakest(master, outputs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["slow-clock", "strip-rule", "weak-address"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    text = Path(args.def_file).read_text()
    if args.action == "weak-address":
        if not args.lef:
            sys.exit("damage_def: weak-address needs the cell LEF")
        text = weak_address(text, design, args.lef)
    else:
        nets = clock_nets(design, args.clocks)
        text = slow_clock(text, design, nets) if args.action == "slow-clock" else strip_rule(text, design, nets)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
