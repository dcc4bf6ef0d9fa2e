#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"__sdf\w*_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|dlybuf\w*|bufbuf)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CHAINS = 8


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            aliases[plain(assign.group(1))] = plain(assign.group(2))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            continue
        cell, name, body = found.groups()
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[plain(name)] = (cell, pins)
    return instances, aliases


class Netlist:
    def __init__(self, path):
        self.instances, aliases = read_netlist(path)
        self.alias = {}
        for left, right in aliases.items():
            self.alias[self.net(left)] = self.net(right)
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in ("Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"):
                    continue
                self.loads[self.net(net)].append((name, pin))

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    # scan data pins and scan_out ports that a net reaches through buffers and inverters, with their inversions
    def forward(self, net, port):
        flops, ports = [], []
        queue, seen = [(self.net(net), 0)], set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port:
                ports.append(inversions)
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if pin == "SCD" and SCAN_FLOP.search(cell):
                    flops.append((name, inversions))
                elif pin == "A" and BUFFER.search(cell) and "X" in pins:
                    queue.append((self.net(pins["X"]), inversions))
                elif pin == "A" and INVERTER.search(cell) and "Y" in pins:
                    queue.append((self.net(pins["Y"]), inversions + 1))
        return flops, ports

    def trace(self, index):
        port = self.net(f"scan_out[{index}]")
        flops, ports = self.forward(f"scan_in[{index}]", port)
        order, inversions, fault = [], 0, None
        visited = set()
        while True:
            if ports and not flops:
                inversions += ports[0]
                break
            if len(flops) != 1:
                fault = f"stops after {len(order)} flops" if not flops else f"forks after {len(order)} flops"
                break
            name, step = flops[0]
            if name in visited:
                fault = f"loops back to {name}"
                break
            visited.add(name)
            order.append(name)
            inversions += step
            cell, pins = self.instances[name]
            if pins.get("Q"):
                flops, ports = self.forward(pins["Q"], port)
            elif pins.get("Q_N"):
                inversions += 1
                flops, ports = self.forward(pins["Q_N"], port)
            else:
                flops, ports = [], []
        return order, inversions, fault


def read_record(path):
    lengths = {}
    for index, count in re.findall(r"^chain (\d+): (\d+) flops", Path(path).read_text(), re.M):
        lengths[int(index)] = int(count)
    if sorted(lengths) != list(range(CHAINS)):
        print(f"scan: FAIL, the stitching record {path} lists chains {sorted(lengths)}")
        sys.exit(1)
    return lengths


def trace(args):
    netlist = Netlist(args.netlist)
    if not netlist.instances:
        print(f"scan: FAIL, no cells read from {args.netlist}")
        sys.exit(1)
    record = read_record(args.record)
    lengths, inverted, notes = [], [], []
    for index in range(CHAINS):
        order, inversions, fault = netlist.trace(index)
        if fault:
            notes.append(f"chain {index}: the trace {fault}")
        elif len(order) != record[index]:
            notes.append(f"chain {index}: {len(order)} flops in the netlist, {record[index]} in the stitching record")
        lengths.append(record[index])
        inverted.append(inversions % 2)
        print(f"chain {index}: {len(order)} flops traced, {record[index]} recorded, {inversions} inversions")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "chains.svh").write_text(
        f"localparam int LENGTH [{CHAINS}] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam bit INVERTED [{CHAINS}] = '{{{', '.join(str(bit) for bit in inverted)}}};\n")
    (out / "trace.txt").write_text(f"netlist {Path(args.netlist).name} flops {min(lengths)} to {max(lengths)}\n" +
                                   "".join(f"{note}\n" for note in notes))
    for note in notes:
        print(note)


def judge(args):
    out = Path(args.out)
    header, *notes = (out / "trace.txt").read_text().splitlines()
    netlist, lengths = re.match(r"netlist (\S+) flops (.*)", header).groups()
    log = Path(args.log).read_text()
    results = dict(re.findall(r"^scan chain (\d+): (.*)$", log, re.M))
    if "scan flush: finished" not in log or len(results) != CHAINS:
        print(f"scan: FAIL, the simulation of {netlist} did not finish all {CHAINS} chains (see {args.log})")
        sys.exit(1)
    failed = sorted(int(index) for index, text in results.items() if not text.startswith("PASS"))
    for index in failed:
        print(f"chain {index}: {results[str(index)]}")
    for note in notes:
        print(note)
    flushed = CHAINS - len(failed)
    if failed or notes:
        print(f"scan: FAIL, {flushed} of {CHAINS} chains of {netlist} returned the pattern, {len(notes)} trace faults")
        sys.exit(1)
    print(f"scan: PASS, {CHAINS} of {CHAINS} chains of {netlist} returned the pattern after their recorded length ({lengths} flops)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--record", required=True)
    tracing.add_argument("--out", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--out", required=True)
    judging.add_argument("--log", required=True)
    args = parser.parse_args()
    trace(args) if args.command == "trace" else judge(args)


if __name__ == "__main__":
    main()
