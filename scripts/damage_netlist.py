#!/usr/bin/env python3
import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

from gate_copies import CONNECTION, INSTANCE


def find(text, name=None, master=None, pins=()):
    for match in INSTANCE.finditer(text):
        if name is not None and match.group(2).strip() == name:
            return match
        if master is not None and fnmatch(match.group(1), master):
            nets = connections(match)
            if all(pin in nets for pin in pins) and len({nets[pin] for pin in pins}) == len(pins):
                return match
    sys.exit(f"damage_netlist.py: no instance {name or master}")


def connections(match):
    return {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3)) if net}


def rewire(text, match, nets):
    body = re.sub(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)",
                  lambda pin: f".{pin.group(1)}({nets[pin.group(1)]} )" if pin.group(1) in nets else pin.group(0),
                  match.group(0))
    return text[:match.start()] + body + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-pins", "retie"])
    parser.add_argument("--netlist", required=True)
    chosen = parser.add_mutually_exclusive_group(required=True)
    chosen.add_argument("--instance")
    chosen.add_argument("--master", help="the first instance of this master whose pins lie on different nets")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--from-instance", help="retie: the instance whose net the pin takes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    match = find(text, args.instance, args.master, args.pins)
    instance = match.group(2).strip()
    nets = connections(match)
    missing = [pin for pin in args.pins if pin not in nets]
    if missing:
        sys.exit(f"damage_netlist.py: {instance} has no connected pin {' '.join(missing)}")

    # two pins of one cell trade nets
    if args.fault == "swap-pins":
        first, second = args.pins
        changed = {first: nets[second], second: nets[first]}

    # one pin takes the net on the same pin of another cell
    else:
        other = connections(find(text, args.from_instance))
        changed = {pin: other[pin] for pin in args.pins}
    if all(nets[pin] == net for pin, net in changed.items()):
        sys.exit(f"damage_netlist.py: the fault leaves {instance} as it was")

    for pin, net in changed.items():
        print(f"damage_netlist.py: {instance}/{pin}: {nets[pin]} -> {net}")
    Path(args.out).write_text(rewire(text, match, changed))


if __name__ == "__main__":
    main()
