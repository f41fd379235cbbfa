#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ["root_gate", "entry_index", "entry_state", "entry_pending", "intake_op", "read_stage", "correct_stage",
          "sram_read_data", "update_stage", "result_stage", "write_stage", "sram_write_data", "response_port",
          "valid_bits", "list_items", "fire_storage", "fire_port", "ring_node", "bank_registers", "rest",
          "spine.port_gate", "spine.arbiter_gate", "spine.response_gate", "spine.fire_gate", "spine.port_queues",
          "spine.port_registers"]
PARTITIONS = 4

WINDOW = re.compile(r"^DUTY window (\d+\.\d+) (\d+\.\d+) ns, (\d+) partitions$")
LINE = re.compile(r"^DUTY (\S+) bits (\d+) copies (\d+) cycles (\d+) load (\d+\.\d+) (\d+\.\d+) "
                  r"change (\d+\.\d+ \d+\.\d+|- -) valid (\d+\.\d+ \d+\.\d+|- -)$")


class Fail(Exception):
    pass


def figure(log, name):
    for line in open(log):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE" and fields[1] == name:
            return float(fields[2])
    raise Fail(f"{log} prints no FIGURE {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the bench run with the probe")
    parser.add_argument("--window-log", required=True, help="log of the bench run that gave the window")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.log).read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise Fail(f"the bench run with the probe does not pass, see {arguments.log}")
    start = figure(arguments.window_log, f"{arguments.test}_start_ns")
    end = figure(arguments.window_log, f"{arguments.test}_end_ns")
    if figure(arguments.log, f"{arguments.test}_start_ns") != start \
            or figure(arguments.log, f"{arguments.test}_end_ns") != end:
        raise Fail("the run with the probe has another window than the run without it")

    window = None
    duty = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("DUTY"):
            continue
        match = WINDOW.match(line)
        if match:
            window = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
            continue
        match = LINE.match(line)
        if not match:
            raise Fail(f"{arguments.log}:{number}: cannot parse the line: {line}")
        group = match.group(1)
        duty[group] = [group, match.group(2), match.group(3), match.group(4), match.group(5), match.group(6)] \
            + match.group(7).split() + match.group(8).split()
    if window is None:
        raise Fail(f"{arguments.log} has no DUTY window line")
    if abs(window[0] - start) > 0.001 or abs(window[1] - end) > 0.001:
        raise Fail(f"the probe counted from {window[0]} to {window[1]} ns, the window is {start} to {end} ns")
    if window[2] != PARTITIONS:
        raise Fail(f"the probe sits in {window[2]} partitions, not {PARTITIONS}")
    missing = [group for group in GROUPS if group not in duty]
    if missing:
        raise Fail(f"no duty line for {', '.join(missing)}")
    if int(duty["root_gate"][3]) == 0:
        raise Fail("no cycle of the window was counted")

    with open(arguments.out, "w") as channel:
        for group in GROUPS:
            channel.write("\t".join(duty[group]) + "\n")
    print(f"window {start:.3f} to {end:.3f} ns, {duty['root_gate'][3]} clk cycles")
    print(f"{'group':<22} {'bits':>6} {'copies':>6} {'load %':>15} {'change %':>15} {'valid %':>15}")
    for group in GROUPS:
        row = duty[group]
        print(f"{group:<22} {row[1]:>6} {row[2]:>6} {row[4] + ' / ' + row[5]:>15} "
              f"{row[6] + ' / ' + row[7]:>15} {row[8] + ' / ' + row[9]:>15}")
    print(f"ENABLE DUTY PASS: {len(GROUPS)} groups, mean / max over the copies")


if __name__ == "__main__":
    try:
        main()
    except (Fail, OSError) as error:
        print(f"ENABLE DUTY FAIL: {error}")
        sys.exit(1)
