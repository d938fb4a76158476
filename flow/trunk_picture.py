#!/usr/bin/env python3
"""Clock trunk picture: draws the boxes of flow/trunk_picture.tcl into a PNG."""
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "die": (24, 24, 24),
    "sram": (120, 60, 60),
    "strap_met4": (45, 45, 70),
    "strap_met5": (60, 60, 90),
    "trunk_met4": (80, 200, 255),
    "trunk_met5": (255, 200, 40),
}
ORDER = ["die", "sram", "strap_met4", "strap_met5", "trunk_met4", "trunk_met5"]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    boxes_file, png_file, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    boxes = {kind: [] for kind in ORDER}
    for line in open(boxes_file):
        kind, *values = line.split()
        boxes[kind].append([float(value) for value in values])
    if len(boxes["die"]) != 1 or not boxes["trunk_met5"]:
        sys.exit("trunk picture: no die or no trunk wire in " + boxes_file)
    _, _, die_x, die_y = boxes["die"][0]
    image = np.zeros((int(die_y / scale) + 1, int(die_x / scale) + 1, 3), dtype=np.uint8)
    for kind in ORDER:
        for x0, y0, x1, y1 in boxes[kind]:
            # Draw every box at least one pixel wide, so that thin wires show
            left, bottom = int(x0 / scale), int(y0 / scale)
            right, top = max(left + 1, int(x1 / scale)), max(bottom + 1, int(y1 / scale))
            image[bottom:top, left:right] = COLOURS[kind]
    write_png(png_file, image)
    print(f"[picture] {png_file}: {image.shape[1]} x {image.shape[0]} pixels, "
          f"{len(boxes['trunk_met4']) + len(boxes['trunk_met5'])} trunk pieces")


if __name__ == "__main__":
    main()
