import re
import struct
import sys
import zlib

import numpy as np

WIDTH = 1000

UNITS = {
    "pilot_error": (230, 120, 40),
    "time_smoother": (60, 150, 220),
    "freq_smoother": (40, 170, 90),
    "nbi_detector": (200, 60, 150),
    "weight": (240, 200, 40),
    "combiner": (250, 150, 160),
    "sequencer": (220, 50, 50),
    "regfile": (90, 200, 200),
    "ahb_slave": (30, 60, 160),
    "mbist": (150, 90, 40),
}
MACRO = (110, 110, 110)
CLOCK = (0, 0, 0)
HOLD = (255, 0, 255)
OTHER = (200, 200, 200)


def colour(name, master):
    if master.startswith("RM_"):
        return MACRO
    if name.startswith(("clkbuf", "clkload")) or master == "sg13g2_slgcp_1" or name.endswith("_drive"):
        return CLOCK
    if name.startswith("hold"):
        return HOLD
    match = re.search(r"u_([a-z_]+?)(?:[.\\/]|$)", name.replace("\\", ""))
    return UNITS.get(match.group(1), OTHER) if match else OTHER


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def congestion_boxes(report_path):
    """Boxes (um) of the global cells over capacity in a router congestion report."""
    boxes = []
    with open(report_path) as file:
        for line in file:
            if line.strip().startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not match:
                    raise SystemExit(f"{report_path}: unparsed box: {line.strip()}")
                boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def main(boxes_path, png_path, congestion_path=None):
    with open(boxes_path) as file:
        lines = [line.split() for line in file if line.strip()]
    _, _, x0, y0, x1, y1 = lines[0]
    x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
    scale = WIDTH / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)

    def fill(box, rgb, grow=0):
        ax, ay, bx, by = (int(value) for value in box)
        c0 = int((ax - x0) * scale) - grow
        c1 = max(int((bx - x0) * scale), c0 + 1) + grow
        r1 = height - int((ay - y0) * scale) + grow
        r0 = min(height - int((by - y0) * scale), r1 - 1) - grow
        image[max(r0, 0):max(r1, 0), max(c0, 0):max(c1, 0)] = rgb

    # Macros first, logic over them, clock and hold cells last so that they stay visible
    cells = [line for line in lines[1:] if line[0] == "cell"]
    ranked = sorted(cells, key=lambda line: {MACRO: 0, CLOCK: 2, HOLD: 2}.get(colour(line[1], line[2]), 1))
    for _, name, master, *box in ranked:
        fill(box, colour(name, master))
    for _, name, _, *box in (line for line in lines[1:] if line[0] == "pin"):
        fill(box, (0, 0, 0), grow=1)
    # Global cells over capacity, in red over everything else
    if congestion_path:
        dbu = int(lines[0][1])
        for box in congestion_boxes(congestion_path):
            fill([value * dbu for value in box], (255, 0, 0), grow=1)
    write_png(image, png_path)


if __name__ == "__main__":
    main(*sys.argv[1:4])
