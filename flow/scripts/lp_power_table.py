#!/usr/bin/env python3
"""Power, gating and timing of the low-power build against releases 1.0 and 1.1.

Reads each design's sign-off reports at both levels, its idle power report
(make idle-power's script, the same activity and window for all three), its
finished DEFs and its flat timing summaries, and writes a table in
reStructuredText. Any missing file, figure or report line stops it with an
error. The table names each report's sign-off verdict as it stands. The run
passes when the workload saving against release 1.1 meets the project's
target and sign-off's goals check passed the power goal of both low-power
levels; it fails on either miss, whatever the verdicts.
"""

import argparse
import json
import re
import sys

CLOCK_BUFFER = re.compile(r"^(clkbuf|clk_(entry|root|north|south|spine))")
POWER_ROW = re.compile(r"^(clock tree|registers|logic|standard cells|macros, apart)\s+([0-9.]+)\s+([0-9.]+)\s")
FLAT_SETUP = re.compile(r"^func SS: setup .* all ([+-][0-9.]+) ps; hold .* all ([+-][0-9.]+) ps")
FLAT_HOLD = re.compile(r"^func FF: hold .* all ([+-][0-9.]+) ps")
REGISTER = re.compile(r"^(DFF|SDF)")
DESIGNS = ("1.0", "1.1", "lp")


def fail(message):
    print(f"lp power table: {message}", file=sys.stderr)
    sys.exit(1)


VERDICTS = {}
POWER_GOALS = {}


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    VERDICTS[path] = report.get("verdict")
    goals = report.get("checks", {}).get("goals", {}).get("items", [])
    POWER_GOALS[path] = next((item for item in goals if item.get("name") == "power_mw"), None)
    if "figures" not in report:
        fail(f"{path} has no figures")
    return report["figures"]


def figure(figures, name, path):
    if name not in figures:
        fail(f"{path} has no figure {name}")
    return float(figures[name])


def read_power(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = POWER_ROW.match(line)
                if match:
                    rows[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for group in ("clock tree", "registers", "logic", "standard cells"):
        if group not in rows:
            fail(f"{path} has no {group} row")
    return rows


def read_flat(setup_path, hold_path):
    found = {}
    for path, pattern, keys in ((setup_path, FLAT_SETUP, ("setup", None)), (hold_path, FLAT_HOLD, ("hold",))):
        try:
            with open(path) as handle:
                first = handle.readline()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        match = pattern.match(first)
        if not match:
            fail(f"cannot parse the first line of {path}: {first.strip()}")
        found[keys[0]] = float(match.group(1))
    return found["setup"], found["hold"]


def read_def(path):
    """Components with their cells, and each net's pins."""
    masters = {}
    nets = []
    section = None
    pending = ""
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END NETS"):
                    section = None
                    continue
                if section is None:
                    continue
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                statement, pending = pending, ""
                words = statement.split()
                if not words or words[0] != "-":
                    continue
                if section == "components":
                    masters[words[1].replace("\\", "")] = words[2]
                else:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                    nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not masters or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    return masters, nets


def gating(path, root_gate):
    """Clock gates, clock-tree buffers, registers, and registers behind a gate below the root."""
    masters, nets = read_def(path)
    by_driver = {}
    for pins in nets:
        for inst, pin in pins:
            if pin in ("GCLK", "Y"):
                by_driver[(inst, pin)] = pins
    gates = [inst for inst, master in masters.items() if master.startswith("ICG")]
    registers = [inst for inst, master in masters.items() if REGISTER.match(master)]
    behind = set()
    for gate in gates:
        if gate == root_gate:
            continue
        todo = [(gate, "GCLK")]
        while todo:
            for inst, pin in by_driver.get(todo.pop(), []):
                master = masters.get(inst, "")
                if pin == "A" and (master.startswith("BUF") or master.startswith("INV")):
                    todo.append((inst, "Y"))
                elif pin == "CLK" and REGISTER.match(master):
                    behind.add(inst)
    buffers = sum(1 for inst in masters if CLOCK_BUFFER.match(inst))
    return len(gates), buffers, len(registers), len(behind)


def design(args, name):
    key = name.replace(".", "_")
    bank_report = getattr(args, f"bank_report_{key}")
    top_report = getattr(args, f"top_report_{key}")
    bank = read_report(bank_report)
    top = read_report(top_report)
    power = read_power(getattr(args, f"power_{key}"))
    bank_gates, bank_buffers, bank_registers, bank_behind = gating(getattr(args, f"bank_def_{key}"),
                                                                    args.root_gate)
    top_gates, top_buffers, _, _ = gating(getattr(args, f"top_def_{key}"), args.root_gate)
    flat_setup, flat_hold = read_flat(getattr(args, f"flat_setup_{key}"), getattr(args, f"flat_hold_{key}"))
    values = {}
    values["sign-off power, partition (mW)"] = figure(bank, "power_mw", bank_report)
    # A top whose partitions are booked apart (the ECO's) gives the spine's power alone.
    whole = figure(top, "power_mw", top_report)
    if figure(top, "macro_power_mw", top_report) == 0:
        whole += 4 * figure(bank, "power_mw", bank_report)
    values["sign-off power, whole design (mW)"] = whole
    values["sign-off standard cells, partition (mW)"] = (figure(bank, "power_mw", bank_report)
                                                        - figure(bank, "macro_power_mw", bank_report))
    for group in ("clock tree", "registers", "logic", "standard cells"):
        values[f"workload {group} (mW)"] = power[group][1]
    for group in ("clock tree", "registers", "logic", "standard cells"):
        values[f"idle {group} (mW)"] = power[group][0]
    values["leakage at TT, all levels (uW)"] = 1000.0 * (
        figure(top, "leakage_power_mw", top_report) + 4 * figure(bank, "leakage_power_mw", bank_report))
    values["cells as placed, partition"] = figure(bank, "placed_cells", bank_report)
    values["cells as placed, all levels"] = (figure(top, "placed_cells", top_report)
                                             + 4 * figure(bank, "placed_cells", bank_report))
    values["clock gates, partition"] = bank_gates
    values["clock gates, all levels"] = top_gates + 4 * bank_gates
    values["registers behind a gate below the root (%)"] = 100.0 * bank_behind / bank_registers
    values["clock tree buffers, all levels"] = top_buffers + 4 * bank_buffers
    values["setup, partition (ps)"] = 1000.0 * figure(bank, "setup_slack_ns", bank_report)
    values["hold, partition (ps)"] = 1000.0 * figure(bank, "hold_slack_ns", bank_report)
    values["setup, top (ps)"] = 1000.0 * figure(top, "setup_slack_ns", top_report)
    values["hold, top (ps)"] = 1000.0 * figure(top, "hold_slack_ns", top_report)
    values["setup, flat (ps)"] = flat_setup
    values["hold, flat (ps)"] = flat_hold
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in DESIGNS:
        key = name.replace(".", "_")
        for item in ("bank-report", "top-report", "power", "bank-def", "top-def", "flat-setup", "flat-hold"):
            parser.add_argument(f"--{item}-{key}", required=True)
    parser.add_argument("--root-gate", default="u_root_gate.u_icg")
    parser.add_argument("--target-percent", type=float, default=25.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    values = {name: design(args, name) for name in DESIGNS}
    width = max(len(row) for row in values["lp"])
    rule = f"{'=' * width}  ==========  ==========  ==========  =========  ========="
    lines = [
        ".. written by flow/scripts/lp_power_table.py (make lp-power-table) from the sign-off",
        "   reports, idle power reports, finished layouts and flat timing of the three designs",
        "",
        rule,
        f"{'figure':<{width}}  {'1.0':>10}  {'1.1':>10}  {'low-power':>10}  {'vs 1.1':>9}  {'vs 1.0':>9}",
        rule,
    ]
    for row, lp_value in values["lp"].items():
        old = values["1.0"][row]
        eco = values["1.1"][row]
        digits = 0 if max(abs(old), abs(eco), abs(lp_value)) >= 1000 else 2
        change = []
        for reference in (eco, old):
            if row.endswith("(ps)"):
                change.append(f"{lp_value - reference:+.1f} ps")
            elif row.startswith("clock gates") or row.endswith("(%)") or not reference:
                change.append("n/a")
            else:
                change.append(f"{100.0 * (lp_value - reference) / reference:+.1f}%")
        lines.append(f"{row:<{width}}  {old:>10,.{digits}f}  {eco:>10,.{digits}f}  {lp_value:>10,.{digits}f}"
                     f"  {change[0]:>9}  {change[1]:>9}")
    lines.append(rule)

    reference = values["1.1"]["workload standard cells (mW)"]
    saving = 100.0 * (reference - values["lp"]["workload standard cells (mW)"]) / reference
    verdict = "PASS" if saving >= args.target_percent else "FAIL"
    misses = [] if verdict == "PASS" else ["the saving"]
    goal_lines = []
    for path in (args.bank_report_lp, args.top_report_lp):
        item = POWER_GOALS[path]
        if item is None:
            fail(f"{path} has no power_mw item in its goals check")
        goal_lines.append(f"power goal, {path}: {item.get('status')}, {item.get('text')}")
        if item.get("status") != "pass":
            verdict = "FAIL"
            misses.append(f"the power goal of {path}")
    lines.append("")
    lines.append("sign-off verdicts: " + ", ".join(f"{path} {state}" for path, state in VERDICTS.items()))
    lines.extend(goal_lines)
    lines.append(f"workload standard-cell power {saving:.1f}% below release 1.1, target {args.target_percent:.0f}%")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"LP POWER {verdict}: workload standard-cell power {saving:.1f}% below release 1.1, "
          f"target {args.target_percent:.0f}%; "
          + ("power goals of both levels met" if verdict == "PASS" else "missed: " + ", ".join(misses)))
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
