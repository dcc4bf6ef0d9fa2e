#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import TURNED, read_lef_sizes  # noqa: E402

def read_plan(path, sizes):
    text = Path(path).read_text()
    core = [float(value) for value in re.search(r"-core_area \{([^}]*)\}", text).group(1).split()]
    notch = [float(value) for value in re.search(r"^set notch \{([^}]*)\}", text, re.M).group(1).split()]
    macros = {}
    for name, x, y, orient in re.findall(r"place_macro -macro_name \{(\S+)\} -location \{(\S+) (\S+)\} -orientation (\S+)", text):
        macros[name] = (float(x), float(y), orient)
    return core, notch, macros


def macro_boxes(macros, netlist_masters, sizes):
    boxes = {}
    for name, (x, y, orient) in macros.items():
        width, height = sizes[netlist_masters[name]]
        if orient in TURNED:
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def masters_of(path, names):
    found = {}
    for master, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", Path(path).read_text(), re.M):
        if name in names:
            found[name] = master
    return found


# channels of the column arrangement, from the macros' places
def channels(core, notch, boxes):
    x0, y0, x1, y1 = core
    corner_y = notch[3] + (notch[1] if notch[1] else 0)
    lane = {key: boxes[f"u_lane_{key[0]}.u_macro_{key[1]}.u_macro"] for key in
            [(unit, role) for unit in "012" for role in "ab"]}
    band_bottom = min(box[1] for key, box in lane.items() if key[0] in "12")
    column_east = max(box[2] for name, box in boxes.items() if box[0] < x0 + 100)
    column = sorted((box for name, box in boxes.items() if box[0] < x0 + 100), key=lambda box: box[1])
    named = [
        ("lane 1 read channel", (lane[("1", "a")][2], band_bottom, lane[("1", "b")][0], y1)),
        ("lane 2 read channel", (lane[("2", "a")][2], band_bottom, lane[("2", "b")][0], y1)),
        ("register port gap", (lane[("1", "b")][2], band_bottom, lane[("2", "a")][0], y1)),
        ("east edge", (lane[("2", "b")][2], band_bottom, x1, y1)),
        ("gap west of lane 1", (column_east, band_bottom, lane[("1", "a")][0], y1)),
        ("band south channel over the notch", (notch[0], corner_y, x1, band_bottom)),
        ("band south channel over the block", (column_east, corner_y, notch[0], band_bottom)),
    ]
    for index in range(len(column) - 1):
        named.append((f"west column channel {index + 1}", (x0, column[index][3], column_east, column[index + 1][1])))
    named.append(("block west of the notch", (column_east, y0, notch[0], corner_y)))
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes, blocks, site = read_lef_sizes(args.lef)
    core, notch, macros = read_plan(args.plan, sizes)
    boxes = macro_boxes(macros, masters_of(args.netlist, set(macros)), sizes)
    named = channels(core, notch, boxes)

    text = Path(args.report).read_text()
    edges = re.findall(r"violation type: (\w+) congestion\n\s*srcs:.*?\n\s*comment: capacity:(\d+) usage:(\d+) "
                       r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if text.count("violation type") != len(edges):
        sys.exit(f"channel_congestion.py: {text.count('violation type')} entries, {len(edges)} parsed")
    over = Counter()
    excess = Counter()
    for direction, capacity, usage, above, *box in edges:
        x = (float(box[0]) + float(box[2])) / 2
        y = (float(box[1]) + float(box[3])) / 2
        where = next((name for name, (a, b, c, d) in named if a <= x <= c and b <= y <= d), "elsewhere")
        over[where] += 1
        excess[(where, direction)] += int(above)
    print(f"gcell edges over the adjusted capacity {len(edges)}, tracks over {sum(excess.values())}")
    print(f"{'channel':36} {'edges':>6} {'tracks over H':>14} {'V':>6}")
    for name in [name for name, box in named] + ["elsewhere"]:
        if over[name]:
            print(f"{name:36} {over[name]:6d} {excess[(name, 'Horizontal')]:14d} {excess[(name, 'Vertical')]:6d}")

if __name__ == "__main__":
    main()
