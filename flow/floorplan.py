#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from dataclasses import dataclass
from pathlib import Path

TURNED = {"R90", "R270"}


def setting(name):
    if name not in os.environ:
        sys.exit(f"floorplan.py: {name} is not set (flow/config.mk)")
    return os.environ[name]


def snap(value, step, origin=0.0, up=False, nearest=False):
    count = (value - origin) / step
    if nearest:
        count = round(count)
    else:
        count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(origin + count * step, 3)


@dataclass
class Macro:
    name: str
    master: str
    width: float
    height: float
    unit: str
    role: str


@dataclass
class Spot:
    x: float
    y: float
    orient: str
    width: float
    height: float

    @property
    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)


SITE = (0.46, 2.72)


@dataclass
class Outline:
    width: float
    height: float
    margin: float

    @property
    def core(self):
        # the rows start and end on whole sites
        return (snap(self.margin, SITE[0], up=True), snap(self.margin, SITE[1], up=True),
                snap(self.width - self.margin, SITE[0]), snap(self.height - self.margin, SITE[1]))

    @property
    def notch(self):
        # the spectral block's quarter, in die coordinates
        return (round(self.width / 2, 3), 0.0, self.width, round(self.height / 2, 3))

    @property
    def inner_corner(self):
        # the core's corner at the notch, one margin away from it as from the die edge
        return (self.notch[0] - self.margin, self.notch[3] + self.margin)

    def core_area(self):
        x0, y0, x1, y1 = self.core
        xn, yn = self.inner_corner
        return (x1 - x0) * (y1 - y0) - (x1 - xn) * (yn - y0)


# lef

def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    site = None
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS\s+BLOCK", match.group(2)):
                blocks.add(match.group(1))
        found = re.search(r"^SITE\s+unithd\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    return sizes, blocks, site


# netlist

def read_instances(path):
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, name in pattern.findall(Path(path).read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((name.lstrip("\\"), master))
    return instances


def find_macros(instances, sizes, blocks):
    macros = []
    for name, master in instances:
        if master not in blocks:
            continue
        lane = re.match(r"u_lane_(\d)\.u_macro_([ab])\.", name)
        ghost = re.match(r"u_ghost\.u_(bins|templates)\.", name)
        if lane:
            unit, role = f"lane{lane.group(1)}", lane.group(2)
        elif ghost:
            unit, role = "ghost", ghost.group(1)
        else:
            sys.exit(f"floorplan.py: no place is planned for macro {name}")
        macros.append(Macro(name, master, *sizes[master], unit, role))
    return {(macro.unit, macro.role): macro for macro in macros}


def cell_area(instances, sizes, blocks):
    return sum(sizes[master][0] * sizes[master][1] for _, master in instances
               if master in sizes and master not in blocks)


# arrangements

def spot(macro, x, y, orient):
    width, height = (macro.height, macro.width) if orient in TURNED else (macro.width, macro.height)
    return Spot(x, y, orient, width, height)


def facing_pair(macros, unit, x, y, gap):
    # read sides face each other across one channel that takes the lane's capture registers and coefficients
    west = spot(macros[(unit, "a")], x, y, "R270")
    east = spot(macros[(unit, "b")], x + west.width + gap, y, "R90")
    return {(unit, "a"): west, (unit, "b"): east}


# the ghost band in the south of the west wing, lane 0 turned above it, lane 1 unturned along the north
# edge and lane 2 turned at the east end of the north wing
def arrangement_architecture(macros, outline, channel, read_channel):
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    spots = {}
    templates = macros[("ghost", "templates")]
    bins = macros[("ghost", "bins")]
    spots[("ghost", "templates")] = spot(templates, x0 + channel, y0 + channel, "R0")
    spots[("ghost", "bins")] = spot(bins, xn - channel - bins.width, y0 + channel, "R0")
    band_top = y0 + channel + max(templates.height, bins.height)
    lane_a = macros[("lane1", "a")]
    lane1_y = y1 - channel - lane_a.height
    spots[("lane1", "a")] = spot(lane_a, x0 + channel, lane1_y, "MX")
    spots[("lane1", "b")] = spot(macros[("lane1", "b")], x0 + 2 * channel + lane_a.width, lane1_y, "MX")
    pair_width = 2 * lane_a.height + read_channel
    lane0_x = x0 + (xn - x0 - pair_width) / 2
    lane0_y = band_top + channel + (lane1_y - channel - band_top - channel - lane_a.width) / 2
    spots.update(facing_pair(macros, "lane0", lane0_x, lane0_y, read_channel))
    spots.update(facing_pair(macros, "lane2", x1 - channel - pair_width, y1 - channel - lane_a.width, read_channel))
    return spots


# as the architecture's, but lane 0 unturned, its two macros stacked in the middle of the west wing
def arrangement_stacked(macros, outline, channel, read_channel):
    spots = arrangement_architecture(macros, outline, channel, read_channel)
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    lane_a = macros[("lane0", "a")]
    band_top = y0 + channel + max(macros[("ghost", "templates")].height, macros[("ghost", "bins")].height)
    x = x0 + (xn - x0 - lane_a.width) / 2
    spots[("lane0", "a")] = spot(lane_a, x, band_top + channel, "MX")
    spots[("lane0", "b")] = spot(macros[("lane0", "b")], x, band_top + 2 * channel + lane_a.height, "R0")
    return spots


# lanes 1 and 2 unturned in one row along the north edge, the ghost band and lane 0 as in the architecture's
def arrangement_north_row(macros, outline, channel, read_channel):
    spots = arrangement_architecture(macros, outline, channel, read_channel)
    x0, y0, x1, y1 = outline.core
    lane_a = macros[("lane1", "a")]
    y = y1 - channel - lane_a.height
    x = x0 + channel
    for unit in ("lane1", "lane2"):
        for role in ("a", "b"):
            spots[(unit, role)] = spot(macros[(unit, role)], x, y, "MX")
            x += lane_a.width + channel
    return spots


ARRANGEMENTS = {
    "architecture": arrangement_architecture,
    "stacked": arrangement_stacked,
    "north_row": arrangement_north_row,
}


# grid

def snap_spot(place, outline, site, pdn):
    # unturned macros: top edge 0.8 um above a multiple of 6.9 um, where their pins routed
    # turned macros: the bottom supply stripes land midway between two core met5 straps, for the macro's own pair
    x = snap(place.x, site[0], outline.core[0], nearest=True)
    if place.orient in TURNED:
        first = outline.core[1] + pdn["met5_first"] + pdn["turned_offset"]
        y = snap(place.y, pdn["met5_pitch"] / 2, first, nearest=True)
    else:
        top = snap(place.y + place.height, 6.9, 0.8, nearest=True)
        y = round(top - place.height, 3)
    return Spot(round(x, 3), round(y, 3), place.orient, place.width, place.height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


# a placement's faults: outside the core L, or closer than a channel to an edge or to another macro
def check(spots, outline, channel):
    faults = []
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    notch_core = (xn, 0.0, outline.width, yn)
    for key, place in spots.items():
        box = grow(place.box, channel - 1e-6)
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            faults.append(f"{key[0]}.{key[1]} within {channel} um of the core edge")
        if overlap(box, notch_core):
            faults.append(f"{key[0]}.{key[1]} within {channel} um of the notch")
    keys = list(spots)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            if overlap(grow(spots[first].box, channel - 1e-6), spots[second].box):
                faults.append(f"{first[0]}.{first[1]} and {second[0]}.{second[1]} closer than {channel} um")
    return faults


# the narrowest gap between macros, or between a macro and the core's edge
def channels(spots, outline):
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    walls = [(x0 - 1, y0, x0, y1), (x1, y0, x1 + 1, y1), (x0, y0 - 1, x1, y0), (x0, y1, x1, y1 + 1),
             (xn, y0, xn + 1, yn), (xn, yn - 1, x1, yn)]
    gaps = []
    boxes = [place.box for place in spots.values()] + walls
    for index, place in enumerate(spots.values()):
        box = place.box
        for other_index, other in enumerate(boxes):
            if other_index == index:
                continue
            if box[1] < other[3] and other[1] < box[3]:
                gap = max(other[0] - box[2], box[0] - other[2])
            elif box[0] < other[2] and other[0] < box[2]:
                gap = max(other[1] - box[3], box[1] - other[3])
            else:
                continue
            if gap >= 0:
                gaps.append(gap)
    return min(gaps) if gaps else 0.0


def place_macros(arrange, macros, outline, channel, read_channel, site, pdn):
    # room for the snap, which moves a macro by up to half a step of its grid
    spots = arrange(macros, outline, channel + 7.0, max(read_channel, channel) + 7.0)
    return {key: snap_spot(place, outline, site, pdn) for key, place in spots.items()}


def outline_for(area, macro_area, utilization, aspect, margin):
    # solve cells / (core L - macros) = utilization for the die width, the height following from the aspect ratio
    free = area / utilization
    low, high = 100.0, 20000.0
    for _ in range(100):
        width = (low + high) / 2
        outline = Outline(width, width / aspect, margin)
        if outline.core_area() - macro_area < free:
            low = width
        else:
            high = width
    return Outline(round(high, 2), round(high / aspect, 2), margin)


def smallest_legal(arrange, macros, start, aspect, channel, read_channel, site, pdn):
    width = start.width
    while width < 3 * start.width:
        outline = Outline(snap(width, site[0] * 2, up=True), 0, start.margin)
        outline.height = snap(outline.width / aspect, site[1], up=True)
        spots = place_macros(arrange, macros, outline, channel, read_channel, site, pdn)
        if not check(spots, outline, channel):
            return outline, spots
        width += 2.0
    return None, None


def widest_channel(arrange, macros, outline, read_channel, site, pdn):
    low, high = 0.0, 80.0
    for _ in range(30):
        middle = (low + high) / 2
        spots = arrange(macros, outline, middle, read_channel)
        if check(spots, outline, middle):
            high = middle
        else:
            low = middle
    return low


# pins

def spread(names, start, end, pitch, origin):
    span = end - start
    step = max(pitch, snap(span / (len(names) + 1), pitch))
    first = start + (span - step * (len(names) - 1)) / 2
    return [(name, snap(first + index * step, pitch, origin)) for index, name in enumerate(names)]


def bus(name, width, descending=False):
    bits = range(width - 1, -1, -1) if descending else range(width)
    return [f"{name}[{bit}]" for bit in bits]


def pin_plan(outline, spots):
    x0, y0, x1, y1 = outline.core
    notch = outline.notch
    horizontal = {"layer": "met3", "pitch": 0.68, "origin": 0.34, "size": (1.0, 0.3)}
    vertical = {"layer": "met2", "pitch": 0.46, "origin": 0.23, "size": (0.14, 1.0)}
    pins = []

    # west edge, the sample stream above the metrology pair, in the strip that holds the input register
    west = ["sample_in_valid", "sample_in_ready", "sample_in_frame_start", "sample_in_scan_start"]
    west += bus("sample_in_data", 64) + ["metrology_valid"] + bus("metrology_data", 32)
    lane0 = [spots[("lane0", role)].box for role in ("a", "b")]
    middle_low, middle_high = min(box[1] for box in lane0), max(box[3] for box in lane0)
    for name, y in spread(west[::-1], middle_low, middle_high, horizontal["pitch"] * 2, horizontal["origin"]):
        pins.append((name, horizontal, (horizontal["size"][0] / 2, y)))

    # north edge, in the gap between lanes 1 and 2, with clk in its middle
    gap_low = spots[("lane1", "b")].box[2]
    gap_high = min(spots[("lane2", role)].box[0] for role in ("a", "b"))
    register = ["reg_req", "reg_write"] + bus("reg_addr", 16) + bus("reg_wdata", 32) + bus("reg_rdata", 32) + ["reg_ack"]
    test = ["reg_clk", "reg_rst_n", "rst_n", "scan_en", "test_mode"] + bus("scan_in", 8) + bus("scan_out", 8)
    half = len(register) // 2
    north = test + register[:half] + ["clk"] + register[half:]
    centre = (gap_low + gap_high) / 2
    width_needed = len(north) * vertical["pitch"] * 2
    for name, x in spread(north, centre - width_needed / 2, centre + width_needed / 2, vertical["pitch"] * 2,
                          vertical["origin"]):
        pins.append((name, vertical, (x, outline.height - vertical["size"][1] / 2)))

    # the notch's north-facing edge, under the output register
    output = ["sample_out_valid", "sample_out_ready", "sample_out_frame_start", "sample_out_scan_start"]
    output += bus("sample_out_data", 64)
    for name, x in spread(output, notch[0] + 2 * outline.margin, notch[2] - 2 * outline.margin,
                          vertical["pitch"] * 2, vertical["origin"]):
        pins.append((name, vertical, (x, notch[3] + vertical["size"][1] / 2)))

    # the notch's west-facing edge, beside the bins macro
    ghost = ["ghost_in_valid", "ghost_in_ready", "ghost_in_last"] + bus("ghost_in_data", 64)
    for name, y in spread(ghost[::-1], notch[1] + 2 * outline.margin, notch[3] - 2 * outline.margin,
                          horizontal["pitch"] * 2, horizontal["origin"]):
        pins.append((name, horizontal, (notch[0] - horizontal["size"][0] / 2, y)))
    return pins


# channels

def turned_pair(spots, unit):
    return all(place.orient in TURNED for key, place in spots.items() if key[0] == unit)


def channel_blockages(spots, outline, channel, read_channel, whole):
    # soft blockages over the write-side channels, between macros and between a macro and the core's edge,
    # where the placer would crowd the tracks that the channel has; the read channels between a lane's
    # two macros stay open for the capture registers. Without whole, only the mouths are covered
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    walls = [(x0 - 1, y0, x0, y1), (x1, y0, x1 + 1, y1), (x0, y0 - 1, x1, y0), (x0, y1, x1, y1 + 1),
             (xn, y0, xn + 1, yn), (xn, yn - 1, x1, yn)]
    widest = 2 * channel
    keys = list(spots)
    boxes = []
    for index, key in enumerate(keys):
        a = spots[key].box
        others = [spots[other].box for other in keys[index + 1:] if other[0] != key[0] or not turned_pair(spots, key[0])]
        for b in others + walls:
            if a[1] < b[3] and b[1] < a[3]:
                low, high = sorted([a, b], key=lambda box: box[0])
                gap = high[0] - low[2]
                bottom, top = max(a[1], b[1], y0), min(a[3], b[3], y1)
                if 0 < gap < widest:
                    spans = [(bottom, top)] if whole else [(top - gap, top), (bottom, bottom + gap)]
                    boxes += [(low[2], start, high[0], end) for start, end in spans]
            elif a[0] < b[2] and b[0] < a[2]:
                low, high = sorted([a, b], key=lambda box: box[1])
                gap = high[1] - low[3]
                left, right = max(a[0], b[0], x0), min(a[2], b[2], x1)
                if 0 < gap < widest:
                    spans = [(left, right)] if whole else [(left, left + gap), (right - gap, right)]
                    boxes += [(start, low[3], end, high[1]) for start, end in spans]
    return boxes


# output

def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_plan(path, outline, macros, spots, pins, blockages):
    x0, y0, x1, y1 = outline.core
    notch = outline.notch
    xn, yn = outline.inner_corner
    lines = [
        "# outline",
        f"initialize_floorplan -die_area {{0 0 {fmt(outline.width)} {fmt(outline.height)}}} "
        f"-core_area {{{fmt(x0)} {fmt(y0)} {fmt(x1)} {fmt(y1)}}} -site $::env(PLACE_SITE)",
        "source $::env(TRACKS_TCL)",
        f"set notch {{{' '.join(fmt(value) for value in notch)}}}",
        f"set notch_keepout {{{fmt(xn)} 0 {fmt(outline.width)} {fmt(yn)}}}",
        "",
        "# macros",
    ]
    for key in sorted(spots):
        place = spots[key]
        lines.append(f"place_macro -macro_name {{{macros[key].name}}} -location {{{fmt(place.x)} {fmt(place.y)}}} "
                     f"-orientation {place.orient} -exact")
    lines += ["", "# channels"]
    for box in blockages:
        lines.append(f"create_blockage -soft -region {{{' '.join(fmt(value) for value in box)}}}")
    lines += ["", "# pins"]
    for name, style, (x, y) in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {style['layer']} -location {{{fmt(x)} {fmt(y)}}} "
                     f"-pin_size {{{fmt(style['size'][0])} {fmt(style['size'][1])}}}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    sizes, blocks, site = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist)
    macros = find_macros(instances, sizes, blocks)
    if len(macros) != 8:
        sys.exit(f"floorplan.py: eight macros are planned, the netlist holds {len(macros)}")
    area = cell_area(instances, sizes, blocks)
    macro_area = sum(macro.width * macro.height for macro in macros.values())

    utilization = float(setting("CORE_UTILIZATION")) / 100
    aspect = float(setting("DIE_ASPECT_RATIO"))
    margin = float(setting("CORE_MARGIN"))
    channel = float(setting("MACRO_CHANNEL"))
    read_channel = float(setting("READ_CHANNEL"))
    pdn = {"met5_first": float(setting("PDN_MET5_OFFSET")), "met5_pitch": float(setting("PDN_MET5_PITCH")),
           "turned_offset": float(setting("PDN_TURNED_OFFSET"))}

    target = outline_for(area, macro_area, utilization, aspect, margin)
    record = [
        f"standard cells {len(instances) - len(macros)}, area {area:.0f} um2; macros {len(macros)}, area {macro_area:.0f} um2",
        f"outline at {utilization:.0%}: {target.width:.1f} x {target.height:.1f} um, "
        f"core L {target.core_area() / 1e6:.3f} mm2",
        "",
        "arrangement     at target   widest channel   smallest legal outline   bounding box   utilization",
    ]
    results = []
    for name, arrange in ARRANGEMENTS.items():
        target_faults = check(place_macros(arrange, macros, target, channel, read_channel, site, pdn), target, channel)
        widest = widest_channel(arrange, macros, target, read_channel, site, pdn)
        outline, spots = smallest_legal(arrange, macros, target, aspect, channel, read_channel, site, pdn)
        if outline is None:
            record.append(f"{name:15} {'illegal':11} {widest:10.1f} um   none")
            continue
        free = outline.core_area() - macro_area
        results.append((outline.width * outline.height, name, outline, spots))
        record.append(f"{name:15} {'legal' if not target_faults else 'illegal':11} {widest:10.1f} um   "
                      f"{outline.width:8.1f} x {outline.height:7.1f} um   {outline.width * outline.height / 1e6:8.3f} mm2"
                      f"   {area / free:6.1%}")
    if not results:
        sys.exit("floorplan.py: no arrangement places the macros legally")
    _, name, outline, spots = min(results, key=lambda result: result[0])
    free = outline.core_area() - macro_area
    record += [
        "",
        f"chosen: {name}, die {outline.width:.2f} x {outline.height:.2f} um, core L {outline.core_area() / 1e6:.3f} mm2, "
        f"free {free / 1e6:.3f} mm2, utilization {area / free:.1%} (target {utilization:.0%}), "
        f"bounding box {outline.width * outline.height / target.width / target.height - 1:+.1%} over the target's",
        f"narrowest channel {channels(spots, outline):.1f} um",
    ]
    for key in sorted(spots):
        place = spots[key]
        record.append(f"  {macros[key].name:32} {place.orient:5} at {place.x:8.2f} {place.y:8.2f}")
    write_plan(args.plan, outline, macros, spots, pin_plan(outline, spots), channel_blockages(spots, outline, channel, read_channel,
                                                                                  setting("CHANNEL_BLOCKAGE") == "whole"))
    Path(args.record).write_text("\n".join(record) + "\n")
    print("\n".join(record))


if __name__ == "__main__":
    main()
