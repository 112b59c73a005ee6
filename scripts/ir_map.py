#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static IR drop map of one rail as a picture
# ============================================================================

import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = ((0.0, (32, 48, 160)), (0.33, (32, 176, 96)), (0.66, (240, 208, 48)), (1.0, (208, 32, 32)))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of a sign-off ir run")
    parser.add_argument("--nominal", type=float, required=True, help="rail voltage, V")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    args = parser.parse_args()

    points = []
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]),
                           abs(args.nominal - float(row["Voltage"]))))
    if not points:
        sys.exit("ir_map: FAIL, no voltages in %s" % args.voltages)

    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    width = int((max(p[0] for p in points) - x0) / args.pixel) + 1
    height = int((max(p[1] for p in points) - y0) / args.pixel) + 1
    worst = max(p[2] for p in points) or 1e-12

    # Worst drop in each pixel, north up
    grid = [None] * (width * height)
    for x, y, drop in points:
        index = (height - 1 - int((y - y0) / args.pixel)) * width + int((x - x0) / args.pixel)
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop
    pixels = []
    for drop in grid:
        pixels.extend((16, 16, 16) if drop is None else colour(drop / worst))
    write_png(args.out, pixels, width, height)
    print("ir_map: %s, %d points, worst drop %.3f mV, %d x %d pixels" %
          (args.out, len(points), worst * 1000, width, height))


if __name__ == "__main__":
    main()
