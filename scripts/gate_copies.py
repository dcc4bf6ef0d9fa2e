#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
COPY = re.compile(r"(.+?)(?:_(?:copy|twin)\d+)+")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


def lef_pins(paths):
    pins = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and pin:
                pins[macro][pin][words[0]] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return {macro: {pin: kind["DIRECTION"] for pin, kind in found.items() if kind["USE"] not in ("POWER", "GROUND")}
            for macro, found in pins.items()}


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in KEYWORDS:
            continue
        pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            if connection.group(2):
                pins[connection.group(1)] = connection.group(2).strip()
        instances[match.group(2).strip()] = {"master": match.group(1), "pins": pins, "span": match.span()}
    return text, instances


def net_drivers(instances, pins):
    drivers = {}
    for name, instance in instances.items():
        directions = pins.get(instance["master"])
        if directions is None:
            sys.exit(f"gate_copies.py: no LEF view of {instance['master']} ({name})")
        for pin, net in instance["pins"].items():
            if directions.get(pin) == "OUTPUT":
                drivers[net] = name
    return drivers


def source_gate(net, family, instances, drivers, pins):
    # back from a clock pin through buffers and inverters to the gate or copy that drives it
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        if driver in family:
            return driver
        instance = instances[driver]
        inputs = [pin for pin, direction in pins[instance["master"]].items() if direction == "INPUT"]
        if len(inputs) != 1 or inputs[0] not in instance["pins"]:
            return None
        net = instance["pins"][inputs[0]]
    return None


def reconnect(text, instance, moves):
    start, end = instance["span"]
    body = text[start:end]
    for pin, net in moves.items():
        body = re.sub(rf"\.{pin}\(\s*(\\\S+|[^()\s]+)?\s*\)", lambda _: f".{pin}({net} )", body, count=1)
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gate-cell", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    text, placed = read_netlist(args.placed)
    _, routed = read_netlist(args.routed)
    drivers = net_drivers(routed, pins)
    gates = {name for name, instance in placed.items() if fnmatch(instance["master"], args.gate_cell)}
    if not gates:
        sys.exit(f"gate_copies.py: no clock gate ({args.gate_cell}) in {args.placed}")

    copies = defaultdict(list)
    for name in routed:
        match = COPY.fullmatch(name)
        if name not in placed and match and match.group(1) in gates:
            copies[match.group(1)].append(name)

    moves = defaultdict(dict)
    added = []
    nets = []
    moved = 0
    for gate in sorted(gates):
        original = placed[gate]
        outputs = [pin for pin, direction in pins[original["master"]].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            sys.exit(f"gate_copies.py: {original['master']} has {len(outputs)} outputs")
        output = outputs[0]
        family = {gate, *copies[gate]}

        # each copy takes the master and input nets of its original in the placed netlist
        for copy in sorted(copies[gate]):
            net = routed[copy]["pins"].get(output)
            if net is None or drivers.get(net) != copy or net in text:
                sys.exit(f"gate_copies.py: the output net of {copy} is missing or taken")
            connections = [f".{pin}({original['pins'][pin]} )" for pin in sorted(original["pins"]) if pin != output]
            connections.append(f".{output}({net} )")
            added.append(f" {original['master']} {copy} ({', '.join(connections)});")
            nets.append(f" wire {net} ;")

        # registers go to the copy that clocks them in the routed netlist
        load_net = original["pins"][output]
        for name, instance in placed.items():
            if name == gate:
                continue
            for pin, net in instance["pins"].items():
                if net != load_net:
                    continue
                if name not in routed or pin not in routed[name]["pins"]:
                    sys.exit(f"gate_copies.py: {name}/{pin}, clocked by {gate}, is missing from {args.routed}")
                source = source_gate(routed[name]["pins"][pin], family, routed, drivers, pins)
                if source is None:
                    print(f"gate_copies.py: {name}/{pin} is not clocked by {gate} or a copy in the routed netlist; "
                          f"it stays on {gate}")
                elif source != gate:
                    moves[name][pin] = routed[source]["pins"][output]
                    moved += 1
        print(f"gate_copies.py: {gate}: {len(copies[gate])} copies")

    # new wires and gates ahead of the first instance, then the moved clock pins
    position = min(instance["span"][0] for instance in placed.values())
    pieces = [text[:position], "\n".join(nets + added) + "\n"]
    for name in sorted(moves, key=lambda name: placed[name]["span"][0]):
        start, end = placed[name]["span"]
        pieces += [text[position:start], reconnect(text, placed[name], moves[name])]
        position = end
    pieces.append(text[position:])
    text = "".join(pieces)
    Path(args.out).write_text(text)
    print(f"gate_copies.py: {len(added)} copies of {len(gates)} clock gates added, {moved} clock pins moved")


if __name__ == "__main__":
    main()
