#!/usr/bin/env python3
"""Static drop map of one supply net as a PNG, from the sign-off run's IR voltages."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SUPPLY = 1.2


def read_voltages(path):
    """Voltage at every instance pin of the table."""
    xs, ys, drops = [], [], []
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        needed = {"X location", "Y location", "Voltage"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            raise ValueError(f"{path}: columns {sorted(needed)} expected, found {rows.fieldnames}")
        for row in rows:
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(float(row["Voltage"]))
    if not drops:
        raise ValueError(f"{path}: no voltages")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (40, 40, 160)), (0.35, (40, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", type=Path, required=True, help="NET.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--net", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="map pixel in um")
    parser.add_argument("--scale-mv", type=float, default=36.0, help="drop shown in red (3%% of 1.2 V by default)")
    args = parser.parse_args()

    try:
        xs, ys, values = read_voltages(args.voltages)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    drops = SUPPLY - values if args.net == "VDD" else values
    width = int(np.ceil(xs.max() / args.bin)) + 1
    height = int(np.ceil(ys.max() / args.bin)) + 1
    grid = np.full((height, width), np.nan)
    columns = (xs / args.bin).astype(int)
    rows = (ys / args.bin).astype(int)
    for column, row, drop in zip(columns, rows, drops):
        if np.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop

    pixels = np.full((height, width, 3), 255, dtype=np.uint8)
    for row in range(height):
        for column in range(width):
            if not np.isnan(grid[row, column]):
                pixels[height - 1 - row, column] = colour(1e3 * grid[row, column] / args.scale_mv)
    write_png(args.out, pixels)

    worst = int(np.argmax(drops))
    print(f"{args.net}: worst drop {1e3 * drops[worst]:.2f} mV ({100 * drops[worst] / SUPPLY:.2f}%) at "
          f"x {xs[worst]:.1f} um, y {ys[worst]:.1f} um; mean {1e3 * drops.mean():.2f} mV; "
          f"map {width} x {height} pixels of {args.bin:g} um, red at {args.scale_mv:g} mV, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
