#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy


# COLOURS
# Dark blue at no drop through green and yellow to red at the full scale.
STOPS = [(0.0, (20, 30, 90)), (0.25, (30, 110, 200)), (0.5, (60, 190, 90)),
         (0.75, (240, 210, 40)), (1.0, (220, 30, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def read_drops(path, supply):
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read {row}")
                drop = supply - volts if row[1].upper().startswith("VDD") else volts
                points.append((x, y, drop * 1000.0, row[0]))
    except OSError as error:
        fail(str(error))
    if not points:
        fail(f"{path}: no voltages")
    return points


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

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
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True)
    parser.add_argument("--scale-mv", type=float, default=8.0, help="drop drawn in full red")
    parser.add_argument("--tile", type=float, default=1.0, help="um a pixel")
    arguments = parser.parse_args()

    points = read_drops(arguments.voltages, arguments.supply)
    width = int(numpy.ceil(arguments.die[0] / arguments.tile))
    height = int(numpy.ceil(arguments.die[1] / arguments.tile))
    worst = numpy.full((height, width), -1.0)
    for x, y, drop, _ in points:
        column = min(max(int(x / arguments.tile), 0), width - 1)
        row = min(max(height - 1 - int(y / arguments.tile), 0), height - 1)
        worst[row, column] = max(worst[row, column], drop)

    # MAP
    # Tiles without a cell stay grey; the worst pin gets a white ring.
    pixels = numpy.full((height, width, 3), 200, dtype=numpy.int32)
    for row, column in zip(*numpy.nonzero(worst >= 0)):
        pixels[row, column] = colour(worst[row, column] / arguments.scale_mv)
    top = max(point[2] for point in points)
    worst_points = [point for point in points if point[2] >= top - 0.005]
    cells = [point for point in worst_points if not point[3].startswith(("FILLER", "PHY_EDGE", "TAP"))]
    x, y, drop, name = max(cells or worst_points, key=lambda point: point[2])
    centre_column = x / arguments.tile
    centre_row = height - 1 - y / arguments.tile
    rows, columns = numpy.mgrid[0:height, 0:width]
    distance = numpy.hypot(rows - centre_row, columns - centre_column)
    pixels[(distance >= 6) & (distance <= 9)] = (255, 255, 255)
    pixels[(distance > 9) & (distance <= 10)] = (0, 0, 0)

    # SCALE
    # A bar along the foot of the picture, from no drop to the full scale.
    bar = numpy.zeros((8, width, 3), dtype=numpy.int32)
    for column in range(width):
        bar[:, column] = colour(column / max(width - 1, 1))
    write_png(arguments.png, numpy.concatenate([pixels, bar]))
    print(f"ir_map: worst {drop:.2f} mV at {name} ({x:.2f}, {y:.2f}), "
          f"colour scale 0 to {arguments.scale_mv:g} mV, {arguments.png}")


if __name__ == "__main__":
    main()
