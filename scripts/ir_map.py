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
import sys

from png_map import colour, write_png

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
