#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        name, body = match.groups()
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"LAYER (\S+)", body).group(1)
        x, y = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", body).groups()
        pins.append((name.replace("\\", ""), layer, float(x) / units, float(y) / units))
    blocks = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) tce_bank \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
        name, x, y, orient = match.groups()
        blocks.append((name, float(x) / units, float(y) / units, orient))
    return die, pins, blocks


def main():
    parser = argparse.ArgumentParser(
        description="Write the frozen outline and pin places of a placed level.")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    die, pins, blocks = read_def(args.def_file)
    lines = [
        f"# outline and pin places of {args.level}, frozen at RTL freeze (commit {args.commit})",
        "# written by flow/scripts/freeze_outline.py (make freeze-outline) from the placed layout",
        f'level = "{args.level}"',
        "die = [" + ", ".join(f"{value:.3f}" for value in die) + "]",
        "",
        "# name, layer, x, y of each signal pin's origin, ordered by edge position",
        "pins = ["]
    for name, layer, x, y in sorted(pins, key=lambda pin: (-pin[3], pin[2], pin[0])):
        lines.append(f'  ["{name}", "{layer}", {x:.3f}, {y:.3f}],')
    lines.append("]")
    if blocks:
        lines += ["", "# name, x, y and orientation of each partition", "partitions = ["]
        for name, x, y, orient in sorted(blocks):
            lines.append(f'  ["{name}", {x:.3f}, {y:.3f}, "{orient}"],')
        lines.append("]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(pins)} pins, {len(blocks)} partitions, die {die}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
