"""Draws the spare cells of a layout as a PNG: other cells grey, free
spares blue and spares that a change uses red."""
import argparse
import re
import sys

import numpy as np

sys.path.insert(0, "flow/eco")
from cell_map import read_def, write_png  # noqa: E402


def used_spares(path, prefix):
    text = open(path).read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    body = text[start.end():text.index("END NETS", start.end())]
    used = set()
    for entry in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        if name.startswith(prefix):
            continue
        for instance in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", entry.split("+")[0]):
            if instance.startswith(prefix):
                used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    die, cells = read_def(arguments.layout)
    used = used_spares(arguments.layout, arguments.prefix)
    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    image = np.full((height, arguments.width, 3), 255, dtype=np.uint8)

    def mark(x, y, colour, size):
        col = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        image[max(row - size, 0):row + size, max(col - size, 0):col + size] = colour

    counts = {"cells": 0, "free": 0, "used": 0}
    for name, (master, x, y) in cells.items():
        if not name.startswith(arguments.prefix) and master != "tce_bank":
            mark(x, y, (200, 200, 200), 1)
            counts["cells"] += 1
    for name, (master, x, y) in cells.items():
        if name.startswith(arguments.prefix) and not master.startswith("TIE"):
            kind = "used" if name in used else "free"
            mark(x, y, (220, 40, 40) if kind == "used" else (40, 90, 220), 3 if kind == "used" else 2)
            counts[kind] += 1
    if counts["free"] + counts["used"] == 0:
        sys.exit(f"{arguments.layout}: no spare cells named {arguments.prefix}*")
    write_png(arguments.output, image)
    print(f"{arguments.output}: {counts['cells']} cells grey, {counts['free']} free spares blue, "
          f"{counts['used']} used spares red")


if __name__ == "__main__":
    main()
