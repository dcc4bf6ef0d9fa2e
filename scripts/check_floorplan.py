#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

TURNED = {"W", "E", "FW", "FE"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
PASS_THROUGH = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|bufbuf|bufinv|inv|clkinv)_")
SIDES = {
    "west": [r"sample_in_.*", r"metrology_.*"],
    "north": [r"reg_.*", r"clk", r"rst_n", r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
    "notch_north": [r"sample_out_.*"],
    "notch_west": [r"ghost_in_.*"],
}


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan.py: {name} is not set (flow/config.mk)")
    return os.environ[name]


def plain(name):
    return name.replace("\\", "")


# lef

def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", match.group(2)):
                blocks.add(match.group(1))
    return sizes, blocks


# def

def section(text, name):
    found = re.search(rf"^{name}\b.*?;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))

    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][plain(name)] = {
            "master": master,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
        }

    for entry in section(text, "PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if layer and place:
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            cx, cy = int(place.group(1)), int(place.group(2))
            design["pins"][plain(name)] = {
                "layer": layer.group(1),
                "centre": ((cx + (x0 + x1) / 2) / units, (cy + (y0 + y1) / 2) / units),
            }

    for entry in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        connections = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])]
        design["nets"][plain(name)] = connections

    for entry in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        box = tuple(int(value) / units for value in rect.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        kind = "routing" if layer else "soft" if "SOFT" in entry else "partial" if "PARTIAL" in entry else "placement"
        design["blockages"].append((kind, layer.group(1) if layer else None, box))
    return design


def connectivity(design):
    by_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net
    return by_pin


# checks

def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def footprint(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, sizes, blocks, faults, notes):
    width, height = design["die"][2], design["die"][3]
    aspect = float(setting("DIE_ASPECT_RATIO"))
    if abs(width / height - aspect) > 0.01 * aspect:
        faults.append(f"outline: bounding box {width:.1f} x {height:.1f} um is {width / height:.3f}:1, not {aspect}:1")
    notch = (width / 2, 0.0, width, height / 2)

    # keep-outs
    hard = [box for kind, _, box in design["blockages"] if kind == "placement"]
    if not any(covers(box, notch) for box in hard):
        faults.append("keep-out: no hard placement blockage covers the notch")
    routing = {layer for kind, layer, box in design["blockages"] if kind == "routing" and covers(box, notch)}
    for layer in ("li1", "met1", "met2", "met3", "met4", "met5"):
        if layer not in routing:
            faults.append(f"keep-out: no routing blockage covers the notch on {layer}")
    for name, component in design["components"].items():
        if component["place"] and component["master"] in sizes:
            box = footprint(component, sizes)
            if box[0] < notch[2] and notch[0] < box[2] and box[1] < notch[3] and notch[1] < box[3]:
                faults.append(f"keep-out: {name} lies in the notch")

    # utilization by the specification: cells over the core that macros and the notch leave free
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows) + 2.72)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    notch_core = (max(notch[0] - float(setting("CORE_MARGIN")), core[0]), core[1], core[2], min(notch[3] + float(setting("CORE_MARGIN")), core[3]))
    core_area -= (notch_core[2] - notch_core[0]) * (notch_core[3] - notch_core[1])
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master in blocks:
            macro_area += sizes[master][0] * sizes[master][1]
        elif master in sizes and not re.search(r"__(tap|fill|decap)", master):
            cell_area += sizes[master][0] * sizes[master][1]
    utilization = cell_area / (core_area - macro_area)
    start = float(setting("CORE_UTILIZATION")) / 100
    limit = float(setting("MAX_UTILIZATION")) / 100
    notes.append(f"utilization: {cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 free, {utilization:.1%} "
                 f"(start {start:.0%}, limit {limit:.0%})")
    if utilization > limit:
        faults.append(f"utilization: {utilization:.1%} is over the routable {limit:.0%}")
    return notch


def macro_roles(design, blocks):
    roles = {}
    for name, component in design["components"].items():
        if component["master"] not in blocks:
            continue
        lane = re.match(r"u_lane_(\d)\.u_macro_([ab])\.", name)
        ghost = re.match(r"u_ghost\.u_(bins|templates)\.", name)
        roles[(f"lane{lane.group(1)}", lane.group(2)) if lane else ("ghost", ghost.group(1)) if ghost else ("other", name)] = name
    return roles


def check_macros(design, sizes, blocks, faults, notes):
    roles = macro_roles(design, blocks)
    for key, name in sorted(roles.items()):
        component = design["components"][name]
        if component["place"] is None:
            faults.append(f"macros: {name} is not placed")
            continue
        orient = component["place"][2]
        turned = orient in TURNED
        if key in (("lane0", "a"), ("lane0", "b"), ("ghost", "templates")) and turned:
            faults.append(f"macros: {name} stands in the west column and must stay unturned, it is {orient}")
        if key[0] in ("lane1", "lane2") or key == ("ghost", "bins"):
            if not turned:
                faults.append(f"macros: {name} of {key[0]} must be turned 90 degrees, it is {orient}")
        if key[0] == "other":
            faults.append(f"macros: {name} has no planned place")
    for unit in ("lane1", "lane2"):
        west, east = roles.get((unit, "a")), roles.get((unit, "b"))
        if west and east:
            # read sides face each other: E (read side east) on the west, W (read side west) on the east
            first, second = (design["components"][west]["place"], design["components"][east]["place"])
            if not (first[0] < second[0] and first[2] in ("E", "FW") and second[2] in ("W", "FE")):
                faults.append(f"macros: the read sides of {unit} do not face each other")
    low, high = roles.get(("lane0", "a")), roles.get(("lane0", "b"))
    if low and high:
        # read sides face each other: N (read side up) below, FS (read side down) above
        first, second = (design["components"][low]["place"], design["components"][high]["place"])
        if not (first[1] < second[1] and first[2] == "N" and second[2] == "FS"):
            faults.append("macros: the read sides of lane0 do not face each other")
    notes.append(f"macros: {len(roles)} placed")
    return roles


def side_of(centre, die, notch):
    x, y = centre
    tolerance = 2.0
    if x <= die[0] + tolerance:
        return "west"
    if y >= die[3] - tolerance:
        return "north"
    if abs(y - notch[3]) <= tolerance and notch[0] <= x <= notch[2]:
        return "notch_north"
    if abs(x - notch[0]) <= tolerance and notch[1] <= y <= notch[3]:
        return "notch_west"
    if x >= die[2] - tolerance:
        return "east"
    if y <= die[1] + tolerance:
        return "south"
    return "inside"


def check_pins(design, sizes, roles, notch, faults, notes):
    layers = ["li1", "met1", "met2", "met3", "met4", "met5"]
    top = layers.index(setting("MAX_ROUTING_LAYER"))
    placed = 0
    for name, pin in design["pins"].items():
        wanted = [side for side, patterns in SIDES.items() if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if not wanted or name.startswith("VDD") or name.startswith("VSS"):
            continue
        placed += 1
        side = side_of(pin["centre"], design["die"], notch)
        if side != wanted[0]:
            faults.append(f"pins: {name} is on the {side} side, not the {wanted[0]}")
        if pin["layer"] not in layers or layers.index(pin["layer"]) > top:
            faults.append(f"pins: {name} is on {pin['layer']}, above the signal layers")
    if "clk" in design["pins"] and ("lane1", "a") in roles and ("lane1", "b") in roles:
        low = footprint(design["components"][roles[("lane1", "a")]], sizes)[2]
        high = footprint(design["components"][roles[("lane1", "b")]], sizes)[0]
        x = design["pins"]["clk"]["centre"][0]
        if not low < x < high:
            faults.append(f"pins: clk at x = {x:.1f} um is not in the gap between lane 1's macros ({low:.1f} to {high:.1f} um)")
    notes.append(f"pins: {placed} signal pins on their sides")


def check_layers(faults, notes):
    if setting("MIN_ROUTING_LAYER") != "met1" or setting("MAX_ROUTING_LAYER") != "met4":
        faults.append(f"layers: signals route on {setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')}, not met1 to met4")
    notes.append(f"layers: signals on {setting('MIN_ROUTING_LAYER')} to {setting('MAX_ROUTING_LAYER')}")


def clock_of(design, by_pin, inst):
    pin = (inst, "CLK")
    for _ in range(64):
        net = by_pin.get(pin)
        if net is None:
            return None
        connections = design["nets"][net]
        ports = [name for owner, name in connections if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [(owner, name) for owner, name in connections if name in OUTPUT_PINS]
        if not drivers:
            return None
        owner = drivers[0][0]
        master = design["components"][owner]["master"]
        pin = (owner, "CLK" if "clkp" in master else "A")
    return None


# the scan data pins and ports that a net reaches, through buffers and inverters
def forward(design, by_pin, net):
    found, ports = [], []
    queue, seen = [net], set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, name in design["nets"].get(current, []):
            if owner == "PIN":
                ports.append(name)
            elif name == "SCD":
                found.append(owner)
            elif name == "A" and PASS_THROUGH.search(design["components"][owner]["master"]):
                following = by_pin.get((owner, "X")) or by_pin.get((owner, "Y"))
                if following:
                    queue.append(following)
    return found, ports


def check_chains(design, faults, notes):
    by_pin = connectivity(design)
    chains = int(setting("SCAN_CHAINS"))
    register_chain = int(setting("SCAN_REG_CLOCK_CHAIN"))
    scan_flops = {name for name, component in design["components"].items() if re.search(r"__se?df", component["master"])}
    on_chain = set()
    lengths = {}
    for index in range(chains):
        start = by_pin.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            faults.append(f"chains: scan_in[{index}] drives nothing")
            continue
        flops, ports = forward(design, by_pin, start)
        order = []
        domain = None
        while True:
            if len(flops) != 1:
                faults.append(f"chains: chain {index} forks or stops after {len(order)} flops ({len(flops)} next)")
                break
            flop = flops[0]
            if flop in on_chain:
                faults.append(f"chains: {flop} is on two chains or a loop")
                break
            on_chain.add(flop)
            order.append(flop)
            clock = clock_of(design, by_pin, flop)
            domain = domain or clock
            if clock != domain:
                faults.append(f"chains: chain {index} crosses from {domain} to {clock} at {flop}")
            net = by_pin.get((flop, "Q"))
            flops, ports = forward(design, by_pin, net) if net else ([], [])
            if f"scan_out[{index}]" in ports:
                if flops:
                    faults.append(f"chains: chain {index} also goes on past scan_out[{index}]")
                break
        lengths[index] = (len(order), domain)
        wanted = "reg_clk" if index == register_chain else "clk"
        if order and domain != wanted:
            faults.append(f"chains: chain {index} is on {domain}, not {wanted}")
        if order and re.search(r"\.stage\[0\]", order[-1]):
            faults.append(f"chains: chain {index} ends on the synchronizer first stage {order[-1]}")
        for position, flop in enumerate(order[:-1]):
            if re.search(r"\.stage\[0\]", flop) and order[position + 1] != flop.replace(".stage[0]", ".stage[1]"):
                faults.append(f"chains: the synchronizer first stage {flop} feeds {order[position + 1]}, not its second stage")
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    core = [length for index, (length, _) in lengths.items() if index != register_chain]
    if core and max(core) - min(core) > max(2, 0.02 * max(core)):
        faults.append(f"chains: the clk chains are unbalanced, {min(core)} to {max(core)} flops")
    notes.append("chains: " + ", ".join(f"{index}: {length} on {domain}" for index, (length, domain) in sorted(lengths.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    sizes, blocks = lef_sizes(args.lef)
    design = read_def(args.def_file)
    faults, notes = [], []
    notch = check_outline(design, sizes, blocks, faults, notes)
    roles = check_macros(design, sizes, blocks, faults, notes)
    check_pins(design, sizes, roles, notch, faults, notes)
    check_layers(faults, notes)
    check_chains(design, faults, notes)
    print("\n".join(notes))
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        sys.exit(1)
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
