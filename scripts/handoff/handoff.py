#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path


class HandoffError(Exception):
    pass


def need_file(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise HandoffError(f"missing or empty input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    here = Path(__file__).resolve().parent
    try:
        commit = subprocess.run(["git", "-C", str(here), "rev-parse", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(here), "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the git commit: {error}")
    return commit + (" with local changes" if changes else "")


def provenance(database):
    return f"Made by make handoff from {database} (sha256 {sha256(need_file(database))}), commit {git_commit()}."


def read_csv(path, columns):
    with open(need_file(path), newline="") as stream:
        rows = list(csv.reader(stream))
    if rows[0] != columns:
        raise HandoffError(f"{path}: header {rows[0]}, expected {columns}")
    if len(rows) < 2:
        raise HandoffError(f"{path}: no rows")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns) or any(field == "" for field in row):
            raise HandoffError(f"{path}:{number}: unparsed row {row}")
    return [dict(zip(columns, row)) for row in rows[1:]]


def write_csv(path, columns, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(columns)
        for row in rows:
            writer.writerow([row[column] for column in columns])


def rst_table(title, headers, rows, widths=None):
    if not rows:
        raise HandoffError(f"table {title} is empty")
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            if text == "":
                raise HandoffError(f"table {title} has an empty cell in row {row}")
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


def rst_document(path, title, database, body):
    text = f"{title}\n{'=' * len(title)}\n\n{provenance(database)}\n\n{body}"
    Path(path).write_text(text)


# sign-off run

def load_signoff(flow, config):
    flow = Path(flow)
    report = json.loads(need_file(flow / "signoff/report.json").read_text())
    for key in ("verdict", "checks", "inputs", "figures"):
        if key not in report:
            raise HandoffError(f"{flow}/signoff/report.json has no {key}")
    odb_digest = sha256(need_file(flow / "final.odb"))
    judged = [digest for name, digest in report["inputs"].items() if name.endswith("final.odb")]
    if judged != [odb_digest]:
        raise HandoffError(f"the sign-off run in {flow}/signoff judged another database than {flow}/final.odb")
    settings = tomllib.loads(need_file(config).read_text())
    modes = [mode["name"] for mode in settings.get("mode", [])]
    corners = [corner["name"] for corner in settings.get("corner", [])]
    if not modes or not corners:
        raise HandoffError(f"{config} names no modes or no corners")
    return report, settings, modes, corners


def check_items(report, check):
    if check not in report["checks"]:
        raise HandoffError(f"the sign-off report has no {check} section")
    items = {item["name"]: item for item in report["checks"][check]["items"]}
    if not items:
        raise HandoffError(f"the sign-off report's {check} section is empty")
    return items


SLACK_CHECKS = ["setup", "hold", "recovery", "removal", "pulse_width", "output_setup", "output_hold"]
SLACK_TEXT = re.compile(r"^(-?[0-9.e+-]+) ns \(at least 0\), (.+?)(?:; (\d+) of (\d+) endpoints miss, by ([0-9.e+-]+) ns in all)?$")


def timing_rows(report, modes, corners, flow):
    items = check_items(report, "slack")
    rows = []
    for mode in modes:
        for corner in corners:
            folder = Path(flow) / "signoff/timing" / mode / corner
            for name in ("setup.rpt", "hold.rpt"):
                need_file(folder / name)
            for check in SLACK_CHECKS:
                key = f"{check}/{mode}/{corner}"
                if key not in items:
                    raise HandoffError(f"the sign-off report has no slack item {key}")
                item = items[key]
                match = SLACK_TEXT.match(item["text"])
                if not match:
                    raise HandoffError(f"unparsed slack item {key}: {item['text']}")
                slack, path, missed, endpoints, total = match.groups()
                if item["status"] not in ("pass", "fail"):
                    raise HandoffError(f"slack item {key} has the status {item['status']}")
                rows.append({"mode": mode, "corner": corner, "check": check, "status": item["status"],
                             "worst_slack_ns": f"{float(slack):.3f}", "failing_endpoints": missed or "0",
                             "endpoints": endpoints or "not given", "worst_path": path})
    return rows


IR_TEXT = re.compile(r"^([0-9.e+-]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)$")
IR_LOG = {"worst_drop_v": r"^Worstcase IR drop: *([0-9.e+-]+) V", "average_drop_v": r"^Average IR drop *: *([0-9.e+-]+) V",
          "supply_v": r"^Supply voltage *: *([0-9.e+-]+) V", "total_power_w": r"^Total power *: *([0-9.e+-]+) W"}


def ir_rows(report, flow):
    items = check_items(report, "ir")
    rows = []
    for net in ("VDD", "VSS"):
        key = f"drop/{net}"
        if key not in items:
            raise HandoffError(f"the sign-off report has no IR item {key}")
        match = IR_TEXT.match(items[key]["text"])
        if not match:
            raise HandoffError(f"unparsed IR item {key}: {items[key]['text']}")
        percent, limit, millivolts, where, x, y = match.groups()
        log = need_file(Path(flow) / f"signoff/ir/{net}.log").read_text()
        values = {}
        for name, pattern in IR_LOG.items():
            found = re.search(pattern, log, re.MULTILINE)
            if not found:
                raise HandoffError(f"signoff/ir/{net}.log has no line for {name}")
            values[name] = float(found.group(1))
        need_file(Path(flow) / f"signoff/ir/{net}.voltage.csv")
        rows.append({"net": net, "status": items[key]["status"], "worst_drop_pct": percent, "limit_pct": limit,
                     "worst_drop_mv": millivolts, "average_drop_mv": f"{values['average_drop_v'] * 1000:.2f}",
                     "worst_at": f"{where} ({x}, {y})", "power_w": f"{values['total_power_w']:.4f}"})
    return rows


POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
POWER_TEXT = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")


def power_rows(report, flow):
    items = check_items(report, "power")
    if "total" not in items:
        raise HandoffError("the sign-off report's power section has no total")
    match = POWER_TEXT.match(items["total"]["text"])
    if not match:
        raise HandoffError(f"unparsed power item: {items['total']['text']}")
    _, run, mode, corner = match.groups()
    figures = report["checks"]["power"]["figures"]
    need_file(Path(flow) / "signoff/power/power.log")
    need_file(Path(flow) / "signoff/power/instances.tsv")
    rows = []
    for name in POWER_FIGURES:
        if name not in figures:
            raise HandoffError(f"the sign-off report's power section has no {name}")
        rows.append({"mode": mode, "corner": corner, "run": run, "figure": "total" if name == "power_mw" else name.removesuffix("_power_mw"),
                     "mw": f"{figures[name]['value']:.3f}"})
    return rows


CLOCK_PARTS = {"tree": "tree buffers and inverters", "delay": "delay cells on clock pins", "gate": "clock gates",
               "other": "other clock-network cells",
               "unloaded": "cells without outputs (decap, fill, diodes)", "sinks": "sinks' clock pins"}


def clock_rows(flow):
    # the workload run of make gate-standby: gate-level activity on the final netlist and SPEF, typical corner
    folder = Path(flow) / "gate/standby/workload"
    rows = read_csv(folder / "clock.csv", ["part", "cells", "internal_w", "switching_w", "leakage_w", "total_w"])
    if [row["part"] for row in rows] != list(CLOCK_PARTS):
        raise HandoffError(f"{folder / 'clock.csv'} lists the parts {[row['part'] for row in rows]}, "
                           f"expected {list(CLOCK_PARTS)}")
    try:
        group = float(json.loads(need_file(folder / "power.json").read_text())["Clock"]["total"])
        parts = sum(float(row["total_w"]) for row in rows)
    except (ValueError, KeyError, TypeError) as error:
        raise HandoffError(f"{folder}: {error}")
    if group <= 0.0 or abs(parts - group) > 1e-3 * group:
        raise HandoffError(f"the clock parts add up to {parts * 1e3:.3f} mW, the clock group of {folder / 'power.json'} "
                           f"is {group * 1e3:.3f} mW")
    window = re.search(r"^SAIF window (\d+) to (\d+) ns", need_file(folder / "bench.log").read_text(), re.M)
    if not window:
        raise HandoffError(f"{folder / 'bench.log'} has no SAIF window")
    return rows, group, (int(window.group(1)), int(window.group(2)))


def command_signoff(arguments):
    report, _, modes, corners = load_signoff(arguments.flow, arguments.config)
    out = Path(arguments.out)
    database = Path(arguments.flow) / "final.odb"

    timing = timing_rows(report, modes, corners, arguments.flow)
    columns = ["mode", "corner", "check", "status", "worst_slack_ns", "failing_endpoints", "endpoints", "worst_path"]
    write_csv(out / "timing.csv", columns, timing)
    body = (f"The sign-off verdict is {report['verdict']}. Each cell gives the worst slack in ns, and for a failing "
            f"check the failing endpoints out of those timed.\n\n")
    for mode in modes:
        rows = []
        for check in SLACK_CHECKS:
            cells = [check.replace("_", " ")]
            for corner in corners:
                row = next(row for row in timing if (row["mode"], row["corner"], row["check"]) == (mode, corner, check))
                cell = row["worst_slack_ns"]
                if row["status"] == "fail":
                    cell += f", fails at {int(row['failing_endpoints']):,} of {int(row['endpoints']):,}"
                cells.append(cell)
            rows.append(cells)
        body += rst_table(f"Worst slack, mode {mode}", ["Check"] + corners, rows) + "\n"
    rst_document(out / "timing.rst", "Timing summary", database, body)

    power = power_rows(report, arguments.flow)
    write_csv(out / "power.csv", ["mode", "corner", "run", "figure", "mw"], power)
    first = power[0]
    body = (f"Power is analysed in mode {first['mode']} at corner {first['corner']} on the activity of the "
            f"run {first['run']}. The other modes and corners have no power analysis in sign-off.\n\n")
    body += rst_table("Power", ["Part", "Power (mW)"], [[row["figure"].replace("_", " "), row["mw"]] for row in power])

    clock, group, window = clock_rows(arguments.flow)
    columns = ["part", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
    clock_table = [{"part": row["part"], "cells": row["cells"],
                    **{f"{kind}_mw": f"{float(row[f'{kind}_w']) * 1e3:.3f}" for kind in ("internal", "switching", "leakage", "total")}}
                   for row in clock]
    write_csv(out / "clock_power.csv", columns, clock_table)
    body += (f"\nThe clock group is split below on the workload's activity, from the gate-level run of make gate-standby "
             f"on the final netlist and parasitics ({window[0]} to {window[1]} ns, typical corner), whose clock group is "
             f"{group * 1e3:.3f} mW. Its cells are those whose every output is on a clock network, which OpenSTA's "
             f"report_power takes to include every cell without an output. The switching power "
             f"that charges the sinks' clock pins (registers, latches and macros) is taken from their drivers' rows in "
             f"proportion to the pins' share of each net's capacitance, and the sinks' count is of pins.\n\n")
    body += rst_table("Clock group, workload activity", ["Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                                                         "Total (mW)"],
                      [[CLOCK_PARTS[row["part"]], f"{int(row['cells']):,}", row["internal_mw"], row["switching_mw"],
                        row["leakage_mw"], row["total_mw"]] for row in clock_table])
    rst_document(out / "power.rst", "Power summary", database, body)

    drops = ir_rows(report, arguments.flow)
    columns = ["net", "status", "worst_drop_pct", "limit_pct", "worst_drop_mv", "average_drop_mv", "worst_at", "power_w"]
    write_csv(out / "ir.csv", columns, drops)
    body = rst_table("Static IR drop", ["Net", "Worst drop (%)", "Limit (%)", "Worst (mV)", "Average (mV)", "Worst at",
                                        "Status"],
                     [[row["net"], row["worst_drop_pct"], row["limit_pct"], row["worst_drop_mv"], row["average_drop_mv"],
                       row["worst_at"], row["status"]] for row in drops])
    rst_document(out / "ir.rst", "IR drop summary", database, body)
    print(f"signoff: {len(timing)} slack items in {len(modes)} modes and {len(corners)} corners, "
          f"{len(power)} power figures, {len(drops)} supply nets")


# parasitics and constraints

SPEF_HEADER = {"*SPEF": r'^\*SPEF "ieee 1481-1999"$', "*DESIGN": r'^\*DESIGN "carillon_exc"$',
               "*C_UNIT": r"^\*C_UNIT ([0-9.]+) PF$", "*R_UNIT": r"^\*R_UNIT 1 OHM$"}


def command_spef(arguments):
    _, _, _, corners = load_signoff(arguments.flow, arguments.config)
    out = Path(arguments.out)
    for corner in corners:
        source = need_file(Path(arguments.flow) / f"signoff/parasitics/{corner}.spef")
        with open(source) as stream:
            head = [next(stream, "").rstrip("\n") for _ in range(20)]
        scale = None
        for key, pattern in SPEF_HEADER.items():
            found = [re.match(pattern, line) for line in head if line.startswith(key + " ")]
            if len(found) != 1 or not found[0]:
                raise HandoffError(f"{source}: unexpected or missing {key} line")
            if key == "*C_UNIT":
                scale = found[0].group(1)
        target = out / f"carillon_exc_{corner}.spef"
        shutil.copyfile(source, target)
        print(f"spef: {corner} from the sign-off run, capacitance unit {scale} pF")


SOURCE_LINE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+\.sdc)\]$")


def flatten_sdc(path, used):
    used.append(path)
    lines = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        if line.startswith("source"):
            match = SOURCE_LINE.match(line)
            if not match:
                raise HandoffError(f"{path}:{number}: unparsed source line")
            lines.extend(flatten_sdc(path.parent / match.group(1), used))
        else:
            lines.append(line)
    return lines


def command_sdc(arguments):
    report, settings, _, _ = load_signoff(arguments.flow, arguments.config)
    out = Path(arguments.out)
    project = Path(arguments.project)
    for mode in settings["mode"]:
        used = []
        lines = []
        for name in mode["sdc"]:
            lines.extend(flatten_sdc(project / name, used))
        unlisted = []
        for path in used:
            name = str(path.relative_to(project))
            if name not in report["inputs"]:
                unlisted.append(name)
            elif report["inputs"][name] != sha256(path):
                raise HandoffError(f"{name} differs from the file that the sign-off run read")
        for name in mode["sdc"]:
            if name in unlisted:
                raise HandoffError(f"the sign-off run lists no digest of {name}")
        files = ", ".join(str(path.relative_to(project)) for path in used)
        text = f"# mode {mode['name']}, {files} as one file\n" + "\n".join(lines) + "\n"
        (out / f"carillon_exc_{mode['name']}.sdc").write_text(text)
        note = f", not in the sign-off run's inputs: {', '.join(unlisted)}" if unlisted else ""
        print(f"sdc: mode {mode['name']} from {files}{note}")


# tables

PAD_COLUMNS = ["pad", "cell", "edge", "position_um", "bond_x_um", "bond_y_um", "direction", "drive", "signal"]


def command_pads(arguments):
    rows = read_csv(arguments.csv, PAD_COLUMNS)
    names = [row["pad"] for row in rows]
    if len(set(names)) != len(names):
        raise HandoffError(f"{arguments.csv} names a pad twice")
    body = ("Positions are pad centres along the edge, from the die origin at the south-west corner. The bond-pad "
            "centre is given in die coordinates.\n\n")
    body += rst_table("Pads", ["Pad", "Cell", "Edge", "Position (um)", "Bond pad x, y (um)", "Direction", "Drive",
                               "Signal"],
                      [[row["pad"], row["cell"], row["edge"], row["position_um"], f"{row['bond_x_um']}, {row['bond_y_um']}",
                        row["direction"], row["drive"], f"`{row['signal']}`"] for row in rows])
    rst_document(arguments.out, "Pad table", arguments.database, body)
    print(f"pads: {len(rows)} rows")


def sdc_period(path, clock):
    found = re.findall(rf"^create_clock -name {clock} -period ([0-9.]+) ", need_file(path).read_text(), re.MULTILINE)
    if len(found) != 1:
        raise HandoffError(f"{path} defines clock {clock} {len(found)} times")
    return float(found[0])


def command_scan(arguments):
    chains = read_csv(arguments.summary, ["chain", "scan_in", "scan_out", "flops", "lockup_latches"])
    elements = read_csv(arguments.csv, ["chain", "position", "element", "kind", "clock_branch"])
    shift = sdc_period(arguments.shift_sdc, "clk")
    functional = sdc_period(arguments.func_sdc, "clk")
    for chain in chains:
        members = [row for row in elements if row["chain"] == chain["chain"]]
        if sum(row["kind"] == "flop" for row in members) != int(chain["flops"]):
            raise HandoffError(f"chain {chain['chain']}: the element list and the summary disagree")
    longest = max(int(chain["flops"]) for chain in chains)

    body = (f"The chains were traced in the database from each `scan_in` pad through the `SCD` pins of the scan "
            f"flops and the lockup latches to its `scan_out` pad, and they match the flow's scan report element "
            f"by element. Every flop's `SCE` pin is fed from `scan_en`.\n\n")
    body += rst_table("Scan chains", ["Chain", "Input", "Output", "Flops", "Lockup latches"],
                      [[chain["chain"], f"`{chain['scan_in']}`", f"`{chain['scan_out']}`", chain["flops"],
                        chain["lockup_latches"]] for chain in chains])
    body += "\n" + rst_table("Lockup latches", ["Chain", "Position from scan_in", "Latch", "From branch, to branch"],
                             [[row["chain"], row["position"], row["element"], row["clock_branch"].replace(" -> ", " to ")]
                              for row in elements if row["kind"] == "lockup"])
    period = f"{shift:g} ns"
    body += "\nTest sequence\n-------------\n\n"
    body += rst_table("Scan sequence", ["Step", "`test_mode`", "`scan_en`", "`rst_n`", "`clk`"], [
        ["reset", "1", "0", "0, then 1", "any"],
        ["load", "1", "1", "1", f"{longest} pulses, {period} period ({1000 / shift:g} MHz)"],
        ["capture", "1", "0", "1", f"one pulse, {period} period"],
        ["unload and load the next pattern", "1", "1", "1", f"{longest} pulses, {period} period"],
    ])
    body += f"""
`test_mode` stays at 1 for the whole test. It switches `host_clk` and `spi_sck` to `clk` in the clock muxes, so
every flop shifts and captures on the rising edge of `clk`, and it takes every asynchronous reset from `rst_n`
alone, which must be held at 1 while the chains shift and capture. The tester changes its inputs from 5 ns to 20 ns
after the `clk` edge at the pins and strobes the outputs 20 ns before the next edge. The shorter chains are padded
at the front of each load.

In the capture cycle `scan_en` is 0, so the branch clock gates and the clock gates from synthesis pass `clk`
only where their functional enable is set, and a flop behind a closed gate keeps its value. The capture cycle is
timed at the shift period with every domain on `clk`, so capture at the functional {functional:g} ns period is not
covered. A lockup latch is transparent while the clock of the flop in front of it is low, so a chain tolerates the
skew between the clock branches that it crosses.
"""
    rst_document(arguments.out, "Scan description", arguments.database, body)
    print(f"scan: {len(chains)} chains, shift at {1000 / shift:g} MHz")


def command_spares(arguments):
    groups = read_csv(arguments.csv, ["group", "x_um", "y_um", "cells"])
    reach = read_csv(arguments.reach, ["groups", "largest_distance_um", "site", "limit_um"])[0]
    if int(reach["groups"]) != len(groups):
        raise HandoffError(f"{arguments.reach} counts {reach['groups']} groups, {arguments.csv} lists {len(groups)}")
    cells = {row["cells"] for row in groups}
    if len(cells) != 1:
        raise HandoffError("the spare groups do not all hold the same cells")
    body = (f"The die has {len(groups)} spare groups, each of {', '.join(sorted(cells.pop().split()))}. Every core "
            f"site lies within {reach['largest_distance_um']} um of a group centre (the farthest at {reach['site']}), "
            f"against a limit of {reach['limit_um']} um. Sites are sampled every 10 um along each row.\n\n")
    body += rst_table("Spare groups", ["Group", "Centre x (um)", "Centre y (um)"],
                      [[row["group"], row["x_um"], row["y_um"]] for row in groups])
    rst_document(arguments.out, "Spare cells", arguments.database, body)
    print(f"spares: {len(groups)} groups, farthest site {reach['largest_distance_um']} um")


# abstract and timing views

LEF_PIN = re.compile(r"^\s*PIN (\S+)$")
LEF_RECT = re.compile(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$")


def read_lef(path):
    pins, outline, pin, layer, section = {}, None, None, None, None
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            if words[1:] != ["carillon_exc"]:
                raise HandoffError(f"{path}:{number}: macro {' '.join(words[1:])}, expected carillon_exc")
            section = "macro"
        elif words[0] == "SIZE" and section == "macro":
            outline = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            if pin in pins:
                raise HandoffError(f"{path}:{number}: pin {pin} is listed twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            match = LEF_RECT.match(line)
            if not match:
                raise HandoffError(f"{path}:{number}: unparsed line {line.strip()}")
            pins[pin]["shapes"].append(f"{layer} " + " ".join(f"{float(value):.1f}" for value in match.groups()))
    if outline is None or not pins:
        raise HandoffError(f"{path}: no SIZE or no PIN in macro carillon_exc")
    return outline, pins


def check_lef(arguments):
    outline, pins = read_lef(arguments.lef)
    rows = read_csv(arguments.ports, ["port", "direction", "use", "shapes"])
    die = [float(value) for value in rows[0]["shapes"].split()] if rows[0]["port"] == "die" else None
    if die is None:
        raise HandoffError(f"{arguments.ports}: no die row")
    ports = {row["port"]: row for row in rows[1:]}
    if die[:2] != [0.0, 0.0] or outline != (die[2] - die[0], die[3] - die[1]):
        raise HandoffError(f"the LEF outline {outline[0]:g} by {outline[1]:g} um is not the die area {die}")
    for name in sorted(set(ports) - set(pins)):
        raise HandoffError(f"database port {name} has no pin in {arguments.lef}")
    for name in sorted(set(pins) - set(ports)):
        raise HandoffError(f"LEF pin {name} is no port of the database")
    for name, port in ports.items():
        pin = pins[name]
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            raise HandoffError(f"LEF pin {name} is {pin['direction']} {pin['use']}, the database port {port['direction']} "
                               f"{port['use']}")
        if sorted(pin["shapes"]) != sorted(port["shapes"].split(" / ")):
            raise HandoffError(f"LEF pin {name} has other shapes than the database port's bond pads")
    signals = {row["signal"] for row in read_csv(arguments.pads, PAD_COLUMNS)}
    if signals != set(ports):
        raise HandoffError(f"the pads serve {sorted(signals ^ set(ports))} apart from the ports")
    return outline, ports


# Outputs are held to 30 ps, the room for the model's six-point load tables read at the 5 pF board
# load. Inputs are held to 400 ps, because the writer leaves the 5% derates out of its scalar setup and
# hold values and a reader cannot derate a check. With the derates set to 1 the model's input slacks
# equal the flat ones, and with them the flat slacks are up to 344 ps smaller (spi_mosi, slow corner,
# placed database).
TOLERANCE_NS = {"input": (-0.400, 0.400), "output": (-0.030, 0.030)}

# The tx outputs are timed against the forwarded tx_clk, whose path shares the clk tree with the data
# registers. Flat timing removes the pessimism of the shared part and the model, whose arcs start at
# the clk port, cannot, so the model may read up to 0.7 ns less (0.22 ns for tx_data and 0.66 ns for
# tx_strobe at slow on the routed database) and never more than 30 ps more.
PORT_WINDOW_NS = {"tx_data[*]": (-0.700, 0.030), "tx_strobe": (-0.700, 0.030)}

# ports whose budgets the model cannot hold
NOT_COMPARED = {
    "alarm": "bounded by set_max_delay -ignore_clock_latency from the register's clock pin, while the model's "
             "arcs contain the clk tree",
    "scan_out[*]": "as alarm",
    "scan_in[*]": "as alarm, to the register's clock pin",
    "pps": "as scan_in",
    "rst_n": "as scan_in",
}


def port_window(port, direction):
    for pattern, window in PORT_WINDOW_NS.items():
        if pattern == port or pattern.endswith("[*]") and port.startswith(pattern[:-2]):
            return window
    return TOLERANCE_NS[direction]


def flat_slacks(path):
    slacks = {}
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise HandoffError(f"{path}:{number}: unparsed slack row")
        _, side, _, is_port, slack, endpoint, startpoint = fields
        port = endpoint if is_port == "1" else startpoint
        key = (port, "setup" if side == "max" else "hold")
        slacks[key] = min(slacks.get(key, float(slack)), float(slack))
    if not slacks:
        raise HandoffError(f"{path} has no slack rows")
    return slacks


def model_slacks(path):
    rows = {}
    with open(need_file(path)) as stream:
        lines = stream.read().splitlines()
    if lines[0].split("\t") != ["port", "direction", "setup_ns", "hold_ns"]:
        raise HandoffError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output", "inout"):
            raise HandoffError(f"{path}:{number}: unparsed row")
        rows[fields[0]] = {"direction": fields[1], "setup": None if fields[2] == "none" else float(fields[2]),
                           "hold": None if fields[3] == "none" else float(fields[3])}
    return rows


def not_compared(port):
    for pattern, reason in NOT_COMPARED.items():
        if pattern == port or pattern.endswith("[*]") and port.startswith(pattern[:-2]):
            return pattern, reason
    return None, None


def command_views(arguments):
    outline, ports = check_lef(arguments)
    settings = tomllib.loads(need_file(arguments.config).read_text())
    corners = [corner["name"] for corner in settings.get("corner", [])]
    if not corners:
        raise HandoffError(f"{arguments.config} names no corners")
    rows, skipped, misses, used, hidden = [], {}, [], set(), []
    for corner in corners:
        model = model_slacks(Path(arguments.models) / f"{corner}.tsv")
        flat = flat_slacks(Path(arguments.flow) / f"signoff/timing/func/{corner}/sta.tsv")
        if set(model) != set(ports):
            raise HandoffError(f"the {corner} model check timed {', '.join(sorted(set(model) ^ set(ports)))} apart from the ports")
        for port in sorted(model):
            pattern, reason = not_compared(port)
            for check in ("setup", "hold"):
                flat_slack, model_slack = flat.get((port, check)), model[port][check]
                if pattern:
                    used.add(pattern)
                    skipped[pattern] = reason
                    continue
                if flat_slack is None and model_slack is None:
                    continue
                # Sign-off lists the worst path of each endpoint only, so an input whose path is not the
                # worst at any of its endpoints has no flat figure.
                if flat_slack is None and model[port]["direction"] == "input":
                    hidden.append(f"{corner} {port} {check}")
                    continue
                if flat_slack is None or model_slack is None:
                    side = "sign-off" if flat_slack is None else "the model"
                    misses.append(f"{corner} {port} {check}: no slack from {side}")
                    continue
                difference = model_slack - flat_slack
                low, high = port_window(port, model[port]["direction"])
                status = "pass" if low <= difference <= high else "fail"
                if status == "fail":
                    misses.append(f"{corner} {port} {check}: model {model_slack:.3f} ns, flat {flat_slack:.3f} ns")
                rows.append({"corner": corner, "port": port, "direction": model[port]["direction"], "check": check,
                             "flat_slack_ns": f"{flat_slack:.3f}", "model_slack_ns": f"{model_slack:.3f}",
                             "difference_ns": f"{difference:+.3f}", "window_ns": f"{low:+.3f} to {high:+.3f}",
                             "status": status})
    if not rows:
        raise HandoffError("no port slack was compared")
    for pattern in sorted(set(NOT_COMPARED) - used):
        raise HandoffError(f"the port {pattern} listed as not compared is no port of the database")

    print(f"{'corner':<16} {'port':<14} {'check':<6} {'flat':>9} {'model':>9} {'diff':>8}")
    for row in rows:
        print(f"{row['corner']:<16} {row['port']:<14} {row['check']:<6} {row['flat_slack_ns']:>9} "
              f"{row['model_slack_ns']:>9} {row['difference_ns']:>8} {row['status']}")
    for pattern, reason in sorted(skipped.items()):
        print(f"not compared: {pattern}, {reason}")

    out = Path(arguments.out)
    write_csv(out / "views.csv", ["corner", "port", "direction", "check", "flat_slack_ns", "model_slack_ns",
                                  "difference_ns", "window_ns", "status"], rows)
    supplies = sorted(name for name, port in ports.items() if port["use"] != "SIGNAL")
    body = (f"The abstract ``views/carillon_exc.lef`` is a block of {outline[0]:g} by {outline[1]:g} um, the die area. "
            f"It has one pin for each of the {len(ports)} ports of the database on its bond pad, supplies "
            f"({', '.join(supplies)}) included, and every layer that the die uses is obstructed over the whole die.\n\n"
            f"The Liberty models ``views/carillon_exc_CORNER.lib`` are written in mode func, one corner in each "
            f"session, from the sign-off parasitics. They contain no generated clock. A design that reads them must "
            f"define tx_clk again on the tx_clk pin (divide_by 4 of clk), whose arcs are clock-to-output arcs from "
            f"clk, as are those of tx_data and tx_strobe.\n\n"
            f"Each model was read as a black box under constraints/func.sdc, and its worst setup and hold slack at "
            f"each port is compared with the flat sign-off figure at the same port. Outputs must agree within "
            f"{TOLERANCE_NS['output'][1] * 1000:.0f} ps and inputs within {TOLERANCE_NS['input'][1] * 1000:.0f} ps, "
            f"because the model's setup and hold values carry no derate. The tx outputs may read up to 0.7 ns less "
            f"in the model and at most 30 ps more, because flat timing removes the pessimism of the clk tree that "
            f"tx_clk shares with the data registers and the model cannot.\n\n")
    for corner in corners:
        body += rst_table(f"Port slack at {corner} (ns)", ["Port", "Check", "Flat", "Model", "Difference", "Status"],
                          [[f"`{row['port']}`", row["check"], row["flat_slack_ns"], row["model_slack_ns"],
                            row["difference_ns"], row["status"]] for row in rows if row["corner"] == corner]) + "\n"
    hidden_rows = [[f"`{item.split()[1]}` ({item.split()[2]}, {item.split()[0]})",
                    "sign-off lists no endpoint whose worst path starts at the port"] for item in hidden]
    body += rst_table("Ports not compared", ["Ports", "Reason"],
                      [[f"`{pattern}`", reason] for pattern, reason in sorted(skipped.items())] + hidden_rows)
    rst_document(out / "views.rst", "Abstract and timing views", arguments.database, body)
    for item in hidden:
        print(f"not compared: {item}, sign-off lists no endpoint whose worst path starts at the port")
    for miss in misses:
        print(f"error: {miss}")
    if misses:
        raise HandoffError(f"{len(misses)} port slacks disagree with sign-off or are missing on one side")
    print(f"views: LEF pins match {len(ports)} ports, {len(rows)} port slacks within tolerance in {len(corners)} corners")


VIEW_FOLDERS = ["views", "spef", "sdc", "tables"]


def command_manifest(arguments):
    out = Path(arguments.out)
    for name in arguments.expect:
        need_file(out / name)
    rows = []
    for path in sorted(path for folder in VIEW_FOLDERS for path in (out / folder).rglob("*")):
        if path.is_file():
            if path.stat().st_size == 0:
                raise HandoffError(f"view {path} is empty")
            rows.append({"view": str(path.relative_to(out)), "bytes": str(path.stat().st_size), "sha256": sha256(path)})
    write_csv(out / "manifest.csv", ["view", "bytes", "sha256"], rows)
    (out / "source.txt").write_text(f"database {arguments.database}\nsha256 {sha256(need_file(arguments.database))}\n"
                                    f"commit {git_commit()}\n")
    rst_document(out / "manifest.rst", "Hand-off views", arguments.database,
                 rst_table("Views", ["View", "Bytes", "sha256"],
                           [[f"``{row['view']}``", f"{int(row['bytes']):,}", f"``{row['sha256']}``"] for row in rows]))
    print(f"manifest: {len(rows)} views")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    signoff = commands.add_parser("signoff")
    spef = commands.add_parser("spef")
    sdc = commands.add_parser("sdc")
    for command in (signoff, spef, sdc):
        command.add_argument("--flow", required=True)
        command.add_argument("--config", required=True)
        command.add_argument("--out", required=True)
    sdc.add_argument("--project", required=True)

    pads = commands.add_parser("pads")
    pads.add_argument("--csv", required=True)

    scan = commands.add_parser("scan")
    scan.add_argument("--summary", required=True)
    scan.add_argument("--csv", required=True)
    scan.add_argument("--shift-sdc", required=True)
    scan.add_argument("--func-sdc", required=True)

    spares = commands.add_parser("spares")
    spares.add_argument("--csv", required=True)
    spares.add_argument("--reach", required=True)

    views = commands.add_parser("views")
    views.add_argument("--flow", required=True)
    views.add_argument("--config", required=True)
    views.add_argument("--lef", required=True)
    views.add_argument("--ports", required=True)
    views.add_argument("--pads", required=True)
    views.add_argument("--models", required=True)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("--expect", nargs="+", required=True)

    for command in (pads, scan, spares, views, manifest):
        command.add_argument("--database", required=True)
        command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        globals()["command_" + arguments.command](arguments)
    except (HandoffError, OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"handoff {arguments.command}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
