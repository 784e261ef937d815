#!/usr/bin/env python3
"""Draw a static IR map of one supply net from a voltage table of the sign-off run.

The table has one row per pin or grid node: Instance, Terminal, Layer, X location, Y location (um) and
Voltage. Each pixel shows the worst drop among the nodes that fall in it, from blue (no drop) to red (the
largest drop on the map, or RED_MV where given, so that two maps share a scale), on a die-sized square; the
scale's end is printed. Any row that cannot be read, an empty table or a missing file fails the run.

usage: ir_map.py TABLE NET SUPPLY_V DIE_UM IMAGE [RED_MV]
"""

import csv
import os
import struct
import sys
import zlib

PIXELS = 400


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 255), (0, 255, 255), (0, 255, 0), (255, 255, 0), (255, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    mix = position - low
    return bytes(round(stops[low][i] + (stops[high][i] - stops[low][i]) * mix) for i in range(3))


def write_png(path, rows):
    raw = b"".join(b"\x00" + b"".join(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", len(rows[0]), len(rows), 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                    + chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__.strip().splitlines()[-1])
    table, net, supply, die, image = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    red = float(sys.argv[6]) / 1000 if len(sys.argv) == 7 and sys.argv[6] else None
    if not os.path.isfile(table):
        sys.exit(f"ir map {net}: FAIL (no table {table})")
    ground = net.upper().startswith("VSS") or net.upper().startswith("GND")
    worst = [[None] * PIXELS for _ in range(PIXELS)]
    nodes = 0
    with open(table, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"ir map {net}: FAIL (no columns {sorted(needed)} in {table})")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir map {net}: FAIL (line {line} of {table} not understood)")
            if not (0.0 <= x <= die and 0.0 <= y <= die):
                sys.exit(f"ir map {net}: FAIL (node at {x}, {y} um outside the {die} um die, line {line})")
            drop = volts if ground else supply - volts
            column = min(int(x / die * PIXELS), PIXELS - 1)
            row_index = PIXELS - 1 - min(int(y / die * PIXELS), PIXELS - 1)
            if worst[row_index][column] is None or drop > worst[row_index][column]:
                worst[row_index][column] = drop
            nodes += 1
    if nodes == 0:
        sys.exit(f"ir map {net}: FAIL (no nodes in {table})")
    largest = max(value for line in worst for value in line if value is not None)
    scale = red if red else largest if largest > 0 else 1.0
    background = b"\xff\xff\xff"
    write_png(image, [[background if value is None else colour(value / scale) for value in line] for line in worst])
    print(f"ir map {net}: {nodes} nodes, worst drop {1000 * largest:.2f} mV ({100 * largest / supply:.3f}% of "
          f"{supply} V), red at {1000 * scale:.2f} mV, in {image}")


if __name__ == "__main__":
    main()
