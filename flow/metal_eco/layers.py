"""Wire and via shapes of two DEFs compared layer by layer.

Each routed segment, via and patch of the NETS and SPECIALNETS sections is
a shape on its layer (a via counts on its cut layer). A shape that is in one
file and not the other, on the same net, is counted as added or removed.
The held layers given must show no change, or the script fails.
"""
import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")


def via_layers(text):
    """Cut layer of each via that the DEF defines, and of the kit's vias by name."""
    layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", text.split("VIAS", 1)[1].split("END VIAS")[0]
                             if "\nVIAS" in text else "", re.S | re.M):
        cuts = re.findall(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", match.group(2))
        if cuts:
            layers[match.group(1)] = cuts[0]
    return layers


def tech_via_layers(path):
    """Cut layer of each via of the technology LEF."""
    layers = {}
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", open(path).read(), re.S | re.M):
        cuts = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)
                if re.fullmatch(r"V\d+", layer)]
        if cuts:
            layers[match.group(1)] = cuts[0]
    return layers


def shapes(path, tech_vias=None):
    text = open(path).read()
    vias = dict(tech_vias or {})
    vias.update(via_layers(text))
    result = Counter()
    for section in ("SPECIALNETS", "NETS"):
        start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
        if not start:
            continue
        body = text[start.end():text.index(f"END {section}", start.end())]
        for net in re.split(r"^\s*-\s+", body, flags=re.M)[1:]:
            name = net.split(None, 1)[0]
            for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", net)[1:]:
                tokens = statement.split()
                if not tokens:
                    continue
                layer = tokens[0]
                rest = statement.split(None, 1)[1] if len(tokens) > 1 else ""
                rest = re.split(r"\+\s*(?:SHAPE|USE|WEIGHT|SOURCE|PROPERTY)", rest)[0]
                points = POINT.findall(rest)
                words = [word for word in re.sub(POINT, " ", rest).split() if not re.fullmatch(r"[\d.]+", word)]
                last = None
                for index, point in enumerate(points):
                    x, y = point
                    if last is not None:
                        x = last[0] if x == "*" else x
                        y = last[1] if y == "*" else y
                        result[(layer, name, "wire", last, (x, y))] += 1
                    last = (x, y)
                if "RECT" in rest and points:
                    result[(layer, name, "patch", tuple(points))] += 1
                for word in words:
                    if word in vias:
                        cut = vias[word]
                        result[(cut, name, "via", word, last)] += 1
                    elif word.upper().startswith("VIA"):
                        cut = word
                        result[(cut, name, "via", word, last)] += 1
    return result


def layer_of(key):
    return key[0]


def compare(before, after):
    """Table lines of shapes per layer, and the layers that changed."""
    removed = Counter()
    added = Counter()
    total = Counter()
    for key, count in before.items():
        total[layer_of(key)] += count
        if after[key] < count:
            removed[layer_of(key)] += count - after[key]
    for key, count in after.items():
        if before[key] < count:
            added[layer_of(key)] += count - before[key]
    lines = ["layer       shapes   removed     added"]
    for layer in sorted(set(total) | set(added)):
        lines.append(f"{layer:<10} {total[layer]:>7} {removed[layer]:>9} {added[layer]:>9}")
    changed = sorted(layer for layer in set(removed) | set(added) if removed[layer] or added[layer])
    lines.append(f"changed layers: {' '.join(changed) if changed else 'none'}")
    return lines, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    tech_vias = tech_via_layers(arguments.tech_lef)
    before = shapes(arguments.start, tech_vias)
    after = shapes(arguments.eco, tech_vias)
    if not before or not after:
        sys.exit("layers: no routed shapes read")
    lines, changed = compare(before, after)
    held_changed = [layer for layer in arguments.held if layer in changed]
    lines.append(f"held layers: {' '.join(arguments.held) if arguments.held else 'none'}, "
                 f"{'changed: ' + ' '.join(held_changed) if held_changed else 'unchanged'}")
    print("\n".join(lines))
    if held_changed:
        sys.exit(1)


if __name__ == "__main__":
    main()
