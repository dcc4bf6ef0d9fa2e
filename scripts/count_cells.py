#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict
from pathlib import Path


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = defaultdict(int)
    flops = defaultdict(int)
    area = defaultdict(float)
    macros = defaultdict(int)
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, name in pattern.findall(Path(args.netlist).read_text()):
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        if master.startswith("sky130_sram"):
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += sizes.get(master, 0.0)
        if re.search(r"__s?e?df", master):
            flops[unit] += 1

    print(f"{'unit':16} {'cells':>8} {'flops':>7} {'area um2':>11} {'macros':>6}")
    for unit in sorted(cells, key=lambda name: -cells[name]):
        print(f"{unit:16} {cells[unit]:8d} {flops[unit]:7d} {area[unit]:11.0f} {macros[unit]:6d}")
    print(f"{'total':16} {sum(cells.values()):8d} {sum(flops.values()):7d} {sum(area.values()):11.0f} "
          f"{sum(macros.values()):6d}")


if __name__ == "__main__":
    main()
