#!/usr/bin/env python3
"""Draws a static-drop map as a PNG from a grid analysis voltage file."""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="CSV with X location, Y location and Voltage columns")
    parser.add_argument("output")
    parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage")
    parser.add_argument("--scale", type=float, default=0.0175, help="drop in V drawn as red")
    parser.add_argument("--die", nargs=2, type=float, default=(235.818, 157.14))
    parser.add_argument("--pixel", type=float, default=0.5, help="um per pixel")
    args = parser.parse_args()

    width = int(args.die[0] / args.pixel) + 1
    height = int(args.die[1] / args.pixel) + 1
    worst = [[None] * width for _ in range(height)]
    count = 0
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - args.supply)
            except (KeyError, ValueError):
                sys.exit(f"ir map: unread line {row}")
            i, j = int(x / args.pixel), int(y / args.pixel)
            if not (0 <= i < width and 0 <= j < height):
                sys.exit(f"ir map: point outside the die at {x}, {y}")
            if worst[j][i] is None or drop > worst[j][i]:
                worst[j][i] = drop
            count += 1
    if count == 0:
        sys.exit("ir map: no points")

    pixels = []
    for j in reversed(range(height)):
        pixels.append([(235, 235, 235) if d is None else colour(d / args.scale) for d in worst[j]])
    write_png(args.output, pixels, width, height)
    peak = max(d for row in worst for d in row if d is not None)
    print(f"ir map: {count} points, worst drop {peak * 1000:.1f} mV, red at {args.scale * 1000:.1f} mV")


if __name__ == "__main__":
    main()
