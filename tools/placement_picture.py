#!/usr/bin/env python3
# ============================================================================
# placement_picture.py  Placement map of a routed nextpnr netlist
# ============================================================================

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter
from pathlib import Path

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0),
]
BACKGROUND = (24, 24, 24)
OTHER = (110, 110, 110)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def group_of(name, depth):
    parts = [part for part in re.split(r"\.", name) if part]
    return ".".join(parts[:depth]) if parts else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write output")
    parser.add_argument("picture")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a group")
    parser.add_argument("--legend", help="write the colour legend here")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.routed).read_text())
    top = next(iter(design["modules"].values()))
    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), group_of(name, arguments.depth)))
    if not placed:
        print("placement_picture: no placed cells found", file=sys.stderr)
        return 1

    groups = [group for group, _ in Counter(group for _, _, group in placed).most_common(len(PALETTE))]
    colour = {group: PALETTE[index] for index, group in enumerate(groups)}
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1

    # Each tile takes the colour of the group with most cells in it
    tiles = {}
    for x, y, group in placed:
        tiles.setdefault((x, y), Counter())[group] += 1
    scale = arguments.scale
    pixels = [[BACKGROUND] * (columns * scale) for _ in range(rows * scale)]
    for (x, y), counts in tiles.items():
        value = colour.get(counts.most_common(1)[0][0], OTHER)
        for row in range(y * scale, y * scale + scale - 1):
            for column in range(x * scale, x * scale + scale - 1):
                pixels[row][column] = value
    write_png(arguments.picture, columns * scale, rows * scale, pixels)

    legend = [f"{group}: rgb{colour[group]}" for group in groups] + [f"other: rgb{OTHER}"]
    if arguments.legend:
        Path(arguments.legend).write_text("\n".join(legend) + "\n")
    print("\n".join(legend))
    return 0


if __name__ == "__main__":
    sys.exit(main())
