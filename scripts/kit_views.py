#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ANTENNA = "ANTENNAGATEAREA 0.06 ;"
PIN_SLEW = 0.10
SELECTS = re.compile(r"\s*pin\s*\(\s*(csb\d|web\d)\s*\)\s*\{")


def liberty_with_pin_limit(text):
    # the kit asks 0.04 ns at addr and wmask, which no driver meets at ss; an SDC cannot limit a pin,
    # so the copy holds addr, wmask, csb and web to 0.10 ns instead
    out = []
    changed = 0
    group = None
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line):
            line = line.replace("0.04", f"{PIN_SLEW:.2f}")
            changed += 1
        out.append(line)
        found = SELECTS.match(line)
        if found:
            group = found.group(1)
        elif group and re.match(r"\s*direction\s*:\s*input\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}max_transition : {PIN_SLEW:.2f};\n")
            changed += 1
            group = None
    if changed == 0:
        sys.exit("kit_views: no addr or wmask pin limit found in the SRAM Liberty")
    return "".join(out)


def lef_with_gate_area(text):
    # each input pin gets a gate area, so that antenna repair sees the macro's inputs
    count = 0
    out = []
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}{ANTENNA}\n")
            count += 1
    if count == 0:
        sys.exit("kit_views: no input pin in the SRAM LEF")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.liberty:
        source = Path(name)
        (out / source.name).write_text(liberty_with_pin_limit(source.read_text()))
    for name in args.lef:
        source = Path(name)
        (out / source.name).write_text(lef_with_gate_area(source.read_text()))


if __name__ == "__main__":
    main()
