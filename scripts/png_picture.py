# ------------------------------------------------------------------
# png_picture.py   Colour scale and PNG writer for maps
# ------------------------------------------------------------------

import struct
import zlib


def colour(fraction):
    """Blue through green and yellow to red; above the limit dark red."""
    if fraction > 1.0:
        return (128, 0, 0)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 170, 0)), (0.66, (230, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y * width:(y + 1) * width] for channel in pixel)
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
