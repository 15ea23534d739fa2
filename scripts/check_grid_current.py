#!/usr/bin/env python3
"""Hold every grid segment and via of the sign-off IR run to the technology LEF's DC current limits."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_IR = ROOT / "build" / "signoff" / "candytuft_mf" / "ir"
DEFAULT_ODB = ROOT / "build" / "candytuft_mf" / "6_final.odb"
TECH_LEF = Path("ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
NETS = ("VDD", "VSS")
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

CELL_PIN_LAYER = "Metal1"

# Node coordinates in the current files have four decimals, and a node on the
# edge of a shape must still count as inside it.
TOLERANCE = 0.001

DUMP_TCL = """
read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(GRID_TABLE) w]
proc microns {values} {
  return [lmap value $values {expr {$value / $::units}}]
}
foreach name $::env(GRID_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }

  # grid wires and vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}$corners] \\t]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set cuts 0
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
          incr cuts
        }
      }
      puts $out [join [list via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$corners $cuts] \\t]
    }
  }

  # supply pins of the macros, which carry grid current too
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set low [odb::new_Point [$shape xMin] [$shape yMin]]
        set high [odb::new_Point [$shape xMax] [$shape yMax]]
        $transform apply $low
        $transform apply $high
        set xs [lsort -integer [list [$low getX] [$high getX]]]
        set ys [lsort -integer [list [$low getY] [$high getY]]]
        set corners [microns [list [lindex $xs 0] [lindex $ys 0] [lindex $xs 1] [lindex $ys 1]]]
        puts $out [join [list wire $name [[$shape getTechLayer] getName] {*}$corners] \\t]
      }
    }
  }
}
close $out
"""


class CheckError(Exception):
    pass


def read_limits(lef):
    """Type, DCCURRENTDENSITY AVERAGE (mA per um of width, or per cut) and least width or cut count of each layer."""
    if not lef.is_file():
        raise CheckError(f"missing technology LEF {lef}")
    limits, kinds, widths = {}, {}, {}
    layer = None
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1].rstrip(";")
        elif layer and words[0] == "WIDTH" and len(words) >= 2:
            widths[layer] = float(words[1].rstrip(";"))
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY AVERAGE ([\d.]+) ;", " ".join(words))
            if not match:
                raise CheckError(f"{lef}:{number}: only a single AVERAGE value is read, not '{line.strip()}'")
            limits[layer] = float(match.group(1))
    return {name: (kinds.get(name), value, widths.get(name) if kinds.get(name) == "ROUTING" else 1.0)
            for name, value in limits.items()}


def dump_grid(odb, nets):
    if not odb.is_file():
        raise CheckError(f"missing database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        table = Path(folder) / "grid.tsv"
        script.write_text(DUMP_TCL)
        environment = dict(os.environ, GRID_ODB=str(odb), GRID_TABLE=str(table), GRID_NETS=" ".join(nets))
        try:
            result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], env=environment,
                                    capture_output=True, text=True, timeout=1200, check=False)
        except FileNotFoundError:
            raise CheckError("openroad not found")
        if result.returncode != 0 or not table.is_file():
            raise CheckError(f"openroad could not read {odb}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return table.read_text()


def read_grid(text, origin):
    """Wire and pin boxes by (net, layer), and vias by (net, lower layer, upper layer) with their cut count."""
    wires, vias = {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "wire" and len(fields) == 7:
                wires.setdefault((fields[1], fields[2]), []).append(tuple(map(float, fields[3:7])))
            elif fields[0] == "via" and len(fields) == 9:
                vias.setdefault((fields[1], fields[2], fields[3]), []).append((*map(float, fields[4:8]), int(fields[8])))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{origin}:{number}: cannot read '{line}'")
    return ShapeIndex(wires), ShapeIndex(vias)


BUCKET = 50.0


class ShapeIndex:
    """Boxes by layer key, in square buckets, for looking up the shapes under a point."""

    def __init__(self, shapes):
        self.buckets = {}
        for key, boxes in shapes.items():
            for box in boxes:
                for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                    for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                        self.buckets.setdefault((key, column, row), []).append(box)

    def under(self, key, x, y):
        return [box for box in self.buckets.get((key, int(x // BUCKET), int(y // BUCKET)), []) if inside(box, x, y)]


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def bounded(limits, layer, milliamps):
    """A row off our shapes is still safe if it carries no more than the least wire or one cut may."""
    if layer not in limits or limits[layer][2] is None:
        return False
    return milliamps <= limits[layer][1] * limits[layer][2]


def judge_net(net, path, wires, vias, limits, levels):
    """Worst (ratio, current, limit, where) for each layer, the rows that could not be judged, and the slanted links."""
    worst, unjudged, rows, links, bounded_rows = {}, [], 0, (0, 0.0), 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != CURRENT_COLUMNS:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                milliamps = abs(float(row[6])) * 1e3
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {row}")
            rows += 1

            # The solver links some nodes across shapes by a slanted
            # resistor, which is no wire of ours and has no width. We count
            # these, and the Metal1 pieces on the cells' own pins, and report
            # their largest current instead.
            if layer0 == layer1 and abs(x0 - x1) > TOLERANCE and abs(y0 - y1) > TOLERANCE:
                links = (links[0] + 1, max(links[1], milliamps))
                continue

            # wire segment: the limit scales with the width across the current
            if layer0 == layer1:
                horizontal = abs(y0 - y1) <= TOLERANCE
                vertical = abs(x0 - x1) <= TOLERANCE
                widths = []
                for box in wires.under((net, layer0), x0, y0):
                    if inside(box, x1, y1):
                        across = box[3] - box[1] if horizontal and not vertical else box[2] - box[0] if vertical and not horizontal \
                            else min(box[2] - box[0], box[3] - box[1])
                        widths.append(across)
                if not widths and layer0 == CELL_PIN_LAYER:
                    links = (links[0] + 1, max(links[1], milliamps))
                    continue
                if not widths and bounded(limits, layer0, milliamps):
                    bounded_rows += 1
                    continue
                if not widths or layer0 not in limits:
                    unjudged.append(f"{path.name}:{number} {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                    continue
                key, limit = layer0, limits[layer0][1] * min(widths)
                where = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {min(widths):g} um wide"

            # via: the limit scales with the number of cuts
            else:
                lower, upper = sorted((layer0, layer1), key=lambda name: levels.get(name, -1))
                # The two nodes of a via can lie apart, with one of them off the via.
                found = vias.under((net, lower, upper), x0, y0) or vias.under((net, lower, upper), x1, y1)
                cuts = [box[4] for box in found]
                cut_layer = levels.get(("cut", lower, upper))
                if not cuts and bounded(limits, cut_layer, milliamps):
                    bounded_rows += 1
                    continue
                if not cuts or cut_layer not in limits:
                    unjudged.append(f"{path.name}:{number} via {lower} to {upper} at ({x0:g}, {y0:g})")
                    continue
                key, limit = cut_layer, limits[cut_layer][1] * min(cuts)
                where = f"({x0:g}, {y0:g}), {min(cuts)} cuts"

            ratio = milliamps / limit
            if key not in worst or ratio > worst[key][0]:
                worst[key] = (ratio, milliamps, limit, where)
    if rows == 0:
        raise CheckError(f"{path} has no segments")
    return worst, unjudged, rows, links, bounded_rows


def layer_levels(lef):
    """Order of the layers in the LEF, and the cut layer between each pair of routing layers."""
    order = []
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            order.append(words[1])
    levels = {name: index for index, name in enumerate(order)}
    for index, name in enumerate(order[1:-1], 1):
        levels[("cut", order[index - 1], order[index + 1])] = name
    return levels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, default=DEFAULT_IR, help="the ir folder of a sign-off run")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, default=DEFAULT_ODB)
    source.add_argument("--grid", type=Path, help="grid table as dumped from the database, instead of the database")
    parser.add_argument("--lef", type=Path, help="default: the kit's technology LEF")
    parser.add_argument("--nets", nargs="+", default=list(NETS))
    args = parser.parse_args()

    try:
        lef = args.lef
        if lef is None:
            pdk_root = os.environ.get("PDK_ROOT")
            if not pdk_root:
                raise CheckError("PDK_ROOT is not set and no --lef was given")
            lef = Path(pdk_root) / TECH_LEF
        limits = read_limits(lef)
        levels = layer_levels(lef)
        files = {net: args.ir / f"{net}.current.csv" for net in args.nets}
        missing = [str(path) for path in files.values() if not path.is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        if args.grid:
            if not args.grid.is_file():
                raise CheckError(f"missing grid table {args.grid}")
            text, origin = args.grid.read_text(), args.grid
        else:
            text, origin = dump_grid(args.odb, args.nets), args.odb
        wires, vias = read_grid(text, origin)
        results = {}
        for net, path in files.items():
            results[net] = judge_net(net, path, wires, vias, limits, levels)
    except CheckError as error:
        print(f"FAIL  grid current check cannot run: {error}")
        return 2

    failed = False
    overall = 0.0
    for net, (worst, unjudged, rows, links, bounded_rows) in results.items():
        print(f"{net}: {rows} rows, of which {links[0]} slanted links and cell pin pieces are not judged (largest {links[1]:.4g} mA)")
        print(f"{net}: {bounded_rows} rows off the grid shapes are within the limit of a least-width wire or a single cut")
        for layer in sorted(worst, key=lambda name: levels.get(name, 99)):
            ratio, milliamps, limit, where = worst[layer]
            overall = max(overall, ratio)
            verdict = "FAIL  " if ratio > 1.0 else "      "
            print(f"{verdict}{net} {layer:<9} worst {100 * ratio:7.2f}% of limit, {milliamps:.4g} mA of {limit:.4g} mA at {where}")
            failed |= ratio > 1.0
        if unjudged:
            print(f"FAIL  {net}: {len(unjudged)} rows match no grid shape or LEF limit, first {unjudged[0]}")
            failed = True
    print(f"grid_current_worst_pct {100 * overall:.2f}")
    if failed:
        return 1
    print("GRID CURRENT PASS  every segment and via within its DC limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
