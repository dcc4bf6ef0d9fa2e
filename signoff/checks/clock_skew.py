#!/usr/bin/env python3
import argparse
import math
import sys

from clock_slew import read_reports

INSERTION_NS = 3.5
SKEW_NS = 0.6
CLOCKS = ("clk", "reg_clk")


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allow-estimates", action="store_true")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    reports = read_reports(args.reports, args.allow_estimates)
    if reports is None:
        print("clock skew: FAIL, a corner or mode could not be measured")
        sys.exit(1)

    # late arrivals, derated as the mode's constraints derate them
    faults = []
    worst_insertion = worst_skew = 0.0
    for report in reports:
        for clock in CLOCKS:
            sinks = report["sinks"].get(clock, {})
            if not sinks:
                faults.append(f"{report['corner']} {report['mode']}: {clock} reaches no sink")
                continue
            late = {pin: sink["late"] for pin, sink in sinks.items()}
            if not all(math.isfinite(value) and abs(value) < 1e3 for value in late.values()):
                faults.append(f"{report['corner']} {report['mode']}: {clock} has sinks without an arrival")
                continue
            plain = [sink.get("plain", math.nan) for sink in sinks.values()]
            macros = sum(1 for sink in sinks.values() if sink["master"].startswith("sky130_sram"))
            insertion, skew = max(late.values()), spread(list(late.values()))
            latest, earliest = max(late, key=late.get), min(late, key=late.get)
            worst_insertion, worst_skew = max(worst_insertion, insertion), max(worst_skew, skew)
            print(f"{report['corner']} {report['mode']} {clock}: insertion {insertion:.3f} ns, skew {skew:.3f} ns "
                  f"({max(plain):.3f} and {spread(plain):.3f} without derates), {len(sinks)} sinks, {macros} macro pins, "
                  f"latest {latest}, earliest {earliest}")
            if insertion > INSERTION_NS:
                faults.append(f"{report['corner']} {report['mode']}: {clock} insertion {insertion:.3f} ns is over {INSERTION_NS} ns")
            if skew > SKEW_NS:
                faults.append(f"{report['corner']} {report['mode']}: {clock} skew {skew:.3f} ns is over {SKEW_NS} ns")

    for fault in faults:
        print(f"FAIL {fault}")
    figures = f"insertion at most {worst_insertion:.3f} ns (limit {INSERTION_NS}), skew at most {worst_skew:.3f} ns (limit {SKEW_NS})"
    if faults:
        print(f"clock skew: FAIL, {len(faults)} misses; {figures}")
        sys.exit(1)
    print(f"clock skew: PASS, {figures}, {len(reports)} corner and mode runs")


if __name__ == "__main__":
    main()
