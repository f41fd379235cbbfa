#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BLOCK = "tce_bank"
SPINE_NODE = "u_spine.u_ring_node."


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", section):
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for name, body in re.findall(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        direction = re.search(r"DIRECTION (\S+)", body).group(1)
        layer = re.search(r"LAYER (\S+)", body).group(1)
        x, y = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", body).groups()
        pins[name] = (direction, layer, float(x) / units, float(y) / units)

    nets = {}
    if "\nNETS" in text:
        section = text[text.index("\nNETS"):text.index("END NETS")]
        for name, body in re.findall(r"^\s+- (\S+)(.*?);", section, re.S | re.M):
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return die, components, pins, nets


def read_lef_pins(paths):
    directions = defaultdict(dict)
    sizes = {}
    shapes = defaultdict(dict)
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[macro] = tuple(map(float, size.groups()))
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1\b", body, re.S):
                direction = re.search(r"DIRECTION (\S+)", pin_body)
                directions[macro][pin] = direction.group(1) if direction else "INOUT"
                rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body)
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    shapes[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return directions, sizes, shapes


def read_sdc(path):
    constraints = defaultdict(dict)
    commands = open(path).read().replace("\\\n", " ").splitlines()
    for command in commands:
        ports = [port for group in re.findall(r"get_ports \{([^}]*)\}", command) for port in group.split()]
        clock = re.search(r"create_clock -name (\S+)", command)
        delay = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max)", command)
        case = re.match(r"set_case_analysis (\S+)", command)
        bound = re.match(r"set_max_delay -ignore_clock_latency\s+-from .* (\S+)$", command)
        for port in ports:
            if clock:
                constraints[port]["clock"] = clock.group(1)
            elif delay:
                kind, value, clock_name, limit = delay.groups()
                constraints[port][(kind, limit)] = (clock_name, float(value))
            elif case:
                constraints[port]["case"] = case.group(1)
            elif bound:
                constraints[port]["asynchronous"] = float(bound.group(1))
    return constraints


class Netlist:
    def __init__(self, components, pins, nets, directions):
        self.components = components
        self.pins = pins
        self.directions = directions
        self.net_of = {}
        self.members = nets
        for net, members in nets.items():
            for member in members:
                self.net_of[member] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            # a top input drives its net
            return "OUTPUT" if self.pins[pin][0] == "INPUT" else "INPUT"
        return self.directions[self.components[inst][0]].get(pin, "INOUT")

    def is_register(self, inst):
        return inst != "PIN" and "CLK" in self.directions[self.components[inst][0]]

    def is_block(self, inst):
        return inst != "PIN" and self.components[inst][0] == BLOCK

    # registers, partition pins and top ports that drive a pin through plain logic
    def sources(self, inst, pin):
        found, stack, seen = set(), [(inst, pin)], set()
        while stack:
            member = stack.pop()
            net = self.net_of.get(member)
            if net is None or net in seen:
                continue
            seen.add(net)
            for driver in self.members[net]:
                if self.direction(*driver) != "OUTPUT":
                    continue
                cell = driver[0]
                if cell == "PIN" or self.is_block(cell) or self.is_register(cell):
                    found.add(driver)
                    continue
                stack += [(cell, p) for p, d in self.directions[self.components[cell][0]].items()
                          if d == "INPUT"]
        return found

    # registers, partition pins and top ports that a pin drives through plain logic
    def loads(self, inst, pin):
        found, stack, seen = set(), [(inst, pin)], set()
        while stack:
            member = stack.pop()
            net = self.net_of.get(member)
            if net is None or net in seen:
                continue
            seen.add(net)
            for load in self.members[net]:
                if self.direction(*load) != "INPUT":
                    continue
                cell = load[0]
                if cell == "PIN" or self.is_block(cell) or self.is_register(cell):
                    found.add(load)
                    continue
                stack += [(cell, p) for p, d in self.directions[self.components[cell][0]].items()
                          if d == "OUTPUT"]
        return found


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def budget(constraint, port):
    if "clock" in constraint:
        return "clock"
    if "case" in constraint:
        return f"held at {constraint['case']}"
    if "asynchronous" in constraint:
        return f"asynchronous, {constraint['asynchronous']:g} max"
    for kind in ("input", "output"):
        if (kind, "max") in constraint:
            clock, value = constraint[(kind, "max")]
            return f"{kind} {value:g} ({clock})"
    sys.exit(f"port {port} has no clock, budget or case in the constraints")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def port_table(die, pins, func, shift):
    lines = []
    for edge in ("north", "south", "west", "east"):
        # along the edge from west to east, or from north to south
        vertical = edge in ("west", "east")
        placed = sorted((-y if vertical else x, name) for name, (_, _, x, y) in pins.items()
                        if edge_of(x, y, die) == edge)
        if not placed:
            continue
        groups = []
        for place, name in placed:
            base, index = bus_name(name)
            direction, layer = pins[name][:2]
            key = (base, direction, layer, budget(func[name], name), budget(shift[name], name))
            last = groups[-1] if groups else None
            if last and last["key"] == key and index is not None and last["indices"] \
                    and abs(index - last["indices"][-1]) == 1 \
                    and (len(last["indices"]) == 1 or index - last["indices"][-1] == last["indices"][-1] - last["indices"][-2]):
                last["indices"].append(index)
                last["last"] = abs(place)
            else:
                groups.append({"key": key, "indices": [index] if index is not None else [],
                               "first": abs(place), "last": abs(place)})
        rows = []
        for group in groups:
            base, direction, layer, func_budget, shift_budget = group["key"]
            indices = group["indices"]
            if len(indices) > 1:
                names = f"{base}[{indices[0]}] to [{indices[-1]}]"
            elif indices:
                names = f"{base}[{indices[0]}]"
            else:
                names = base
            span = f"{group['first']:.3f}" if group["first"] == group["last"] else \
                f"{group['first']:.3f} to {group['last']:.3f}"
            rows.append((names, direction.lower(), max(len(indices), 1), layer, span, func_budget, shift_budget))
        pitch = min(abs(b[0] - a[0]) for a, b in zip(placed, placed[1:])) if len(placed) > 1 else 0
        order = "north to south" if vertical else "west to east"
        lines += [f"{edge.capitalize()} edge: {len(placed)} pins from {order}, at least {pitch:.3f} um apart.", ""]
        lines += rst_table(("pins", "dir", "width", "layer", "y (um)" if vertical else "x (um)",
                            "func (ps)", "shift (ps)"), rows)
        lines.append("")
    return lines


def placed_point(block_place, block_size, point):
    _, x, y, orient = block_place
    px, py = point
    if orient == "N":
        return x + px, y + py
    if orient == "FN":
        return x + block_size[0] - px, y + py
    sys.exit(f"orientation {orient} of a partition copy is not handled")


def box_of(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), min(ys), max(xs), max(ys)


def ring_tables(die, components, pins, netlist, block_components, block_size, block_pins):
    # ring order as wired: each partition's ring input, traced back through plain logic
    previous = {}
    for inst, place in components.items():
        if place[0] != BLOCK:
            continue
        drivers = netlist.sources(inst, "ring_in_valid")
        blocks = {d[0] for d in drivers if netlist.is_block(d[0])}
        spine = {d[0] for d in drivers if d[0].startswith(SPINE_NODE)}
        if len(blocks) + (1 if spine else 0) != 1:
            sys.exit(f"{inst}/ring_in_valid has no single ring source: {sorted(drivers)}")
        previous[inst] = blocks.pop() if blocks else "node 0"
    entry = {d[0] for d in netlist.loads("PIN", "ring_in_valid")}
    if not entry or not all(inst.startswith(SPINE_NODE) for inst in entry):
        sys.exit(f"ring_in_valid does not enter ring node 0: {sorted(entry)}")
    exit_registers = {d[0] for d in netlist.sources("PIN", "ring_out_valid") if netlist.is_register(d[0])}
    last = {d[0] for register in exit_registers for d in netlist.sources(register, "D") if netlist.is_block(d[0])}
    if len(exit_registers) != 1 or len(last) != 1:
        sys.exit(f"ring_out_valid is not one register behind one partition: {exit_registers} {last}")
    order = []
    current = "node 0"
    following = {source: inst for inst, source in previous.items()}
    while current in following:
        current = following[current]
        order.append(current)
    if len(order) != len(previous) or order[-1] != next(iter(last)):
        sys.exit(f"the ring does not pass every partition once: {order}")

    # places on the die
    spine_cells = [(x, y) for name, (_, x, y, _) in components.items() if name.startswith(SPINE_NODE)]
    node_cells = [(x, y) for name, (_, x, y, _) in block_components.items() if name.startswith("u_ring_node.")]
    exit_register = next(iter(exit_registers))
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2

    def region(x, y):
        return ("north" if y > centre_y else "south") + ("-west" if x < centre_x else "-east")

    nodes = []
    box = box_of(spine_cells)
    nodes.append(("0", "0", SPINE_NODE.rstrip("."), "R0", "spine column, " + region(*box[:2]).split("-")[0] + " half",
                  f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"))
    hops = []
    point = pins["ring_in_valid"][2:]
    hops.append(("ring_in_valid pin", "node 0", point, ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)))
    point = hops[-1][3]
    label = "node 0"
    for number, inst in enumerate(order, start=1):
        place = components[inst]
        corners = [placed_point(place, block_size, p) for p in node_cells]
        box = box_of(corners)
        orientation = {"N": "R0", "FN": "MY"}[place[3]]
        nodes.append((str(number), str(number), f"{inst}/u_ring_node", orientation,
                      f"{region(place[1] + block_size[0] / 2, place[2] + block_size[1] / 2)}, "
                      f"lower left ({place[1]:.3f}, {place[2]:.3f})",
                      f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"))
        in_pin = placed_point(place, block_size, block_pins["ring_in_valid"])
        out_pin = placed_point(place, block_size, block_pins["ring_out_valid"])
        hops.append((label, f"{inst} ring_in_valid", point, in_pin))
        hops.append((f"{inst} ring_in_valid", f"{inst} ring_out_valid", in_pin, out_pin))
        point = out_pin
        label = f"{inst} ring_out_valid"
    _, x, y, _ = components[exit_register]
    hops.append((label, "return register", point, (x, y)))
    hops.append(("return register", "ring_out_valid pin", (x, y), pins["ring_out_valid"][2:]))

    rows = [(f"{i}", a, b, f"({p[0]:.1f}, {p[1]:.1f})", f"({q[0]:.1f}, {q[1]:.1f})",
             f"{abs(p[0] - q[0]) + abs(p[1] - q[1]):.0f}") for i, (a, b, p, q) in enumerate(hops, start=1)]
    return (rst_table(("node", "hop", "instance", "orientation", "place", "node cells on the die (um)"), nodes),
            rst_table(("step", "from", "to", "from (um)", "to (um)", "distance (um)"), rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed top DEF")
    parser.add_argument("--block-def", required=True, help="placed partition DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the partition abstract")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--block-func-sdc", required=True)
    parser.add_argument("--block-shift-sdc", required=True)
    parser.add_argument("--ports", required=True, help="port table to write")
    parser.add_argument("--block-ports", required=True, help="partition port table to write")
    parser.add_argument("--ring", required=True, help="ring map to write")
    parser.add_argument("--ring-path", required=True, help="ring path to write")
    args = parser.parse_args()

    die, components, pins, nets = read_def(args.def_file)
    block_die, block_components, block_pins, _ = read_def(args.block_def)
    directions, sizes, shapes = read_lef_pins(args.lef)
    func = read_sdc(args.func_sdc)
    shift = read_sdc(args.shift_sdc)
    netlist = Netlist(components, pins, nets, directions)

    note = (".. generated by flow/scripts/integration_tables.py (make doc-tables) from the placed top and "
            "partition DEFs and the resolved func and shift constraints of both levels; edit the generator, "
            "not this file")
    with open(args.ports, "w") as out:
        out.write("\n".join([note, ""] + port_table(die, pins, func, shift)))
    with open(args.block_ports, "w") as out:
        out.write("\n".join([note, ""] + port_table(block_die, block_pins, read_sdc(args.block_func_sdc),
                                                     read_sdc(args.block_shift_sdc))))
    nodes, path = ring_tables(die, components, pins, netlist, block_components, sizes[BLOCK], shapes[BLOCK])
    with open(args.ring, "w") as out:
        out.write("\n".join([note, ""] + nodes + [""]))
    with open(args.ring_path, "w") as out:
        out.write("\n".join([note, ""] + path + [""]))


if __name__ == "__main__":
    main()
