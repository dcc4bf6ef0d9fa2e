#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

PORT = "(port)"
TOP = "(top)"

# naming rules, first match wins: step, instance name, master (or None)
RULES = [
    ("well taps", r"TAP_TAPCELL_ROW_\d+(_\d+)*", r".*__tapvpwrvgnd_\d+"),
    ("fill and decap", r"FILLER_\d+_\d+", r".*__(fill|decap)_\d+"),
    ("tie cells", r".+_\d+", r".*__conb_\d+"),
    ("clock balancing delay", r"clk_pad_\d+", None),
    ("clock trunk and leaves",
     r"clk_(trunk_root|trunk_pin|trunk_gate_\d+|trunk_repeater_\d+|(trunk|tap)(_\d+)+(_head)?|(gate_)?leaf(_\d+)+)(_twin\d+)*", None),
    ("reg_clk tree", r"clkbuf_(leaf_)?\d+_reg_clk", None),
    ("sram clock buffers", r"sram_clock_buffer_\d+", None),
    ("clock gate copies", r"u_.+_(copy|twin)\d+", r".*__sdlclkp_\d+"),
    ("reset tree", r"reset_tree_\d+", None),
    ("scan enable tree", r"scan_enable_tree_\d+", None),
    ("placer and setup buffering", r"rebuffer\d+", None),
    ("logic rebuilt for setup", r"remap\d+", None),
    ("slew and load repair", r"(load_slew|max_cap|split)\d+", None),
    ("routed pin buffers", r"wire\d+", None),
    ("hold repair", r"hold\d+", None),
    ("port buffers", r"(input|output)\d+", None),
    ("antenna repeaters", r"(antbuf|antload)\d+", None),
    ("antenna diodes", r"ANTENNA_\d+", r".*__diode_\d+"),
]
PHYSICAL = {"well taps", "fill and decap"}
# these carry the hierarchy of the cell they were made for, so their unit is read from the name
NAMED_UNIT = {"tie cells", "clock gate copies"}
KINDS = ["buffers", "inverters", "clock buffers", "clock inverters", "delay cells", "other"]


def fail(message):
    sys.exit(f"added_cells.py: {message}")


def kind(master):
    family = re.sub(r"_\d+$", "", master.split("__")[-1])
    if re.match(r"(clkdlybuf|dlygate|dlymetal|clkdlyinv)", family):
        return "delay cells"
    if family.startswith("clkbuf"):
        return "clock buffers"
    if family.startswith("clkinv"):
        return "clock inverters"
    if family in ("buf", "bufbuf"):
        return "buffers"
    if family in ("inv", "bufinv"):
        return "inverters"
    return "other"


def name_unit(name):
    return name.split(".")[0] if "." in name else TOP


# lef: area, class and signal pin directions
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"area": None, "size": None, "class": "", "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["pins"][pin] = "INPUT"
                elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                    pin = None
                elif pin is None and words[0] == "CLASS":
                    masters[macro]["class"] = words[1]
                elif pin is None and words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                    masters[macro]["size"] = (width, height)
                    masters[macro]["area"] = width * height
                elif pin is not None and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin] = words[1]
                elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    masters[macro]["pins"][pin] = "SUPPLY"
    for name, master in masters.items():
        if master["area"] is None:
            fail(f"LEF macro {name} has no SIZE")
        master["bases"] = {re.sub(r"\[\d+\]$", "", pin): direction for pin, direction in master["pins"].items()}
    if not masters:
        fail("no macros in the LEF files")
    return masters


# def: components and pins
def read_def(path):
    components = {}
    pins = {}
    section = None
    declared = {}
    scale = None
    entry = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:] == [section]:
                if entry.strip():
                    fail(f"{path}: unterminated entry in {section}: {entry.strip()[:80]}")
                section = None
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            body, entry = entry.strip(), ""
            if section == "COMPONENTS":
                found = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", body)
                if not found:
                    fail(f"{path}: unreadable component: {body[:80]}")
                name = found.group(1).replace("\\", "")
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", found.group(3))
                location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
                if location is None and "UNPLACED" not in found.group(3):
                    fail(f"{path}: component {name} has no placement")
                components[name] = (found.group(2), location)
            else:
                found = re.match(r"-\s+(\S+)", body)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
                if not found:
                    fail(f"{path}: unreadable pin: {body[:80]}")
                if place:
                    pins[found.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    if scale is None or "COMPONENTS" not in declared:
        fail(f"{path}: no UNITS or COMPONENTS section")
    if section is not None:
        fail(f"{path}: {section} section is not closed")
    if len(components) != declared["COMPONENTS"]:
        fail(f"{path}: {len(components)} components read, {declared['COMPONENTS']} declared")
    return components, pins, scale


# flat verilog netlist
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(path):
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_netlist(path):
    stream = list(tokens(path))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            fail(f"{path}: expected {expected or 'a token'} near token {position}, found {token[1]!r}")
        position += 1
        return token

    def net():
        token = take()
        if token[0] == "number":
            return []
        if token == ("mark", "{"):
            nets = []
            while True:
                nets += net()
                if take()[1] == "}":
                    return nets
        if token[0] != "name":
            fail(f"{path}: unexpected {token[1]!r} in a connection near token {position}")
        name = token[1]
        if peek() == ("mark", "["):
            take("[")
            name += f"[{take()[1]}]"
            take("]")
        return [name]

    modules = 0
    ports = {}
    instances = {}
    while peek()[0] != "end":
        word = take()[1]
        if word == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}: more than one module; a flat netlist is expected")
            while take()[1] != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout", "wire"):
            width = None
            while True:
                token = take()
                if token[1] == ";":
                    break
                if token[1] == "[":
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                elif token[0] == "name" and word != "wire":
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{token[1]}[{bit}]"] = word
                    else:
                        ports[token[1]] = word
        elif word == "assign":
            fail(f"{path}: assign statements are not handled")
        else:
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = net() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if name in instances:
                fail(f"{path}: instance {name} appears twice")
            instances[name] = (word, pins)
    if modules != 1:
        fail(f"{path}: no module")
    return ports, instances


def resolve_units(added_steps, synth, instances, masters, ports):
    drivers = {}
    for net, direction in ports.items():
        if direction == "input":
            drivers[net] = None
    for name, (master, pins) in instances.items():
        bases = masters[master]["bases"]
        for pin, nets in pins.items():
            if bases.get(pin) == "OUTPUT":
                for net in nets:
                    drivers[net] = name
    units = {}
    sys.setrecursionlimit(100000)

    def unit(name):
        if name in units:
            return units[name]
        if name in synth:
            units[name] = name_unit(name)
            return units[name]
        if added_steps.get(name) in NAMED_UNIT:
            units[name] = name_unit(name)
            return units[name]
        units[name] = None
        master, pins = instances[name]
        votes = Counter()
        for pin, nets in pins.items():
            if masters[master]["bases"].get(pin) != "INPUT":
                continue
            for net in nets:
                if net not in drivers:
                    continue
                source = drivers[net]
                found = PORT if source is None else unit(source)
                if found is not None:
                    votes[found] += 1
        units[name] = votes.most_common(1)[0][0] if votes else TOP
        return units[name]

    return {name: unit(name) for name in added_steps}, drivers


def reach_report(added_steps, units, instances, masters, ports, drivers, components, pins, scale, limit):
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, nets in connections.items():
            if masters[master]["bases"].get(pin) == "INPUT":
                for net in nets:
                    loads[net].append(name)

    def buffering(name):
        return name in added_steps and kind(instances[name][0]) != "other" and added_steps[name] not in PHYSICAL

    def centre(name):
        master, location = components[name]
        width, height = masters[master]["size"]
        return (location[0] / scale + width / 2, location[1] / scale + height / 2)

    def point(source):
        return centre(source) if source in components and components[source][1] else None

    def input_net(name):
        master, connections = instances[name]
        for pin, nets in connections.items():
            if masters[master]["bases"].get(pin) == "INPUT" and nets:
                return nets[0]
        return None

    trees = {}

    def tree(net):
        if net in trees:
            return trees[net]
        source = drivers.get(net)
        if source is None:
            start = tuple(value / scale for value in pins[net]) if net in pins else None
        else:
            start = point(source)
        farthest, far_unit = 0.0, None
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            ends = [(load, point(load)) for load in loads.get(current, [])]
            if ports.get(current) == "output" and current in pins:
                ends.append((PORT, tuple(value / scale for value in pins[current])))
            for load, place in ends:
                if load != PORT and buffering(load):
                    output = [nets for pin, nets in instances[load][1].items()
                              if masters[instances[load][0]]["bases"].get(pin) == "OUTPUT"]
                    stack += [found for nets in output for found in nets]
                    continue
                if start is None or place is None:
                    continue
                distance = abs(place[0] - start[0]) + abs(place[1] - start[1])
                if distance > farthest:
                    far_unit = PORT if load == PORT else (units[load] if load in units else name_unit(load))
                    farthest = distance
        source_unit = PORT if source is None else (units[source] if source in units else name_unit(source))
        trees[net] = (farthest, source_unit, far_unit)
        return trees[net]

    far = defaultdict(Counter)
    far_nets = defaultdict(Counter)
    counted = Counter()
    for name, step in added_steps.items():
        if not buffering(name):
            continue
        net = input_net(name)
        while net is not None and drivers.get(net) is not None and buffering(drivers[net]):
            net = input_net(drivers[net])
        if net is None:
            continue
        counted[step] += 1
        distance, source_unit, far_unit = tree(net)
        if distance > limit:
            far[step][(source_unit, far_unit)] += 1
            far_nets[step][net] += 1
    print()
    print(f"buffers on nets reaching over {limit:g} um from driver to farthest load")
    print(f"{'step':28} {'buffers':>8} {'far':>7} {'nets':>6}  driver unit -> farthest load unit")
    for step in counted:
        pairs = ", ".join(f"{a}->{b} {count}" for (a, b), count in far[step].most_common(6))
        print(f"{step:28} {counted[step]:8d} {sum(far[step].values()):7d} {len(far_nets[step]):6d}  {pairs}")
    print()
    print(f"{'step':28} {'net':40} {'buffers':>8} {'reach um':>9}")
    for step in counted:
        for net, count in far_nets[step].most_common(5):
            print(f"{step:28} {net[:40]:40} {count:8d} {trees[net][0]:9.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, help="also count buffers on nets longer than this, in um")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    components, pins, scale = read_def(args.def_file)
    ports, instances = read_netlist(args.netlist)
    _, synth_instances = read_netlist(args.synth)

    # masters and names must agree between the views
    unknown = sorted({master for master, _ in components.values() if master not in masters}
                     | {master for master, _ in instances.values() if master not in masters}
                     | {master for master, _ in synth_instances.values() if master not in masters})
    if unknown:
        fail(f"masters not in the LEF: {' '.join(unknown[:20])}")
    differ = [name for name in components if instances.get(name, (None,))[0] != components[name][0]]
    differ += [name for name in instances if name not in components]
    if differ:
        fail(f"{len(differ)} cells differ between the DEF and the netlist, e.g. {' '.join(differ[:5])}")

    # steps by name
    synth = {name: master for name, (master, _) in synth_instances.items() if masters[master]["class"] != "BLOCK"}
    added_steps = {}
    unmapped = []
    for name, (master, _) in components.items():
        if name in synth or masters[master]["class"] == "BLOCK":
            continue
        for step, pattern, master_pattern in RULES:
            if re.fullmatch(pattern, name) and (master_pattern is None or re.fullmatch(master_pattern, master)):
                added_steps[name] = step
                break
        else:
            unmapped.append(f"{name} ({master})")
    if unmapped:
        for name in unmapped[:50]:
            print(f"unmapped: {name}", file=sys.stderr)
        fail(f"{len(unmapped)} added cells match no naming rule")

    units, drivers = resolve_units({name: step for name, step in added_steps.items() if step not in PHYSICAL},
                                   synth, instances, masters, ports)

    # totals
    area = {name: masters[components[name][0]]["area"] for name in added_steps}
    by_step = defaultdict(lambda: [0, 0.0, Counter()])
    by_unit = defaultdict(lambda: [0, 0.0, Counter()])
    unit_step = defaultdict(Counter)
    for name, step in added_steps.items():
        row = by_step[step]
        row[0] += 1
        row[1] += area[name]
        row[2][kind(components[name][0])] += 1
        if step in PHYSICAL:
            continue
        row = by_unit[units[name]]
        row[0] += 1
        row[1] += area[name]
        row[2][kind(components[name][0])] += 1
        unit_step[units[name]][step] += 1
    synth_unit = defaultdict(lambda: [0, 0.0])
    for name, master in synth.items():
        synth_unit[name_unit(name)][0] += 1
        synth_unit[name_unit(name)][1] += masters[master]["area"]
    removed = defaultdict(lambda: [0, 0.0])
    for name, master in synth.items():
        if name not in components:
            removed[name_unit(name)][0] += 1
            removed[name_unit(name)][1] += masters[master]["area"]

    short = ["buf", "inv", "clkbuf", "clkinv", "delay", "other"]
    kind_head = " ".join(f"{word:>6}" for word in short)

    def kinds(counter):
        return " ".join(f"{counter[name]:6d}" for name in KINDS)

    print(f"cells added by the layout: {args.def_file}")
    print(f"{'step':28} {'cells':>7} {'area um2':>10} {kind_head}")
    logic = [0, 0.0, Counter()]
    for step in dict.fromkeys(rule[0] for rule in RULES):
        if step not in by_step:
            continue
        count, total, counter = by_step[step]
        print(f"{step:28} {count:7d} {total:10.0f} {kinds(counter)}")
        if step not in PHYSICAL:
            logic[0] += count
            logic[1] += total
            logic[2] += counter
    print(f"{'total, not physical':28} {logic[0]:7d} {logic[1]:10.0f} {kinds(logic[2])}")

    print()
    print(f"{'unit':16} {'synth':>7} {'area um2':>10} {'added':>7} {'area um2':>10} {'area %':>7} {kind_head}")
    total_synth = [0, 0.0]
    for unit in sorted(set(by_unit) | set(synth_unit), key=lambda name: -by_unit[name][0] if name in by_unit else 0):
        count, total, counter = by_unit[unit]
        cells, cell_area = synth_unit[unit]
        total_synth[0] += cells
        total_synth[1] += cell_area
        share = f"{100 * total / cell_area:7.1f}" if cell_area else f"{'-':>7}"
        print(f"{unit:16} {cells:7d} {cell_area:10.0f} {count:7d} {total:10.0f} {share} {kinds(counter)}")
    print(f"{'total':16} {total_synth[0]:7d} {total_synth[1]:10.0f} {logic[0]:7d} {logic[1]:10.0f} "
          f"{100 * logic[1] / total_synth[1]:7.1f} {kinds(logic[2])}")

    print()
    steps = [rule[0] for rule in RULES if rule[0] in by_step and rule[0] not in PHYSICAL]
    steps = list(dict.fromkeys(steps))
    print("added cells by unit and step: " + ", ".join(f"{index + 1} {step}" for index, step in enumerate(steps)))
    print(f"{'unit':16} " + " ".join(f"{index + 1:>6}" for index in range(len(steps))))
    for unit in sorted(by_unit, key=lambda name: -by_unit[name][0]):
        print(f"{unit:16} " + " ".join(f"{unit_step[unit][step]:6d}" for step in steps))

    print()
    print(f"synthesized cells no longer in the layout: {sum(row[0] for row in removed.values())}, "
          f"{sum(row[1] for row in removed.values()):.0f} um2 ("
          + ", ".join(f"{unit} {row[0]}" for unit, row in sorted(removed.items(), key=lambda item: -item[1][0]))
          + ")")

    if args.reach is not None:
        reach_report(added_steps, units, instances, masters, ports, drivers, components, pins, scale, args.reach)


if __name__ == "__main__":
    main()
