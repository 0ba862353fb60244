#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import scan_chains

CHAIN = 1
POSITION = 600


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_scan.py NETLIST BROKEN_NETLIST")
    source, target = sys.argv[1:]
    instances, loads = scan_chains.read_netlist(source)
    flops, _ = scan_chains.trace(CHAIN, instances, loads)
    victim = flops[POSITION]

    # the flop keeps its place on the chain but never shifts, as with an open scan enable
    text = Path(source).read_text()
    head = re.escape(victim) + (r" " if victim.startswith("\\") else r"\b")
    start = re.search(r"^\s*\w+\s+" + head, text, re.M).start()
    end = text.index(");", start)
    cell = re.sub(r"\.SCE\([^()]*\)", ".SCE(1'b0)", text[start:end], count=1)
    if cell == text[start:end]:
        sys.exit(f"no SCE pin on {victim}")
    Path(target).write_text(text[:start] + cell + text[end:])
    print(f"scan enable of {victim}, flop {POSITION} of chain {CHAIN}, tied to 0 in {target}")


if __name__ == "__main__":
    main()
