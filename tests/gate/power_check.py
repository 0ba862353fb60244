#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLK_PERIOD_NS = 8.6
# the standby window ends this many cycles before the strobe that leaves standby, ahead of
# the SPI frame that writes RUN
EXIT_MARGIN_CYCLES = 400
MIN_STANDBY_CYCLES = 10000
LIMIT = 0.15
MACROS = 11
PADS = 56
MIN_ANNOTATED = 0.99


def fail(text):
    print(f"error: {text}")
    print("GATE STANDBY FAIL")
    sys.exit(1)


def read_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"bench log: {error}")
    if "BENCH PASS" not in lines:
        fail(f"{path} has no BENCH PASS")
    return lines


def figure(lines, name):
    for line in lines:
        match = re.fullmatch(rf"FIGURE {name} (\d+)", line)
        if match:
            return int(match.group(1))
    fail(f"no FIGURE {name}")


def windows(arguments):
    workload = read_log(arguments.workload_log)
    peak_from = figure(workload, "peak_from_ns")
    peak_to = figure(workload, "peak_to_ns")
    if peak_to <= peak_from:
        fail(f"peak window {peak_from} to {peak_to} ns")

    # the standby run loads the timer three times before it leaves standby: the start strobe,
    # the stop strobe and the exit strobe
    standby = read_log(arguments.standby_log)
    strobes = [int(match.group(1)) for line in standby
               for match in [re.search(r"pps load at \d+, strobe at (\d+)", line)] if match]
    if len(strobes) < 3:
        fail(f"standby run shows {len(strobes)} timer loads, expected at least 3")
    stop, leave = strobes[1], strobes[2]
    standby_from = round(stop * CLK_PERIOD_NS)
    standby_to = round((leave - EXIT_MARGIN_CYCLES) * CLK_PERIOD_NS)
    if leave - EXIT_MARGIN_CYCLES - stop < MIN_STANDBY_CYCLES:
        fail(f"standby window from strobe {stop} to {leave} is too short")

    print(f"standby {standby_from} {standby_to}")
    print(f"workload {peak_from} {peak_to}")


# every timed line of the RTL run up to the window end must be in the gate run, in order
def compare(arguments):
    timed = re.compile(r"^(\d+\.\d) ns cycle \d+ ")
    expected = []
    for line in read_log(arguments.rtl_log):
        match = timed.match(line)
        if match and float(match.group(1)) <= arguments.to_ns:
            expected.append(line)
    try:
        seen = open(arguments.gate_log).read().splitlines()
    except OSError as error:
        fail(f"gate log: {error}")
    errors = [line for line in seen if line.startswith("error:")]
    if errors:
        fail(f"gate run: {errors[0]}")
    gate_timed = [line for line in seen if timed.match(line)]
    if gate_timed != expected:
        for index, line in enumerate(expected):
            if index >= len(gate_timed) or gate_timed[index] != line:
                fail(f"gate run departs from the RTL run at: {line}")
        fail(f"gate run has {len(gate_timed) - len(expected)} extra lines")
    if not any(line.startswith("SAIF window") for line in seen):
        fail("gate run wrote no SAIF window")
    print(f"gate run matches {len(expected)} timed lines of the RTL run")


def read_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"power report: {error}")


# standard cells are every instance outside the macro and pad groups, and the per-instance
# sums of the 11 macros and 56 pads must account for those groups
def cell_power(folder):
    try:
        log = open(f"{folder}/sta.log").read()
    except OSError as error:
        fail(f"power log: {error}")
    annotated = re.search(r"^saif\s+(\d+)$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", log, re.M)
    if not annotated or not unannotated:
        fail(f"{folder}/sta.log has no activity annotation report")
    share = int(annotated.group(1)) / max(int(annotated.group(1)) + int(unannotated.group(1)), 1)
    if share < MIN_ANNOTATED:
        fail(f"only {share * 100:.1f} % of the pins have simulated activity in {folder}")
    design = read_json(f"{folder}/power.json")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in design:
            fail(f"{folder}/power.json has no group {group}")
    cells = sum(design[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
    if abs(cells + design["Macro"]["total"] + design["Pad"]["total"] - design["Total"]["total"]) > 1e-3 * design["Total"]["total"]:
        fail(f"groups of {folder}/power.json do not add up to the total")
    for group, file, count in (("Macro", "macros.json", MACROS), ("Pad", "pads.json", PADS)):
        instances = read_json(f"{folder}/{file}")
        if len(instances) != count:
            fail(f"{folder}/{file} lists {len(instances)} instances, expected {count}")
        total = sum(instance["total"] for instance in instances)
        if abs(total - design[group]["total"]) > 1e-3 * max(design[group]["total"], 1e-9):
            fail(f"{group} group {design[group]['total']:.6e} W, its instances {total:.6e} W")
    if cells <= 0.0:
        fail(f"no standard-cell power in {folder}")
    return cells, design


def ratio(arguments):
    workload, workload_groups = cell_power(arguments.workload_dir)
    standby, standby_groups = cell_power(arguments.standby_dir)
    share = standby / workload
    print(f"{'group':<14}{'workload (mW)':>15}{'standby (mW)':>15}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        print(f"{group:<14}{workload_groups[group]['total'] * 1e3:>15.3f}{standby_groups[group]['total'] * 1e3:>15.3f}")
    print(f"workload standard-cell power {workload * 1e3:.3f} mW")
    print(f"standby standard-cell power {standby * 1e3:.3f} mW")
    print(f"standby / workload {share * 100:.2f} %, limit {LIMIT * 100:.0f} %")
    print("GATE STANDBY PASS" if share < LIMIT else "GATE STANDBY FAIL")
    if share >= LIMIT:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("windows")
    command.add_argument("workload_log")
    command.add_argument("standby_log")
    command = commands.add_parser("compare")
    command.add_argument("rtl_log")
    command.add_argument("gate_log")
    command.add_argument("to_ns", type=float)
    command = commands.add_parser("ratio")
    command.add_argument("workload_dir")
    command.add_argument("standby_dir")
    arguments = parser.parse_args()
    {"windows": windows, "compare": compare, "ratio": ratio}[arguments.command](arguments)


if __name__ == "__main__":
    main()
