#!/usr/bin/env python3
# usage: add_hold_check.py bank.il bank_hold.il
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.find("module \\tce_bank\n")
if start < 0:
    sys.exit(f"{source}: no module tce_bank")
end = text.index("\nend\n", start)
cells = re.findall(r"^  cell (\S+) (\S+)\n(.*?)^  end$", text[start:end], re.M | re.S)


def pins(block):
    return dict(re.findall(r"^    connect \\(\w+) (.+)$", block, re.M))


added = []


def cell(kind, inputs, width=1):
    wire = f"$hold${len(added)}"
    lines = [f"  wire width 1 {wire}", f"  cell {kind} {wire}$cell", "    parameter \\A_SIGNED 0",
             f"    parameter \\A_WIDTH {width}", "    parameter \\Y_WIDTH 1"]
    if len(inputs) == 2:
        lines += ["    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}"]
    for port, signal in zip("AB", inputs):
        lines.append(f"    connect \\{port} {signal}")
    lines += [f"    connect \\Y {wire}", "  end"]
    added.append("\n".join(lines))
    return wire


# gated clocks and their enables
enable_of = {}
root_clock = None
for kind, name, block in cells:
    if kind == "\\ICGx1_ASAP7_75t_R":
        p = pins(block)
        enable_of[p["GCLK"]] = p["ENA"]
        if name == "\\u_root_gate.u_icg":
            root_clock = p["GCLK"]
if root_clock is None:
    sys.exit(f"{source}: no root clock gate u_root_gate.u_icg")

# one hold term per register and macro
terms = []
labels = []
counts = {"root": 0, "second": 0, "other": 0, "macro": 0}
for kind, name, block in cells:
    p = pins(block)
    if kind == "$dff":
        width = int(re.search(r"parameter \\WIDTH (\d+)", block).group(1))
        if p["CLK"] == root_clock:
            counts["root"] += 1
            terms.append(cell("$eq", [p["D"], p["Q"]], width))
            labels.append(p["Q"])
        elif p["CLK"] in enable_of:
            counts["second"] += 1
            same = cell("$eq", [p["D"], p["Q"]], width)
            closed = cell("$logic_not", [enable_of[p["CLK"]]])
            terms.append(cell("$logic_or", [same, closed]))
            labels.append(p["Q"])
        else:
            counts["other"] += 1
    elif kind.startswith("\\fakeram_"):
        counts["macro"] += 1
        terms.append(cell("$logic_not", [p["ce_in"]]))
        labels.append(name + " enable")
if not (counts["root"] and counts["second"] and counts["macro"]):
    sys.exit(f"{source}: nothing to check behind the gates {counts}")

# Reachable states only: an injected internal operation is in the intake
# stage, because injected and intake_valid both load from internal_valid at
# the same edge.
d_of = {}
for kind, name, block in cells:
    if kind == "$dff":
        p = pins(block)
        d_of[p["Q"]] = p["D"]
for label, side in (("invariant", None), ("invariant_next", "D")):
    injected = "\\u_list_manager.injected"
    intake = "\\u_intake.intake_valid"
    if side:
        injected, intake = d_of[injected], d_of[intake]
    term = cell("$logic_or", [cell("$logic_not", [injected]), intake])
    added.append(f"  wire width 1 \\{label}")
    added.append(f"  connect \\{label} {term}")

# the part of the activity that the gated state alone decides
units = ["\\sweep_active", "\\intake_valid", "\\loop_busy", "\\window_busy", "\\list_busy",
         cell("$reduce_or", ["\\fire_queue_count"], 5), "\\fire_valid", "\\credits_outstanding", "\\hold",
         "\\hold_seen"]
state_activity = cell("$reduce_or", [f"{{ {' '.join(units)} }}"], len(units))
outside = ["\\core_pending", "\\wake", "\\op_valid", "\\fire_credit"]
whole = cell("$reduce_or", [f"{{ {state_activity} {' '.join(outside)} }}"], len(outside) + 1)
added.append("  wire width 1 \\state_activity")
added.append(f"  connect \\state_activity {state_activity}")
added.append("  wire width 1 \\activity_split")
added.append(f"  connect \\activity_split {cell('$eq', [whole, chr(92) + 'activity'])}")

added.append(f"  wire width {len(terms)} \\hold_terms")
added.append(f"  connect \\hold_terms {{ {' '.join(reversed(terms))} }}")
added.append("  wire width 1 \\hold_ok")
added.append("\n".join(["  cell $reduce_and $hold$all", "    parameter \\A_SIGNED 0",
                        f"    parameter \\A_WIDTH {len(terms)}", "    parameter \\Y_WIDTH 1",
                        f"    connect \\A {{ {' '.join(reversed(terms))} }}", "    connect \\Y \\hold_ok", "  end"]))

open(re.sub(r"\.il$", ".terms", target), "w").write("\n".join(labels) + "\n")
open(target, "w").write(text[:end] + "\n" + "\n".join(added) + text[end:])
print(f"root gate registers {counts['root']}, below a second gate {counts['second']}, "
      f"other clocks {counts['other']}, macros {counts['macro']}")
