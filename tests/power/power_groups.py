#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PARTITIONS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
CLOCK_PORTS = ["clk", "ring_clk"]

# units of the partition and of the spine, by register and cell name
BANK_UNITS = [
    ("u_intake", r"u_intake\."),
    ("u_counter_loop", r"u_counter_loop\."),
    ("u_list_manager", r"u_list_manager\."),
    ("u_fire_queue", r"u_fire_queue\."),
    ("u_ring_node", r"u_ring_node\."),
    ("u_registers", r"u_registers\."),
    ("root registers and resets", r"[^.]*$|u_(core|ring)_reset\."),
]
SPINE_UNITS = [
    ("g_port[0..3].u_ingress", r"u_spine\.g_port\[\d+\]\.u_ingress\."),
    ("u_arbiter", r"u_spine\.u_arbiter\."),
    ("u_response", r"u_spine\.u_response\."),
    ("g_fire[0..1].u_fire", r"u_spine\.g_fire\[\d+\]\.u_fire\."),
    ("u_ring_node", r"u_spine\.u_ring_node\."),
    ("u_registers", r"u_spine\.u_registers\."),
    ("spine root registers and resets", r"u_spine\.[^.]*$|u_spine\.u_(core|ring)_reset\."),
]

# register groups, first match wins
BANK_GROUPS = [
    ("entry_index", r"u_intake\.entry_index\["),
    ("entry_state", r"u_intake\.entry_state\["),
    ("entry_pending", r"u_intake\.entry_pending\["),
    ("intake_op", r"u_intake\.intake_op\["),
    ("list_items", r"u_list_manager\.items\["),
    ("fire_storage", r"u_fire_queue\.storage\["),
    ("valid_bits", r"u_intake\.intake_valid$|u_counter_loop\.(read|correct|update|result|write|rsp)_valid$"
                   r"|u_fire_queue\.fire_valid$"),
    ("sram_read_data", r"u_counter_loop\.correct_(data|syndrome)\["),
    ("sram_write_data", r"u_counter_loop\.write_word\["),
    ("read_stage", r"u_counter_loop\.read_"),
    ("correct_stage", r"u_counter_loop\.correct_"),
    ("update_stage", r"u_counter_loop\.update_"),
    ("result_stage", r"u_counter_loop\.result_"),
    ("write_stage", r"u_counter_loop\.write_"),
    ("response_port", r"u_counter_loop\.rsp_"),
    ("fire_port", r"u_fire_queue\.fire_data\["),
    ("ring_node", r"u_ring_node\."),
    ("bank_registers", r"u_registers\."),
    ("rest", r""),
]
SPINE_GROUPS = [
    ("spine.port_queues", r"u_spine\.g_port\[\d+\]\.u_ingress\.(queue_data|second_entry)\["),
    ("spine.port_registers", r"u_spine\.g_port\[\d+\]\.u_ingress\.port_(data|valid)"),
    ("spine.port_control", r"u_spine\.g_port\[\d+\]\.u_ingress\."),
    ("spine.arbiter_data", r"u_spine\.u_arbiter\.bank_op_data\["),
    ("spine.arbiter_control", r"u_spine\.u_arbiter\."),
    ("spine.response_data", r"u_spine\.u_response\.(merge|port)_data\["),
    ("spine.response_control", r"u_spine\.u_response\."),
    ("spine.core_status", r"u_spine\.u_registers\."),
    ("spine.fire_buffers", r"u_spine\.g_fire\[\d+\]\.u_fire\.buffer\["),
    ("spine.fire_ports", r"u_spine\.g_fire\[\d+\]\.u_fire\.port_"),
    ("spine.fire_control", r"u_spine\.g_fire\[\d+\]\.u_fire\."),
    ("spine.ring_node", r"u_spine\.u_ring_node\."),
    ("spine.ring_return", r"u_spine\.ring_return_"),
    ("spine.resets", r"u_spine\.u_(core|ring)_reset\."),
    ("spine.rest", r""),
]
GROUP_TEXT = {
    "entry_index": "window entry index (u_intake.entry_index)",
    "entry_state": "window entry state (u_intake.entry_state)",
    "entry_pending": "window entry pending count (u_intake.entry_pending)",
    "intake_op": "intake register (u_intake.intake_op)",
    "list_items": "list manager items (u_list_manager.items)",
    "fire_storage": "fire queue entries (u_fire_queue.storage)",
    "read_stage": "read stage (read_op, read_hit, read_id)",
    "correct_stage": "correct stage (correct_op, hit, id, bypass)",
    "sram_read_data": "counter SRAM read data (correct_data, correct_syndrome)",
    "update_stage": "update stage (update_op, id, state)",
    "result_stage": "result stage (result_*)",
    "write_stage": "write stage (write_write, macro, address, id)",
    "sram_write_data": "counter SRAM write data (write_word)",
    "response_port": "response port register (rsp_port, rsp_data)",
    "fire_port": "fire port register (u_fire_queue.fire_data)",
    "valid_bits": "stage valid bits",
    "ring_node": "ring node (u_ring_node)",
    "bank_registers": "bank registers (u_registers)",
    "rest": "the rest (list manager and fire queue control, sweep, resets)",
}
# duty group of each spine clock gate
SPINE_GATE_DUTY = [
    (r"u_spine\.g_port_gate\[\d+\]\.u_gate\.u_icg", "spine.port_gate"),
    (r"u_spine\.u_arbiter_gate\.u_icg", "spine.arbiter_gate"),
    (r"u_spine\.u_response_gate\.u_icg", "spine.response_gate"),
    (r"u_spine\.g_fire_gate\[\d+\]\.u_gate\.u_icg", "spine.fire_gate"),
]
TOTALS_TOLERANCE = 0.002


class Fail(Exception):
    pass


def base_name(name):
    return name.split("$", 1)[0]


def classify(name, rules):
    base = base_name(name)
    for key, pattern in rules:
        if re.match(pattern, base):
            return key
    return None


# netlist reader
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("op", other)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}


def read_netlist(path):
    modules = {}
    stream = list(tokens(open(path).read()))
    position = 0

    def statement():
        nonlocal position
        start = position
        while stream[position] != ("op", ";"):
            position += 1
        position += 1
        return stream[start:position - 1]

    def bits(items, index):
        # one net name or constant; a bus bit keeps its select
        kind, value = items[index]
        if kind == "const" or kind == "num":
            return [None], index + 1
        if kind != "id":
            raise Fail(f"{path}: cannot read a connection at {items[index:index + 4]}")
        if index + 3 < len(items) and items[index + 1] == ("op", "[") and items[index + 3] == ("op", "]"):
            return [f"{value}[{items[index + 2][1]}]"], index + 4
        return [value], index + 1

    module = None
    while position < len(stream):
        if stream[position] == ("id", "endmodule"):
            module = None
            position += 1
            continue
        if ("op", ";") not in stream[position:position + 100000]:
            raise Fail(f"{path}: the text ends inside a statement")
        words = statement()
        if not words:
            continue
        head = words[0][1]
        if head == "module":
            module = Module(words[1][1])
            modules[module.name] = module
        elif module is None:
            raise Fail(f"{path}: text outside a module: {words[:4]}")
        elif head in ("input", "output", "inout"):
            names = [value for kind, value in words[1:] if kind == "id"]
            for name in names:
                module.ports[name] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        else:
            if len(words) < 3 or words[2] != ("op", "("):
                raise Fail(f"{path}: cannot read the statement {words[:6]}")
            cell, name = head, words[1][1]
            pins = {}
            index = 3
            while index < len(words) and words[index] != ("op", ")"):
                if words[index] == ("op", ","):
                    index += 1
                    continue
                if words[index] != ("op", ".") or words[index + 2] != ("op", "("):
                    raise Fail(f"{path}: cannot read the pins of {name}")
                pin = words[index + 1][1]
                index += 3
                nets = []
                if words[index] == ("op", "{"):
                    index += 1
                    while words[index] != ("op", "}"):
                        if words[index] == ("op", ","):
                            index += 1
                            continue
                        found, index = bits(words, index)
                        nets += found
                    index += 1
                elif words[index] != ("op", ")"):
                    nets, index = bits(words, index)
                if words[index] != ("op", ")"):
                    raise Fail(f"{path}: cannot read pin {pin} of {name}")
                index += 1
                pins[pin] = nets
            module.instances[name] = (cell, pins)
    return modules


class Graph:
    """Drivers and loads of one module's nets."""

    def __init__(self, module, cell_pins, submodules):
        self.module = module
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if cell in submodules:
                    direction = submodules[cell].ports.get(pin)
                else:
                    direction = cell_pins.get(cell, {}).get(pin)
                if direction is None:
                    raise Fail(f"no direction for pin {pin} of cell {cell} ({name})")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        cell, pins = self.module.instances[name]
        return [net for pin, nets in pins.items() for net in nets
                if net is not None and self.driver.get(net) == (name, pin)]


def read_table(path, columns, numeric_from):
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != columns:
            raise Fail(f"{path}:{number}: cannot parse the line: {line.strip()}")
        try:
            fields[numeric_from:] = [float(value) for value in fields[numeric_from:]]
        except ValueError:
            raise Fail(f"{path}:{number}: cannot parse the line: {line.strip()}")
        rows.append(fields)
    if not rows:
        raise Fail(f"{path} is empty")
    return rows


def read_duty(path):
    duty = {}
    pattern = re.compile(r"^(\S+)\t(\d+)\t(\d+)\t(\d+)\t([\d.]+)\t([\d.]+)\t([\d.]+|-)\t([\d.]+|-)"
                         r"\t([\d.]+|-)\t([\d.]+|-)$")
    for number, line in enumerate(open(path), 1):
        match = pattern.match(line.rstrip("\n"))
        if not match:
            raise Fail(f"{path}:{number}: cannot parse the line: {line.strip()}")
        values = [None if value == "-" else float(value) for value in match.groups()[4:]]
        duty[match.group(1)] = dict(bits=int(match.group(2)), copies=int(match.group(3)),
                                    cycles=int(match.group(4)), load=values[0:2], change=values[2:4],
                                    valid=values[4:6])
    if not duty:
        raise Fail(f"{path} is empty")
    return duty


def one_input_one_output(cell_pins, cell):
    pins = cell_pins.get(cell, {})
    directions = [direction for direction in pins.values() if direction in ("input", "output")]
    return directions.count("input") == 1 and directions.count("output") == 1


def trace_clock(graph, registers, gates, memories, submodules, cell_pins):
    """Cells of the clock tree from the clock ports, each with the cell or port
    above it, and the cell or port above each clock pin of a register, memory
    or partition."""
    tree = {}
    sinks = {}
    frontier = [(port, port) for port in CLOCK_PORTS if port in graph.module.ports]
    while frontier:
        net, above = frontier.pop()
        for name, pin in graph.loads.get(net, []):
            cell = graph.module.instances[name][0]
            if name in registers or name in memories or cell in submodules:
                sinks.setdefault((name, pin), above)
            elif (name in gates and pin == "CLK") or one_input_one_output(cell_pins, cell):
                if name in tree:
                    continue
                tree[name] = above
                for output in graph.outputs(name):
                    frontier.append((output, name))
    return tree, sinks


def gate_above(node, tree, gates):
    """The clock gate or clock port that a clock passes last."""
    while node in tree and node not in gates:
        node = tree[node]
    return node


def root_port(node, tree):
    while node in tree:
        node = tree[node]
    return node


def allocate_tree(tree, sinks, weight, power):
    """Clock-tree power shared out over the groups of the sinks below each cell,
    each sink counting its weight."""
    below = defaultdict(lambda: defaultdict(float))
    for sink, node in sinks.items():
        for group, number in weight(sink).items():
            cell = node
            while cell in tree:
                below[cell][group] += number
                cell = tree[cell]
    share = defaultdict(float)
    for cell, groups in below.items():
        count = sum(groups.values())
        for group, number in groups.items():
            share[group] += power[cell] * number / count
    return share


def cone_owners(graph, owner_of, stop):
    """For each logic cell, the owners of the registers, memories, clock cells
    and pins that its outputs reach through logic."""
    owners = {}
    reach = {}
    started = set()

    def step(name):
        direct = set()
        following = []
        for net in graph.outputs(name):
            if net in graph.module.ports:
                direct.add("pins")
            for load, pin in graph.loads.get(net, []):
                if load in stop:
                    direct.add(owner_of(load))
                else:
                    following.append(load)
        return direct, following

    for first in graph.module.instances:
        if first in stop or first in owners:
            continue
        stack = [(first, False)]
        while stack:
            name, finished = stack.pop()
            if finished:
                direct, following = reach.pop(name)
                for load in following:
                    direct |= owners.get(load, frozenset())
                owners[name] = frozenset(direct)
                continue
            if name in started:
                continue
            started.add(name)
            reach[name] = step(name)
            stack.append((name, True))
            stack.extend((load, False) for load in reach[name][1] if load not in started)
    return owners


def table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.append(title)
    out.append("")
    out.append(rule)
    out.append("  ".join(str(header[column]).ljust(widths[column]) for column in range(len(header))).rstrip())
    out.append(rule)
    for row in rows:
        out.append("  ".join(str(row[column]).ljust(widths[column]) for column in range(len(header))).rstrip())
    out.append(rule)
    out.append("")


def mw(value):
    return f"{value * 1e3:.3f}"


def percent(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the STA run's tables")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--duty", required=True, help="duty table of make enable-duty")
    parser.add_argument("--release", required=True)
    arguments = parser.parse_args()

    cell_pins = defaultdict(dict)
    for cell, pin, direction in read_table(f"{arguments.dir}/cell_pins.tsv", 3, 3):
        cell_pins[cell][pin] = direction
    instances = {}
    for name, cell, internal, switching, leakage in read_table(f"{arguments.dir}/instances.tsv", 5, 2):
        instances[name] = (cell, internal, switching, leakage)
    clock_only = {row[0]: row[1] for row in read_table(f"{arguments.dir}/registers_clock.tsv", 4, 1)}
    totals = {row[0]: row[1:] for row in read_table(f"{arguments.dir}/totals.tsv", 5, 1)}
    for key in ("total", "registers", "logic", "clock", "macros", "pads"):
        if key not in totals:
            raise Fail(f"totals.tsv has no {key} line")
    duty = read_duty(arguments.duty)

    bank_modules = read_netlist(arguments.bank_netlist)
    top_modules = read_netlist(arguments.top_netlist)
    if "tce_bank" not in bank_modules or "tce_top" not in top_modules:
        raise Fail("the netlists hold no tce_bank or no tce_top")
    bank = bank_modules["tce_bank"]
    top = top_modules["tce_top"]
    submodules = {"tce_bank": bank}
    for name in PARTITIONS:
        if top.instances.get(name, ("",))[0] != "tce_bank":
            raise Fail(f"the top netlist places no tce_bank {name}")

    # every instance of the power table is a netlist cell, and the reverse
    expected = {name for name in top.instances if name not in PARTITIONS}
    expected |= {f"{partition}/{name}" for partition in PARTITIONS for name in bank.instances}
    missing = expected - set(instances)
    extra = set(instances) - expected
    if missing or extra:
        raise Fail(f"{len(missing)} netlist cells without power (such as {sorted(missing)[:3]}), "
                   f"{len(extra)} power rows without a cell (such as {sorted(extra)[:3]})")

    # the instance sums repeat the design totals
    def is_memory(cell):
        return cell.startswith("fakeram")

    macro_sum = sum(sum(values[1:]) for values in instances.values() if is_memory(values[0]))
    all_sum = sum(sum(values[1:]) for values in instances.values())
    for label, found, reported in (("all cells", all_sum, totals["total"][3]),
                                   ("macros", macro_sum, totals["macros"][3])):
        if abs(found - reported) > TOTALS_TOLERANCE * max(reported, 1e-9):
            raise Fail(f"the instances' {label} sum to {found * 1e3:.4f} mW, the design to {reported * 1e3:.4f} mW")
    standard_total = totals["total"][3] - totals["macros"][3] - totals["pads"][3]

    report = []

    def power(name):
        return sum(instances[name][1:])

    # partitions
    bank_graph = Graph(bank, cell_pins, {})
    bank_registers = {name for name in bank.instances if f"{PARTITIONS[0]}/{name}" in clock_only}
    bank_memories = {name for name, (cell, pins) in bank.instances.items() if is_memory(cell)}
    bank_gates = {name for name, (cell, pins) in bank.instances.items() if cell.startswith("ICG")}
    for name in bank_registers:
        if classify(name, BANK_UNITS) is None:
            raise Fail(f"register {name} belongs to no unit of the partition")
    bank_tree, bank_sinks = trace_clock(bank_graph, bank_registers, bank_gates, bank_memories, {}, cell_pins)
    bank_clock_of = {name: node for (name, pin), node in bank_sinks.items()}
    unclocked = bank_registers - set(bank_clock_of)
    if unclocked:
        raise Fail(f"{len(unclocked)} registers of the partition with no clock from a port, such as {sorted(unclocked)[:3]}")

    def bank_owner_unit(name):
        if name in bank_memories:
            return "srams"
        if name in bank_tree:
            return "clock"
        return classify(name, BANK_UNITS)

    def bank_owner_group(name):
        if name in bank_memories:
            return "srams"
        if name in bank_tree:
            return "clock"
        return classify(name, BANK_GROUPS)

    def bank_weight(sink):
        return {bank_owner_group(sink[0]): 1}

    stop = bank_registers | bank_memories | set(bank_tree)
    unit_cones = cone_owners(bank_graph, bank_owner_unit, stop)
    group_cones = cone_owners(bank_graph, bank_owner_group, stop)

    units = [key for key, pattern in BANK_UNITS]
    unit_rows = ["clock tree", "root clock gate (u_root_gate)", "other logic"]
    bank_unit_power = {partition: defaultdict(float) for partition in PARTITIONS}
    bank_unit_logic = defaultdict(float)
    bank_unit_registers = defaultdict(float)
    bank_unit_count = defaultdict(int)
    group_power = defaultdict(float)
    group_clock_pin = defaultdict(float)
    group_logic = defaultdict(float)
    group_count = defaultdict(int)
    group_tree = defaultdict(float)
    group_gates = defaultdict(set)
    partition_total = defaultdict(float)
    partition_memories = defaultdict(float)
    bank_tree_power = 0.0
    for partition in PARTITIONS:
        cell_power = {}
        for name, (cell, pins) in bank.instances.items():
            full = f"{partition}/{name}"
            value = power(full)
            cell_power[name] = value
            if name in bank_memories:
                partition_memories[partition] += value
                continue
            partition_total[partition] += value
            if name in bank_registers:
                unit = classify(name, BANK_UNITS)
                group = classify(name, BANK_GROUPS)
                bank_unit_power[partition][unit] += value
                bank_unit_registers[unit] += value
                group_power[group] += value
                group_clock_pin[group] += clock_only[full]
                if partition == PARTITIONS[0]:
                    bank_unit_count[unit] += 1
                    group_count[group] += 1
                    group_gates[group].add(gate_above(bank_clock_of[name], bank_tree, bank_gates))
            elif name in bank_gates:
                bank_unit_power[partition]["root clock gate (u_root_gate)"] += value
            elif name in bank_tree:
                bank_unit_power[partition]["clock tree"] += value
                bank_tree_power += value
            else:
                owners = unit_cones[name]
                unit = next(iter(owners)) if len(owners) == 1 and next(iter(owners)) in units else "other logic"
                bank_unit_power[partition][unit] += value
                if unit != "other logic":
                    bank_unit_logic[unit] += value
                owners = group_cones[name]
                if len(owners) == 1 and next(iter(owners)) in dict(BANK_GROUPS):
                    group_logic[next(iter(owners))] += value
        # the tree, gate included, shared out over the sinks it clocks
        for group, value in allocate_tree(bank_tree, bank_sinks, bank_weight, cell_power).items():
            group_tree[group] += value

    all_partitions = sum(partition_total.values())
    rows = []
    for unit in units + unit_rows:
        values = [bank_unit_power[partition][unit] for partition in PARTITIONS]
        total = sum(values)
        count = bank_unit_count.get(unit, "")
        rows.append([unit, count] + [mw(value) for value in values] + [mw(total), f"{100 * total / all_partitions:.1f}"])
    rows.append(["all standard cells", sum(bank_unit_count.values())]
                + [mw(partition_total[partition]) for partition in PARTITIONS]
                + [mw(all_partitions), "100.0"])
    rows.append(["SRAM macros, apart", ""] + [mw(partition_memories[partition]) for partition in PARTITIONS]
                + [mw(sum(partition_memories.values())), ""])
    table(f"Partitions by unit, release {arguments.release}, workload, mW (registers a partition; "
          "a unit holds its registers and the logic whose outputs reach its registers alone)",
          ["unit", "registers"] + PARTITIONS + ["all four", "share %"], rows, report)
    rows = []
    for unit in units:
        rows.append([unit, mw(bank_unit_registers[unit]), mw(bank_unit_logic[unit]),
                     mw(bank_unit_registers[unit] + bank_unit_logic[unit])])
    table("Partition units split into registers and their own logic, all four partitions, mW",
          ["unit", "registers", "logic", "total"], rows, report)

    # register groups of the partition, with their duty at the workload
    group_keys = [key for key, pattern in BANK_GROUPS]
    missing = [key for key in group_keys if key not in duty]
    if missing:
        raise Fail(f"the duty table has no line for {', '.join(missing)}")
    rows = []
    savings = []
    for group in group_keys:
        entry = duty[group]
        clock_driven = group_clock_pin[group] + group_tree[group]
        # a group without an enable counts the duty of its valid, where it has one
        gate_duty = entry["load"][0] if entry["valid"][0] is None else min(entry["load"][0], entry["valid"][0])
        saving = (1 - gate_duty / 100) * clock_driven
        savings.append((saving, group, gate_duty))
        rows.append([group, group_count[group], entry["copies"] // 4, mw(group_power[group]),
                     mw(group_clock_pin[group]), mw(group_tree[group]), mw(group_logic[group]),
                     f"{100 * group_power[group] / all_partitions:.1f}",
                     f"{entry['load'][0]:.1f} / {entry['load'][1]:.1f}",
                     f"{percent(entry['change'][0])} / {percent(entry['change'][1])}",
                     f"{percent(entry['valid'][0])} / {percent(entry['valid'][1])}",
                     mw(saving), ", ".join(sorted(group_gates[group]))])
    rows.append(["all registers", sum(group_count.values()), "", mw(sum(group_power.values())),
                 mw(sum(group_clock_pin.values())), mw(sum(group_tree[group] for group in group_keys)),
                 mw(sum(group_logic.values())), f"{100 * sum(group_power.values()) / all_partitions:.1f}",
                 "", "", "", mw(sum(saving for saving, group, gate_duty in savings)), ""])
    table("Partition register groups, all four partitions, mW; registers a partition; duty mean / max over "
          "the copies in % of the window's cycles; saving = (1 - mean load duty, or valid duty where the group "
          "has no enable) x (clock pin + tree)",
          ["group", "registers", "copies", "registers mW", "clock pin", "tree", "own logic", "share %",
           "load %", "change %", "valid %", "saving", "clock"], rows, report)
    other_tree = sum(value for group, value in group_tree.items() if group not in group_keys)
    report.append(f"tree shared out over the partitions' SRAM clocks: {mw(other_tree)} mW; "
                  f"clock tree and root gates in all: {mw(bank_tree_power + sum(bank_unit_power[p]['root clock gate (u_root_gate)'] for p in PARTITIONS))} mW")
    report.append(f"root gates open in {duty['root_gate']['load'][0]:.1f}% of the window's cycles on the mean, "
                  f"{duty['root_gate']['load'][1]:.1f}% at most")
    report.append("")

    # spine
    top_graph = Graph(top, cell_pins, submodules)
    top_registers = {name for name in top.instances if name in clock_only}
    top_memories = {name for name, (cell, pins) in top.instances.items() if is_memory(cell)}
    top_gates = {name for name, (cell, pins) in top.instances.items() if cell.startswith("ICG")}
    for name in top_registers:
        if classify(name, SPINE_UNITS) is None:
            raise Fail(f"register {name} belongs to no unit of the spine")
    top_tree, top_sinks = trace_clock(top_graph, top_registers, top_gates, top_memories, submodules, cell_pins)
    top_clock_of = {name: node for (name, pin), node in top_sinks.items()}
    unclocked = top_registers - set(top_clock_of)
    if unclocked:
        raise Fail(f"{len(unclocked)} registers of the spine with no clock from a port, such as {sorted(unclocked)[:3]}")
    top_stop = top_registers | top_memories | set(top_tree) | set(PARTITIONS)

    def top_owner_unit(name):
        if name in PARTITIONS:
            return "partitions"
        if name in top_tree:
            return "clock"
        return classify(name, SPINE_UNITS)

    def top_owner_group(name):
        if name in PARTITIONS:
            return "partitions"
        if name in top_tree:
            return "clock"
        return classify(name, SPINE_GROUPS)

    top_unit_cones = cone_owners(top_graph, top_owner_unit, top_stop)
    top_group_cones = cone_owners(top_graph, top_owner_group, top_stop)
    spine_units = [key for key, pattern in SPINE_UNITS]
    spine_power = defaultdict(float)
    spine_count = defaultdict(int)
    spine_group_power = defaultdict(float)
    spine_group_clock_pin = defaultdict(float)
    spine_group_logic = defaultdict(float)
    spine_group_count = defaultdict(int)
    spine_group_gates = defaultdict(set)
    spine_total = 0.0
    top_power = {}
    for name, (cell, pins) in top.instances.items():
        if name in PARTITIONS:
            continue
        value = power(name)
        top_power[name] = value
        if name in top_memories:
            continue
        spine_total += value
        if name in top_registers:
            unit = classify(name, SPINE_UNITS)
            group = classify(name, SPINE_GROUPS)
            spine_power[unit] += value
            spine_count[unit] += 1
            spine_group_power[group] += value
            spine_group_clock_pin[group] += clock_only[name]
            spine_group_count[group] += 1
            spine_group_gates[group].add(gate_above(top_clock_of[name], top_tree, top_gates))
        elif name in top_gates:
            spine_power["clock gates"] += value
        elif name in top_tree:
            spine_power["clock tree"] += value
        else:
            owners = top_unit_cones[name]
            unit = next(iter(owners)) if len(owners) == 1 and next(iter(owners)) in spine_units else "other logic"
            spine_power[unit] += value
            owners = top_group_cones[name]
            if len(owners) == 1 and next(iter(owners)) in dict(SPINE_GROUPS):
                spine_group_logic[next(iter(owners))] += value

    # a partition's clock pin counts as many sinks as it clocks inside
    partition_sinks = defaultdict(int)
    for node in bank_sinks.values():
        partition_sinks[root_port(node, bank_tree)] += 1

    def top_weight(sink):
        name, pin = sink
        if name in PARTITIONS:
            return {"partitions": partition_sinks[pin]}
        return {top_owner_group(name): 1}

    spine_group_tree = allocate_tree(top_tree, top_sinks, top_weight, top_power)

    rows = []
    for unit in spine_units + ["clock gates", "clock tree", "other logic"]:
        rows.append([unit, spine_count.get(unit, ""), mw(spine_power[unit]),
                     f"{100 * spine_power[unit] / spine_total:.1f}"])
    rows.append(["all standard cells", sum(spine_count.values()), mw(spine_total), "100.0"])
    table(f"Spine by unit, release {arguments.release}, workload, mW",
          ["unit", "registers", "power", "share %"], rows, report)

    def gate_duty(gates):
        found = []
        for gate in sorted(gates):
            for pattern, key in SPINE_GATE_DUTY:
                if re.fullmatch(pattern, gate):
                    if key not in duty:
                        raise Fail(f"the duty table has no line for {key}")
                    found.append(f"{duty[key]['load'][0]:.1f}")
                    break
        return " / ".join(sorted(set(found))) if found else "-"

    def short_gate(gate):
        gate = re.sub(r"\[\d+\]", "[n]", gate)
        return gate.replace("u_spine.", "").replace(".u_gate.u_icg", "").replace(".u_icg", "")

    rows = []
    for group in [key for key, pattern in SPINE_GROUPS]:
        if not spine_group_count[group]:
            continue
        load = duty[group]["load"] if group in duty else [None, None]
        saving = None
        if load[0] is not None:
            saving = (1 - load[0] / 100) * (spine_group_clock_pin[group] + spine_group_tree[group])
            savings.append((saving, group, load[0]))
            group_count[group] = spine_group_count[group]
        rows.append([group, spine_group_count[group], mw(spine_group_power[group]),
                     mw(spine_group_clock_pin[group]), mw(spine_group_tree[group]), mw(spine_group_logic[group]),
                     f"{100 * spine_group_power[group] / spine_total:.1f}",
                     ", ".join(sorted({short_gate(gate) for gate in spine_group_gates[group]})),
                     gate_duty(spine_group_gates[group]), f"{percent(load[0])} / {percent(load[1])}",
                     "-" if saving is None else mw(saving)])
    table("Spine register groups, mW; gate duty = mean enable duty of the gate above them, load = mean / max "
          "load duty of the copies, both in % of the window's cycles",
          ["group", "registers", "registers mW", "clock pin", "tree", "own logic", "share %", "clock", "gate duty %",
           "load %", "saving"], rows, report)
    report.append(f"spine tree shared out over the partitions' clock pins: {mw(spine_group_tree['partitions'])} mW")
    report.append("")

    # the gate candidates, by saving
    target = 0.25 * standard_total
    rows = []
    cumulative = 0.0
    for saving, group, gate_duty in sorted(savings, reverse=True):
        cumulative += saving
        rows.append([group, group_count[group], f"{gate_duty:.1f}", mw(saving), mw(cumulative),
                     f"{100 * cumulative / standard_total:.1f}"])
    table(f"Gate candidates by saving, partition groups for all four partitions; total standard cells "
          f"{mw(standard_total)} mW, 25% is {mw(target)} mW",
          ["group", "registers", "gate duty %", "saving mW", "cumulative", "% of total"], rows, report)

    report.insert(0, "")
    report.insert(0, f"standard cells {mw(standard_total)} mW: partitions {mw(all_partitions)}, spine {mw(spine_total)}; "
                     f"design clock {mw(totals['clock'][3])}, registers {mw(totals['registers'][3])}, "
                     f"logic {mw(totals['logic'][3])}, macros apart {mw(totals['macros'][3])}")
    with open(f"{arguments.dir}/report.txt", "w") as channel:
        channel.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"POWER GROUPS PASS: release {arguments.release}, {mw(standard_total)} mW of standard cells grouped")


if __name__ == "__main__":
    try:
        main()
    except (Fail, OSError) as error:
        print(f"POWER GROUPS FAIL: {error}")
        sys.exit(1)
