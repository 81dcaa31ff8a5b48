# ----------------------------------------------------------------------
# congestion.py    Map of global-route congestion as a PNG
# ----------------------------------------------------------------------

"""Draws the die, its macros and every congested gcell of the router's
report, shaded by how far usage exceeds capacity.

Usage: congestion.py DEF MACRO_LEF REPORT PNG
"""

import re
import struct
import sys
import zlib

PIXEL = 0.1  # um a pixel

BACKGROUND = (255, 255, 255)
DIE = (0, 0, 0)
MACRO = (150, 200, 120)
LIGHT = (255, 200, 0)
HEAVY = (200, 0, 0)


def read_macro_sizes(path):
    text = open(path).read()
    return {name: (float(w), float(h)) for name, w, h in re.findall(
        r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)}


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, x, y, orient in re.findall(
            r"- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if name in sizes:
            macros.append((float(x) / units, float(y) / units) + sizes[name])
    return die, macros


def read_report(path):
    boxes = []
    text = open(path).read() if path else ""
    for block in text.split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if usage and box:
            capacity, used = (int(v) for v in usage.groups())
            boxes.append(([float(v) for v in box.groups()], used - capacity))
    return boxes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, lef_path, report_path, png_path = sys.argv[1:5]
    die, macros = read_def(def_path, read_macro_sizes(lef_path))
    boxes = read_report(report_path)
    width = int((die[2] - die[0]) / PIXEL) + 1
    height = int((die[3] - die[1]) / PIXEL) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 / PIXEL)), min(height, int(y1 / PIXEL) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 / PIXEL)), min(width, int(x1 / PIXEL) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, MACRO)
    worst = max([excess for _, excess in boxes] + [1])
    for (x0, y0, x1, y1), excess in boxes:
        share = min(1.0, max(0.0, excess / worst))
        colour = tuple(int(l + (h - l) * share) for l, h in zip(LIGHT, HEAVY))
        fill(x0, y0, x1, y1, colour)
    fill(die[0], die[1], die[2], die[1] + PIXEL, DIE)
    fill(die[0], die[3] - PIXEL, die[2], die[3], DIE)
    fill(die[0], die[1], die[0] + PIXEL, die[3], DIE)
    fill(die[2] - PIXEL, die[1], die[2], die[3], DIE)
    write_png(png_path, width, height, pixels)
    print(f"congestion: {len(boxes)} congested gcells, most {worst} tracks over, map {png_path}")


if __name__ == "__main__":
    main()
