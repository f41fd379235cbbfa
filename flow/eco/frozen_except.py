"""Writes the ECO's [frozen] table, with the cells that the ECO removed or moved as exceptions."""

import argparse
import bisect
import re
import sys

HEADER = "# written by 'make eco-frozen' (flow/eco/frozen_except.py) from the ECO layout's report\n"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+\S+")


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


def read_components(path):
    names = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = COMPONENT.match(line)
                if match:
                    names.append(match.group(1).replace("\\", ""))
    if not names:
        raise SystemExit(f"{path}: no components")
    return names


def prefixes(name):
    # cut points at the hierarchy and bus separators, longest first
    cuts = [index for index, char in enumerate(name) if char in ".["]
    return [name[:index + 1] for index in reversed(cuts)]


def patterns(names, start_cells):
    """A pattern stands for names where it matches no other cell of the start."""
    wanted = set(names)
    chosen = []
    covered = set()
    for name in sorted(names):
        if name in covered:
            continue
        best = None
        for prefix in prefixes(name):
            first = bisect.bisect_left(start_cells, prefix)
            last = bisect.bisect_left(start_cells, prefix + "\uffff")
            matches = start_cells[first:last]
            if len(matches) < 2 or not set(matches) <= wanted:
                break
            best = (prefix + "*", matches)
        if best:
            chosen.append(best[0])
            covered |= set(best[1])
        else:
            chosen.append(name)
            covered.add(name)
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--start", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    lists = read_report(args.report)
    start_cells = sorted(read_components(args.start))
    removed = patterns(lists["removed"], start_cells)
    moved = patterns(sorted(set(lists["moved"]) - set(lists["removed"])), start_cells)
    reason = (f"the ECO drives each port and bank's grant from the new allocation logic and removes "
              f"the {len(lists['removed'])} cells of the release 1.0 spine that no longer drive anything, and "
              f"legalizing the new and resized cells moved {len(lists['moved'])} neighbours; no other cell of "
              f"the routed release 1.0 top moves")
    with open(args.output, "w") as out:
        out.write(HEADER)
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["ports", "pins", "pin_order", "outline", "placement"]\n')
        out.write(f'reason = "{reason}"\n')
        out.write("except = [\n")
        out.write(f"  # removed: the released allocation logic behind the grants and its buffers "
                  f"({len(lists['removed'])} cells)\n")
        for name in removed:
            out.write(f'  "{name}",\n')
        out.write(f"  # moved: neighbours of new and resized cells, legalized on their rows "
                  f"({len(set(lists['moved']) - set(lists['removed']))} cells)\n")
        for name in moved:
            out.write(f'  "{name}",\n')
        out.write("]\n")
    print(f"frozen exceptions: {len(lists['removed'])} removed as {len(removed)} entries, "
          f"{len(lists['moved'])} moved as {len(moved)} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
