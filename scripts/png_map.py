# =============================================================================
# png_map.py
# Colour scale and PNG writer for layout maps
# =============================================================================

import struct
import zlib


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
