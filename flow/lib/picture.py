#!/usr/bin/env python3
"""Shrink a layout picture by averaging blocks of pixels, for the run records."""
import struct
import sys
import zlib

import klayout.lay as lay
import numpy as np


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def main():
    source, target, factor = sys.argv[1], sys.argv[2], int(sys.argv[3])
    picture = lay.PixelBuffer.read_png(source)
    width, height = picture.width(), picture.height()
    pixels = np.array([picture.pixel(x, y) for y in range(height) for x in range(width)],
                      dtype=np.uint32).reshape(height, width)
    rgb = np.stack([(pixels >> 16) & 255, (pixels >> 8) & 255, pixels & 255], axis=-1)

    # Cells are drawn at full size and then averaged, since the renderer
    # leaves out cells smaller than a pixel. Eight levels a channel keep the
    # file small.
    height, width = height // factor, width // factor
    rgb = rgb[:height * factor, :width * factor].astype(np.float32)
    rgb = rgb.reshape(height, factor, width, factor, 3).mean(axis=(1, 3))
    step = 255.0 / 7
    rgb = (np.round(rgb / step) * step).astype(np.uint8)

    rows = b"".join(b"\x00" + rgb[y].tobytes() for y in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(target, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                   + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
