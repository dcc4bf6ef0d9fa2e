#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

from geometry import area, difference, outline, overlap
from lefdef import Abstract, Placed, routing_layers, side, sides

SUPPLIES = ("POWER", "GROUND")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", nargs="+", default=["met1", "met2", "met3", "met4", "met5"],
                        help="layers that the obstructions must close")
    parser.add_argument("--least-cover", type=float, default=0.95,
                        help="share of the L that each layer's obstructions cover, away from the supply pins' bands")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults, lines = [], []
    abstract = Abstract(args.lef)
    placed = Placed(args.def_file)
    routing = routing_layers(args.tech_lef)
    notch = placed.notch(routing)
    die = placed.die
    if notch is None:
        sys.exit("lef: FAIL, the DEF has no routing blockage that holds a corner of the die, so no notch")
    if abstract.size != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"size {abstract.size} against the die {die}")
    edges = sides(die, notch)
    shape = outline(die, notch)
    lines.append(f"die {die}, notch {notch}, in nm")

    # pins, shape by shape and side by side
    missing = sorted(set(placed.pins) - set(abstract.pins))
    extra = sorted(set(abstract.pins) - set(placed.pins))
    faults += [f"pin {name} is in the DEF, not in the LEF" for name in missing]
    faults += [f"pin {name} is in the LEF, not in the DEF" for name in extra]
    counts = Counter()
    for name in sorted(set(placed.pins) & set(abstract.pins)):
        use, shapes = placed.pins[name]
        lef_use, lef_shapes = abstract.pins[name]
        if use != lef_use:
            faults.append(f"pin {name}: use {lef_use} in the LEF, {use} in the DEF")
        if sorted(shapes) != sorted(lef_shapes):
            faults.append(f"pin {name}: {len(lef_shapes)} shapes in the LEF differ from the DEF's {len(shapes)}")
        placed_sides = sorted({side(rect, edges) for _, rect in shapes})
        lef_sides = sorted({side(rect, edges) for _, rect in lef_shapes})
        if placed_sides != lef_sides:
            faults.append(f"pin {name}: on {', '.join(lef_sides)} in the LEF, on {', '.join(placed_sides)} in the DEF")
        layers = sorted({layer for layer, _ in lef_shapes})
        counts[(", ".join(lef_sides), ", ".join(layers), "supply" if use in SUPPLIES else "signal")] += 1
        if use not in SUPPLIES and "inside" in lef_sides:
            faults.append(f"pin {name} is not on an edge of the L")
        for layer, rect in lef_shapes:
            if overlap(rect, notch):
                faults.append(f"pin {name} has a {layer} shape in the notch")
    lines.append("pins by side and layer:")
    lines += [f"  {count:4d} {kind} on {where} ({layers})" for (where, layers, kind), count in sorted(counts.items())]

    # obstructions: none in the notch, and each layer closed over the L away from the supply pins' bands
    bands = []
    for use, shapes in placed.pins.values():
        for layer, (x0, y0, x1, y1) in shapes:
            if use in SUPPLIES:
                grow = routing.get(layer, 0)
                wide = x1 - x0 >= y1 - y0
                bands.append((layer, (die[0], y0 - grow, die[2], y1 + grow) if wide else (x0 - grow, die[1], x1 + grow, die[3])))
    lines.append("obstructions:")
    for layer in args.layers:
        rects = abstract.obstructions.get(layer, [])
        inside = [rect for rect in rects if overlap(rect, notch)]
        if inside:
            faults.append(f"{layer}: {len(inside)} obstructions in the notch, such as {inside[0]}")
        stray = area(difference(rects, shape))
        held = area(rects) - stray
        if stray:
            faults.append(f"{layer}: {stray / 1e6:.1f} um2 of obstruction outside the L")
        free = difference(shape, [band for band_layer, band in bands if band_layer == layer])
        closed = area(free) - area(difference(free, rects)) if rects else 0
        cover = closed / area(free) if area(free) else 0.0
        if cover < args.least_cover:
            faults.append(f"{layer}: obstructions cover {cover:.1%} of the L away from the supply bands, "
                          f"under {args.least_cover:.0%}")
        lines.append(f"  {layer}: {len(rects)} rectangles, {held / 1e6:,.0f} um2, {cover:.2%} of the L away from "
                     f"the supply bands, {len(inside)} in the notch")

    lines += [f"FAIL {fault}" for fault in faults]
    verdict = (f"lef: {'FAIL' if faults else 'PASS'}, {len(abstract.pins)} pins against {len(placed.pins)} in the DEF, "
               f"{len(faults)} faults")
    with open(args.report, "w") as report:
        report.write("\n".join(lines + [verdict]) + "\n")
    for line in [f"FAIL {fault}" for fault in faults][:20] + [verdict]:
        print(line)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
