"""The metal-only change against its base: cells, nets and layers.

Cells are compared by name, master, place and orientation, nets by their
connections and routing, and shapes layer by layer (flow/metal_eco/layers.py).
Any cell that was added, removed, resized or moved fails the script, as
does a change on a held layer.
"""
import argparse
import re
import sys

import layers

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    return text[start.end():text.index(f"END {name}", start.end())]


def components(text):
    cells = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS")):
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    return cells


def nets(text):
    result = {}
    for entry in re.split(r"^\s*-\s+", section(text, "NETS"), flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        result[name] = " ".join(entry.split())
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--held", nargs="*", default=[])
    parser.add_argument("--extra", nargs="*", default=[], help="files whose lines go into the report")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start_text = open(arguments.start).read()
    eco_text = open(arguments.eco).read()
    before = components(start_text)
    after = components(eco_text)
    changes = {"added": sorted(set(after) - set(before)), "removed": sorted(set(before) - set(after)),
               "resized": [], "moved": []}
    for name in sorted(set(before) & set(after)):
        if before[name][0] != after[name][0]:
            changes["resized"].append(name)
        elif before[name][1] != after[name][1]:
            changes["moved"].append(name)
    start_nets = nets(start_text)
    eco_nets = nets(eco_text)
    rerouted = sorted(name for name in eco_nets if start_nets.get(name) != eco_nets[name])
    new_nets = [name for name in rerouted if name not in start_nets]

    lines = [f"start {arguments.start}"]
    for key in ("added", "removed", "resized", "moved"):
        lines.append(f"cells {key:<8} {len(changes[key]):6d}")
    lines.append(f"nets rerouted {len(rerouted)}, of them new {len(new_nets)}")
    for extra in arguments.extra:
        lines += [line.rstrip("\n") for line in open(extra)]
    tech_vias = layers.tech_via_layers(arguments.tech_lef)
    before_shapes = layers.shapes(arguments.start, tech_vias)
    after_shapes = layers.shapes(arguments.eco, tech_vias)
    table, changed = layers.compare(before_shapes, after_shapes)
    lines += table
    held_changed = [layer for layer in arguments.held if layer in changed]
    lines.append(f"held layers: {' '.join(arguments.held) or 'none'}, "
                 f"{'changed: ' + ' '.join(held_changed) if held_changed else 'unchanged'}")
    lines.append("rerouted: " + " ".join(rerouted))
    for key in ("added", "removed", "resized", "moved"):
        if changes[key]:
            lines.append(f"{key}: " + " ".join(changes[key][:50]))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("rerouted:")))
    failed = [key for key in ("added", "removed", "resized", "moved") if changes[key]]
    if failed or held_changed:
        sys.exit(f"metal eco report: cells {' '.join(failed) or 'unchanged'}, "
                 f"held layers changed: {' '.join(held_changed) or 'none'}")


if __name__ == "__main__":
    main()
