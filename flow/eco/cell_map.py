"""Draws where the ECO's cells stand on the die, as a PNG."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COLOURS = {"released": (200, 200, 200), "removed": (40, 90, 220), "added": (220, 40, 40),
           "leaf": (20, 160, 20), "partition": (120, 120, 120)}


def read_def(path):
    die = None
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            match = DIE.match(line)
            if match:
                die = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = PLACED.match(line)
                if match and not PHYSICAL.match(match.group(2)):
                    cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                               int(match.group(4)))
    if die is None or not cells:
        raise SystemExit(f"{path}: no die area or no placed components")
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="released DEF")
    parser.add_argument("--eco", required=True, help="ECO DEF")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    die, start = read_def(args.start)
    _, eco = read_def(args.eco)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    def mark(x, y, colour, size=2):
        col = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        image[max(row - size, 0):row + size, max(col - size, 0):col + size] = colour

    counts = dict.fromkeys(COLOURS, 0)
    for name, (master, x, y) in eco.items():
        if master == "tce_bank":
            continue
        if name in start and not name.startswith("eco_"):
            mark(x, y, COLOURS["released"], 1)
            counts["released"] += 1
    for name, (master, x, y) in start.items():
        if name not in eco and master != "tce_bank":
            mark(x, y, COLOURS["removed"])
            counts["removed"] += 1
    for name, (master, x, y) in eco.items():
        if name not in start:
            kind = "leaf" if name.startswith("eco_clock_leaf") else "added"
            mark(x, y, COLOURS[kind], 4 if kind == "leaf" else 2)
            counts[kind] += 1
    write_png(args.output, image)
    print(f"{args.output}: released {counts['released']} grey, removed {counts['removed']} blue, "
          f"added {counts['added']} red, clock leaves {counts['leaf']} green")
    return 0


if __name__ == "__main__":
    sys.exit(main())
