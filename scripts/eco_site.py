#!/usr/bin/env python3
import argparse
import re
import statistics
from collections import defaultdict
from pathlib import Path

GRID = 20.0
WINDOW = 2
CLEARANCE = 82.0
WIRE = re.compile(r"(?:ROUTED|NEW) (met[1-4]) (?:\d+ )?\( (\d+) (\d+) (?:\d+ )?\) \( (\*|\d+) (\*|\d+)")
PLACED = re.compile(r"\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)")


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            found = re.match(r"MACRO (\S+)", line)
            if found:
                name = found.group(1)
            size = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size and name:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Choose the site of an ECO's cluster in a routed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--near", required=True, help="regular expression of the cells that the site serves")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = macro_sizes(args.macro_lef)
    near = re.compile(args.near)

    # wire length on met1 to met4 in each cell of a 20 um grid, macros and the cells served
    wire = defaultdict(float)
    macros = []
    targets = []
    section = None
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                placed = PLACED.match(line)
                if not placed:
                    continue
                name, master, x, y, orient = placed.groups()
                x, y = int(x) / 1000, int(y) / 1000
                if master in sizes:
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((x, y, x + width, y + height))
                if near.search(name):
                    targets.append((x, y))
            elif section == "NETS":
                for layer, x1, y1, x2, y2 in WIRE.findall(line):
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    key = (int((x1 + x2) / 2000 // GRID), int((y1 + y2) / 2000 // GRID))
                    wire[key] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
    if not targets or not macros or not wire:
        raise SystemExit(f"eco_site: {len(targets)} cells served, {len(macros)} macros, {len(wire)} grid cells with wire")

    # candidates inside the rows, clear of the macros and the channels beside them
    candidates = []
    columns = max(key[0] for key in wire)
    rows = max(key[1] for key in wire)
    for column in range(WINDOW, columns - WINDOW):
        for row in range(WINDOW, rows - WINDOW):
            cells = [wire.get((column + dx, row + dy)) for dx in range(-WINDOW, WINDOW + 1) for dy in range(-WINDOW, WINDOW + 1)]
            if None in cells:
                continue
            x, y = (column + 0.5) * GRID, (row + 0.5) * GRID
            if any(x0 - CLEARANCE < x < x1 + CLEARANCE and y0 - CLEARANCE < y < y1 + CLEARANCE for x0, y0, x1, y1 in macros):
                continue
            distance = sum(abs(x - tx) + abs(y - ty) for tx, ty in targets) / len(targets)
            candidates.append((distance, sum(cells), x, y))
    if not candidates:
        raise SystemExit("eco_site: no candidate site")

    # the nearest site among those with no more wire round them than the median site
    limit = statistics.median(candidate[1] for candidate in candidates)
    distance, density, x, y = min(candidate for candidate in candidates if candidate[1] <= limit)
    Path(args.out).write_text(f"set eco_site {{{x} {y}}}\n")
    print(f"eco_site: {x} {y} um, {distance:.0f} um from the {len(targets)} cells served on average, "
          f"{density:.0f} um of wire within 50 um against a median of {limit:.0f} over {len(candidates)} sites")


if __name__ == "__main__":
    main()
