"""Stream the routed DEF to GDS, with the kit's cell and SRAM layouts merged in."""

import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the metals and the datatypes of their pins and pin
# labels, as the kit's map file gives them.
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--map", required=True, help="layer map for LEF and DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEFs are named here with full paths. Left to the .lyt, they would be
    # looked up beside the DEF, and a missed LEF only costs a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # cell abstracts from the LEFs give way to the real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    used = set(top.called_cells())
    for cell_index in used:
        cell = layout.cell(cell_index)
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1

    # Only the top cell and what it calls are kept.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())

    # The map puts each top-level pin on the pin datatype of its metal and its
    # name on the label datatype, where extraction looks for ports.
    pins = 0
    for number in METAL_LAYERS.values():
        pin_shapes = top.shapes(layout.layer(number, PIN_DATATYPE)).size()
        labels = top.shapes(layout.layer(number, LABEL_DATATYPE))
        named = sum(1 for shape in labels.each() if shape.is_text())
        if named and not pin_shapes:
            print(f"ERROR: labels without pin shapes on layer {number}")
            errors += 1
        pins += named
    with open(args.def_file) as def_text:
        found = re.search(r"^PINS (\d+) ;", def_text.read(), re.MULTILINE)
    expected = int(found.group(1)) if found else 0
    if expected == 0 or pins < expected:
        print(f"ERROR: {pins} pin labels in the top cell for {expected} pins in the DEF")
        errors += 1

    layout.write(args.out)
    print(f"{args.out}: {len(used)} cells, {pins} pin labels")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
