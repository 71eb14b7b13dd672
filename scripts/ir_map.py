"""Draws the static drop of both supply nets from sign-off's voltage tables as one PNG."""

import argparse
import csv
import struct
import zlib

import numpy

SUPPLY_VOLTS = 0.7

# COLOUR SCALE
# Dark blue at no drop through green and yellow to dark red at the scale's top.
STOPS = numpy.array([
    [0.00, 20, 30, 110],
    [0.25, 30, 120, 200],
    [0.50, 60, 180, 80],
    [0.75, 240, 210, 40],
    [1.00, 170, 20, 20],
])


def colour(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    channels = [numpy.interp(fraction, STOPS[:, 0], STOPS[:, index]) for index in (1, 2, 3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def read_drop(path, net, scale):
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = SUPPLY_VOLTS - volts if net == "VDD" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not points:
        raise SystemExit(f"{path}: no voltage rows")
    return numpy.array(points)


def panel(points, width, height, pixels_per_um, scale_mv):
    columns = int(width * pixels_per_um) + 1
    rows = int(height * pixels_per_um) + 1
    worst = numpy.full((rows, columns), -1.0)
    x = numpy.clip((points[:, 0] * pixels_per_um).astype(int), 0, columns - 1)
    y = numpy.clip(((height - points[:, 1]) * pixels_per_um).astype(int), 0, rows - 1)
    numpy.maximum.at(worst, (y, x), points[:, 2])

    # Empty pixels take the nearest filled one in their row, then in their column.
    for grid in (worst, worst.T):
        for line in grid:
            filled = numpy.nonzero(line >= 0)[0]
            if filled.size:
                nearest = filled[numpy.abs(numpy.arange(line.size)[:, None] - filled[None, :]).argmin(axis=1)]
                line[:] = line[nearest]
    worst[worst < 0] = 0.0
    return colour(worst / scale_mv)


def write_png(path, image):
    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vdd", required=True, help="sign-off's ir/VDD.voltage.csv")
    parser.add_argument("--vss", required=True, help="sign-off's ir/VSS.voltage.csv")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--scale-mv", type=float, default=14.0, help="drop at the top of the colour scale")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    panels = []
    for net, path in (("VDD", arguments.vdd), ("VSS", arguments.vss)):
        points = read_drop(path, net, arguments.scale_mv)
        print(f"{net}: {len(points)} nodes, worst drop {points[:, 2].max():.1f} mV "
              f"({100.0 * points[:, 2].max() / 1000.0 / SUPPLY_VOLTS:.2f}%) at "
              f"({points[points[:, 2].argmax(), 0]:.1f}, {points[points[:, 2].argmax(), 1]:.1f}) um")
        panels.append(panel(points, arguments.width, arguments.height, arguments.pixels_per_um, arguments.scale_mv))

    # VDD on the left, VSS on the right, a colour bar from 0 to the scale's top beneath both.
    gap = numpy.full((panels[0].shape[0], 12, 3), 255, dtype=numpy.uint8)
    picture = numpy.concatenate([panels[0], gap, panels[1]], axis=1)
    bar = colour(numpy.linspace(0.0, 1.0, picture.shape[1]))[None, :, :].repeat(16, axis=0)
    spacer = numpy.full((8, picture.shape[1], 3), 255, dtype=numpy.uint8)
    write_png(arguments.out, numpy.concatenate([picture, spacer, bar], axis=0))


if __name__ == "__main__":
    main()
