#!/usr/bin/env python3
import argparse
import re
import sys

import frozen_outline

NORTH_PORTS = re.compile(r"^(req|rsp)(\d)_|^(clk|rst_n)$")
SOUTH_PORTS = re.compile(r"^(fire)(\d)_|^ring_|^scan_|^test_mode$")
NORTH_AXIS = ("clk", "rst_n")
SOUTH_AXIS = ("ring_clk", "ring_rst_n")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef(path, macro):
    text = open(path).read()
    body = text[text.index(f"MACRO {macro}"):]
    body = body[:body.index(f"END {macro}")]
    width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = []
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
        name, pin = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin)
        pins.append((name, *map(float, rect.groups())))
    return width, height, pins


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "rows": [], "wire_layers": set(),
              "supply": {}}

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)",
                             text, re.M):
        x, y, _, count, rows, step, _ = match.groups()
        design["rows"].append((float(x) / units, float(y) / units,
                               (float(x) + int(count) * float(step)) / units))

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(?: \+ \S+)*? \+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)",
                             section):
        name, master, _, x, y, orient = match.groups()
        design["components"][name] = (master, float(x) / units, float(y) / units, orient)

    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        name, body = match.groups()
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        layer = re.search(r"LAYER (\S+)", body)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
        if layer and place:
            design["pins"][name] = (layer.group(1), float(place.group(1)) / units,
                                    float(place.group(2)) / units)

    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        net, body = match.groups()
        stripes = design["supply"].setdefault(net, {})
        for shape in re.finditer(r"(M\d|Pad) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                 body):
            layer, _, x1, y1, x2, y2 = shape.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.setdefault(layer, []).append(
                tuple(float(v) / units for v in (x1, y1, x2, y2)))

    if "\nNETS" in text:
        section = text[text.index("\nNETS"):text.index("END NETS")]
        design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def rule(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def transformed_pins(pins, width, height, x, y, orient):
    flipped_x = orient in ("FN", "S")
    flipped_y = orient in ("FS", "S")
    for name, x1, y1, x2, y2 in pins:
        if flipped_x:
            x1, x2 = width - x2, width - x1
        if flipped_y:
            y1, y2 = height - y2, height - y1
        yield name, x + (x1 + x2) / 2, y + (y1 + y2) / 2


def check_partitions(design, bank, report, args):
    width, height, pins = bank
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    axis = (die_x0 + die_x1) / 2
    banks = {name: value for name, value in design["components"].items() if value[0] == args.bank}
    report.rule(len(banks) == 4, f"{len(banks)} instances of {args.bank}, 4 planned")

    for name, (_, x, y, orient) in sorted(banks.items()):
        west = x + width / 2 < axis
        wanted = "N" if west else "FN"
        report.rule(orient == wanted,
                    f"{name} at ({x:.3f}, {y:.3f}) is {orient}, {'west' if west else 'east'} "
                    f"of the spine wants {wanted}")
        spine_edge = x + width if west else x
        far = max(abs(px - spine_edge) for _, px, _ in transformed_pins(pins, width, height, x, y, orient))
        report.rule(far <= 1.0, f"{name} signal pins lie within {far:.3f} um of the spine-facing edge")

    boxes = {name: (x, y, x + width, y + height) for name, (_, x, y, _) in banks.items()}
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) > max(a[0], b[0]):
                low, high = sorted((a, b), key=lambda box: box[1])
                gap = high[1] - low[3]
                region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            elif min(a[3], b[3]) > max(a[1], b[1]):
                low, high = sorted((a, b), key=lambda box: box[0])
                gap = high[0] - low[2]
                region = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
            else:
                continue
            rows = [row for row in design["rows"]
                    if region[1] <= row[1] < region[3] and row[0] < region[2] and row[2] > region[0]]
            row_width = sum(min(row[2], region[2]) - max(row[0], region[0]) for row in rows)
            if row_width > 0.5 * (region[2] - region[0]) * max(1, (region[3] - region[1]) / 0.27):
                print(f"info  {first} and {second}: {gap:.3f} um holds the spine's rows")
                continue
            report.rule(gap <= args.max_channel,
                        f"plain channel between {first} and {second} is {gap:.3f} um, "
                        f"at most {args.max_channel}")


def check_pins(design, report):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    axis = (die_x0 + die_x1) / 2
    pins = design["pins"]
    edges = {"north": [], "south": []}
    for name, (layer, x, y) in sorted(pins.items()):
        if NORTH_PORTS.match(name):
            edge, at_edge = "north", abs(y - die_y1) < 1.0
        elif SOUTH_PORTS.match(name):
            edge, at_edge = "south", abs(y - die_y0) < 1.0
        else:
            report.rule(False, f"pin {name} belongs to no planned edge")
            continue
        edges[edge].append((name, x))
        if not at_edge:
            report.rule(False, f"pin {name} at ({x:.3f}, {y:.3f}) is off the {edge} edge")
    for edge, placed in edges.items():
        report.rule(all(abs(pins[name][2] - (die_y1 if edge == 'north' else die_y0)) < 1.0
                        for name, _ in placed), f"{len(placed)} pins on the {edge} edge")

    for edge, pattern, count in (("north", NORTH_PORTS, 4), ("south", SOUTH_PORTS, 2)):
        spans = {}
        for name, x in edges[edge]:
            match = pattern.match(name)
            if match and match.group(2) is not None:
                low, high = spans.get(int(match.group(2)), (x, x))
                spans[int(match.group(2))] = (min(low, x), max(high, x))
        ordered = all(spans[port][1] < spans[port + 1][0] for port in range(count - 1)
                      if port in spans and port + 1 in spans)
        report.rule(len(spans) == count and ordered,
                    f"{edge} ports 0 to {count - 1} in order from west to east: "
                    + ", ".join(f"{port} {low:.1f}-{high:.1f}" for port, (low, high) in sorted(spans.items())))

    for name in NORTH_AXIS + SOUTH_AXIS:
        if name not in pins:
            report.rule(False, f"pin {name} is missing")
            continue
        offset = pins[name][1] - axis
        report.rule(abs(offset) <= 1.0, f"{name} lies {offset:+.3f} um from the spine axis")


def check_layers(design, report, args):
    top = LAYER_ORDER.index(args.top_layer)
    high_pins = [name for name, (layer, _, _) in design["pins"].items() if LAYER_ORDER.index(layer) > top]
    report.rule(not high_pins, f"no signal pin above {args.top_layer} ({len(high_pins)} found)")
    high_wires = sorted(layer for layer in design["wire_layers"]
                        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    wires = ", ".join(sorted(design["wire_layers"] & set(LAYER_ORDER))) or "none yet"
    report.rule(not high_wires, f"signal wires on {wires}, none above {args.top_layer}")

    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for net in ("VDD", "VSS"):
        stripes = design["supply"].get(net, {})
        across = [s for s in stripes.get("M8", []) if min(s[0], s[2]) - die_x0 < 1.0 and die_x1 - max(s[0], s[2]) < 1.0]
        down = [s for s in stripes.get("M9", []) if min(s[1], s[3]) - die_y0 < 1.0 and die_y1 - max(s[1], s[3]) < 1.0]
        report.rule(len(across) >= 2 and len(down) >= 2,
                    f"{net} mesh: {len(across)} M8 straps across the die, {len(down)} M9 straps down it")
        report.rule("Pad" not in stripes, f"{net} has no straps above M9")


def check_frozen(design, report, args):
    pins = {name.replace("\\", ""): value for name, value in design["pins"].items()}
    blocks = {name: (x, y, orient) for name, (master, x, y, orient) in design["components"].items()
              if master == args.bank}
    failures = frozen_outline.compare(args.frozen, design["die"], pins, blocks)
    for failure in failures:
        report.rule(False, failure)
    report.rule(not failures, f"outline, {len(pins)} pins and {len(blocks)} partitions as frozen in {args.frozen}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--bank", default="tce_bank")
    parser.add_argument("--max-channel", type=float, default=10.0)
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--frozen", required=True, help="frozen outline, pin places and partitions")
    args = parser.parse_args()

    design = read_def(args.def_file)
    bank = read_lef(args.bank_lef, args.bank)
    report = Report()
    check_partitions(design, bank, report, args)
    check_pins(design, report)
    check_layers(design, report, args)
    check_frozen(design, report, args)
    print(f"{report.failures} rules failed" if report.failures else "floorplan rules met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
