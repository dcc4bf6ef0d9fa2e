#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# li1 vias that the router drops inside a pin's own met1 shape: the pin is reachable on met1 there, and beside
# the cell's own contact such a via merges into one contact longer than the kit allows (rule ct.1_b)

ORIENTS = {"N", "S", "FN", "FS"}


def fail(message):
    sys.exit(f"pin_vias.py: {message}")


def read_pins(paths):
    macros = {}
    for path in paths:
        for block in Path(path).read_text().split("\nMACRO ")[1:]:
            name = block.split()[0]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", block, re.S):
                rects = []
                for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    if layer == "met1":
                        rects += [tuple(map(float, rect)) for rect in
                                  re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)]
                pins[pin.group(1)] = rects
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        fail("no macros in the LEF files")
    return macros


def placed(rect, width, height, orient):
    x0, y0, x1, y1 = rect
    return {"N": (x0, y0, x1, y1), "FS": (x0, height - y1, x1, height - y0),
            "S": (width - x1, height - y1, width - x0, height - y0), "FN": (width - x1, y0, width - x0, y1)}[orient]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    macros = read_pins(args.lef)
    text = Path(args.def_file).read_text()
    scale = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not scale or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        fail(f"{args.def_file}: no UNITS, COMPONENTS or NETS section")
    scale = float(scale.group(1))
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    components = {}
    for match in re.finditer(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end], re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale,
                                      match.group(5))

    start, end = text.index("\nNETS"), text.index("END NETS")
    nets = set()
    for net in re.finditer(r"\n    - (\S+)(.*?);", text[start:end], re.S):
        body = net.group(2)
        if "L1M1_PR" not in body:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", body.split("+ ROUTED")[0])
        vias = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"li1 \( (-?\d+) (-?\d+) \) L1M1_PR", body)]
        for via_x, via_y in vias:
            for inst, pin in connections:
                if inst == "PIN" or inst not in components:
                    continue
                master, x, y, orient = components[inst]
                if master not in macros:
                    continue
                if orient not in ORIENTS:
                    fail(f"{inst} stands in orientation {orient}, which standard cells do not take")
                width, height, pins = macros[master]
                for rect in pins.get(pin, []):
                    x0, y0, x1, y1 = placed(rect, width, height, orient)
                    if x + x0 <= via_x <= x + x1 and y + y0 <= via_y <= y + y1:
                        nets.add(net.group(1))
                        print(f"{net.group(1)} {inst}/{pin} {via_x:.3f} {via_y:.3f}", file=sys.stderr)
    for name in sorted(nets):
        print(name)


if __name__ == "__main__":
    main()
