#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from lefdef import Abstract

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_\d+$")


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def lef_move_pin(args):
    """the first signal pin on the top edge is moved to the middle of the left edge"""
    abstract = Abstract(args.input)
    width, height = abstract.size
    text = abstract.text
    for name, (use, shapes) in abstract.pins.items():
        if use != "SIGNAL" or not any(rect[3] == height for _, rect in shapes):
            continue
        pin = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
        x0, y0, x1, y1 = next(rect for _, rect in shapes if rect[3] == height)
        moved = f"RECT  0 {microns(height // 2)} {microns(y1 - y0)} {microns(height // 2 + x1 - x0)} ;"
        body = re.sub(r"RECT\s+[^;]*;", moved, pin.group(0), count=1)
        Path(args.out).write_text(text[:pin.start()] + body + text[pin.end():])
        print(f"damage: pin {name} moved from the top edge to the left edge")
        return
    sys.exit("damage: no signal pin on the top edge")


def lef_notch_obstruction(args):
    """a met3 obstruction in the middle of the notch"""
    x0, y0, x1, y1 = (float(value) for value in Path(args.notch).read_text().split())
    text = Path(args.input).read_text()
    rect = f"     RECT  {(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f} {(x0 + x1) / 2 + 10:.3f} {(y0 + y1) / 2 + 10:.3f} ;\n"
    obstructions = text.find("\n  OBS\n")
    layer = text.find("\n    LAYER met3 ;\n", obstructions)
    if obstructions < 0 or layer < 0:
        sys.exit("damage: no met3 obstructions to add to")
    at = layer + len("\n    LAYER met3 ;\n")
    text = text[:at] + rect + text[at:]
    Path(args.out).write_text(text)
    print(f"damage: met3 obstruction added in the notch: {rect.strip()}")


def liberty_scale_arc(args):
    """the first setup arc of an input pin has its tables scaled and lengthened"""
    text = Path(args.input).read_text()
    for pin in re.finditer(r'pin\("?([^")]+)"?\)\s*\{', text):
        setup = re.compile(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*setup_rising;")
        found = setup.search(text, pin.end())
        following = re.search(r'\bpin\("?[^")]+"?\)\s*\{', text[pin.end():])
        if not found or following and found.start() > pin.end() + following.start():
            continue
        end = text.index("timing()", found.end()) if "timing()" in text[found.end():] else len(text)
        group = text[found.start():end]
        scaled = re.sub(r'values\("([^)]*)"\)',
                        lambda table: "values(" + re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                         lambda number: f"{float(number.group(0)) * args.factor + args.shift:.5f}",
                                                         table.group(1)).join('""') + ")", group)
        Path(args.out).write_text(text[:found.start()] + scaled + text[end:])
        print(f"damage: setup arc of pin {pin.group(1)} scaled by {args.factor} and lengthened by {args.shift} ns")
        return
    sys.exit("damage: no setup arc found")


def statements(text):
    return [match for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\([^;]*\);\n", text, re.M)]


def netlist_drop(args):
    """the first logic cell is taken out"""
    text = Path(args.input).read_text()
    for match in statements(text):
        master = match.group(1)
        if master.startswith("sky130_") and not PHYSICAL.search(master):
            Path(args.out).write_text(text[:match.start()] + text[match.end():])
            print(f"damage: instance {match.group(2)} ({master}) taken out")
            return
    sys.exit("damage: no logical instance")


def netlist_fill(args):
    """a fill cell is left in"""
    text = Path(args.input).read_text()
    text, count = re.subn(r"^endmodule", " sky130_fd_sc_hd__fill_1 FILLER_LEFT_IN ();\nendmodule", text, count=1,
                          flags=re.M)
    if count != 1:
        sys.exit("damage: no endmodule")
    Path(args.out).write_text(text)
    print("damage: fill cell FILLER_LEFT_IN added")


def spef_drop_net(args):
    """the first net with two connections or more loses its parasitics"""
    text = Path(args.input).read_text()
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text[:text.find("*D_NET")], re.M))
    for match in re.finditer(r"^\*D_NET\s+(\S+).*?^\*END\n", text, re.S | re.M):
        connections = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", match.group(0), re.S | re.M)
        if connections and len(re.findall(r"^\*[IP]\s", connections.group(1), re.M)) >= 2:
            Path(args.out).write_text(text[:match.start()] + text[match.end():])
            print(f"damage: net {names.get(match.group(1), match.group(1))} taken out")
            return
    sys.exit("damage: no net with two connections")


def sdc_rename(args):
    """the first port of an input delay is misspelt"""
    text = Path(args.input).read_text()
    text, count = re.subn(r"^(set_input_delay\b.*get_ports\s+\{)([^}]*)\}", r"\g<1>\g<2>_renamed}", text, count=1,
                          flags=re.M)
    if count != 1:
        sys.exit("damage: no input delay")
    Path(args.out).write_text(text)
    print("damage: the first input delay names a port that does not exist")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, run in (("lef-move-pin", lef_move_pin), ("lef-notch-obstruction", lef_notch_obstruction),
                      ("liberty-scale-arc", liberty_scale_arc), ("netlist-drop", netlist_drop),
                      ("netlist-fill", netlist_fill), ("spef-drop-net", spef_drop_net), ("sdc-rename", sdc_rename)):
        command = commands.add_parser(name)
        command.add_argument("input")
        command.add_argument("out")
        command.set_defaults(run=run)
        if name == "lef-notch-obstruction":
            command.add_argument("--notch", required=True)
        if name == "liberty-scale-arc":
            command.add_argument("--factor", type=float, default=1.2)
            # a short arc scaled alone can stay within the check's tolerance (0.1 ns arc, 19.6 ps, run r15)
            command.add_argument("--shift", type=float, default=0.1)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
