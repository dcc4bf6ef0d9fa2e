#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_module(path):
    """ports and instances (master, signal connections by pin) of a flat netlist"""
    text = re.sub(r"//.*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    ports, instances = {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            for name in re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement).split(","):
                ports[plain(name)] = word
            continue
        if word in ("module", "wire", "assign", "endmodule"):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = found.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[plain(name)] = (master, pins)
    return ports, instances


def read_lef_masters(paths):
    """supply pins and physical-only masters (no signal pin) of the cell and macro LEFs"""
    supply, physical = set(), set()
    for path in paths:
        text = Path(path).read_text()
        for master, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            signal = False
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", pin_body, re.M):
                    supply.add(pin)
                else:
                    signal = True
            if not signal:
                physical.add(master)
    return supply, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logical", required=True, help="netlist without physical-only cells")
    parser.add_argument("--physical", required=True, help="netlist with every cell and the supply pins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    supply, physical_masters = read_lef_masters(args.lef)
    if not physical_masters:
        sys.exit("netlist: FAIL, the LEFs name no physical-only master")
    logical_ports, logical = read_module(args.logical)
    physical_ports, physical = read_module(args.physical)
    faults = []

    # ports, less the supplies
    supply_nets = {net for _, pins in physical.values() for pin, net in pins.items() if pin in supply}
    signal_ports = {name: kind for name, kind in physical_ports.items() if name not in supply_nets}
    if logical_ports != signal_ports:
        faults.append(f"ports differ: {sorted(set(logical_ports) ^ set(signal_ports))[:5]}")

    # instances
    left_in = [name for name, (master, _) in logical.items() if master in physical_masters]
    faults += [f"{name} ({logical[name][0]}) is physical-only" for name in left_in[:10]]
    if len(left_in) > 10:
        faults.append(f"and {len(left_in) - 10} more physical-only instances")
    # a cell on no signal net, such as a spare antenna diode, is physical-only too
    dropped = sorted(name for name in physical if name not in logical)
    logical_dropped = [name for name in dropped if physical[name][0] not in physical_masters and
                       any(net for pin, net in physical[name][1].items() if pin not in supply)]
    faults += [f"{name} ({physical[name][0]}) is missing from the logical netlist" for name in logical_dropped[:10]]
    unknown = sorted(name for name in logical if name not in physical)
    faults += [f"{name} is not in the physical netlist" for name in unknown[:10]]
    for name in sorted(set(logical) & set(physical)):
        master, pins = logical[name]
        other_master, other_pins = physical[name]
        signal_pins = {pin: net for pin, net in other_pins.items() if pin not in supply}
        if master != other_master:
            faults.append(f"{name}: {master} in the logical netlist, {other_master} in the physical one")
        elif pins != signal_pins:
            differing = sorted(pin for pin in set(pins) | set(signal_pins) if pins.get(pin) != signal_pins.get(pin))
            faults.append(f"{name}: pins {', '.join(differing[:5])} connect differently")
            if len(faults) > 40:
                break

    counts = {}
    for name in dropped:
        counts[physical[name][0]] = counts.get(physical[name][0], 0) + 1
    lines = [f"logical netlist {args.logical}: {len(logical)} instances, {len(logical_ports)} ports",
             f"physical netlist {args.physical}: {len(physical)} instances, {len(physical_ports)} ports",
             "left out of the logical netlist:"]
    lines += [f"  {count:6d} {master}" for master, count in sorted(counts.items())]
    lines += [f"FAIL {fault}" for fault in faults]
    verdict = (f"netlist: {'FAIL' if faults else 'PASS'}, {len(logical)} logical instances in both netlists, "
               f"{len(dropped)} physical-only left out, {len(faults)} faults")
    Path(args.report).write_text("\n".join(lines + [verdict]) + "\n")
    for line in [f"FAIL {fault}" for fault in faults][:20] + [verdict]:
        print(line)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
