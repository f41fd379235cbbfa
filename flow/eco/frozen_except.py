"""Writes the ECO's [frozen] table, with the cells that the ECO removed or moved as exceptions."""

import argparse
import sys

HEADER = "# written by 'make eco-frozen' (flow/eco/frozen_except.py) from the ECO layout's report\n"


def read_report(path):
    lists = {}
    with open(path) as report:
        for line in report:
            kind, colon, names = line.partition(":")
            if colon and kind in ("removed", "moved", "added", "resized"):
                lists[kind] = names.split()
    for kind in ("removed", "moved"):
        if kind not in lists:
            raise SystemExit(f"{path}: no '{kind}:' line")
    return lists


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--start", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    lists = read_report(args.report)
    names = sorted(set(lists["removed"]) | set(lists["moved"]))
    reason = (f"the ECO replaces the logic cones of the changed registers, so {len(lists['removed'])} cells of the "
              f"release 1.0 spine are removed, and legalizing the new and resized cells moved "
              f"{len(lists['moved'])} neighbours; no other cell of the routed release 1.0 top moves")
    with open(args.output, "w") as out:
        out.write(HEADER)
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        out.write(f'reason = "{reason}"\n')
        out.write("except = [\n")
        for name in names:
            out.write(f'  "{name}",\n')
        out.write("]\n")
    print(f"frozen exceptions: {len(lists['removed'])} removed, {len(lists['moved'])} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
