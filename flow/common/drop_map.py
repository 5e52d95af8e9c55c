#!/usr/bin/env python3
"""Static drop map from a power-grid voltage file, as a PNG heat map.

usage: drop_map.py VOLTAGES.csv SUPPLY_VOLTS OUT.png [--scale PERCENT] [--bin UM] [--zoom N] [--dot N] [--ground]
"""
import argparse
import csv
import struct
import sys
import zlib

# COLOURS
# Blue at no drop through green and yellow to red at the scale's top; cells above it are white.
STOPS = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("supply", type=float)
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=3.0, help="drop in percent at full red")
    parser.add_argument("--bin", type=float, default=2.0, help="pixel size in um")
    parser.add_argument("--zoom", type=int, default=1, help="pixels per bin, each way")
    parser.add_argument("--dot", type=int, default=1, help="bins each way that a node's drop covers")
    parser.add_argument("--ground", action="store_true", help="the file is a ground net's")
    args = parser.parse_args()

    worst = {}
    extent_x = extent_y = 0.0
    count = 0
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        header = next(reader, [])
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"drop_map: unexpected header in {args.voltages}: {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if args.ground else args.supply - volts
            # A macro has one node, so each node marks a small square around it.
            column, row_index = int(x / args.bin), int(y / args.bin)
            for dx in range(1 - args.dot, args.dot):
                for dy in range(1 - args.dot, args.dot):
                    key = (column + dx, row_index + dy)
                    worst[key] = max(worst.get(key, 0.0), drop)
            extent_x, extent_y = max(extent_x, x), max(extent_y, y)
            count += 1
    if not count:
        sys.exit(f"drop_map: no nodes in {args.voltages}")

    # Pixels without a node take the dark background; north is up.
    width = int(extent_x / args.bin) + args.dot
    height = int(extent_y / args.bin) + args.dot
    full = args.scale / 100.0 * args.supply
    rows = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            drop = worst.get((column, row))
            line.extend(((15, 15, 15) if drop is None else colour(drop / full)) * args.zoom)
        rows.extend([line] * args.zoom)
    write_png(args.png, width * args.zoom, height * args.zoom, rows)
    top = max(worst.values())
    print(f"drop_map: {count} nodes, worst {100 * top / args.supply:.2f}%, {width} x {height} bins"
          f" of {args.bin} um, red at {args.scale}%")


if __name__ == "__main__":
    main()
