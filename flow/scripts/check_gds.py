import re
import sys

import pya

# inputs come as klayout -rd variables: gds_file, def_file, lef_file, and for
# a level that places a hardened block also block and block_def


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
        places[name] = (master, int(x), int(y), orient)
    return units, die, count, places


def lef_extent(path, units):
    xs, ys = [], []
    for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", open(path).read()):
        x1, y1, x2, y2 = (round(float(v) * units) for v in rect)
        xs += [x1, x2]
        ys += [y1, y2]
    return [min(xs), min(ys), max(xs), max(ys)]


failures = []


def check(ok, text):
    print(("ok      " if ok else "FAIL    ") + text)
    if not ok:
        failures.append(text)


def microns(box, units):
    return "(" + ", ".join(f"{v / units:g}" for v in box) + ")"


layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
check(len(tops) == 1, f"{len(tops)} top cell(s): {', '.join(cell.name for cell in tops[:5])}")
top = tops[0]

units, die, count, places = read_def(def_file)
scale = layout.dbu * units

# The outline reaches as far as the abstract says, which includes the implant
# and supply shapes that stand a few nanometres over the die edge.
box = top.bbox()
outline = [round(v * scale) for v in (box.left, box.bottom, box.right, box.top)]
abstract = lef_extent(lef_file, units)
print(f"        die {microns(die, units)}, abstract {microns(abstract, units)}, "
      f"top cell {top.name} {microns(outline, units)} um")
check(outline[0] >= abstract[0] and outline[1] >= abstract[1]
      and outline[2] <= abstract[2] and outline[3] <= abstract[3],
      f"{top.name} stays inside its abstract")
check(outline[0] <= die[0] and outline[1] <= die[1] and outline[2] >= die[2] and outline[3] >= die[3],
      f"{top.name} covers the die")

# every placed component is a cell instance, vias aside
children = [inst.cell.name for inst in top.each_inst() if not inst.cell.name.startswith("VIA")]
check(len(children) == count, f"{top.name} holds {len(children)} cell instances, its DEF {count} components")

# hardened block copies, each where the DEF places it
block_copies = 1
if "block" in globals():
    block_cell = layout.cell(block)
    check(block_cell is not None and not block_cell.is_empty(), f"cell {block} exists and has layout")
    _, block_die, block_count, _ = read_def(block_def)
    expected = {name: place for name, place in places.items() if place[0] == block}
    found = []
    for instance in top.each_inst():
        if instance.cell.name == block:
            trans = instance.cplx_trans
            found.append((round(trans.disp.x * scale), round(trans.disp.y * scale), trans.is_mirror()))
    block_copies = len(found)
    check(len(found) == len(expected), f"{len(found)} instances of {block}, {len(expected)} in the DEF")

    # The DEF gives the lower-left corner of the placed outline, and FN mirrors about the y axis.
    for name, (_, x, y, orient) in sorted(expected.items()):
        mirrored = orient == "FN"
        origin = (x + block_die[2] if mirrored else x - block_die[0], y - block_die[1], mirrored)
        check(origin in found, f"{name} at ({x / units:g}, {y / units:g}) {orient}")

    block_children = [inst.cell.name for inst in block_cell.each_inst() if not inst.cell.name.startswith("VIA")]
    check(len(block_children) == block_count,
          f"{block} holds {len(block_children)} cell instances, its DEF {block_count} components")
    children = block_children

# cells without layout, where only the kit's memories may be empty
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
memories = [name for name in empty if name.startswith("fakeram")]
check(len(empty) == len(memories), f"no empty cells but the memories ({', '.join(empty) or 'none'})")
for name in memories:
    print(f"note    {name} ({children.count(name) * block_copies} instances) has no layout in the kit "
          f"and is an empty cell")

# klayout exits 0 on a SystemExit that carries a message, so the code is given
if failures:
    print(f"GDS check of {gds_file} fails on {len(failures)} item(s)")
    sys.exit(1)
print(f"GDS check of {gds_file} passes")
