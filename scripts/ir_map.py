#!/usr/bin/env python3
"""IR drop map from sign-off's voltage tables."""

import argparse
import csv
import struct
import sys
import zlib

# colour scale from no drop (dark blue) to the limit (red) and past it (white)
STOPS = [(0.0, (20, 30, 90)), (0.35, (30, 130, 200)), (0.6, (80, 190, 90)),
         (0.8, (240, 200, 40)), (1.0, (220, 40, 30))]


def colour(share):
    if share > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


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
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="VDD voltage table")
    parser.add_argument("--vss", required=True, help="VSS voltage table")
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    parser.add_argument("--width", type=int, default=300, help="width of each rail's map in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # read the drop at every pin of each rail
    maps = []
    for path, ground in ((args.vdd, False), (args.vss, True)):
        points = []
        with open(path, newline="") as table:
            for row in csv.DictReader(table):
                volts = float(row["Voltage"])
                drop = volts if ground else args.supply - volts
                points.append((float(row["X location"]), float(row["Y location"]), drop))
        if not points:
            sys.exit(f"ir_map: FAIL no pins in {path}")
        maps.append(points)
        worst = max(points, key=lambda point: point[2])
        print(f"ir_map: {path}: {len(points)} pins, worst drop {1000 * worst[2]:.2f} mV "
              f"({100 * worst[2] / args.supply:.2f}%) at ({worst[0]:.1f}, {worst[1]:.1f})")

    # bin the pins, the worst drop in each pixel, the two rails side by side
    west = min(x for points in maps for x, _, _ in points)
    east = max(x for points in maps for x, _, _ in points)
    south = min(y for points in maps for _, y, _ in points)
    north = max(y for points in maps for _, y, _ in points)
    scale = (args.width - 1) / max(east - west, 1e-9)
    height = int((north - south) * scale) + 1
    gap = 10
    width = 2 * args.width + gap
    limit = args.limit / 100 * args.supply
    rows = [[40, 40, 40] * width for _ in range(height)]
    for index, points in enumerate(maps):
        grid = {}
        for x, y, drop in points:
            key = (int((x - west) * scale), int((north - y) * scale))
            grid[key] = max(grid.get(key, 0.0), drop)
        offset = index * (args.width + gap)
        for (column, row), drop in grid.items():
            rows[row][3 * (offset + column):3 * (offset + column) + 3] = colour(drop / limit)
    write_png(args.out, width, height, rows)
    print(f"ir_map: wrote {args.out}, {width} x {height}, VDD left and VSS right, red at {args.limit}% of "
          f"{args.supply} V, white beyond")


if __name__ == "__main__":
    main()
