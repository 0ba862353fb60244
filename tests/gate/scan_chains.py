#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 4
SCAN_FLOPS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2")
LOCKUP = "sg13g2_dllrq_1"
PASS_THROUGH = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X")}

instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(text):
    print(f"error: {text}")
    print("GATE SCAN FAIL")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    loads = defaultdict(list)
    for match in instance_pattern.finditer(body):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in pin_pattern.findall(pins)}
        instances[name] = (master, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return instances, loads


def pass_through(master):
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


# every chain element reached from a net through buffers and delay cells
def chain_sinks(net, instances, loads):
    sinks = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, connections = instances[name]
            through = pass_through(master)
            if through and pin == through[0]:
                pending.append(connections[through[1]])
            elif master in SCAN_FLOPS and pin == "SCD":
                sinks.append(("flop", name))
            elif master == LOCKUP and pin == "D":
                sinks.append(("lockup", name))
            elif name.startswith("u_pad_scan_out_") and pin == "c2p":
                sinks.append(("pad", name))
    return sinks


def trace(chain, instances, loads):
    pad = f"u_pad_scan_in_{chain}"
    if pad not in instances:
        fail(f"no pad {pad}")
    net = instances[pad][1].get("p2c")
    flops = []
    lockups = []
    while True:
        sinks = chain_sinks(net, instances, loads)
        if len(sinks) != 1:
            where = flops[-1] if flops else pad
            fail(f"chain {chain} after {where}: {len(sinks)} chain sinks {sinks[:4]}")
        kind, name = sinks[0]
        if kind == "pad":
            if name != f"u_pad_scan_out_{chain}":
                fail(f"chain {chain} ends at {name}")
            return flops, lockups
        if kind == "flop":
            if instances[name][1].get("SCE") is None:
                fail(f"{name} has no scan enable")
            flops.append(name)
        else:
            lockups.append(name)
        net = instances[name][1].get("Q")
        if net is None:
            fail(f"{name} has no Q connection")
        if len(flops) > len(instances):
            fail(f"chain {chain} loops")


# flops and lockup latches of each chain as the flow stitched them
def expected_lengths(path):
    lengths = {}
    lockups = defaultdict(int)
    chain = None
    pattern = re.compile(r"^chain (\d+): (\d+) flops")
    try:
        for line in open(path):
            match = pattern.match(line)
            if match:
                chain = int(match.group(1))
                lengths[chain] = int(match.group(2))
            elif line.startswith("  lockup ") and chain is not None:
                lockups[chain] += 1
    except OSError as error:
        fail(f"scan report: {error}")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"scan report {path} lists chains {sorted(lengths)}")
    return lengths, lockups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="scan_chains.rpt of the flow")
    parser.add_argument("--plusargs", required=True, help="file for the chain lengths as plusargs")
    arguments = parser.parse_args()

    try:
        instances, loads = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        fail(f"netlist: {error}")
    expected, expected_lockups = expected_lengths(arguments.report)

    lengths = []
    on_chains = set()
    for chain in range(CHAINS):
        flops, lockups = trace(chain, instances, loads)
        lengths.append(len(flops))
        on_chains.update(flops)
        print(f"chain {chain}: {len(flops)} flops and {len(lockups)} lockup latches, "
              f"report {expected[chain]} and {expected_lockups[chain]}")
        if len(flops) != expected[chain] or len(lockups) != expected_lockups[chain]:
            fail(f"chain {chain} traces {len(flops)} flops and {len(lockups)} lockup latches, the flow reports "
                 f"{expected[chain]} and {expected_lockups[chain]}")

    scan_flops = {name for name, (master, _) in instances.items() if master in SCAN_FLOPS}
    spares = {name for name in scan_flops if name.startswith("spare_")}
    missing = scan_flops - spares - on_chains
    print(f"scan flops {len(scan_flops)}, spares {len(spares)}, on chains {len(on_chains)}")
    if missing:
        fail(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    if max(lengths) - min(lengths) > 1:
        fail(f"chains unbalanced: {lengths}")

    with open(arguments.plusargs, "w") as out:
        out.write(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) + "\n")


if __name__ == "__main__":
    main()
