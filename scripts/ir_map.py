#!/usr/bin/env python3
"""IR map picture"""

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue for no drop through green and yellow to red at the scale's top
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 200, 0)), (0.66, (240, 220, 0)), (1.0, (220, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draw the static drop of one rail from a voltage table")
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="the rail's nominal voltage (0 for ground)")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--zoom", type=int, default=1, help="pixels a bin")
    args = parser.parse_args()

    # Read the worst drop in each bin
    worst = {}
    points = 0
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"ir_map: unreadable row in {args.voltages}: {row}")
            drop = abs(args.supply - volts) * 1000.0
            key = (int(x // args.bin_um), int(y // args.bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
            points += 1
    if not points:
        sys.exit(f"ir_map: {args.voltages} holds no points")

    # Paint the bins, north up
    width = max(key[0] for key in worst) + 1
    height = max(key[1] for key in worst) + 1
    rows = []
    for row_index in range(height - 1, -1, -1):
        row = []
        for column in range(width):
            if (column, row_index) in worst:
                row.extend(colour(worst[(column, row_index)] / args.scale_mv) * args.zoom)
            else:
                row.extend((0, 0, 0) * args.zoom)
        rows.extend([row] * args.zoom)
    write_png(args.image, width * args.zoom, height * args.zoom, rows)
    print(f"ir_map: {points} points, worst {max(worst.values()):.1f} mV, red at {args.scale_mv} mV, "
          f"{width} x {height} bins of {args.bin_um} um into {args.image}")


if __name__ == "__main__":
    main()
