#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict
from pathlib import Path


def unit_of(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else "(port)" if "/" not in pin else "(top)"


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        group = re.search(r"Path Group: (\S+)", block)
        if not (start and end and slack):
            continue
        stages = re.findall(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+[\d.]+ [v^] (\S+) \((\S+)\)", block, re.M)
        arrival = re.search(r"(-?[\d.]+)\s+data arrival time", block)
        yield {
            "start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
            "group": group.group(1) if group else "", "cells": len(stages) // 2,
            "arrival": float(arrival.group(1)) if arrival else 0.0,
            "worst_stage": max(stages, key=lambda stage: float(stage[0]), default=("0", "", "")),
        }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=3)
    args = parser.parse_args()

    by_unit = defaultdict(list)
    for path in paths(Path(args.report).read_text()):
        by_unit[unit_of(path["end"])].append(path)
    if not by_unit:
        raise SystemExit("timing_triage.py: no path in the report")

    every = [path for unit in by_unit.values() for path in unit]
    print(f"setup at the slow corner: WNS {min(path['slack'] for path in every):.3f} ns, "
          f"TNS {sum(min(path['slack'], 0) for path in every):.3f} ns over the {len(every)} reported endpoints")
    print()
    print(f"{'unit':16} {'endpoints':>9} {'failing':>8} {'WNS ns':>8} {'TNS ns':>9}")
    order = sorted(by_unit, key=lambda unit: min(path["slack"] for path in by_unit[unit]))
    for unit in order:
        found = by_unit[unit]
        failing = [path for path in found if path["slack"] < 0]
        print(f"{unit:16} {len(found):9d} {len(failing):8d} {min(path['slack'] for path in found):8.3f} "
              f"{sum(path['slack'] for path in failing):9.3f}")
    for unit in order:
        print()
        print(f"{unit}: worst paths")
        for path in sorted(by_unit[unit], key=lambda path: path["slack"])[:args.worst]:
            delay, pin, cell = path["worst_stage"]
            print(f"  {path['slack']:7.3f} ns  {path['start']} -> {path['end']}  ({path['group']}, "
                  f"{path['cells']} cells, arrival {path['arrival']:.3f} ns, slowest stage {pin} {cell} {delay} ns)")


if __name__ == "__main__":
    main()
