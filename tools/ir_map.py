#!/usr/bin/env python3
"""Drop map of one rail from a voltage file of the IR analysis, as a PNG heat map."""
import argparse
import csv
import struct
import sys
import zlib


def colour(fraction):
    # Blue through green and yellow to red
    stops = [(0.0, (40, 60, 160)), (0.33, (40, 170, 90)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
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
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage: 0.7 for VDD, 0 for VSS")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--full-scale", type=float, default=14.0, help="drop in mV shown red (2%% of 0.7 V)")
    parser.add_argument("--scale", type=int, default=3, help="pixels per um")
    args = parser.parse_args()

    # Worst drop in each square micron
    columns = int(args.die[0]) + 1
    lines = int(args.die[1]) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    with open(args.voltages) as source:
        reader = csv.reader(source)
        header = next(reader)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: unexpected header {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = abs(args.supply - volts) * 1000.0
            column, line = int(x), lines - 1 - int(y)
            if not (0 <= column < columns and 0 <= line < lines):
                sys.exit(f"ir_map: {row[0]} at ({x}, {y}) lies outside the die")
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            count += 1
    if count == 0:
        sys.exit("ir_map: no instance in the voltage file")
    peak = max(value for line in worst for value in line if value is not None)

    # Squares with no cell (macros, keep-outs) stay grey
    scale = int(args.scale)
    width, height = columns * scale, lines * scale
    rows = []
    for line in worst:
        row = []
        for value in line:
            row.extend(((90, 90, 90) if value is None else colour(value / args.full_scale)) * scale)
        rows.extend([row] * scale)
    write_png(args.png, width, height, rows)
    print(f"ir_map: {count} instances, worst {peak:.2f} mV, red at {args.full_scale:.1f} mV")


if __name__ == "__main__":
    main()
