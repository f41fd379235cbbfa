#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SKIPPED = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))


class NetlistError(Exception):
    pass


def statements(path):
    with open(path) as handle:
        text = handle.read()
    words = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        if match.lastgroup in ("escaped", "word", "symbol"):
            word = match.group()
            if word == ";":
                yield words
                words = []
            elif word == "endmodule":
                if words:
                    raise NetlistError(f"{path}: endmodule inside a statement")
                yield [word]
            else:
                words.append(word.lstrip("\\") if match.lastgroup == "escaped" else word)
        position = match.end()
    if words:
        raise NetlistError(f"{path}: text after the last statement")


def read_modules(paths):
    modules = {}
    for path in paths:
        current = None
        for words in statements(path):
            if words[0] == "module":
                current = modules.setdefault(words[1], [])
            elif words[0] == "endmodule":
                current = None
            elif current is None:
                raise NetlistError(f"{path}: '{' '.join(words[:4])}' outside a module")
            elif words[0] in SKIPPED:
                continue
            elif len(words) >= 3 and words[1] != "#" and words[2] == "(":
                current.append(words[0])
            else:
                raise NetlistError(f"{path}: cannot read '{' '.join(words[:6])}'")
    return modules


def count_cells(modules, name, counts, multiple=1, depth=0):
    if depth > 32:
        raise NetlistError(f"hierarchy too deep at {name}")
    for cell in modules[name]:
        if cell in modules:
            count_cells(modules, cell, counts, multiple, depth + 1)
        else:
            counts[cell] = counts.get(cell, 0) + multiple


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist.")
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--top", help="top module; default: the one that no other module instantiates")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share allowed, in percent")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
        top = arguments.top
        if top is None:
            used = {cell for cells in modules.values() for cell in cells}
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"top module not clear among {', '.join(tops) or 'no modules'}")
            top = tops[0]
        if top not in modules:
            raise NetlistError(f"no module {top}")
        counts = {}
        count_cells(modules, top, counts)
    except (NetlistError, OSError) as error:
        print(f"vt share: {error}", file=sys.stderr)
        return 1

    flavours = {suffix: 0 for suffix, _ in FLAVOURS}
    physical = 0
    others = {}
    for cell, count in counts.items():
        match = STANDARD_CELL.search(cell)
        if match and PHYSICAL_ONLY.match(cell):
            physical += count
        elif match:
            flavours[match.group(1)] += count
        else:
            others[cell] = count
    total = sum(flavours.values())
    if total == 0:
        print(f"vt share: no standard cells under {top}", file=sys.stderr)
        return 1

    print(f"{top}: {total} standard cells, without {physical} fill, tap and decap cells")
    for suffix, name in FLAVOURS:
        print(f"{name:<5} {flavours[suffix]:>7}  {100.0 * flavours[suffix] / total:5.1f}%")
    for cell, count in sorted(others.items()):
        print(f"not counted: {count} {cell}")
    share = 100.0 * flavours["SL"] / total
    if share > arguments.limit:
        print(f"VT SHARE FAIL: SLVT {share:.1f}% is over {arguments.limit:g}%")
        return 1
    print(f"VT SHARE PASS: SLVT {share:.1f}%, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
