#!/usr/bin/env python3
"""Fail on any shape of the chip's TopMetal2 or TopVia2 in the block's GDS."""

import argparse
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_GDS = ROOT / "build" / "candytuft_mf" / "6_final.gds"
MAP_PATH = Path("platforms/ihp-sg13g2/sg13g2.map")
CHIP_LAYERS = ("TopMetal2", "TopVia2")


class CheckError(Exception):
    pass


def read_layer_map(path):
    """GDS layer numbers and the purposes named for them, for each chip layer."""
    if not path.is_file():
        raise CheckError(f"missing layer map {path}")
    numbers = {name: set() for name in CHIP_LAYERS}
    purposes = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}: cannot read '{line}'")
        name, purpose, layer, datatype = fields[0], fields[1], int(fields[2]), int(fields[3])

        # Text layers are listed as NAME with the layer and purpose joined by a slash.
        if name == "NAME":
            name, purpose = purpose.split("/", 1) if "/" in purpose else (purpose, "TEXT")
        if name in numbers:
            numbers[name].add(layer)
            purposes[(layer, datatype)] = f"{name} {purpose}"
    for name, found in numbers.items():
        if len(found) != 1:
            raise CheckError(f"{path} gives {name} {len(found)} GDS layer numbers")
    return {name: found.pop() for name, found in numbers.items()}, purposes


def count_shapes(gds, layer_numbers):
    import klayout.db as kdb

    if not gds.is_file():
        raise CheckError(f"missing GDS {gds}")
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")
    tops = layout.top_cells()
    if not tops:
        raise CheckError(f"{gds} has no top cell")

    # Every datatype of the chip layers counts, including ones the map does
    # not name, and shapes inside macros and cells count too.
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_numbers.values():
            continue
        total = 0
        for top in tops:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                total += 1
                iterator.next()
        counts[(info.layer, info.datatype)] = total
    return [top.name for top in tops], counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", type=Path, nargs="?", default=DEFAULT_GDS)
    parser.add_argument("--layer-map", type=Path, help="default: the flow platform's sg13g2.map")
    args = parser.parse_args()

    try:
        layer_map = args.layer_map
        if layer_map is None:
            flow_home = os.environ.get("FLOW_HOME")
            if not flow_home:
                raise CheckError("FLOW_HOME is not set and no --layer-map was given")
            layer_map = Path(flow_home) / MAP_PATH
        layer_numbers, purposes = read_layer_map(layer_map)
        tops, counts = count_shapes(args.gds, layer_numbers)
    except CheckError as error:
        print(f"FAIL  GDS layer check cannot run: {error}")
        return 2

    print(f"{args.gds.name}: top cell {', '.join(tops)}")
    failed = False
    for name, number in layer_numbers.items():
        found = {key: value for key, value in counts.items() if key[0] == number and value}
        total = sum(found.values())
        print(f"{name} (GDS layer {number}): {total} shapes")
        for (layer, datatype), value in sorted(found.items()):
            print(f"FAIL  {value} shapes on {layer}/{datatype} ({purposes.get((layer, datatype), name + ' unnamed purpose')})")
            failed = True
    if failed:
        return 1
    print(f"GDS LAYERS PASS  nothing on {' or '.join(CHIP_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
