import argparse
import re
import sys

parser = argparse.ArgumentParser(description="compare an ECO layout's DEF with the released one")
parser.add_argument("start", help="DEF of the released layout")
parser.add_argument("eco", help="DEF of the ECO layout")
parser.add_argument("--fill", default="FILLER*,DECAP*", help="masters that are fill, comma separated globs")
parser.add_argument("--out", help="file for the figures")
args = parser.parse_args()

fill_patterns = [re.compile(p.replace("*", ".*") + "$") for p in args.fill.split(",")]


def is_fill(master):
    return any(p.match(master) for p in fill_patterns)


def sections(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*);", text, re.M).group(1).split()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    cells = {}
    for entry in components.split(";")[1:]:
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED) (?:\( (-?\d+) (-?\d+) \) (\S+))?", entry)
        cells[name] = (master, place.groups() if place else None)
    ports = {}
    for entry in re.split(r"\n\s*- ", pins)[1:]:
        name = entry.split()[0]
        ports[name] = " ".join(entry.split()[1:])
    return die, cells, ports


start_die, start_cells, start_ports = sections(args.start)
eco_die, eco_cells, eco_ports = sections(args.eco)

start_logic = {n: c for n, c in start_cells.items() if not is_fill(c[0])}
eco_logic = {n: c for n, c in eco_cells.items() if not is_fill(c[0])}
added = sorted(set(eco_logic) - set(start_logic))
removed = sorted(set(start_logic) - set(eco_logic))
kept = set(start_logic) & set(eco_logic)
resized = sorted(n for n in kept if start_logic[n][0] != eco_logic[n][0])
moved = sorted(n for n in kept if start_logic[n][1] != eco_logic[n][1])
moved_unchanged = sorted(set(moved) - set(resized))
changed_ports = sorted(n for n in set(start_ports) | set(eco_ports) if start_ports.get(n) != eco_ports.get(n))

lines = [
    f"outline {'same' if start_die == eco_die else 'CHANGED'}",
    f"ports changed {len(changed_ports)}",
    f"cells added {len(added)}",
    f"cells removed {len(removed)}",
    f"cells resized {len(resized)}",
    f"cells moved {len(moved)}",
    f"cells moved but not resized {len(moved_unchanged)}",
]
for label, names in (("added", added), ("removed", removed), ("resized", resized),
                     ("moved", moved), ("ports changed", changed_ports)):
    if names:
        lines.append(f"{label}: {' '.join(names)}")
report = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as file:
        file.write(report)
print(report, end="")

if start_die != eco_die or changed_ports or moved_unchanged:
    print("the ECO layout moves what sign-off holds frozen")
    sys.exit(1)
