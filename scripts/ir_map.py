#!/usr/bin/env python3
# ==============================================================================
# ir_map.py    Picture of the static drop over a level
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib

# Colour scale from no drop (dark blue) to the largest drop (yellow)
SCALE = [(0.0, (20, 20, 90)), (0.25, (40, 90, 170)), (0.5, (40, 170, 140)),
         (0.75, (170, 200, 50)), (1.0, (250, 230, 40))]
EMPTY = (235, 235, 235)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of the worst drop in each bin of a voltage report.")
    parser.add_argument("--voltages", required=True, help="CSV: Instance, Terminal, Layer, X, Y, Voltage")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage itself")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--bin", type=float, default=7.56, help="bin size, um, two rows by default")
    parser.add_argument("--width", type=int, default=1000, help="least picture width, pixels")
    parser.add_argument("--png", required=True)
    options = parser.parse_args()

    columns = int(options.die[0] // options.bin) + 1
    rows = int(options.die[1] // options.bin) + 1
    worst = [None] * (columns * rows)
    points = 0
    try:
        with open(options.voltages, newline="") as stream:
            for record in csv.DictReader(stream):
                x, y, voltage = float(record["X location"]), float(record["Y location"]), float(record["Voltage"])
                drop = voltage if options.ground else options.supply - voltage
                column = min(max(int(x // options.bin), 0), columns - 1)
                row = min(max(int(y // options.bin), 0), rows - 1)
                cell = (rows - 1 - row) * columns + column
                if worst[cell] is None or drop > worst[cell]:
                    worst[cell] = drop
                points += 1
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ir_map: {options.voltages}: {error}")
    if points == 0:
        sys.exit(f"ir_map: {options.voltages}: no voltages")

    # Small maps are enlarged by whole pixels to about the given width.
    largest = max(value for value in worst if value is not None)
    span = largest if largest > 0 else 1.0
    factor = max(1, options.width // columns)
    pixels = []
    for row in range(rows):
        line = []
        for value in worst[row * columns:(row + 1) * columns]:
            line += [EMPTY if value is None else colour(value / span)] * factor
        pixels += line * factor
    write_png(options.png, columns * factor, rows * factor, pixels)
    print(f"ir_map: {points} points, worst drop {1000 * largest:.3f} mV "
          f"({100 * largest / options.supply:.3f} %), scale 0 to {1000 * largest:.3f} mV, {options.png}")


if __name__ == "__main__":
    main()
