#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import re
import subprocess
import sys

import frozen_outline

SETTINGS_DUMP = r"""
source flow/bank/settings.tcl
puts "platform_dir $platform_dir"
puts "macro_masters $macro_masters"
puts "utilization_window $utilization_window"
puts "pin_keepout $pin_keepout"
puts "macro_halo $macro_halo"
puts "bank_pin_layer $bank_pin_layer"
puts "signal_layers $signal_layers"
puts "clock_layers $clock_layers"
puts "top_layer $top_layer"
puts "sync_first_stage_pattern $sync_first_stage_pattern"
puts "scan_domains [join $scan_domains]"
puts "bank_pin_table [join $bank_pin_table]"
"""

SUPPLY_USES = {"POWER", "GROUND"}
FOLLOWED_PINS = ("CLK", "A")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def read_settings():
    text = subprocess.run(["tclsh"], input=SETTINGS_DUMP, capture_output=True,
                          text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value
    return settings


def tcl_list(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return text.replace("{", " ").replace("}", " ").split()


def layer_number(layer):
    return int(layer.lstrip("M"))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    design = {"components": {}, "pins": {}, "nets": {}, "layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = {
                "master": master, "orient": orient,
                "x": int(x) / design["dbu"], "y": int(y) / design["dbu"]}

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        shape = re.search(r"\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        design["layers"].update(layers)
        design["pins"][match.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "direction": re.search(r"\+ DIRECTION (\w+)", entry).group(1),
            "x": int(place.group(1)) / design["dbu"] if place else None,
            "east": (int(place.group(1)) + int(shape.group(3))) / design["dbu"] if place and shape else None,
            "y": int(place.group(2)) / design["dbu"] if place else None}

    for keyword in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
        if not match:
            continue
        body = match.group(1)
        design["layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+)", body))
        design["layers"].update(re.findall(r"\+ RECT (M\d+)", body))
        if keyword == "NETS":
            for entry in re.split(r"\n\s*- ", "\n" + body)[1:]:
                name = entry.split(None, 1)[0]
                head = entry.split("+", 1)[0]
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


class Checker:

    def __init__(self):
        self.failures = []

    def check(self, condition, rule, detail):
        if not condition:
            self.failures.append(f"{rule}: {detail}")
        return condition


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed partition to the floorplan and scan rules of its flow settings.")
    parser.add_argument("def_file", help="placed DEF of the partition")
    parser.add_argument("--frozen", required=True, help="frozen outline and pin places")
    args = parser.parse_args()

    settings = read_settings()
    platform_dir = settings["platform_dir"]
    macro_masters = set(tcl_list(settings["macro_masters"]))
    lefs = [f"{platform_dir}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    lefs += [f"{platform_dir}/lef/{macro}.lef" for macro in macro_masters]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    components = design["components"]
    checker = Checker()

    # utilization
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for name, component in components.items():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    low, high = (float(value) for value in tcl_list(settings["utilization_window"]))
    checker.check(low <= utilization <= high, "utilization",
                  f"{utilization:.1f}% of the core, outside {low:g} to {high:g}%")

    # macro orientation
    macros = {name: component for name, component in components.items()
              if component["master"] in macro_masters}
    checker.check(len(macros) == 6, "macros", f"{len(macros)} memories, expected 6")
    for name, macro in macros.items():
        checker.check(macro["orient"] in ("N", "FN"), "macro orientation",
                      f"{name} is {macro['orient']}, only R0 (N) and MY (FN) keep the pins usable")

    # keep-outs beside the memories and in the pin channels
    pin_keepout = float(settings["pin_keepout"])
    halo = float(settings["macro_halo"])
    keepouts = []
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        keepouts.append((name, macro["x"] - pin_keepout, macro["y"] - halo,
                         macro["x"] + width + pin_keepout, macro["y"] + height + halo))
        beside = []
        for other_name, other in macros.items():
            other_height = sizes[other["master"]][1]
            low = max(macro["y"], other["y"])
            high = min(macro["y"] + height, other["y"] + other_height)
            if other["x"] > macro["x"] + width and low < high:
                beside.append((other["x"], other_name, low, high))
        nearest = min((x for x, *_ in beside), default=None)
        for x, other_name, low, high in beside:
            if x == nearest:
                keepouts.append((f"channel between {name} and {other_name}",
                                 macro["x"] + width, low, x, high))
    intruders = {}
    for name, component in components.items():
        master = component["master"]
        if master in macro_masters:
            continue
        width, height = sizes[master]
        for keepout, kx0, ky0, kx1, ky1 in keepouts:
            if component["x"] < kx1 and component["x"] + width > kx0 \
                    and component["y"] < ky1 and component["y"] + height > ky0:
                intruders.setdefault(keepout, []).append(name)
    for keepout, names in sorted(intruders.items()):
        checker.check(False, "keep-out", f"{len(names)} cells inside {keepout}, such as {names[0]}")

    # signal pins on the east edge, in the planned order
    table = tcl_list(settings["bank_pin_table"])
    planned = [(table[k + 1].replace("\\", ""), float(table[k + 2])) for k in range(0, len(table), 3)]
    signal_pins = {name.replace("\\", ""): pin for name, pin in design["pins"].items()
                   if pin["use"] not in SUPPLY_USES}
    pin_layer = settings["bank_pin_layer"]
    absent = [name for name, _ in planned if name not in signal_pins]
    checker.check(not absent, "pin side",
                  f"{len(absent)} planned pins are not in the layout, such as {absent[0] if absent else ''}")
    for name, y in planned:
        pin = signal_pins.get(name)
        if pin is None:
            continue
        checker.check(pin["east"] is not None and abs(pin["east"] - x1) < 0.001, "pin side",
                      f"{name} does not end on the east edge (x {pin['east']})")
        checker.check(pin["y"] is not None and abs(pin["y"] - y) < 0.001, "pin order",
                      f"{name} at y {pin['y']}, planned {y:.3f}")
        checker.check(pin["layers"] == [pin_layer], "pin layer", f"{name} on {pin['layers']}")
    for name in sorted(set(signal_pins) - {name for name, _ in planned}):
        checker.check(False, "pin side", f"{name} has no place in the pin table")
    placed = sorted(((pin["y"], name) for name, pin in signal_pins.items() if pin["y"] is not None),
                    reverse=True)
    order = [name for _, name in placed]
    checker.check(order == [name for name, _ in planned if name in signal_pins], "pin order",
                  "pins along the east edge are not in the order of the pin table")

    # frozen outline and pin places
    placed_pins = {name: (pin["layers"][0] if pin["layers"] else None, pin["x"], pin["y"])
                   for name, pin in signal_pins.items()}
    for failure in frozen_outline.compare(args.frozen, list(design["die"]), placed_pins):
        checker.check(False, "frozen outline", failure)

    # routing layers
    top = layer_number(settings["top_layer"])
    for key in ("signal_layers", "clock_layers"):
        checker.check(layer_number(settings[key].split("-")[-1]) <= top, "routing layers",
                      f"{key} {settings[key]} reach above {settings['top_layer']}")
    above = sorted(layer for layer in design["layers"]
                   if layer.startswith("M") and layer[1:].isdigit() and layer_number(layer) > top)
    checker.check(not above, "routing layers", f"the layout uses {above}")

    # scan chains
    chain_domain = {}
    port = None
    for word in tcl_list(settings["scan_domains"]):
        if word.isdigit():
            chain_domain[int(word)] = port
        else:
            port = word
    lengths = check_chains(design, chain_domain, settings["sync_first_stage_pattern"], checker)

    for failure in checker.failures:
        print(f"FAIL {failure}")
    if checker.failures:
        print(f"floorplan check: {len(checker.failures)} failures in {args.def_file}")
        return 1
    print(f"floorplan check: passed, utilization {utilization:.1f}%, {len(macros)} memories, "
          f"{len(planned)} pins, scan chains of {', '.join(str(n) for n in lengths)} flops")
    return 0


def check_chains(design, chain_domain, first_stage_pattern, checker):
    components = design["components"]
    pin_nets = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
    port_nets = {pin.replace("\\", ""): net for net, connections in design["nets"].items()
                 for inst, pin in connections if inst == "PIN"}

    cell_pins = {}
    for inst, pin in pin_nets:
        cell_pins.setdefault(inst, set()).add(pin)

    def is_buffer(inst):
        return cell_pins.get(inst) == {"A", "Y"}

    def next_scan_inputs(net):
        found = []
        reaches_port = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN":
                    reaches_port.append(pin.replace("\\", ""))
                elif pin == "SI":
                    found.append(inst)
                elif pin == "A" and is_buffer(inst):
                    out = pin_nets.get((inst, "Y"))
                    if out:
                        stack.append(out)
        return found, reaches_port

    def clock_port(net):
        for _ in range(64):
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0].replace("\\", "")
            driver = drivers.get(net)
            if driver is None:
                return None
            inst = driver[0]
            upstream = [pin_nets[(inst, pin)] for pin in FOLLOWED_PINS if (inst, pin) in pin_nets]
            if not upstream:
                return None
            net = upstream[0]
        return None

    scan_flops = {name for name, component in components.items()
                  if (name, "SI") in pin_nets or component["master"].startswith("SDF")}
    on_chain = {}
    chains = 0
    lengths = []
    for number, domain in sorted(chain_domain.items()):
        start = port_nets.get(f"scan_in[{number}]")
        if not checker.check(start is not None, "scan chains", f"scan_in[{number}] drives nothing"):
            continue
        net = start
        members = []
        ended = False
        while True:
            found, ports = next_scan_inputs(net)
            if f"scan_out[{number}]" in ports and not found:
                ended = True
                break
            if len(found) != 1:
                checker.check(False, "scan chains",
                              f"chain {number} after {len(members)} flops reaches {len(found)} scan inputs")
                break
            flop = found[0]
            if flop in on_chain:
                checker.check(False, "scan chains", f"{flop} is on chains {on_chain[flop]} and {number}")
                break
            on_chain[flop] = number
            members.append(flop)
            net = pin_nets.get((flop, "QN"))
            if net is None:
                checker.check(False, "scan chains", f"{flop} drives no scan path")
                break
        if not ended:
            continue
        chains += 1
        lengths.append(len(members))
        domains = {clock_port(pin_nets.get((flop, "CLK"))) for flop in members}
        checker.check(domains == {domain}, "scan chains",
                      f"chain {number} has clocks {sorted(str(d) for d in domains)}, planned {domain}")
        checker.check(members and not fnmatch.fnmatchcase(members[-1].replace("\\", ""), first_stage_pattern),
                      "scan chains", f"chain {number} ends on a synchronizer's first stage {members[-1] if members else ''}")
    checker.check(chains == len(chain_domain), "scan chains",
                  f"{chains} chains run from scan_in to scan_out, planned {len(chain_domain)}")
    missing = sorted(scan_flops - set(on_chain))
    checker.check(not missing, "scan chains",
                  f"{len(missing)} scan flops on no chain, such as {missing[0] if missing else ''}")
    return lengths


if __name__ == "__main__":
    sys.exit(main())
