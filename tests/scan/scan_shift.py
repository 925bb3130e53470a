#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : inputs of the scan shift simulation
# =============================================================================
"""Usage: scan_shift.py --netlist V --chains TXT --kit DIR --out DIR
                     [--fault bypass|invert|swap|relist [--fault-chain N]]

Writes into DIR the chain expectations (chains.svh), the cell models of the
masters that the netlist uses (cells.v) and the file list (netlist.f). With
--fault, a copy of the netlist (netlist.v) carries one fault: chain N skips
its middle flop (bypass), has an inverter before its middle flop (invert), or
takes the scan input of chain N + 1 (swap). The relist fault leaves the
netlist alone and moves the last flop of chain N to chain N + 1 in the list.
"""

import argparse
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def fail(message):
    sys.exit(f"scan_shift: {message}")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_chains(path):
    """Chain number to (scan_in, scan_out, listed length, flop names)."""
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        head = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s*$", line)
        if head:
            current = int(head.group(1))
            if current in chains:
                fail(f"{path}:{number}: chain {current} listed twice")
            chains[current] = (head.group(2), head.group(3), int(head.group(4)), [])
        elif line.startswith(" ") and current is not None:
            chains[current][3].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def plain_name(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(text):
    """Instance name to (master, pin to net, span in the text)."""
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[plain_name(name)] = (master, pins, match.span(3))
    if not instances:
        fail("no instances in the netlist")
    return instances


# -----------------------------------------------------------------------------
# Chain expectations
# -----------------------------------------------------------------------------

def port_width(text, direction, name):
    match = re.search(rf"^\s*{direction}\s+\[(\d+):0\]\s+{name}\s*;", text, re.M)
    if not match:
        fail(f"no {direction} bus {name} in the netlist")
    return int(match.group(1)) + 1


def chain_polarity(chains, instances, ports):
    """Length and inversion of each chain, from the listed flops' masters."""
    if sorted(chains) != list(range(ports)):
        fail(f"chains {sorted(chains)} listed for {ports} scan ports")
    rows = []
    listed = 0
    for chain in sorted(chains):
        scan_in, scan_out, length, flops = chains[chain]
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            fail(f"chain {chain} runs from {scan_in} to {scan_out}")
        if length != len(flops):
            fail(f"chain {chain} lists {len(flops)} flops under a length of {length}")
        inverting = 0
        for flop in flops:
            if flop not in instances:
                fail(f"chain {chain}: flop {flop} is not in the netlist")
            master = instances[flop][0]
            # SDFH has only QN, so every flop of a chain inverts
            if not master.startswith("SDFH"):
                fail(f"chain {chain}: flop {flop} is a {master}, not an SDFH scan flop")
            inverting += 1
        rows.append((chain, length, inverting % 2))
        listed += length
    in_netlist = sum(1 for master, _, _ in instances.values() if master.startswith("SDF"))
    if in_netlist != listed:
        fail(f"{in_netlist} scan flops in the netlist, {listed} in the chain list")
    distinct = len({flop for chain in chains.values() for flop in chain[3]})
    if distinct != listed:
        fail(f"{listed - distinct} flops listed in more than one place")
    return rows


def write_expectations(path, rows):
    lengths = ", ".join(str(length) for _, length, _ in rows)
    inverts = ", ".join(f"1'b{inverting}" for _, _, inverting in rows)
    path.write_text(
        "// chains.svh : scan chain lengths and polarity\n"
        "// Written by tests/scan/scan_shift.py from the chain list and the netlist.\n\n"
        f"localparam int CHAINS = {len(rows)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def write_cells(path, kit, masters):
    """The kit's RVT models of every master used, renamed to its threshold."""
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (kit / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))

    parts = ["// cells.v : kit cell models renamed to each threshold\n"
             f"// Written by tests/scan/scan_shift.py from {kit}.\n\n"
             "`timescale 1ns/10ps\n"]
    parts.extend(primitives.values())
    for master in sorted(masters):
        suffix = CELL_SUFFIX.match(master)
        if not suffix:
            continue
        model = modules.get(f"{suffix.group(1)}_ASAP7_75t_R")
        if model is None:
            fail(f"no kit model for {master}")
        model = re.sub(r"^module\s+\w+", f"module {master}", model, count=1)
        parts.append("`celldefine\n" + model + "\n`endcelldefine\n")
    path.write_text("\n".join(parts))


# -----------------------------------------------------------------------------
# Broken chains for the self-test
# -----------------------------------------------------------------------------

def connect_si(text, instances, flop, net):
    """Edits as (start, end, text) that put net on a flop's SI pin."""
    _, pins, (start, end) = instances[flop]
    body = text[start:end]
    patched, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({net} )", body)
    if count != 1:
        fail(f"cannot reconnect SI of {flop}")
    print(f"scan_shift: {flop} SI {pins['SI']} -> {net}")
    return [(start, end, patched)]


def break_chain(text, chains, instances, fault, chain):
    """The netlist with one fault in the given chain."""
    if chain not in chains or chain + 1 not in chains:
        fail(f"chain {chain} and the one after it must exist")
    flops = chains[chain][3]
    middle = len(flops) // 2

    def si_of(flop):
        return instances[flop][1]["SI"]

    if fault == "bypass":
        edits = connect_si(text, instances, flops[middle + 1], si_of(flops[middle]))
    elif fault == "invert":
        edits = connect_si(text, instances, flops[middle], "scan_selftest_inverted")
        edits.append((text.rindex("endmodule"), text.rindex("endmodule"),
                      f" INVx1_ASAP7_75t_R scan_selftest_inverter (.A({si_of(flops[middle])} ),\n"
                      "    .Y(scan_selftest_inverted));\n"))
        first_wire = text.index("\n wire ") + 1
        edits.append((first_wire, first_wire, " wire scan_selftest_inverted;\n"))
    elif fault == "swap":
        first, second = flops[0], chains[chain + 1][3][0]
        edits = connect_si(text, instances, first, si_of(second))
        edits += connect_si(text, instances, second, si_of(first))
    else:
        fail(f"unknown fault {fault}")

    for start, end, patch in sorted(edits, reverse=True):
        text = text[:start] + patch + text[end:]
    return text


def relist(chains, chain):
    """Moves the last flop of a chain to the next chain in the list alone."""
    if chain not in chains or chain + 1 not in chains:
        fail(f"chain {chain} and the one after it must exist")
    scan_in, scan_out, length, flops = chains[chain]
    moved = flops.pop()
    chains[chain] = (scan_in, scan_out, length - 1, flops)
    scan_in, scan_out, length, flops = chains[chain + 1]
    chains[chain + 1] = (scan_in, scan_out, length + 1, flops + [moved])
    print(f"scan_shift: {moved} listed in chain {chain + 1} instead of chain {chain}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--fault", choices=["bypass", "invert", "swap", "relist"])
    parser.add_argument("--fault-chain", type=int, default=5)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.kit / KIT_FILES[0]):
        if not path.exists():
            fail(f"missing {path}")
    text = args.netlist.read_text()
    chains = read_chains(args.chains)
    instances = read_netlist(text)
    if args.fault == "relist":
        relist(chains, args.fault_chain)
    ports = port_width(text, "input", "scan_in")
    if port_width(text, "output", "scan_out") != ports:
        fail("scan_in and scan_out differ in width")
    rows = chain_polarity(chains, instances, ports)

    args.out.mkdir(parents=True, exist_ok=True)
    write_expectations(args.out / "chains.svh", rows)
    masters = {master for master, _, _ in instances.values()} | {"INVx1_ASAP7_75t_R"}
    write_cells(args.out / "cells.v", args.kit, masters)
    netlist = args.netlist.resolve()
    if args.fault in ("bypass", "invert", "swap"):
        netlist = args.out / "netlist.v"
        netlist.write_text(break_chain(text, chains, instances, args.fault, args.fault_chain))
    (args.out / "netlist.f").write_text(f"{args.out.resolve() / 'cells.v'}\n{netlist}\n")

    flops = sum(length for _, length, _ in rows)
    print(f"scan_shift: {len(rows)} chains, {flops} flops, "
          f"{sum(inverting for _, _, inverting in rows)} chains inverting, {len(instances)} instances")


if __name__ == "__main__":
    main()
