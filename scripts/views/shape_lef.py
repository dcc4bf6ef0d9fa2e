#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from geometry import difference, outline
from lefdef import Abstract, routing_layers, units

SUPPLIES = ("POWER", "GROUND")


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--notch", required=True, help="file with the notch as x0 y0 x1 y1 in microns")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    abstract = Abstract(args.abstract)
    spacing = routing_layers(args.tech_lef)
    notch = tuple(units(value) for value in Path(args.notch).read_text().split())
    die = (0, 0, *abstract.size)
    if len(notch) != 4 or not abstract.obstructions:
        sys.exit("shape_lef: need a notch of four numbers and an abstract with obstructions")
    shape = outline(die, notch)

    # each occupied layer is closed over the L, less its pins grown by the layer's spacing; a supply pin's band
    # runs on to the die's edges, so that the top's straps can reach it
    lines = ["  OBS"]
    for layer in abstract.obstructions:
        cuts = []
        for use, shapes in abstract.pins.values():
            for pin_layer, (x0, y0, x1, y1) in shapes:
                if pin_layer != layer:
                    continue
                grow = spacing.get(layer, 0)
                x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
                if use in SUPPLIES and x1 - x0 >= y1 - y0:
                    x0, x1 = die[0], die[2]
                elif use in SUPPLIES:
                    y0, y1 = die[1], die[3]
                cuts.append((x0, y0, x1, y1))
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in difference(shape, cuts))
    lines.append("  END")

    text = abstract.text
    body = re.search(r"^  OBS\b.*?^  END\n", text, re.S | re.M)
    text = text[:body.start()] + "\n".join(lines) + "\n" + text[body.end():]
    note = (f"# obstructions cover the L and leave the notch {' '.join(microns(value) for value in notch)} free "
            f"(scripts/views/shape_lef.py)\n")
    text = re.sub(r"^(VERSION\b)", lambda found: note + found.group(1), text, count=1, flags=re.M)
    Path(args.out).write_text(text)
    print(f"shape_lef: {args.out}, obstructions on {', '.join(abstract.obstructions)}, notch {notch} free")


if __name__ == "__main__":
    main()
