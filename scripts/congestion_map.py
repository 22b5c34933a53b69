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

import struct
import sys
import zlib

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


# -----------------------------------------------------------------------------
# Colour scale and PNG
# -----------------------------------------------------------------------------


def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 160, 200)), (0.6, (120, 200, 60)),
             (0.8, (240, 200, 40)), (1.0, (220, 30, 30))]
    fraction = min(fraction, 1.0)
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
