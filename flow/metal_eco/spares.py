"""Spare and tie cells of each level against its cells, and all levels
against release 1.1. The share of spares at each level must lie within the
bounds given; the top counts its own cells and the partition's four times
over for all levels."""
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?(\S+)\s*\(", re.M)


def cells(path, prefix):
    counts = Counter()
    kinds = Counter()
    for master, name in CELL.findall(open(path).read()):
        counts["cells"] += 1
        if name.startswith(prefix):
            if master.startswith("TIE"):
                counts["ties"] += 1
            else:
                counts["spares"] += 1
                kinds[master] += 1
    return counts, kinds


def main():
    parser = argparse.ArgumentParser()
    for option in ("--bank", "--top", "--prefix"):
        parser.add_argument(option, required=True)
    # the release columns are printed only when both earlier netlists are given
    parser.add_argument("--released-bank")
    parser.add_argument("--released-top")
    parser.add_argument("--min-percent", type=float, required=True)
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()
    levels = {"partition": cells(arguments.bank, arguments.prefix),
              "top": cells(arguments.top, arguments.prefix)}
    compare = bool(arguments.released_bank and arguments.released_top)
    if compare:
        released = {"partition": cells(arguments.released_bank, arguments.prefix)[0]["cells"],
                    "top": cells(arguments.released_top, arguments.prefix)[0]["cells"]}
    failed = []
    print("level       cells  spares  ties  share" + ("  release 1.1" if compare else ""))
    for level, (counts, kinds) in levels.items():
        if counts["cells"] == 0:
            sys.exit(f"spare cells: no cells read for the {level}")
        share = 100.0 * counts["spares"] / counts["cells"]
        print(f"{level:<10} {counts['cells']:6d}  {counts['spares']:6d}  {counts['ties']:4d}  {share:4.1f}%"
              + (f"  {released[level]:6d}" if compare else ""))
        if not arguments.min_percent <= share <= arguments.max_percent:
            failed.append(f"{level} {share:.1f}%")
    total = 4 * levels["partition"][0]["cells"] + levels["top"][0]["cells"]
    spares = 4 * levels["partition"][0]["spares"] + levels["top"][0]["spares"]
    ties = 4 * levels["partition"][0]["ties"] + levels["top"][0]["ties"]
    line = f"all levels {total:6d}  {spares:6d}  {ties:4d}  {100.0 * spares / total:4.1f}%"
    if compare:
        line += f"  {4 * released['partition'] + released['top']:6d}"
    print(line)
    mix = levels["partition"][1]
    print("partition mix: " + ", ".join(f"{master} {count}" for master, count in sorted(mix.items())))
    if failed:
        sys.exit(f"spare cells: share outside {arguments.min_percent}% to {arguments.max_percent}%: {', '.join(failed)}")


if __name__ == "__main__":
    main()
