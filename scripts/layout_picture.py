#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_picture.py : draws the shape list of layout_picture.tcl as a PNG
# ----------------------------------------------------------------------
# Placed cells are grey, shaded by how much of each pixel they cover; the
# macros are blue with a white edge; the M9 straps are drawn as thin lines
# along their centres (VDD red, VSS green) so that the cells stay visible;
# the die edge is white. The picture is 640 pixels wide.

import struct
import sys
import zlib
from pathlib import Path

WIDTH = 640


def fail(message):
    print(f"layout_picture: FAIL: {message}")
    sys.exit(1)


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def main():
    if len(sys.argv) != 3:
        fail("usage: layout_picture.py SHAPES PNG")
    shapes = {"die": [], "macro": [], "cell": [], "vdd": [], "vss": []}
    for number, line in enumerate(Path(sys.argv[1]).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in shapes:
            fail(f"{sys.argv[1]}:{number}: unparsed line")
        shapes[fields[0]].append(tuple(int(value) for value in fields[1:]))
    if len(shapes["die"]) != 1 or not shapes["macro"] or not shapes["cell"]:
        fail("the shape list needs one die, macros and cells")
    x0, y0, x1, y1 = shapes["die"][0]
    margin = 6
    scale = (WIDTH - 2 * margin) / (x1 - x0)
    height = int(round((y1 - y0) * scale)) + 2 * margin

    def px(x):
        return margin + (x - x0) * scale

    def py(y):
        return height - margin - (y - y0) * scale

    cover = [[0.0] * WIDTH for _ in range(height)]
    for cx0, cy0, cx1, cy1 in shapes["cell"]:
        left, right = px(cx0), px(cx1)
        top, bottom = py(cy1), py(cy0)
        for row in range(int(top), min(height, int(bottom) + 1)):
            dy = min(bottom, row + 1) - max(top, row)
            if dy <= 0:
                continue
            for column in range(int(left), min(WIDTH, int(right) + 1)):
                dx = min(right, column + 1) - max(left, column)
                if dx > 0:
                    cover[row][column] += dx * dy
    rows = [[(12, 12, 16)] * WIDTH for _ in range(height)]
    for row in range(height):
        for column in range(WIDTH):
            level = min(1.0, cover[row][column])
            if level > 0:
                grey = int(40 + 150 * level)
                rows[row][column] = (grey, grey, grey)
    for mx0, my0, mx1, my1 in shapes["macro"]:
        left, right = int(round(px(mx0))), int(round(px(mx1)))
        top, bottom = int(round(py(my1))), int(round(py(my0)))
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(WIDTH, right + 1)):
                edge = row in (top, bottom) or column in (left, right)
                rows[row][column] = (235, 235, 235) if edge else (40, 70, 150)
    for kind, colour in (("vdd", (220, 60, 60)), ("vss", (60, 200, 80))):
        for sx0, sy0, sx1, sy1 in shapes[kind]:
            if sx1 - sx0 < sy1 - sy0:
                column = int(round(px((sx0 + sx1) / 2)))
                for row in range(max(0, int(py(sy1))), min(height, int(py(sy0)) + 1)):
                    if 0 <= column < WIDTH:
                        rows[row][column] = colour
            else:
                row = int(round(py((sy0 + sy1) / 2)))
                for column in range(max(0, int(px(sx0))), min(WIDTH, int(px(sx1)) + 1)):
                    if 0 <= row < height:
                        rows[row][column] = colour
    left, right, top, bottom = int(px(x0)), int(px(x1)) - 1, int(py(y1)), int(py(y0)) - 1
    for column in range(left, right + 1):
        rows[top][column] = rows[bottom][column] = (255, 255, 255)
    for row in range(top, bottom + 1):
        rows[row][left] = rows[row][right] = (255, 255, 255)
    write_png(Path(sys.argv[2]), rows)


if __name__ == "__main__":
    main()
