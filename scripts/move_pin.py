#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def move_pin(text, pin, side):
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    pattern = re.compile(rf"(-\s+{re.escape(pin)}\s+\+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"move_pin.py: no placed pin {pin}")
    x, y = int(found.group(2)), int(found.group(3))
    x, y = {"north": (x, die[3]), "south": (x, die[1]), "west": (die[0], y), "east": (die[2], y)}[side]
    return text[:found.start(2)] + f"{x} {y}" + text[found.end(3):]


def main():
    pin, side, source, target = sys.argv[1:5]
    Path(target).write_text(move_pin(Path(source).read_text(), pin, side))


if __name__ == "__main__":
    main()
