#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TRUNK_LAYERS = ("met3", "met4")
PASSES_CLOCK = re.compile(r"__(clkbuf|buf|bufbuf|clkdlybuf\w*|clkinv|clkinvlp|inv|bufinv|sdlclkp|dlclkp)_\d+$")
OUTPUT_PINS = ("X", "Y", "GCLK")
IGNORED = re.compile(r"__diode_\d+$")
CLOCK_INPUTS = ("A", "CLK")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


def plain(name):
    return name.replace("\\", "")


def uncommented(path):
    return re.sub(r"#.*", "", Path(path).read_text())


# lef: routing layers with their default width and spacing, vias, and pin boxes of each macro

def read_lefs(paths):
    layers, vias, pins, sizes = {}, {}, defaultdict(dict), {}
    for path in paths:
        text = uncommented(path)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            if not re.search(r"TYPE\s+ROUTING", body):
                continue
            width = float(re.search(r"\bWIDTH\s+([\d.]+)\s*;", body).group(1))
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?WIDTH\s+0\s+([\d.]+)", body)
            layers[name] = (width, float(spacing.group(1)) if spacing else float(table.group(1)))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            vias[name] = re.findall(r"LAYER\s+(\S+)", body)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)]
                if rects:
                    pins[name][pin] = (min(r[0] for r in rects), min(r[1] for r in rects),
                                       max(r[2] for r in rects), max(r[3] for r in rects))
    return layers, vias, pins, sizes


# def

def section(text, name):
    found = re.search(rf"^{name}\b[^;]*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def entries(text, name):
    for entry in section(text, name).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if found:
            yield plain(found.group(1)), found.group(2)


def read_def(path):
    text = Path(path).read_text()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    design["components"] = {}
    for name, rest in entries(text, "COMPONENTS"):
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = (rest.split()[0], place.groups() if place else None)
    design["pins"] = {}
    for name, rest in entries(text, "PINS"):
        net = re.search(r"\+\s+NET\s+(\S+)", rest)
        ports = []
        for port in re.split(r"\+\s+PORT\b", rest):
            layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if layer and place:
                ports.append((tuple(int(value) for value in layer.groups()), place.groups()))
        design["pins"][name] = (plain(net.group(1)) if net else name, ports)
    design["rules"] = {}
    for name, rest in entries(text, "NONDEFAULTRULES"):
        design["rules"][name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                                 re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)(?:\s+DIAGWIDTH\s+\d+)?\s+SPACING\s+(\d+)", rest)}
    design["vias"] = {name: re.findall(r"(?:\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+))|(?:\+\s+RECT\s+(\S+))", rest)
                      for name, rest in entries(text, "VIAS")}
    design["nets"] = {}
    for name, rest in entries(text, "NETS"):
        head = rest.split("+", 1)
        connections = [(plain(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        design["nets"][name] = (connections, head[1] if len(head) > 1 else "")
    return design


def via_layers(design, vias, name):
    if name in vias:
        return vias[name]
    layers = []
    for groups in design["vias"].get(name, []):
        layers.extend(value for value in groups if value)
    return layers


# routing of one net: wire segments as (layer, x0, y0, x1, y1) in DEF units
def segments(design, vias, routing_layers, properties):
    found = re.search(r"\bROUTED\b(.*)", properties, re.S)
    if not found:
        return None, []
    body = re.split(r"\+\s+[A-Z]+", found.group(1))[0]
    wires, patches = [], []
    for path in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer, index, last, virtual = tokens[0], 1, None, False
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last and not virtual:
                    wires.append((layer, last[0], last[1], x, y))
                last, virtual = (x, y), False
                index = close + 1
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                close = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
                patches.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index = close + 1
            elif token.lstrip("-").isdigit():
                index += 1
            else:
                others = [name for name in via_layers(design, vias, token) if name in routing_layers and name != layer]
                if others:
                    layer = others[0]
                index += 1
    return True, wires + patches


def pin_box(design, pins, sizes, owner, pin):
    units = design["units"]
    if owner == "PIN":
        boxes = []
        for (x0, y0, x1, y1), (px, py, orient) in design["pins"][pin][1]:
            corners = [ORIENTATIONS[orient](x, y) for x, y in ((x0, y0), (x1, y1))]
            boxes.append((int(px) + min(c[0] for c in corners), int(py) + min(c[1] for c in corners),
                          int(px) + max(c[0] for c in corners), int(py) + max(c[1] for c in corners)))
        return boxes
    master, place = design["components"][owner]
    if place is None or pin not in pins.get(master, {}):
        return []
    x, y, orient = int(place[0]), int(place[1]), place[2]
    width, height = sizes[master]
    transform = ORIENTATIONS[orient]
    outline = [transform(px, py) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
    left, bottom = min(c[0] for c in outline), min(c[1] for c in outline)
    box = pins[master][pin]
    corners = [transform(px, py) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    return [(x + round((min(c[0] for c in corners) - left) * units), y + round((min(c[1] for c in corners) - bottom) * units),
             x + round((max(c[0] for c in corners) - left) * units), y + round((max(c[1] for c in corners) - bottom) * units))]


def near(shape, boxes, reach):
    _, x0, y0, x1, y1 = shape
    return any(box[0] - reach <= min(x0, x1) and max(x0, x1) <= box[2] + reach and
               box[1] - reach <= min(y0, y1) and max(y0, y1) <= box[3] + reach for box in boxes)


# nets of each clock from its port through buffers, inverters and clock gates
def clock_nets(design, clocks):
    by_pin = {}
    for net, (connections, _) in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net
    found = {}
    for clock in clocks:
        if clock not in design["pins"]:
            raise ValueError(f"no port {clock}")
        queue = [design["pins"][clock][0]]
        while queue:
            net = queue.pop()
            if net in found:
                continue
            tree, sinks = [], []
            for owner, pin in design["nets"][net][0]:
                if owner == "PIN" or pin in OUTPUT_PINS:
                    continue
                master = design["components"][owner][0]
                if IGNORED.search(master):
                    continue
                if PASSES_CLOCK.search(master) and pin in CLOCK_INPUTS:
                    tree.append(owner)
                    queue.extend(by_pin[(owner, output)] for output in OUTPUT_PINS if (owner, output) in by_pin)
                else:
                    sinks.append(owner)
            found[net] = (clock, tree, sinks)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "reg_clk"])
    parser.add_argument("--pin-reach", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layers, vias, pins, sizes = read_lefs(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    reach = args.pin_reach * units
    try:
        nets = clock_nets(design, args.clocks)
    except ValueError as error:
        print(f"clock trunks: FAIL, {error}")
        sys.exit(1)

    # trunk nets load only tree cells
    trunks = {net: value for net, value in nets.items() if value[1] and not value[2]}
    layer_names = sorted(layers, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    wired = [name for name in layer_names if name.startswith("met")]
    rows, flags = [], []
    totals = defaultdict(float)
    for net in sorted(trunks, key=lambda name: (trunks[name][0], name)):
        clock, tree, _ = trunks[net]
        connections, properties = design["nets"][net]
        rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", properties)
        rule = rule.group(1) if rule else None
        routed, shapes = segments(design, vias, layers, properties)
        lengths = defaultdict(float)
        access = 0.0
        stray, stray_length = [], 0.0
        boxes = [box for owner, pin in connections for box in pin_box(design, pins, sizes, owner, pin)]
        for shape in shapes:
            length = (abs(shape[3] - shape[1]) + abs(shape[4] - shape[2])) / units
            lengths[shape[0]] += length
            if shape[0] in TRUNK_LAYERS:
                continue
            if near(shape, boxes, reach):
                access += length
            else:
                stray_length += length
                stray.append(f"{shape[0]} ({shape[1] / units:.2f} {shape[2] / units:.2f}) to ({shape[3] / units:.2f} {shape[4] / units:.2f})")
        for layer in lengths:
            totals[layer] += lengths[layer]
        totals["pin access"] += access
        totals["off met3/met4"] += stray_length

        widths = []
        if rule is None:
            flags.append(f"{net}: no non-default rule")
        elif rule not in design["rules"]:
            flags.append(f"{net}: rule {rule} is not defined in the DEF")
        else:
            for layer in TRUNK_LAYERS:
                width, spacing = (value / units for value in design["rules"][rule].get(layer, (0, 0)))
                default_width, default_spacing = layers[layer]
                widths.append(f"{width:.2f}/{spacing:.2f}")
                if width < 2 * default_width - 1e-6 or spacing < 2 * default_spacing - 1e-6:
                    flags.append(f"{net}: rule {rule} gives {layer} {width:.2f} um wide and {spacing:.2f} um apart, "
                                 f"not double {default_width:.2f} and {default_spacing:.2f}")
        if not routed:
            flags.append(f"{net}: not routed")
        for item in stray:
            flags.append(f"{net}: wire on {item}, beyond {args.pin_reach:g} um of a pin")
        widths = widths or ["-", "-"]
        rows.append(f"{clock:8s} {net:52s} {len(tree):5d} {rule or '-':12s} {widths[0]:>9s} {widths[1]:>9s} "
                    + " ".join(f"{lengths[layer]:8.1f}" for layer in wired) + f" {access:7.1f} {stray_length:7.1f}")

    if not trunks:
        flags.append("no trunk net found above the leaf buffers")
    default = " ".join(f"{layer} {layers[layer][0]:.2f}/{layers[layer][1]:.2f}" for layer in TRUNK_LAYERS)
    head = [f"clock trunks of {args.def_file}: nets above the leaf buffers, with their rule's width/spacing on "
            f"met3 and met4 in um (default {default}) and wiring by layer in um; pin access is wiring off met3 and "
            f"met4 within {args.pin_reach:g} um of a pin",
            f"{'clock':8s} {'net':52s} {'loads':>5s} {'rule':12s} {'met3 w/s':>9s} {'met4 w/s':>9s} "
            + " ".join(f"{layer:>8s}" for layer in wired) + f" {'access':>7s} {'off':>7s}"]
    wiring = ", ".join(f"{layer} {totals[layer]:.1f} um" for layer in wired)
    leaves = sum(1 for value in nets.values() if value[2])
    by_clock = ", ".join(f"{clock} {sum(1 for value in trunks.values() if value[0] == clock)}" for clock in args.clocks)
    ruled = sum(1 for net in trunks if re.search(r"\+\s+NONDEFAULTRULE\s", design["nets"][net][1]))
    tail = ["totals:",
            f"  trunk nets: {len(trunks)} ({by_clock}) above {leaves} leaf nets, {ruled} on a non-default rule",
            f"  wiring: {wiring}",
            f"  off met3 and met4: {totals['pin access']:.1f} um of pin access, {totals['off met3/met4']:.1f} um beyond it",
            f"  flags: {len(flags)}"]
    Path(args.report).write_text("\n".join(head + rows + [f"FLAG {flag}" for flag in flags] + tail) + "\n")
    for flag in flags[:30]:
        print(f"FLAG {flag}")
    wiring = ", ".join(f"{layer} {length:.0f} um" for layer, length in sorted(totals.items()))
    if flags:
        print(f"clock trunks: FAIL, {len(flags)} flags on {len(trunks)} trunk nets ({wiring}); see {args.report}")
        sys.exit(1)
    print(f"clock trunks: PASS, {len(trunks)} trunk nets above {leaves} leaf nets, all on a double rule ({wiring})")


if __name__ == "__main__":
    main()
