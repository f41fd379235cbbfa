"""Resolve a metal-only change against a routed netlist.

The change names its new gates by spare kind, with inputs taken from
register outputs or from other new gates. A register group that a new
signal must clear is cleared through its own reset: each gate that reads
the reset tree inside the group's input cone gets the reset and the clear
combined in its place. The gates must feed no register outside the group,
and the reset must force every register of the group to zero. The result
is a Tcl list of gates and pin moves for the ECO stage.
"""
import argparse
import glob
import os
import random
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402

BUFFERS = re.compile(r"^(BUF|HB|INV)")


def fail(message):
    sys.exit(f"metal eco plan: {message}")


def reset_tree(design, root):
    """Nets reached from the root through buffers and inverters, with their parity."""
    tree = {root: 0}
    todo = [root]
    while todo:
        net = todo.pop()
        for name, _ in design.loads.get(net, []):
            master = design.master(name)
            if not BUFFERS.match(master):
                continue
            output = design.net(name, next(iter(design.cells[master]["outputs"])))
            if output and output not in tree:
                tree[output] = tree[net] ^ (1 if master.startswith("INV") else 0)
                todo.append(output)
    return tree


def group_registers(design, pattern):
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"(\$.*)?")
    names = sorted(name for name in design.instances
                   if design.sequential(name) and expression.fullmatch(name))
    if not names:
        fail(f"no register matches {pattern}")
    return names


def input_cone(design, tree, register):
    """Gates of the register's input cone, and the pins in it that read the reset tree."""
    gates = set()
    reset_pins = []
    todo = [design.net(register, "D")]
    seen = set()
    while todo:
        net = todo.pop()
        if net in seen or net in tree:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None or design.sequential(driver[0]):
            continue
        name = driver[0]
        gates.add(name)
        master, pins = design.instances[name]
        for pin in design.cells[master]["inputs"]:
            pin_net = pins.get(pin)
            if pin_net in tree:
                reset_pins.append((name, pin, pin_net))
            elif pin_net is not None:
                todo.append(pin_net)
    return gates, reset_pins


def register_fanout(design, gate):
    registers = set()
    todo = [gate]
    seen = {gate}
    while todo:
        name = todo.pop()
        master, pins = design.instances[name]
        for pin in design.cells[master]["outputs"]:
            for load, _ in design.loads.get(pins.get(pin), []):
                if design.sequential(load):
                    registers.add(load)
                elif load not in seen:
                    seen.add(load)
                    todo.append(load)
    return registers


def next_state(design, tree, register, root_value, leaves):
    """The register's D under a root value and leaf values, by the cells' functions."""
    values = {}

    def value(net):
        if net in tree:
            return bool(root_value) ^ bool(tree[net])
        if net in values:
            return values[net]
        driver = design.driver.get(net)
        if driver is None or design.sequential(driver[0]):
            values[net] = leaves.setdefault(net, random.random() < 0.5)
            return values[net]
        name, pin = driver
        master, pins = design.instances[name]
        function = design.cells[master]["outputs"][pin]
        inputs = {input_pin: value(pins[input_pin]) for input_pin in design.cells[master]["inputs"]
                  if input_pin in pins}
        values[net] = liberty.evaluate(function, inputs)
        return values[net]

    return value(design.net(register, "D"))


def asserted_root(design, tree, registers):
    """The root value that forces every register of the group to zero."""
    forcing = []
    for root_value in (0, 1):
        if all(not next_state(design, tree, register, root_value, {})
               for register in registers for _ in range(32)):
            forcing.append(root_value)
    if len(forcing) != 1:
        fail(f"the reset does not force {registers[0]} and its group to zero alone")
    return forcing[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's slow Liberty files")
    parser.add_argument("--def", dest="layout", required=True, help="the base layout, for places")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    random.seed(1)

    libraries = [path for path in glob.glob(os.path.join(arguments.liberty, "*_SS_*.lib*"))
                 if "SRAM" not in path and "FAKE" not in path]
    design = netlist.Netlist(arguments.netlist, liberty.read_cells(libraries))
    with open(arguments.change, "rb") as handle:
        change = tomllib.load(handle)

    def existing(reference):
        instance, pin = reference.rsplit("/", 1)
        if instance not in design.instances:
            fail(f"no instance {instance}")
        net = design.net(instance, pin)
        if net is None:
            fail(f"{reference} is on no net")
        return net

    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             open(arguments.layout).read(), re.M):
        places[netlist.plain(match.group(1)).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))

    def place(instance):
        key = instance.replace("\\", "")
        if key not in places:
            fail(f"{instance} has no place in {arguments.layout}")
        return places[key]

    def nearest_net(candidates, gates_of_group):
        """The reset net of the group's polarity whose driver is nearest the group's reset gates."""
        points = [place(name) for name in gates_of_group]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

        def distance(net):
            driver = design.driver.get(net)
            if driver is None:
                return float("inf")
            x, y = place(driver[0])
            return abs(x - centre[0]) + abs(y - centre[1])
        return min(sorted(candidates), key=distance)

    signals = {name: existing(reference) for name, reference in change["signals"].items()}
    gates = []
    moves = []
    report = []

    def source(name):
        if name in signals:
            return signals[name]
        return f"eco_{name}"

    for gate in change.get("gate", []):
        pins = []
        for pin, name in gate["pins"].items():
            pins += [pin, source(name)]
        gates.append([gate["name"], gate["cell"], pins, f"eco_{gate['name']}"])

    # a new gate in front of an existing pin, its old net on one input
    for entry in change.get("pin_gate", []):
        instance, pin = entry["pin"].rsplit("/", 1)
        old_net = existing(entry["pin"])
        pins = [entry["old"], old_net]
        for gate_pin, name in entry["pins"].items():
            pins += [gate_pin, source(name)]
        gates.append([entry["name"], entry["cell"], pins, f"eco_{entry['name']}"])
        moves.append([instance, pin, f"eco_{entry['name']}"])
        report.append(f"{entry['pin']}: {old_net} through {entry['name']} ({entry['cell']})")

    def group_reset(group, root_reference):
        tree = reset_tree(design, existing(root_reference))
        registers = group_registers(design, group["registers"])
        members = set(registers)
        reset_pins = []
        for register in registers:
            reset_pins += input_cone(design, tree, register)[1]
        reset_pins = sorted(set(reset_pins))
        if not reset_pins:
            fail(f"no reset pin in the input cone of {group['name']}")
        for gate in sorted({name for name, _, _ in reset_pins}):
            outside = register_fanout(design, gate) - members
            if outside:
                fail(f"{gate} reads the reset for {group['name']} and also feeds {sorted(outside)[0]}")
        return tree, registers, reset_pins, asserted_root(design, tree, registers)

    # A gate that drives more reset pins than fanout_limit does so through
    # the cluster's buffer.
    fanout_limit = change.get("fanout_limit", 1000)

    def drive(name, cell, pins, count):
        if count <= fanout_limit:
            gates.append([name, cell, pins, f"eco_{name}"])
            return f"eco_{name}"
        gates.append([f"{name}_gate", cell, pins, f"eco_{name}_gate"])
        gates.append([name, change["cells"]["buffer"], ["A", f"eco_{name}_gate"], f"eco_{name}"])
        return f"eco_{name}"

    # register groups that a ring reset no longer clears: their reset pins
    # take the level that the reset has when it is released
    for group in change.get("release", []):
        tree, registers, reset_pins, asserted = group_reset(group, group["reset_root"])
        for name, pin, net in reset_pins:
            released = (1 - asserted) ^ tree[net]
            moves.append([name, pin, "@tie1" if released else "@tie0"])
        report.append(f"{group['name']}: {len(registers)} registers, {len(reset_pins)} reset pins tied to "
                      f"the released level")

    # register groups cleared through their reset
    for group in change.get("clear", []):
        tree, registers, reset_pins, asserted = group_reset(group, change["reset_root"])
        clear = source(group["clear"])
        by_value = {}
        for name, pin, net in reset_pins:
            reset_value = asserted ^ tree[net]
            by_value.setdefault(reset_value, []).append((name, pin, net))
        for reset_value, pins in sorted(by_value.items()):
            counts = {}
            for _, _, net in pins:
                counts[net] = counts.get(net, 0) + 1
            group_gates = sorted({name for name, _, _ in pins})
            parity = tree[max(sorted(counts), key=counts.get)]
            if reset_value:
                # the pin is high in reset: the clear is ORed in
                wanted = parity
                cell = change["cells"]["or"]
            else:
                # the pin is low in reset: the other polarity and the clear, NORed
                wanted = 1 - parity
                cell = change["cells"]["nor"]
            candidates = [other for other, other_parity in tree.items() if other_parity == wanted]
            if not candidates:
                fail(f"the reset tree has no net of the polarity that {group['name']} needs")
            net = nearest_net(candidates, group_gates)
            name = f"{group['name']}_{'set' if reset_value else 'clear'}"
            output = drive(name, cell, ["A", net, "B", clear], len(pins))
            for instance, pin, _ in pins:
                moves.append([instance, pin, output])
            report.append(f"{group['name']}: {len(registers)} registers, {len(pins)} reset pins "
                          f"{'high' if reset_value else 'low'} in reset, through {name} ({cell}) from {net}")

    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by flow/metal_eco/plan.py from {arguments.netlist} and {arguments.change}\n")
        handle.write("set eco_gates {\n")
        for name, cell, pins, output in gates:
            handle.write(f"  {{{name} {cell} {{{' '.join('{' + item + '}' for item in pins)}}} {output}}}\n")
        handle.write("}\nset eco_moves {\n")
        for instance, pin, net in moves:
            handle.write(f"  {{{{{instance}}} {pin} {net}}}\n")
        handle.write("}\n")
    for line in report:
        print(f"metal eco plan: {line}")
    print(f"metal eco plan: {len(gates)} gates, {len(moves)} pins moved")


if __name__ == "__main__":
    main()
