#!/usr/bin/env python3
"""Savings of the compact derivative against the released full-size grade.

Reads the sign-off reports of both levels of each design, the idle power
reports of both, and the finished DEFs for the clock tree's buffers, and
writes a table in reStructuredText. Any missing file, figure or report line
stops it with an error.
"""

import argparse
import json
import re
import sys

CLOCK_BUFFER = re.compile(r"^(clkbuf|clk_(entry|root|north|south|spine))")
POWER_ROW = re.compile(r"^(clock tree|registers|logic|standard cells|macros, apart)\s+([0-9.]+)\s+([0-9.]+)\s")


def fail(message):
    print(f"compact savings: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("verdict") != "PASS":
        fail(f"{path} is not signed off ({report.get('verdict')})")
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
    for group in ("clock tree", "standard cells"):
        if group not in rows:
            fail(f"{path} has no {group} row")
    return rows


def clock_buffers(path):
    count = 0
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    if CLOCK_BUFFER.match(line.split()[1]):
                        count += 1
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return count


def design(bank_report, top_report, power_log, bank_def, top_def):
    bank = read_report(bank_report)
    top = read_report(top_report)
    power = read_power(power_log)
    values = {}

    def both(name, label, scale=1.0):
        bank_value = figure(bank, name, bank_report)
        top_value = figure(top, name, top_report)
        values[f"partition {label}"] = bank_value * scale
        values[f"spine {label}"] = top_value * scale
        values[f"all levels {label}"] = (top_value + 4 * bank_value) * scale

    both("placed_cells", "cells as placed")
    both("cell_area_um2", "cell area (um²)")
    both("registers", "registers")
    values["partition area (um²)"] = figure(bank, "die_area_um2", bank_report)
    values["die area (um²)"] = figure(top, "die_area_um2", top_report)
    values["sign-off power (mW)"] = figure(top, "power_mw", top_report)
    values["leakage at TT, all levels (uW)"] = 1000.0 * (
        figure(top, "leakage_power_mw", top_report) + 4 * figure(bank, "leakage_power_mw", bank_report))
    values["clock power at sign-off (mW)"] = figure(top, "clock_power_mw", top_report) + 4 * figure(
        bank, "clock_power_mw", bank_report)
    values["clock tree buffers, all levels"] = clock_buffers(top_def) + 4 * clock_buffers(bank_def)
    values["workload standard-cell power (mW)"] = power["standard cells"][1]
    values["idle standard-cell power (mW)"] = power["standard cells"][0]
    values["workload clock tree power (mW)"] = power["clock tree"][1]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("released", "compact"):
        parser.add_argument(f"--{name}-bank-report", required=True)
        parser.add_argument(f"--{name}-top-report", required=True)
        parser.add_argument(f"--{name}-power", required=True)
        parser.add_argument(f"--{name}-bank-def", required=True)
        parser.add_argument(f"--{name}-top-def", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    released = design(args.released_bank_report, args.released_top_report, args.released_power,
                      args.released_bank_def, args.released_top_def)
    compact = design(args.compact_bank_report, args.compact_top_report, args.compact_power,
                     args.compact_bank_def, args.compact_top_def)

    width = max(len(name) for name in released)
    rule = f"{'=' * width}  ==========  ==========  ==========  ======"
    lines = [
        ".. written by flow/scripts/compact_savings.py (make compact-savings) from the sign-off",
        "   reports, idle power reports and finished layouts of both designs",
        "",
        rule,
        f"{'figure':<{width}}  {'released':>10}  {'compact':>10}  {'saved':>10}  {'saved':>6}",
        rule,
    ]
    for name, old in released.items():
        new = compact[name]
        saved = old - new
        share = f"{100.0 * saved / old:.1f}%" if old else "n/a"
        digits = 0 if abs(old) >= 100 else 2
        lines.append(f"{name:<{width}}  {old:>10,.{digits}f}  {new:>10,.{digits}f}  {saved:>10,.{digits}f}  {share:>6}")
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
