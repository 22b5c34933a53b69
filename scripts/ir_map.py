#!/usr/bin/env python3
# =============================================================================
# ir_map.py
# Static IR drop map from sign-off's node voltages
# =============================================================================

"""Usage: scripts/ir_map.py VOLTAGE_CSV SUPPLY_V OUTPUT_PNG

VOLTAGE_CSV is sign-off's ir/NET.voltage.csv (instance, terminal, layer, x,
y, voltage). Each pixel of 1 um shows the worst drop of the cell pins inside
it, from dark blue (none) to red (the worst in the file). VSS is read as a
rise above 0 V.
"""

import csv
import struct
import sys
import zlib

PIXEL_UM = 1.0
SCALE = 3

# -----------------------------------------------------------------------------
# Node voltages
# -----------------------------------------------------------------------------


def read_drops(path, supply):
    drops = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            key = (int(x / PIXEL_UM), int(y / PIXEL_UM))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
    if not drops:
        raise SystemExit(f"ir_map: no node voltages in {path}")
    return drops


# -----------------------------------------------------------------------------
# Colour scale and PNG
# -----------------------------------------------------------------------------


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 200)), (0.6, (120, 200, 60)),
             (0.8, (240, 200, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return bytes(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return bytes(stops[-1][1])


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + row for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    drops = read_drops(sys.argv[1], float(sys.argv[2]))
    worst = max(drops.values())
    columns = max(x for x, _ in drops) + 1
    lines = max(y for _, y in drops) + 1
    background = bytes((235, 235, 235))

    rows = []
    for line in reversed(range(lines)):
        pixels = b"".join(
            (colour(drops[(column, line)] / worst) if (column, line) in drops else background) * SCALE
            for column in range(columns))
        rows.extend([pixels] * SCALE)
    write_png(sys.argv[3], columns * SCALE, lines * SCALE, rows)
    print(f"ir_map: {len(drops)} pixels, worst drop {worst * 1000:.2f} mV, {sys.argv[3]}")


if __name__ == "__main__":
    main()
