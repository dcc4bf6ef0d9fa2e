#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

LIMIT_NS = 0.10
MACROS = 8
RUNS = 6
PIN = re.compile(r"^(addr0|addr1|wmask0|csb0|csb1|web0)(\[\d+\])?$")
CLASSES = ("addr0", "addr1", "wmask0", "csb0", "csb1", "web0")


# address, mask and select pins of each sram master
def lef_pins(paths):
    pins = {}
    for path in paths:
        text = re.sub(r"#.*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            pins[name] = {pin for pin in re.findall(r"^\s*PIN\s+(\S+)", body, re.M) if PIN.match(pin)}
    return pins


def read_report(path, expected):
    path = Path(path)
    if not path.exists():
        raise ValueError(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = re.match(r"# corner (\S+) mode (\S+) parasitics (\S+)$", lines[0]) if lines else None
    if not header or lines[-1] != "# end":
        raise ValueError(f"{path} is cut short or has no header")
    corner, mode, parasitics = header.groups()
    if parasitics != "extracted":
        raise ValueError(f"{path} was measured on {parasitics} parasitics")

    macros, pins = {}, []
    for number, line in enumerate(lines[1:-1], 2):
        words = line.split()
        if len(words) == 3 and words[0] == "macro":
            macros[words[1]] = words[2]
        elif len(words) == 7 and words[0] == "pin" and words[1] in macros and PIN.match(words[2]):
            try:
                rise, fall = float(words[3]), float(words[4])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read '{line}'") from None
            if not (math.isfinite(rise) and math.isfinite(fall)):
                raise ValueError(f"{path}:{number}: no slew at {words[1]}/{words[2]}")
            if words[5] == "none":
                raise ValueError(f"{path}:{number}: {words[1]}/{words[2]} has no driver")
            pins.append({"pin": f"{words[1]}/{words[2]}", "class": PIN.match(words[2]).group(1),
                         "slew": max(rise, fall), "edge": "rise" if rise >= fall else "fall",
                         "driver": words[6]})
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")

    if len(macros) != MACROS:
        raise ValueError(f"{path} holds {len(macros)} srams, not {MACROS}")
    for macro, master in macros.items():
        if master not in expected:
            raise ValueError(f"{path}: no LEF for {master}")
        found = {pin["pin"].split("/", 1)[1] for pin in pins if pin["pin"].startswith(macro + "/")}
        if found != expected[master]:
            raise ValueError(f"{path}: {macro} has {len(found)} of the {len(expected[master])} pins of {master}")
    count = sum(len(expected[master]) for master in macros.values())
    if len(pins) != count:
        raise ValueError(f"{path} holds {len(pins)} pins, not {count}")
    return {"corner": corner, "mode": mode, "pins": pins, "count": count}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=LIMIT_NS)
    parser.add_argument("--runs", type=int, default=RUNS)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    expected = lef_pins(args.lef)
    reports = []
    for path in args.reports:
        try:
            reports.append(read_report(path, expected))
        except (ValueError, OSError) as error:
            print(f"FAIL {error}")
    runs = {(report["corner"], report["mode"]) for report in reports}
    if len(reports) != len(args.reports) or len(runs) != args.runs or len(reports) != args.runs:
        print(f"macro pins: FAIL, {len(runs)} of {args.runs} corner and mode runs could be read")
        sys.exit(1)

    over = []
    classes = {}
    for report in reports:
        run = f"{report['corner']} {report['mode']}"
        worst = max(report["pins"], key=lambda pin: pin["slew"])
        print(f"{run}: worst {worst['slew']:.3f} ns {worst['edge']} at {worst['pin']} ({worst['driver']})")
        for pin in report["pins"]:
            if pin["slew"] > args.limit:
                over.append((pin["slew"], run, pin["pin"], pin["driver"]))
            if pin["class"] not in classes or pin["slew"] > classes[pin["class"]][0]:
                classes[pin["class"]] = (pin["slew"], run, pin["pin"])
    for name in CLASSES:
        slew, run, pin = classes[name]
        print(f"{name}: worst {slew:.3f} ns at {run}, {pin}")
    for slew, run, pin, driver in sorted(over, reverse=True)[:20]:
        print(f"over {slew:.3f} ns at {run}: {pin} ({driver})")

    worst = max(slew for slew, _, _ in classes.values())
    scope = f"{len(reports)} corner and mode runs, {reports[0]['count']} pins of {MACROS} srams each"
    if over:
        print(f"macro pins: FAIL, {len(over)} pin slews over {args.limit:.2f} ns, worst {worst:.3f} ns ({scope})")
        sys.exit(1)
    print(f"macro pins: PASS, worst {worst:.3f} ns against {args.limit:.2f} ns ({scope})")


if __name__ == "__main__":
    main()
