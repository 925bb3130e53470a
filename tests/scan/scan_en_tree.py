#!/usr/bin/env python3
# =============================================================================
# scan_en_tree.py : fanout tree of scan_en in a netlist
# =============================================================================
"""Usage: scan_en_tree.py NETLIST [--max-fanout N]

Follows the scan enable from its port through buffers and inverters and
prints each level of the tree. Fails where the port or a tree net drives
more than N pins, where a scan flop or clock gate is not reached, or where
one is reached through an odd number of inverters.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")
PORT = "scan_en"


def fail(message):
    sys.exit(f"scan_en_tree: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--max-fanout", type=int, default=64)
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f"missing {args.netlist}")

    # Loads of each net, and the enable pins that must be reached
    loads = defaultdict(list)
    enable_pins = []
    for match in INSTANCE.finditer(args.netlist.read_text()):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net].append((master, name, pin, pins.get("Y")))
        if master.startswith(("SDF", "ICG")):
            enable_pins.append((name, pins.get("SE")))
    if not enable_pins:
        fail("no scan flops or clock gates in the netlist")
    if PORT not in loads:
        fail(f"port {PORT} drives nothing")

    # Breadth first from the port
    reached = {}
    level_nets = [(PORT, 0)]
    levels = []
    problems = []
    while level_nets:
        following = []
        widths = []
        kinds = Counter()
        repeaters = 0
        for net, inversions in level_nets:
            if net in reached:
                problems.append(f"net {net} reached twice")
                continue
            reached[net] = inversions
            widths.append(len(loads[net]))
            for master, name, pin, output in loads[net]:
                if REPEATER.match(master) and pin == "A":
                    kinds[REPEATER.match(master).group(1)] += 1
                    repeaters += 1
                    following.append((output, inversions + master.startswith(("INV", "CKINV"))))
                else:
                    kinds[f"{master.split('_')[0]}.{pin}"] += 1
        levels.append((len(widths), max(widths, default=0), sum(widths), kinds, repeaters))
        level_nets = following

    print(f"{'level':>5}  {'nets':>5}  {'widest':>6}  {'pins':>6}  loads")
    for level, (nets, widest, pins, kinds, _) in enumerate(levels):
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
        print(f"{level:>5}  {nets:>5}  {widest:>6}  {pins:>6}  {summary}")

    widest = max(level[1] for level in levels)
    if widest > args.max_fanout:
        problems.append(f"a net of the tree drives {widest} pins, above {args.max_fanout}")
    unreached = [name for name, net in enable_pins if net not in reached]
    inverted = [name for name, net in enable_pins if net in reached and reached[net] % 2]
    if unreached:
        problems.append(f"{len(unreached)} scan flops or clock gates not on the tree, such as {unreached[0]}")
    if inverted:
        problems.append(f"{len(inverted)} enable pins behind an odd number of inverters, such as {inverted[0]}")
    repeaters = sum(level[4] for level in levels)
    if problems:
        fail("; ".join(problems))
    print(f"scan_en_tree: PASS {len(enable_pins)} enable pins over {repeaters} repeaters "
          f"in {len(levels) - 1} levels, widest net {widest} pins")


if __name__ == "__main__":
    main()
