#!/usr/bin/env python3
"""Streams the routed DEF of clpc to GDS with the kit's cell and SRAM layouts."""
import argparse
import os
import sys

import klayout.db as db

# DEF fill is read onto these names, which the technology's layer map leaves out.
FILL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
# Pin shapes are copied onto the drawing layer too, so that wires from above end on metal.
PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # LEF paths are given whole, since the technology file counts them from the DEF's folder.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    fills = "\n".join(f"{name}.FILL : {layer}/28" for name, layer in FILL_LAYERS.items())
    lefdef.layer_map = db.LayerMap.from_string(lefdef.layer_map.to_string() + "\n" + fills)
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts in place of the LEF abstracts
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    missing = {cell.name for cell in layout.each_cell() if cell.name in macros}
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for cell in list(layout.each_cell()):
            if cell.name not in missing:
                continue
            found = source.cell(cell.name)
            if found is None:
                continue
            cell.clear()
            cell.copy_tree(found)
            missing.discard(cell.name)
    # Abstracts that no GDS replaced hold only LEF shapes and would pass the decks unseen.
    used = {layout.cell(index).name for index in top.called_cells()}
    missing &= used
    if missing:
        print("no layout for: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    copied = 0
    for number in PIN_LAYERS:
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    print(f"pin shapes copied to drawing: {copied}")

    layout.write(args.output)
    print(f"wrote {args.output}: top {top.name}, {len(used)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
