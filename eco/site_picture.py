#!/usr/bin/env python3
"""Metal ECO site picture: draws the boxes of eco/site_picture.tcl, before and after, side by side."""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from trunk_picture import write_png  # noqa: E402

COLOURS = {
    "supply_met4": (60, 60, 105),
    "signal_met4": (95, 95, 95),
    "trunk_met4": (40, 150, 200),
    "marked_met4": (225, 60, 170),
    "supply_met5": (120, 120, 190),
    "signal_met5": (150, 150, 150),
    "trunk_met5": (210, 170, 40),
    "marked_met5": (255, 120, 30),
}
GAP = 12


def draw(boxes_file, scale):
    window = None
    boxes = []
    for line in open(boxes_file):
        kind, *values = line.split()
        values = [float(value) for value in values]
        if kind == "window":
            window = values
        elif kind in COLOURS:
            boxes.append((kind, values))
        else:
            sys.exit(f"site picture: unknown kind {kind} in {boxes_file}")
    if window is None or not any(kind.startswith("marked") for kind, _ in boxes):
        sys.exit(f"site picture: no window or no marked net in {boxes_file}")
    x0, y0, x1, y1 = window
    image = np.zeros((int((y1 - y0) / scale), int((x1 - x0) / scale), 3), dtype=np.float32)

    # Draw met4 opaque, then met5 over it at 70%, so that the vias and risers below stay visible
    for layer, alpha in (("met4", 1.0), ("met5", 0.7)):
        for kind in [name for name in COLOURS if name.endswith(layer)]:
            for name, (bx0, by0, bx1, by1) in boxes:
                if name != kind:
                    continue
                left, bottom = max(0, int((bx0 - x0) / scale)), max(0, int((by0 - y0) / scale))
                right, top = max(left + 1, int((bx1 - x0) / scale)), max(bottom + 1, int((by1 - y0) / scale))
                area = image[bottom:top, left:right]
                area[:] = (1 - alpha) * area + alpha * np.array(COLOURS[kind], dtype=np.float32)
    return image


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: site_picture.py BEFORE_BOXES AFTER_BOXES PNG UM_PER_PIXEL")
    before_file, after_file, png_file, scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    before = draw(before_file, scale)
    after = draw(after_file, scale)
    height = max(before.shape[0], after.shape[0])
    image = np.full((height, before.shape[1] + GAP + after.shape[1], 3), 255, dtype=np.float32)
    image[:before.shape[0], :before.shape[1]] = before
    image[:after.shape[0], before.shape[1] + GAP:] = after
    write_png(png_file, image.astype(np.uint8))
    print(f"[picture] {png_file}: {image.shape[1]} x {image.shape[0]} pixels, before on the left, after on the right")


if __name__ == "__main__":
    main()
