#!/usr/bin/env python3
import argparse
import math
from fnmatch import fnmatchcase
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


# each side of a macro in its own view carries one kind of pin: the read port's data on the north, the write
# port's data and mask on the south, and addresses, selects and clocks on the two short sides
OWN_SIDES = {"N": "read", "S": "write", "W": "short", "E": "short"}
# the side in the layout that each side of the macro's own view turns to
TURNS = {
    "R0": {"N": "N", "S": "S", "W": "W", "E": "E"},
    "MX": {"N": "S", "S": "N", "W": "W", "E": "E"},
    "MY": {"N": "N", "S": "S", "W": "E", "E": "W"},
    "R180": {"N": "S", "S": "N", "W": "E", "E": "W"},
    "R90": {"N": "W", "W": "S", "S": "E", "E": "N"},
    "R270": {"N": "E", "E": "S", "S": "W", "W": "N"},
}


@dataclass
class Spot:
    x: float
    y: float
    orient: str
    width: float
    height: float
    halo: dict

    @property
    def box(self):
        return (self.x, self.y, self.x + self.width, self.y + self.height)

    @property
    def reach(self):
        # the box with the routing room that each side's pins need
        return (self.x - self.halo["W"], self.y - self.halo["S"], self.x + self.width + self.halo["E"],
                self.y + self.height + self.halo["N"])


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


def matches(name, patterns):
    # a name matches if it matches a pattern and none of those after a !
    member = False
    for pattern in patterns:
        if pattern.startswith("!"):
            if fnmatchcase(name, pattern[1:]):
                return False
        elif fnmatchcase(name, pattern):
            member = True
    return member


def pattern_area(instances, sizes, blocks, patterns):
    return sum(sizes[master][0] * sizes[master][1] for name, master in instances
               if master in sizes and master not in blocks and matches(name, patterns))


def cell_area(instances, sizes, blocks):
    return sum(sizes[master][0] * sizes[master][1] for _, master in instances
               if master in sizes and master not in blocks)


# arrangements

# room for the snap, which moves a macro by up to half a step of its grid upright (6.9 um, or half the met5
# pitch) and by one site across; the release keeps MACRO_SNAP_ACROSS at the upright room
def snap_room():
    across = float(setting("MACRO_SNAP_ACROSS"))
    return {"N": 7.0, "S": 7.0, "W": across, "E": across}


def spot(macro, x, y, orient, halos):
    width, height = (macro.height, macro.width) if orient in TURNED else (macro.width, macro.height)
    room = snap_room()
    halo = {TURNS[orient][own]: halos[kind] + room[TURNS[orient][own]] for own, kind in OWN_SIDES.items()}
    return Spot(x, y, orient, width, height, halo)


def facing_pair(macros, unit, x, y, halos):
    # read sides face each other across one channel that takes the lane's capture registers
    west = spot(macros[(unit, "a")], x, y, "R270", halos)
    east = spot(macros[(unit, "b")], 0, y, "R90", halos)
    east.x = west.x + west.width + west.halo["E"] + east.halo["W"]
    return {(unit, "a"): west, (unit, "b"): east}


def pair_width(spots, unit):
    return spots[(unit, "b")].reach[2] - spots[(unit, "a")].reach[0]


# the ghost band in the south of the west wing, lane 0 turned above it, lane 1 unturned along the north
# edge and lane 2 turned at the east end of the north wing
def arrangement_architecture(macros, outline, halos):
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    spots = {}
    templates = spot(macros[("ghost", "templates")], 0, 0, "R0", halos)
    templates.x, templates.y = x0 + templates.halo["W"], y0 + templates.halo["S"]
    bins = spot(macros[("ghost", "bins")], 0, 0, "R0", halos)
    bins.x, bins.y = xn - bins.halo["E"] - bins.width, y0 + bins.halo["S"]
    spots[("ghost", "templates")], spots[("ghost", "bins")] = templates, bins

    # lane 1 flipped, so that its read side faces the logic below it and its write side the edge
    lane1_a = spot(macros[("lane1", "a")], 0, 0, "MX", halos)
    lane1_a.x = x0 + lane1_a.halo["W"]
    lane1_a.y = y1 - lane1_a.halo["N"] - lane1_a.height
    lane1_b = spot(macros[("lane1", "b")], 0, lane1_a.y, "MX", halos)
    lane1_b.x = lane1_a.x + lane1_a.width + lane1_a.halo["E"] + lane1_b.halo["W"]
    spots[("lane1", "a")], spots[("lane1", "b")] = lane1_a, lane1_b

    # lane 0 between the ghost band and lane 1, with the input strip to its west
    pair = facing_pair(macros, "lane0", 0, 0, halos)
    low = max(templates.reach[3], bins.reach[3])
    high = lane1_a.reach[1]
    west = pair[("lane0", "a")]
    room = xn - x0 - (pair[("lane0", "b")].reach[2] - west.reach[0])
    shift = x0 + room * float(setting("INPUT_STRIP_SHARE")) + west.halo["W"] - west.x
    for place in pair.values():
        place.x += shift
        place.y = low + west.halo["S"] + (high - low - west.halo["S"] - west.height - west.halo["N"]) / 2
    spots.update(pair)

    # lane 2 against the east edge, midway between the north edge and the notch
    pair = facing_pair(macros, "lane2", 0, 0, halos)
    west = pair[("lane2", "a")]
    shift = x1 - pair[("lane2", "b")].reach[2]
    for place in pair.values():
        place.x += shift
        place.y = yn + west.halo["S"] + (y1 - yn - west.halo["S"] - west.height - west.halo["N"]) / 2
    spots.update(pair)
    return spots


# the west column: three unturned macros stacked along the west edge, with the input strip between them and
# the edge; placed bottom up, each read side facing the next macro's or the one named
def column(macros, outline, halos, stack):
    x0, y0, x1, y1 = outline.core
    strip = float(setting("INPUT_STRIP"))
    places = [(key, spot(macros[key], 0, 0, orient, halos)) for key, orient in stack]

    # the spare height widens the channels between the macros, which carry the traffic that crosses the
    # column, and leaves no pocket at either end
    spare = (y1 - y0) - sum(place.reach[3] - place.reach[1] for _, place in places)
    extra = max(0.0, spare) / (len(places) - 1)
    spots = {}
    y = y0
    for index, (key, place) in enumerate(places):
        place.x = x0 + strip + place.halo["W"]
        place.y = y + place.halo["S"] + (extra if index else 0.0)
        y = place.reach[3]
        spots[key] = place
    return spots


# turned macros along the top band, west to east from x, each top edge at the north edge's room; a gap
# before a key leaves room for the register port between two lanes
def top_band(macros, outline, halos, x, row, gap_before=None):
    x0, y0, x1, y1 = outline.core
    x += float(setting("BAND_WEST_GAP"))
    spots = {}
    for key, orient in row:
        if key == gap_before:
            x += float(setting("REGISTER_PORT_GAP"))
        place = spot(macros[key], 0, 0, orient, halos)
        place.x = x + place.halo["W"]
        place.y = y1 - place.halo["N"] - place.height
        x = place.reach[2]
        spots[key] = place
    return spots


def against_notch(macro, outline, halos, orient):
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    place = spot(macro, 0, 0, orient, halos)
    place.x = xn - place.halo["E"] - place.width
    place.y = y0 + place.halo["S"]
    return place


# lane 0 and the templates in the west column, the bins against the notch's west-facing edge, and lanes 1
# and 2 as turned facing pairs along the top band
def arrangement_column(macros, outline, halos):
    spots = column(macros, outline, halos, [(("ghost", "templates"), "R0"), (("lane0", "a"), "R0"),
                                            (("lane0", "b"), "MX")])
    east = max(place.reach[2] for place in spots.values())
    spots[("ghost", "bins")] = against_notch(macros[("ghost", "bins")], outline, halos, "R90")
    spots.update(top_band(macros, outline, halos, east, [(("lane1", "a"), "R270"), (("lane1", "b"), "R90"),
                                                         (("lane2", "a"), "R270"), (("lane2", "b"), "R90")],
                          gap_before=("lane2", "a")))
    return spots


# lane 1 split: its first macro tops the west column above lane 0, its second starts the top band, followed
# by the templates and lane 2's facing pair
def arrangement_split(macros, outline, halos):
    spots = column(macros, outline, halos, [(("lane0", "a"), "R0"), (("lane0", "b"), "MX"), (("lane1", "a"), "MX")])
    east = max(place.reach[2] for place in spots.values())
    spots[("ghost", "bins")] = against_notch(macros[("ghost", "bins")], outline, halos, "R90")
    spots.update(top_band(macros, outline, halos, east, [(("lane1", "b"), "R90"), (("ghost", "templates"), "R90"),
                                                         (("lane2", "a"), "R270"), (("lane2", "b"), "R90")],
                          gap_before=("lane2", "a")))
    return spots


# the bins in the southwest corner under lane 0, the templates against the notch's west-facing edge, and
# lanes 1 and 2 as turned facing pairs along the top band
def arrangement_column_bins(macros, outline, halos):
    spots = column(macros, outline, halos, [(("ghost", "bins"), "R0"), (("lane0", "a"), "R0"), (("lane0", "b"), "MX")])
    east = max(place.reach[2] for place in spots.values())
    spots[("ghost", "templates")] = against_notch(macros[("ghost", "templates")], outline, halos, "R90")
    spots.update(top_band(macros, outline, halos, east, [(("lane1", "a"), "R270"), (("lane1", "b"), "R90"),
                                                         (("lane2", "a"), "R270"), (("lane2", "b"), "R90")],
                          gap_before=("lane2", "a")))
    return spots


ARRANGEMENTS = {
    "architecture": arrangement_architecture,
    "column": arrangement_column,
    "split": arrangement_split,
    "column_bins": arrangement_column_bins,
}

# the two macros between which the register port's pins and cells stand on the north edge
REGISTER_GAP = {
    "architecture": (("lane1", "b"), ("lane2", "a")),
    "column": (("lane1", "b"), ("lane2", "a")),
    "split": (("ghost", "templates"), ("lane2", "a")),
    "column_bins": (("lane1", "b"), ("lane2", "a")),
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
    return Spot(round(x, 3), round(y, 3), place.orient, place.width, place.height, place.halo)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, amount):
    return (box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount)


# a placement's faults: a macro or its pins' routing room outside the core L, or overlapping another's
def check(spots, outline):
    faults = []
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    notch_core = (xn, 0.0, outline.width, yn)
    for key, place in spots.items():
        box = grow(place.reach, -1e-6)
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            faults.append(f"{key[0]}.{key[1]} leaves too little room to the core edge")
        if overlap(box, notch_core):
            faults.append(f"{key[0]}.{key[1]} leaves too little room to the notch")
    keys = list(spots)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            if overlap(grow(spots[first].reach, -1e-6), spots[second].reach):
                faults.append(f"{first[0]}.{first[1]} and {second[0]}.{second[1]} leave too little room between them")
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


def place_macros(arrange, macros, outline, halos, site, pdn):
    spots = arrange(macros, outline, halos)
    snapped = {key: snap_spot(place, outline, site, pdn) for key, place in spots.items()}
    room = snap_room()
    for place in snapped.values():
        place.halo = {side: width - room[side] for side, width in place.halo.items()}
    return snapped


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


def smallest_legal(arrange, macros, start, aspect, halos, site, pdn):
    width = start.width
    while width < 3 * start.width:
        outline = Outline(snap(width, site[0] * 2, up=True), 0, start.margin)
        outline.height = snap(outline.width / aspect, site[1], up=True)
        spots = place_macros(arrange, macros, outline, halos, site, pdn)
        if not check(spots, outline):
            return outline, spots
        width += 2.0
    return None, None


# pins

def spread(names, start, end, pitch, origin):
    span = end - start
    step = max(pitch, snap(span / (len(names) + 1), pitch))
    first = start + (span - step * (len(names) - 1)) / 2
    return [(name, snap(first + index * step, pitch, origin)) for index, name in enumerate(names)]


def bus(name, width, descending=False):
    bits = range(width - 1, -1, -1) if descending else range(width)
    return [f"{name}[{bit}]" for bit in bits]


# the west pins face lane 0: along its turned pair, or across the channel between its unturned macros,
# through which their nets cross the west column
def west_span(spots):
    lane0 = [spots[("lane0", role)] for role in ("a", "b")]
    if lane0[0].orient in TURNED:
        return min(place.box[1] for place in lane0), max(place.box[3] for place in lane0)
    low, high = sorted(lane0, key=lambda place: place.y)
    return low.box[3], high.box[1]


def pin_plan(outline, spots, gap):
    x0, y0, x1, y1 = outline.core
    notch = outline.notch
    horizontal = {"layer": "met3", "pitch": 0.68, "origin": 0.34, "size": (1.0, 0.3)}
    vertical = {"layer": "met2", "pitch": 0.46, "origin": 0.23, "size": (0.14, 1.0)}
    pins = []

    # west edge, the sample stream above the metrology pair, in the strip that holds the input register; with
    # METROLOGY_PINS = under, the metrology pair crosses the channel under lane 0 instead, where its unit stands
    west = ["sample_in_valid", "sample_in_ready", "sample_in_frame_start", "sample_in_scan_start"]
    west += bus("sample_in_data", 64)
    metrology = ["metrology_valid"] + bus("metrology_data", 32)
    lane0 = min((spots[("lane0", role)] for role in ("a", "b")), key=lambda place: place.y)
    under = [place for place in spots.values() if place.box[0] < lane0.box[2] and lane0.box[0] < place.box[2]
             and place.box[3] <= lane0.box[1]]
    if setting("METROLOGY_PINS") == "under" and under:
        low = max(place.box[3] for place in under)
        for name, y in spread(metrology[::-1], low, lane0.box[1], horizontal["pitch"] * 2, horizontal["origin"]):
            pins.append((name, horizontal, (horizontal["size"][0] / 2, y)))
    else:
        west += metrology
    middle_low, middle_high = west_span(spots)
    for name, y in spread(west[::-1], middle_low, middle_high, horizontal["pitch"] * 2, horizontal["origin"]):
        pins.append((name, horizontal, (horizontal["size"][0] / 2, y)))

    # north edge: the register port, resets and test ports in the gap between lanes 1 and 2
    gap_low = spots[gap[0]].box[2]
    gap_high = spots[gap[1]].box[0]
    register = ["reg_req", "reg_write"] + bus("reg_addr", 16) + bus("reg_wdata", 32) + bus("reg_rdata", 32) + ["reg_ack"]
    test = ["reg_clk", "reg_rst_n", "rst_n", "scan_en", "test_mode"] + bus("scan_in", 8) + bus("scan_out", 8)
    north = test + register
    centre = (gap_low + gap_high) / 2
    width_needed = len(north) * vertical["pitch"] * 2
    for name, x in spread(north, centre - width_needed / 2, centre + width_needed / 2, vertical["pitch"] * 2,
                          vertical["origin"]):
        pins.append((name, vertical, (x, outline.height - vertical["size"][1] / 2)))

    # clk in the gap between lane 1's two macros, the point of the north edge from which the farthest clock
    # sink is nearest round the macros (about 2.5 mm, against 3.4 mm from the gap between lanes 1 and 2)
    x = snap((spots[("lane1", "a")].box[2] + spots[("lane1", "b")].box[0]) / 2, vertical["pitch"], vertical["origin"])
    pins.append(("clk", vertical, (x, outline.height - vertical["size"][1] / 2)))

    # the notch's north-facing edge, at its inner corner, under the output register; spread along the
    # whole edge they drew the output logic into a thin band under lane 2 (run a2)
    output = ["sample_out_valid", "sample_out_ready", "sample_out_frame_start", "sample_out_scan_start"]
    output += bus("sample_out_data", 64)
    start = notch[0] + 2 * outline.margin
    for name, x in spread(output, start, start + (len(output) + 1) * vertical["pitch"] * 4,
                          vertical["pitch"] * 4, vertical["origin"]):
        pins.append((name, vertical, (x, notch[3] + vertical["size"][1] / 2)))

    # the notch's west-facing edge, beside the bins macro
    ghost = ["ghost_in_valid", "ghost_in_ready", "ghost_in_last"] + bus("ghost_in_data", 64)
    for name, y in spread(ghost[::-1], notch[1] + 2 * outline.margin, notch[3] - 2 * outline.margin,
                          horizontal["pitch"] * 2, horizontal["origin"]):
        pins.append((name, horizontal, (notch[0] - horizontal["size"][0] / 2, y)))
    return pins


# placement regions
# a region is closed to every cell outside its units, so each is sized to the cells it holds: it starts at
# its anchor (pins or a macro's read side) and reaches into the free space only as far as they need

def strip(base, side, area, offset=0.0):
    # offset: the part next to the anchor that has no rows, such as the rows' halo around a macro
    x0, y0, x1, y1 = base
    if side in ("W", "E"):
        depth = min(x1 - x0, offset + max(6.0, area / (y1 - y0)))
        return (x0, y0, x0 + depth, y1) if side == "W" else (x1 - depth, y0, x1, y1)
    depth = min(y1 - y0, offset + max(3 * SITE[1], area / (x1 - x0)))
    return (x0, y0, x1, y0 + depth) if side == "S" else (x0, y1 - depth, x1, y1)


def read_strip(place, width):
    # the free strip along a macro's read side, as wide as given
    x0, y0, x1, y1 = place.box
    side = TURNS[place.orient]["N"]
    return {"N": ((x0, y1, x1, y1 + width), "S"), "S": ((x0, y0 - width, x1, y0), "N"),
            "E": ((x1, y0, x1 + width, y1), "W"), "W": ((x0 - width, y0, x0, y1), "E")}[side]


def region_table(spots, outline, pins, area_of, density, gap):
    x0, y0, x1, y1 = outline.core
    xn, yn = outline.inner_corner
    west_pins = [y for name, style, (x, y) in pins if name.startswith("sample_in")]
    regions = []

    # input by its west pins
    lane0 = spots[("lane0", "a")]
    if lane0.orient in TURNED:
        base = (x0, min(west_pins) - 20, lane0.reach[0], max(west_pins) + 20)
    else:
        low, high = west_span(spots)
        room = lane0.halo[TURNS[lane0.orient]["N"]] / 2
        base = (x0, low + room, lane0.reach[2], high - room)
    regions.append(("input", strip(base, "W", area_of(["u_sample_input.*"]) / density), ["u_sample_input.*"]))

    # read registers along each macro's read side
    for (unit, role), place in sorted(spots.items()):
        prefix = {"lane0": "u_lane_0", "lane1": "u_lane_1", "lane2": "u_lane_2", "ghost": "u_ghost"}[unit]
        name = f"{prefix}.u_{'macro_' + role if unit != 'ghost' else role}"
        area = area_of([f"{name}.*"]) / density
        base, side = read_strip(place, place.halo[TURNS[place.orient]["N"]] / 2)
        regions.append((f"{unit}_{role}_read", strip(base, side, area, float(setting("MACRO_ROW_HALO"))), [f"{name}.*"]))

    # output register above its pins; the output queue stays free, between the lanes and the register
    output_pins = [x for name, style, (x, y) in pins if name.startswith("sample_out")]
    registers = area_of(["u_output.sample_out_*"])
    low, high = min(output_pins) - 10, max(output_pins) + 10
    above = [place.reach[1] for place in spots.values()
             if place.box[0] < high and low < place.box[2] and place.box[1] >= yn]
    base = (low, yn, high, min(above, default=y1))
    regions.append(("output", strip(base, "S", registers / density), ["u_output.sample_out_*"]))

    # register port under the north edge, beside its pins; the register file stays free, since its fields
    # fan out to every unit
    port = area_of(["u_registers.*", "!u_registers.u_file.*"])
    base = (spots[gap[0]].reach[2], yn, spots[gap[1]].reach[0], y1)
    regions.append(("registers", strip(base, "N", port / density), ["u_registers.*", "!u_registers.u_file.*"]))
    return [(name, tuple(round(value, 3) for value in box), patterns) for name, box, patterns in regions]


def region_fill(regions, area_of, spots):
    # the share of each region's free area that its cells take at synthesis
    filled = []
    for name, box, patterns in regions:
        area = (box[2] - box[0]) * (box[3] - box[1])
        for place in spots.values():
            if overlap(box, place.box):
                area -= (min(box[2], place.box[2]) - max(box[0], place.box[0])) * \
                    (min(box[3], place.box[3]) - max(box[1], place.box[1]))
        cells = area_of(patterns)
        filled.append((name, box, patterns, cells, area))
    return filled


# channels

def channel_blockages(spots, outline):
    # soft blockages over the routing room beside the write and short sides, where the placer would crowd
    # the tracks that the pins need; the read sides face their lanes' capture registers and stay open
    x0, y0, x1, y1 = outline.core
    boxes = []
    for place in spots.values():
        mx0, my0, mx1, my1 = place.box
        rx0, ry0, rx1, ry1 = place.reach
        sides = {"W": (rx0, my0, mx0, my1), "E": (mx1, my0, rx1, my1), "S": (mx0, ry0, mx1, my0), "N": (mx0, my1, mx1, ry1)}
        for side, box in sides.items():
            if place.halo[side] > 0 and TURNS_BACK[place.orient][side] != "N":
                boxes.append(tuple(round(value, 3) for value in box))

    # with READ_CHANNEL_BLOCKAGE = 1, only the capture registers stand between a turned pair's read sides
    if setting("READ_CHANNEL_BLOCKAGE") == "1":
        for west in spots.values():
            if west.orient != "R270":
                continue
            east = next((place for place in spots.values() if place.orient == "R90" and place.y == west.y
                         and 0 < place.box[0] - west.box[2] <= west.halo["E"] + place.halo["W"] + 2.0), None)
            if east:
                box = (west.box[2] + west.halo["E"] / 2, west.box[1], east.box[0] - east.halo["W"] / 2, west.box[3])
                boxes.append(tuple(round(value, 3) for value in box))
    return boxes


TURNS_BACK = {orient: {world: own for own, world in turns.items()} for orient, turns in TURNS.items()}


# output

def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def write_plan(path, outline, macros, spots, pins, blockages, regions):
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
    lines += ["", "# regions"]
    for name, box, patterns in regions:
        lines.append(f"place_region {name} {{{' '.join(fmt(value) for value in box)}}} {{{' '.join(patterns)}}}")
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
    built_for = float(setting("OUTLINE_UTILIZATION")) / 100
    density = float(setting("REGION_DENSITY")) / 100
    aspect = float(setting("DIE_ASPECT_RATIO"))
    margin = float(setting("CORE_MARGIN"))
    halos = {"read": float(setting("MACRO_HALO_READ")), "write": float(setting("MACRO_HALO_WRITE")),
             "short": float(setting("MACRO_HALO_SHORT"))}
    pdn = {"met5_first": float(setting("PDN_MET5_OFFSET")), "met5_pitch": float(setting("PDN_MET5_PITCH")),
           "turned_offset": float(setting("PDN_TURNED_OFFSET"))}

    target = outline_for(area, macro_area, utilization, aspect, margin)
    start = outline_for(area, macro_area, built_for, aspect, margin)
    record = [
        f"standard cells {len(instances) - len(macros)}, area {area:.0f} um2; macros {len(macros)}, area {macro_area:.0f} um2",
        f"outline at {utilization:.0%}: {target.width:.1f} x {target.height:.1f} um, "
        f"core L {target.core_area() / 1e6:.3f} mm2, bounding box {target.width * target.height / 1e6:.3f} mm2",
        f"outline built for {built_for:.0%}: {start.width:.1f} x {start.height:.1f} um",
        f"routing room beside the macros' sides: read {halos['read']:g} um, write {halos['write']:g} um, "
        f"short {halos['short']:g} um",
        "",
        "arrangement     at target   smallest legal outline   bounding box   utilization at synthesis",
    ]
    # every arrangement's smallest legal outline, searched from the outline at the routable utilization; the
    # chosen one is then built no smaller than the outline for OUTLINE_UTILIZATION
    lowest = outline_for(area, macro_area, float(setting("MAX_UTILIZATION")) / 100, aspect, margin)
    chosen = setting("FLOORPLAN_ARRANGEMENT")
    if chosen not in ARRANGEMENTS:
        sys.exit(f"floorplan.py: no arrangement is named {chosen}")
    built = None
    for name, arrange in ARRANGEMENTS.items():
        target_faults = check(place_macros(arrange, macros, target, halos, site, pdn), target)
        outline, spots = smallest_legal(arrange, macros, lowest, aspect, halos, site, pdn)
        if outline is None:
            record.append(f"{name:15} {'illegal':11} none")
            continue
        free = outline.core_area() - macro_area
        record.append(f"{name:15} {'legal' if not target_faults else 'illegal':11} "
                      f"{outline.width:8.1f} x {outline.height:7.1f} um   {outline.width * outline.height / 1e6:8.3f} mm2"
                      f"   {area / free:6.1%}")
        if name == chosen:
            if outline.width < start.width:
                outline, spots = smallest_legal(arrange, macros, start, aspect, halos, site, pdn)
            built = (outline, spots)
    if built is None:
        sys.exit(f"floorplan.py: arrangement {chosen} places the macros legally in no outline")
    name = chosen
    outline, spots = built
    free = outline.core_area() - macro_area
    pins = pin_plan(outline, spots, REGISTER_GAP[name])
    def area_of(patterns):
        return pattern_area(instances, sizes, blocks, patterns)

    regions = region_fill(region_table(spots, outline, pins, area_of, density, REGISTER_GAP[name]), area_of, spots)
    record += [
        "",
        f"chosen: {name}, die {outline.width:.2f} x {outline.height:.2f} um, core L {outline.core_area() / 1e6:.3f} mm2, "
        f"free {free / 1e6:.3f} mm2, utilization {area / free:.1%} (target {utilization:.0%}), "
        f"bounding box {outline.width * outline.height / 1e6:.3f} mm2, "
        f"{outline.width * outline.height / target.width / target.height - 1:+.1%} over the target's",
        f"narrowest channel {channels(spots, outline):.1f} um",
    ]
    for key in sorted(spots):
        place = spots[key]
        record.append(f"  {macros[key].name:32} {place.orient:5} at {place.x:8.2f} {place.y:8.2f}")
    record += ["", "region      box                                      cells um2   free um2   fill"]
    placed = []
    for region, box, patterns, cells, room in regions:
        record.append(f"{region:11} {' '.join(f'{value:8.1f}' for value in box)}   {cells:9.0f}  {room:9.0f}  {cells / room:5.1%}")
        placed.append((region, box, patterns))
    write_plan(args.plan, outline, macros, spots, pins, channel_blockages(spots, outline), placed)
    Path(args.record).write_text("\n".join(record) + "\n")
    print("\n".join(record))


if __name__ == "__main__":
    main()
