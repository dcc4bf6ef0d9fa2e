#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from clock_trunks import clock_nets, read_def, OUTPUT_PINS

DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
SMALL_BUFFER = "sky130_fd_sc_hd__clkbuf_1"
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf)_\d+$")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["slow-clock", "strip-rule"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_file)
    nets = clock_nets(design, args.clocks)
    text = Path(args.def_file).read_text()
    text = slow_clock(text, design, nets) if args.action == "slow-clock" else strip_rule(text, design, nets)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
