#!/usr/bin/env python3
# =============================================================================
# congestion_map.py
# Routing demand map from the global router's guides
# =============================================================================

"""Usage: scripts/congestion_map.py ROUTE_GUIDE OUTPUT_PNG

ROUTE_GUIDE is the global route's route.guide. Each pixel is one gcell and
shows the busiest of M2 to M7 there, as guides per track, from dark blue
(none) to red (0.8 or more). Gcells with no guide on any of those layers,
such as the macros below M5, are grey. The router's own capacity is lower,
because of the rails, straps and layer adjustments, so the scale is relative.
"""

import sys

from png_map import colour, write_png

SCALE = 2
FULL = 0.8

# Signal tracks per um across each layer, from the ASAP7 platform's track
# grid. M2 has 7 tracks a 0.27 um row, and M7 keeps two tracks in three.
TRACKS_PER_UM = {
    "M2": 7 / 0.270,
    "M3": 1 / 0.036,
    "M4": 1 / 0.048,
    "M5": 1 / 0.048,
    "M6": 1 / 0.064,
    "M7": 2 / 3 / 0.064,
}

# -----------------------------------------------------------------------------
# Guides per gcell
# -----------------------------------------------------------------------------


def read_guides(path):
    nets = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                nets.append([])
            elif len(fields) == 5 and fields[4] in TRACKS_PER_UM:
                nets[-1].append((*map(int, fields[:4]), fields[4]))
    if not any(nets):
        raise SystemExit(f"congestion_map: no guides on M2 to M7 in {path}")
    sizes = {}
    for boxes in nets:
        for x0, y0, x1, y1, _ in boxes:
            side = min(x1 - x0, y1 - y0)
            sizes[side] = sizes.get(side, 0) + 1
    gcell = max(sizes, key=sizes.get)
    return nets, gcell


# A net counts once in each gcell and layer that its guides cover, since
# the guides of one net overlap at every bend and via.
def demand(nets, gcell):
    counts = {}
    for boxes in nets:
        covered = set()
        for x0, y0, x1, y1, layer in boxes:
            for column in range(x0 // gcell, (x1 + gcell - 1) // gcell):
                for line in range(y0 // gcell, (y1 + gcell - 1) // gcell):
                    covered.add((column, line, layer))
        for key in covered:
            counts[key] = counts.get(key, 0) + 1
    busiest = {}
    for (column, line, layer), count in counts.items():
        share = count / (TRACKS_PER_UM[layer] * gcell / 1000.0)
        if share > busiest.get((column, line), 0.0):
            busiest[(column, line)] = share
    return busiest


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    nets, gcell = read_guides(sys.argv[1])
    busiest = demand(nets, gcell)
    columns = max(column for column, _ in busiest) + 1
    lines = max(line for _, line in busiest) + 1
    background = bytes((200, 200, 200))

    rows = []
    for line in reversed(range(lines)):
        pixels = b"".join(
            (colour(busiest[(column, line)] / FULL) if (column, line) in busiest else background) * SCALE
            for column in range(columns))
        rows.extend([pixels] * SCALE)
    write_png(sys.argv[2], columns * SCALE, lines * SCALE, rows)
    over = sum(1 for share in busiest.values() if share >= FULL)
    print(f"congestion_map: {columns} x {lines} gcells of {gcell / 1000.0:.3f} um, "
          f"{over} at {FULL} guides per track or more, {sys.argv[2]}")


if __name__ == "__main__":
    main()
