#!/usr/bin/env python3
# =============================================================================
# check_vt_share.py : SLVT share of the final layout
# =============================================================================
"""Usage: check_vt_share.py --netlist NETLIST --report REPORT [--slvt-max PCT]

The share counts the standard cells of the final netlist that carry logic.
Fill, decap and tap cells are physical only and left out, and so are the
SRAM macros, which have no threshold. The stage report counts every cell,
fill included, and its vt_SL_pct must agree with the netlist, so that a
netlist and a report of different layouts are not mixed.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
CELL = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VTS = ("L", "R", "SL")


def read_netlist(path):
    logic = Counter()
    physical = Counter()
    macros = 0
    modules = 0
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("module "):
            modules += 1
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        if master.startswith("fakeram"):
            macros += 1
            continue
        cell = CELL.match(master)
        if not cell:
            raise ValueError(f"unknown cell {master}")
        (physical if PHYSICAL.match(master) else logic)[cell.group(2)] += 1
    if modules != 1:
        raise ValueError(f"{modules} modules read, one expected")
    return logic, physical, macros


def read_report(path):
    shares = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^vt_(L|R|SL)_pct\s+(\S+)$", line.strip())
        if match:
            shares[match.group(1)] = float(match.group(2))
    missing = [vt for vt in VTS if vt not in shares]
    if missing:
        raise ValueError(f"no vt_{missing[0]}_pct line in {path}")
    return shares


def share(counts, vt):
    total = sum(counts.values())
    return 100.0 * counts[vt] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--slvt-max", type=float, default=25.0)
    args = parser.parse_args()
    for path in (args.netlist, args.report):
        if not path.is_file():
            print(f"check_vt_share: FAIL, missing {path}")
            return 1
    try:
        logic, physical, macros = read_netlist(args.netlist)
        reported = read_report(args.report)
    except ValueError as error:
        print(f"check_vt_share: FAIL, {error}")
        return 1
    if sum(logic.values()) == 0:
        print(f"check_vt_share: FAIL, no standard cells read from {args.netlist}")
        return 1

    every = logic + physical
    print(f"{'threshold':<10} {'logic':>8} {'share':>7} {'physical':>9} {'all':>8} {'share':>7} {'report':>7}")
    for vt in VTS:
        print(f"{vt + 'VT':<10} {logic[vt]:>8} {share(logic, vt):>6.1f}% {physical[vt]:>9} "
              f"{every[vt]:>8} {share(every, vt):>6.1f}% {reported[vt]:>6.1f}%")
    print(f"{'total':<10} {sum(logic.values()):>8} {'':>7} {sum(physical.values()):>9} {sum(every.values()):>8}")
    print(f"{macros} SRAM macros left out")

    faults = []
    for vt in VTS:
        if abs(share(every, vt) - reported[vt]) > 0.05 + 1e-9:
            faults.append(f"{vt}VT is {share(every, vt):.2f}% of all cells in the netlist "
                          f"and {reported[vt]:.1f}% in the report: not the same layout")
    slvt = share(logic, "SL")
    if slvt > args.slvt_max:
        faults.append(f"SLVT is {slvt:.1f}% of {sum(logic.values())} logic cells, over {args.slvt_max:.0f}%")
    for fault in faults:
        print(f"check_vt_share: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_vt_share: {verdict}, SLVT {slvt:.1f}% of logic cells, limit {args.slvt_max:.0f}%")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
