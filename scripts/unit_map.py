#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# unit colours, as listed in the run records
COLOURS = {
    "u_lane_0": (255, 80, 80),
    "u_lane_1": (80, 255, 80),
    "u_lane_2": (80, 80, 255),
    "u_ghost": (255, 255, 0),
    "u_metrology": (255, 0, 255),
    "u_output": (0, 255, 255),
    "u_registers": (255, 160, 0),
    "u_sample_input": (255, 255, 255),
    "u_timing.lanes": (150, 80, 230),
    "u_timing": (160, 160, 160),
}
OTHER = (70, 70, 70)
MACRO = (110, 45, 45)
UNIT = re.compile(r"(u_timing\.lanes|u_[a-z0-9_]+)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", Path(path).read_text(), re.S | re.M):
            if re.search(r"CLASS\s+BLOCK", match.group(2)):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="um a pixel")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("unit_map.py: no DIEAREA")
    width = int(int(die.group(3)) / units / args.scale) + 1
    height = int(int(die.group(4)) / units / args.scale) + 1
    pixels = bytearray(width * height * 3)
    sizes = macro_sizes(args.lef)
    section = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("unit_map.py: no COMPONENTS section")
    counts = {}
    cells = []
    for entry in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        x, y = int(x) / units, int(y) / units
        if master in sizes:
            w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            for row in range(int(y / args.scale), min(height, int((y + h) / args.scale))):
                for column in range(int(x / args.scale), min(width, int((x + w) / args.scale))):
                    index = ((height - 1 - row) * width + column) * 3
                    pixels[index:index + 3] = bytes(MACRO)
            continue
        cells.append((name.replace("\\", ""), x, y))
    for name, x, y in cells:
        found = UNIT.match(name)
        unit = found.group(1) if found else None
        colour = COLOURS.get(unit, OTHER)
        counts[unit or "other"] = counts.get(unit or "other", 0) + 1
        index = ((height - 1 - int(y / args.scale)) * width + int(x / args.scale)) * 3
        pixels[index:index + 3] = bytes(colour)
    png(args.png, pixels, width, height)
    print(f"unit_map.py: {len(cells)} cells drawn at {args.scale:g} um a pixel into {args.png}")


if __name__ == "__main__":
    main()
