#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("const", c) for c in format(value, "032b")]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == 10:
        bits = format(int(digits), "b")
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * step
            else:
                bits += format(int(digit, base), f"0{step}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [("const", c) for c in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends early")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def modules(self):
        found = []
        while self.peek() is not None:
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in DECLARATIONS:
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bus is not None:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if kind in ("supply0", "supply1"):
                module.assigns.append((module.bits(name), [("const", kind[-1])] * len(module.bits(name))))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.append((left, right))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on {cell} in {module.name}")
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            first = self.expression(module)
            if self.peek() == "{":
                count = int("".join(bit for _, bit in first), 2)
                self.take("{")
                inner = self.concatenation(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = first
            while self.peek() == ",":
                self.take(",")
                bits = bits + self.expression(module)
            self.take("}")
            return bits
        kind = self.tokens[self.index][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(name, i) for i in range(msb, lsb + step, step)]
        self.take("]")
        return [(name, msb)]

    def concatenation(self, module):
        bits = self.expression(module)
        while self.peek() == ",":
            self.take(",")
            bits = bits + self.expression(module)
        return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(handle.read(), path)
        for module in Parser(tokens, path).modules():
            modules[module.name] = module
    return modules


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Chains:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.views = {}
        self.paths = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell in self.directions:
            return self.directions[cell].get(pin)
        raise NetlistError(f"no LEF or netlist gives the pins of {cell}")

    def pin_bits(self, cell, pin, width):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        if width == 1:
            return [(pin, None)]
        return [(pin, i) for i in range(width - 1, -1, -1)]

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for a, b in zip(left, right):
                ra, rb = root(a), root(b)
                if ra != rb:
                    if ra[0] == "const":
                        ra, rb = rb, ra
                    parent[ra] = rb

        drivers = {}
        inputs = {}
        connections = {}
        for number, (cell, instance, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                pin_bits = self.pin_bits(cell, pin, len(bits))
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{instance}.{pin} in {name}: {len(bits)} bits on a {len(pin_bits)}-bit pin")
                for pin_bit, net_bit in zip(pin_bits, bits):
                    connections[(number, pin_bit)] = net_bit
                    if self.pin_direction(cell, pin) == "output":
                        drivers.setdefault(root(net_bit), []).append((number, pin_bit))
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    inputs[root(bit)] = bit
        self.views[name] = (root, drivers, inputs, connections)
        return self.views[name]

    def trace(self, name, bit):
        # walk back from an output bit to the input port that feeds it
        key = (name, bit)
        if key in self.paths:
            return self.paths[key]
        module = self.modules[name]
        root, drivers, inputs, connections = self.view(name)
        flops = 0
        inversions = 0
        members = []
        seen = set()
        place = format_bit(bit)
        while True:
            net = root(bit)
            if net in seen:
                raise NetlistError(f"{name}: scan path loops at {place}")
            seen.add(net)
            if net in inputs:
                result = (inputs[net], flops, inversions, members)
                self.paths[key] = result
                return result
            if net[0] == "const":
                raise NetlistError(f"{name}: scan path tied to a constant at {place}")
            found = drivers.get(net, [])
            if len(found) != 1:
                raise NetlistError(f"{name}: {place} on a scan path has {len(found)} drivers")
            number, pin_bit = found[0]
            cell, instance, _ = module.instances[number]
            if cell in self.modules:
                start, inner_flops, inner_inversions, inner_members = self.trace(cell, pin_bit)
                flops += inner_flops
                inversions += inner_inversions
                members.extend(f"{instance}/{member}" for member in inner_members)
                upstream = (number, start)
            elif cell.startswith("SDFH") and pin_bit == ("QN", None):
                flops += 1
                inversions += 1
                members.append(instance)
                upstream = (number, ("SI", None))
            elif cell.startswith(("BUF", "HB")) and pin_bit == ("Y", None):
                upstream = (number, ("A", None))
            elif cell.startswith(("INV", "CKINV")) and pin_bit == ("Y", None):
                inversions += 1
                upstream = (number, ("A", None))
            else:
                raise NetlistError(f"{name}: scan path passes {cell} {instance} at {place}")
            place = f"{instance}.{format_bit(upstream[1])}"
            if upstream not in connections:
                raise NetlistError(f"{name}: {place} is not connected")
            bit = connections[upstream]


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def count_scan_flops(modules, name):
    total = 0
    for cell, _, _ in modules[name].instances:
        if cell.startswith("SDFH"):
            total += 1
        elif cell in modules:
            total += count_scan_flops(modules, cell)
    return total


def write_bench(path, module, chains, clocks, high_inputs, memory_package):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};")
    lines.append(f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(c['inversions'] % 2) for c in chains)}}};")
    lines.append(f"  localparam int LONGEST = {max(c['length'] for c in chains)};")
    lines.append("")
    for port in module.ports:
        width = len(module.bits(port))
        kind = "logic" if module.directions[port] == "input" else "wire"
        vector = f" [{width - 1}:0]" if port in module.ranges else ""
        lines.append(f"  {kind}{vector} {port};")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in module.ports))
    lines.append("  );")
    lines.append("")
    lines.append("  // test inputs held, every other input low")
    lines.append("  initial begin")
    for port in module.ports:
        if module.directions[port] != "input" or port in clocks or port == "scan_in":
            continue
        value = "'1" if port in high_inputs else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    lines.append("")
    lines.append("  // shift clock, every domain in phase")
    lines.append("  logic shift_clock = 1'b1;")
    lines.append("  always #5 shift_clock = !shift_clock;")
    for clock in clocks:
        lines.append(f"  assign {clock} = shift_clock;")
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        handle.write(BENCH_BODY.replace("MEMORY_PACKAGE", memory_package))


BENCH_BODY = """  bit     sent [CHAINS][$];
  int     first_known [CHAINS];
  int     errors [CHAINS];
  int     failures;
  bit     bit_in;
  logic   bit_out;
  logic [31:0] state [CHAINS];

  initial begin
    scan_in = 'x;
    for (int k = 0; k < CHAINS; k++) begin
      state[k]       = 32'h9e37_79b9 ^ (32'(k) * 32'h0101_0101);
      first_known[k] = -1;
      errors[k]      = 0;
    end
    for (int t = 0; t < LONGEST + 256; t++) begin
      @(negedge shift_clock);
      for (int k = 0; k < CHAINS; k++) begin
        bit_out = scan_out[k];
        if (t < LENGTH[k]) begin
          if (!$isunknown(bit_out) && first_known[k] < 0) begin
            first_known[k] = t;
          end
        end else if (t < LENGTH[k] + 256) begin
          if (!$isunknown(bit_out) && first_known[k] < 0) begin
            first_known[k] = t;
          end
          if (bit_out !== (sent[k][t - LENGTH[k]] ^ INVERTS[k])) begin
            if (errors[k] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, t, bit_out,
                       sent[k][t - LENGTH[k]] ^ INVERTS[k]);
            end
            errors[k]++;
          end
        end
        // xorshift pattern, so every flop sees both values and both edges
        state[k] = state[k] ^ (state[k] << 13);
        state[k] = state[k] ^ (state[k] >> 17);
        state[k] = state[k] ^ (state[k] << 5);
        bit_in = state[k][0];
        sent[k].push_back(bit_in);
        scan_in[k] = bit_in;
      end
    end
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] != 0 || first_known[k] != LENGTH[k]) begin
        $error("chain %0d: %0d wrong bits, first known bit after %0d cycles, length %0d",
               k, errors[k], first_known[k], LENGTH[k]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0s, 256 bits shifted through", k, LENGTH[k],
                 INVERTS[k] ? "inverted" : "true");
      end
    end

    // memories ignore every access while test_mode and scan_en are high
    $display("scan shift: %0d SRAM accesses while shifting, in %0d macro clock edges",
             MEMORY_PACKAGE::sram_accesses, MEMORY_PACKAGE::sram_edges);
    if (MEMORY_PACKAGE::sram_accesses != 0) begin
      failures++;
    end
    if (MEMORY_PACKAGE::sram_edges == 0) begin
      $display("scan shift: no memory model saw a clock edge");
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist "
                                                 "and write the shift testbench for them, or judge their balance.")
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for pin directions")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[], help="input held high during shift")
    parser.add_argument("--memory-package",
                        help="package in which the memory models count clock edges and accesses")
    parser.add_argument("--max-over-mean-percent", type=float,
                        help="fail when the longest chain exceeds the mean of all chains by more than this")
    arguments = parser.parse_args()
    if arguments.bench and not arguments.memory_package:
        parser.error("--bench needs --memory-package")
    if not arguments.bench and arguments.max_over_mean_percent is None:
        parser.error("give --bench, --max-over-mean-percent or both")

    try:
        modules = read_netlists(arguments.netlists)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        top = modules[arguments.top]
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise NetlistError(f"{arguments.top} has no scan_in and scan_out")
        chains_found = Chains(modules, read_lef_directions(arguments.lef))
        chains = []
        for bit in reversed(top.bits("scan_out")):
            start, flops, inversions, members = chains_found.trace(arguments.top, bit)
            expected = ("scan_in", bit[1])
            if start != expected:
                raise NetlistError(f"{format_bit(bit)} is fed from {format_bit(start)}, "
                                   f"not {format_bit(expected)}")
            if flops == 0:
                raise NetlistError(f"chain {bit[1]} holds no flop")
            chains.append({"length": flops, "inversions": inversions, "first": members[-1], "last": members[0]})
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    total = count_scan_flops(modules, arguments.top)
    print(f"{'chain':>5}  {'flops':>6}  {'inversions':>10}  first flop")
    for number, chain in enumerate(chains):
        print(f"{number:>5}  {chain['length']:>6}  {chain['inversions']:>10}  {chain['first']}")
    print(f"{sum(c['length'] for c in chains)} of {total} scan flops on the chains")
    if arguments.bench:
        write_bench(arguments.bench, top, chains, arguments.clock, arguments.high, arguments.memory_package)
    if arguments.max_over_mean_percent is not None:
        return check_balance(chains, arguments.max_over_mean_percent)
    return 0


def check_balance(chains, limit_percent):
    lengths = [chain["length"] for chain in chains]
    longest = max(range(len(lengths)), key=lambda number: lengths[number])
    mean = sum(lengths) / len(lengths)
    over_percent = (lengths[longest] / mean - 1) * 100
    print(f"scan balance: longest chain {longest} of {lengths[longest]} flops, mean {mean:.1f} "
          f"over {len(lengths)} chains, ratio {lengths[longest] / mean:.3f} "
          f"({over_percent:+.1f}%, limit +{limit_percent:g}%)")
    if over_percent > limit_percent:
        print("SCAN BALANCE FAIL")
        return 1
    print("SCAN BALANCE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
