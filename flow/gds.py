#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

# sky130 metal layers whose pin shapes (datatype 16) also go to drawing (datatype 20)
PIN_LAYERS = [67, 68, 69, 70, 71, 72]


def write_technology(template, lefs, definition, target):
    # the LEF paths of a technology count from the DEF's folder; from anywhere else the vias vanish
    # with no more than a warning
    folder = Path(definition).resolve().parent
    names = "".join(f"<lef-files>{os.path.relpath(Path(lef).resolve(), folder)}</lef-files>" for lef in lefs)
    text = Path(template).read_text()
    text, count = re.subn(r"<lef-files>.*?</lef-files>", names, text, flags=re.S)
    if count != 1:
        sys.exit(f"gds.py: {template} has {count} lef-files entries, one expected")
    Path(target).write_text(text)


def used_vias(definition, lefs):
    known = set()
    for lef in lefs:
        known |= set(re.findall(r"^\s*VIA\s+(\S+)", Path(lef).read_text(), re.M))
    text = Path(definition).read_text()
    vias = re.search(r"^VIAS\b.*?^END VIAS", text, re.S | re.M)
    if vias:
        known |= set(re.findall(r"^\s*-\s+(\S+)", vias.group(0), re.M))
    wiring = "".join(re.findall(r"^(?:SPECIAL)?NETS\b.*?^END (?:SPECIAL)?NETS", text, re.S | re.M))
    return set(re.findall(r"\)\s+(\w+)", wiring)) & known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="technology file written for this DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    write_technology(args.lyt, args.lef, args.definition, args.technology)
    technology = db.Technology()
    technology.load(args.technology)
    layout = db.Layout()
    layout.read(args.definition, technology.load_layout_options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: the DEF has no cell {args.top}")
    vias = {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    lost = sorted(used_vias(args.definition, args.lef) - {name[4:] for name in vias})
    if lost:
        sys.exit(f"gds.py: the DEF was read without {len(lost)} of its vias, such as {', '.join(lost[:5])}")

    # cells from their own layout in place of the DEF's abstracts; the two sram views share their
    # bit-cell library, whose cells are simply read again
    abstracts = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    for cell in abstracts:
        cell.clear()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.gds:
        layout.read(path, options)
    missing = [cell.name for cell in abstracts if cell.is_empty()]
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    # pins
    # the DEF's pin shapes come out on datatype 16 only, and a parent's wires can stop short of them
    pins = 0
    for number in PIN_LAYERS:
        source = layout.find_layer(number, 16)
        if source is None:
            continue
        target = layout.layer(number, 20)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            pins += 1
    if pins == 0:
        sys.exit("gds.py: no pin shapes found on datatype 16")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(args.out)
    print(f"gds.py: {args.out}, {layout.cells()} cells, {len(vias)} via cells, {pins} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
