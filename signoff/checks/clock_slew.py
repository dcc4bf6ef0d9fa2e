#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LIMIT_NS = 0.40
TYPICAL_PIN_LIMIT_NS = 0.150


def read_report(path, allow_estimates=False):
    path = Path(path)
    if not path.exists():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = re.match(r"# corner (\S+) mode (\S+) parasitics (\S+)", lines[0]) if lines else None
    if not header or lines[-1] != "# end":
        raise ValueError(f"{path} is cut short or has no header")
    corner, mode, parasitics = header.groups()
    if parasitics != "extracted" and not allow_estimates:
        raise ValueError(f"{path} was measured on {parasitics} parasitics")
    report = {"corner": corner, "mode": mode, "parasitics": parasitics, "pins": [], "sinks": defaultdict(dict)}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] in ("tree", "sink", "load"):
            slew = float(words[4])
            if not math.isfinite(slew):
                raise ValueError(f"{path}: no slew at {words[2]}")
            report["pins"].append((words[0], words[1], words[2], words[3], slew))
        if words[0] == "sink":
            report["sinks"][words[1]][words[2]] = {"master": words[3], "late": float(words[5]), "early": float(words[6])}
        elif words[0] == "plain":
            report["sinks"][words[1]][words[2]]["plain"] = float(words[3])
    if not report["pins"]:
        raise ValueError(f"{path} holds no clock pin")
    return report


def read_reports(paths, allow_estimates):
    reports = []
    for path in paths:
        try:
            reports.append(read_report(path, allow_estimates))
        except (ValueError, KeyError, IndexError) as error:
            print(f"FAIL {error}")
    return reports if len(reports) == len(paths) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=LIMIT_NS)
    parser.add_argument("--allow-estimates", action="store_true")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    reports = read_reports(args.reports, args.allow_estimates)
    if reports is None:
        print("clock slew: FAIL, a corner or mode could not be measured")
        sys.exit(1)

    over = []
    largest = {}
    pin_largest = {}
    for report in reports:
        corner = report["corner"]
        for kind, clock, pin, master, slew in report["pins"]:
            if slew > args.limit:
                over.append((slew, corner, report["mode"], pin, master))
            if corner not in largest or slew > largest[corner][0]:
                largest[corner] = (slew, report["mode"], pin)
            if kind == "sink" and (corner not in pin_largest or slew > pin_largest[corner][0]):
                pin_largest[corner] = (slew, report["mode"], pin)

    pins = len(reports[0]["pins"])
    for corner, (slew, mode, pin) in largest.items():
        print(f"{corner}: largest {slew:.3f} ns ({mode}, {pin}), clock pins at most {pin_largest[corner][0]:.3f} ns")
    typical = [corner for corner in pin_largest if corner.startswith("tt_")]
    if typical:
        slew = pin_largest[typical[0]][0]
        verdict = "within" if slew <= TYPICAL_PIN_LIMIT_NS else "over"
        print(f"{typical[0]}: clock pins at most {slew * 1000:.1f} ps, {verdict} {TYPICAL_PIN_LIMIT_NS * 1000:.0f} ps")
    for slew, corner, mode, pin, master in sorted(over, reverse=True)[:20]:
        print(f"over {slew:.3f} ns at {corner} {mode}: {pin} ({master})")

    worst = max(slew for slew, _, _ in largest.values())
    scope = f"{len(reports)} corner and mode runs, {pins} pins each"
    if over:
        print(f"clock slew: FAIL, {len(over)} pins over {args.limit:.2f} ns, largest {worst:.3f} ns ({scope})")
        sys.exit(1)
    print(f"clock slew: PASS, largest {worst:.3f} ns against {args.limit:.2f} ns ({scope})")


if __name__ == "__main__":
    main()
