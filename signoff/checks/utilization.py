#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import check_floorplan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, blocks = check_floorplan.lef_sizes(args.lef)
    design = check_floorplan.read_def(args.def_file)
    faults, notes = [], []
    check_floorplan.check_outline(design, sizes, blocks, faults, notes)
    figure = next((note for note in notes if note.startswith("utilization: ")), None)
    if figure is None:
        print(f"utilization: FAIL, not measured on {args.def_file}")
        sys.exit(1)
    # the outline's other checks belong to the floorplan check and are only noted here
    misses = [fault for fault in faults if fault.startswith("utilization: ")]
    for fault in faults:
        print(f"FAIL {fault}" if fault in misses else f"note: {fault}")
    verdict = "FAIL" if misses else "PASS"
    print(f"utilization: {verdict}, {figure[len('utilization: '):]}, on {Path(args.def_file).name}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
