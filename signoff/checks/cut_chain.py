#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_chains import Netlist


def statement_span(text, name):
    for written in (f"\\{name} ", name):
        found = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
        if found:
            return found.start(), text.index(";", found.end())
    sys.exit(f"cut_chain: {name} is not in the netlist")


def scan_data(text, span):
    found = re.search(r"\.SCD\s*\(([^()]*)\)", text[span[0]:span[1]])
    if not found:
        sys.exit("cut_chain: no SCD connection found")
    return found


# the flop in the middle of the chain takes the scan data of the flop ahead of it, which drops that flop from the chain
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    order, _, fault = netlist.trace(args.chain)
    if fault or len(order) < 3:
        sys.exit(f"cut_chain: chain {args.chain} cannot be traced ({fault})")
    position = len(order) // 2
    skipped, victim = order[position - 1], order[position]

    text = Path(args.netlist).read_text()
    source = scan_data(text, statement_span(text, skipped)).group(1)
    span = statement_span(text, victim)
    target = scan_data(text, span)
    start, end = span[0] + target.start(1), span[0] + target.end(1)
    Path(args.out).write_text(text[:start] + source + text[end:])
    print(f"cut_chain: chain {args.chain} now skips {skipped} (flop {position} of {len(order)})")


if __name__ == "__main__":
    main()
