#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


UNIT = re.compile(r"(u_timing\.lanes\[\d\]|u_[a-z0-9_]+)\.")


def unit_of(net, owners):
    name = net.replace("\\", "")
    found = UNIT.match(name)
    if found:
        return found.group(1)
    units = sorted(owners.get(name, ()))
    return " and ".join(units) if units else "port and repair buffers"


# the units of the named cells on each net, from a netlist
def net_owners(path):
    owners = {}
    text = Path(path).read_text()
    for cell in re.finditer(r"^\s*\w+\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        found = UNIT.match(cell.group(1).lstrip("\\"))
        if not found:
            continue
        for net in re.findall(r"\.\w+\(([^()]+)\)", cell.group(2)):
            owners.setdefault(net.strip().replace("\\", ""), set()).add(found.group(1))
    return owners


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    owners = net_owners(args.netlist)
    text = Path(args.report).read_text()
    gcells = re.findall(r"srcs:(.*?)\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                        text)
    if not gcells and "violation type" in text:
        sys.exit("congestion_units.py: entries found but none parsed")
    by_unit = Counter()
    overflow = 0
    spots = Counter()
    for sources, capacity, usage, excess, *box in gcells:
        overflow += int(excess)
        x0, y0 = float(box[0]), float(box[1])
        spots[(int(x0 // 100) * 100, int(y0 // 100) * 100)] += int(excess)
        for net in re.findall(r"net:(\S+)", sources):
            by_unit[unit_of(net, owners)] += 1
    print(f"gcell edges over capacity {len(gcells)}, tracks over {overflow}")
    print("nets over capacity by unit (net and gcell pairs):")
    for unit, count in by_unit.most_common(args.top):
        print(f"  {unit:28} {count}")
    print("tracks over by 100 um square (lower left corner):")
    for (x, y), count in spots.most_common(args.top):
        print(f"  {x:5d} {y:5d}   {count}")


if __name__ == "__main__":
    main()
