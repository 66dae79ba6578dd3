#!/usr/bin/env python3
"""Draws the region of the metal-only patch: cells as in the layout picture, the spares used
in blue and the wires of the nets on their pins in red."""
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layout_png import colour, write_png  # noqa: E402

SIZE = 700
MARGIN_UM = 30


def main(boxes_path, png_path):
    lines = [line.split() for line in open(boxes_path) if line.strip()]
    dbu = int(lines[0][1])
    wires = [line for line in lines if line[0] == "wire"]
    spares = [line for line in lines if line[0] == "spare"]
    if not wires or not spares:
        raise SystemExit(f"picture: {boxes_path} has {len(wires)} wires and {len(spares)} spares")
    marked = [[int(value) for value in line[3:7]] for line in wires + spares]
    x0 = min(box[0] for box in marked) - MARGIN_UM * dbu
    y0 = min(box[1] for box in marked) - MARGIN_UM * dbu
    x1 = max(box[2] for box in marked) + MARGIN_UM * dbu
    y1 = max(box[3] for box in marked) + MARGIN_UM * dbu
    scale = SIZE / max(x1 - x0, y1 - y0)
    width = int((x1 - x0) * scale) + 1
    height = int((y1 - y0) * scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(box, rgb, grow=0):
        ax, ay, bx, by = (int(value) for value in box)
        c0 = int((ax - x0) * scale) - grow
        c1 = max(int((bx - x0) * scale), c0 + 1) + grow
        r1 = height - int((ay - y0) * scale) + grow
        r0 = min(height - int((by - y0) * scale), r1 - 1) - grow
        image[max(r0, 0):max(r1, 0), max(c0, 0):max(c1, 0)] = rgb

    # Cells pale, so that the patch stands out
    for _, name, master, *box in (line for line in lines if line[0] == "cell"):
        rgb = colour(name, master)
        fill(box, tuple(int(255 - (255 - value) * 0.35) for value in rgb))
    for _, name, layer, *box in wires:
        fill(box, (220, 0, 0))
    for _, name, master, *box in spares:
        fill(box, (0, 0, 230), grow=2)
    write_png(image, png_path)
    print(f"picture: {png_path}, {len(spares)} spares and {len(wires)} wire shapes, "
          f"{(x1 - x0) / dbu:.0f} x {(y1 - y0) / dbu:.0f} um")


if __name__ == "__main__":
    main(*sys.argv[1:3])
