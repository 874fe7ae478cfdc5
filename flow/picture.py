#!/usr/bin/env python3
import collections
import csv
import re
import struct
import sys
import zlib

from heatmap import read_coordinates

SCALE = 6
WIDTH, HEIGHT = 127, 96
COLOURS = {
    "lane0": (230, 85, 60), "lane1": (245, 170, 50), "lane2": (70, 160, 90), "lane3": (60, 120, 210),
    "rx": (40, 170, 170), "tx": (150, 100, 60), "timing": (170, 80, 200), "other": (120, 120, 120),
    "ram": (255, 255, 255), "io": (0, 0, 0),
}
OVERUSED = (255, 255, 0)
BACKGROUND = (30, 30, 40)


def group_of(name, kind):
    if kind == "DP16KD":
        return "ram"
    if kind in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "io"
    match = re.match(r"g_lane\[(\d)\]", name)
    if match:
        return "lane" + match.group(1)
    if name.startswith("g_rx["):
        return "rx"
    if name.startswith("g_tx["):
        return "tx"
    if name.startswith(("xing_counter", "cmd_decoder", "reset_seq", "clocks", "g_request")):
        return "timing"
    return "other"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main(source, target, congestion=None):
    tiles = collections.defaultdict(collections.Counter)
    with open(source) as placement:
        for row in csv.DictReader(placement):
            tiles[(int(row["x"]), int(row["y"]))][group_of(row["cell"], row["type"])] += 1

    pixels = [[BACKGROUND] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), groups in tiles.items():
        if not (0 <= x < WIDTH and 0 <= y < HEIGHT):
            continue
        colour = COLOURS[groups.most_common(1)[0][0]]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour

    # OVERUSED WIRES, from a router2 heatmap of one iteration
    if congestion:
        for x, column in enumerate(read_coordinates(congestion)):
            for y, value in enumerate(column):
                if value and x < WIDTH and y < HEIGHT:
                    for dy in range(1, SCALE - 2):
                        for dx in range(1, SCALE - 2):
                            pixels[y * SCALE + dy][x * SCALE + dx] = OVERUSED
    write_png(target, pixels, WIDTH * SCALE, HEIGHT * SCALE)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: picture.py placement.csv picture.png [router2 congestion_by_coordinate.csv]")
    main(*sys.argv[1:])
