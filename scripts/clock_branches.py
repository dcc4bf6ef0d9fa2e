#!/usr/bin/env python3
"""Latest clk arrivals with and without the delay cells, from scripts/clock_branches.tcl's listing.

For each register or macro clock pin, the arrival without delay cells is its arrival less the delay of each
delay cell (clk_pad_N) on its way from the port, each taken as the later of its two edges. The report gives
the latest pins with and without the delay cells, pins over some arrivals, the arrivals by the number of
trunk repeaters on the way, and the way to the latest pins without delay cells, cell by cell.
"""
import argparse
import collections
import sys


def fail(message):
    sys.exit(f"clock branches: FAIL, {message}")


def read(path):
    cells, sinks, ended = {}, [], False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "#":
                ended = ended or fields[1:] == ["end"]
                continue
            try:
                if fields[0] == "cell" and len(fields) == 12:
                    name, master, driver = fields[1:4]
                    values = [float(field) for field in fields[4:12]]
                    cells[name] = dict(master=master.split("__")[-1], driver=driver, rise_in=values[0],
                                       fall_in=values[1], rise_out=values[3], fall_out=values[4],
                                       slew_out=values[5], x=values[6], y=values[7])
                elif fields[0] == "sink" and len(fields) == 9:
                    sinks.append((fields[1], fields[3], float(fields[4])))
                else:
                    raise ValueError
            except ValueError:
                fail(f"line {number} of {path} not understood: {line.strip()}")
    if not ended:
        fail(f"{path} has no end line")
    if not sinks:
        fail(f"{path} lists no clock pins")
    return cells, sinks


def delay(cell):
    """A cell's delay, the later of its edges; an inverter's output edge follows the other input edge."""
    if "inv" in cell["master"]:
        return max(cell["rise_out"] - cell["fall_in"], cell["fall_out"] - cell["rise_in"])
    return max(cell["rise_out"] - cell["rise_in"], cell["fall_out"] - cell["fall_in"])


def way(cells, driver):
    names = []
    while driver in cells:
        names.append(driver)
        driver = cells[driver]["driver"]
    if driver != "port":
        fail(f"cell {names[-1] if names else driver} does not lead back to the port")
    return names[::-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing")
    parser.add_argument("--over", type=float, nargs="*", default=[3.0, 3.05, 3.1, 3.15, 3.2, 3.25, 3.3])
    parser.add_argument("--show", type=int, default=3)
    args = parser.parse_args()
    cells, sinks = read(args.listing)
    rows = []
    for name, driver, arrival in sinks:
        names = way(cells, driver)
        padded = sum(delay(cells[cell]) for cell in names if cell.startswith("clk_pad_"))
        repeaters = sum(1 for cell in names if cell.startswith("clk_trunk_repeater_"))
        rows.append((arrival, arrival - padded, repeaters, name, names))
    rows.sort(key=lambda row: row[1])
    count = len(rows)
    latest = max(rows, key=lambda row: row[0])
    print(f"clock branches: {count} clock pins, {sum(1 for cell in cells if cell.startswith('clk_pad_'))} delay cells")
    print(f"latest with delay cells: {latest[0]:.3f} ns at {latest[3]}")
    print(f"latest without delay cells: {rows[-1][1]:.3f} ns at {rows[-1][3]}; median {rows[count // 2][1]:.3f} ns,"
          f" earliest {rows[0][1]:.3f} ns")
    for limit in args.over:
        print(f"over {limit:.2f} ns: {sum(1 for row in rows if row[0] > limit)} pins with delay cells,"
              f" {sum(1 for row in rows if row[1] > limit)} without")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row[2]].append(row[1])
    for repeaters in sorted(groups):
        values = sorted(groups[repeaters])
        print(f"{repeaters} repeaters on the way: {len(values)} pins, without delay cells median"
              f" {values[len(values) // 2]:.3f} ns, latest {values[-1]:.3f} ns")
    shown = set()
    for row in reversed(rows):
        if len(shown) == args.show:
            break
        if row[4][-1] in shown:
            continue
        shown.add(row[4][-1])
        print(f"way to {row[3]}, {row[1]:.3f} ns without delay cells:")
        for cell in row[4]:
            data = cells[cell]
            print(f"  {cell} {data['master']} at ({data['x']:.0f}, {data['y']:.0f}) um: {delay(data):.3f} ns,"
                  f" output slew {data['slew_out']:.3f} ns")


if __name__ == "__main__":
    main()
