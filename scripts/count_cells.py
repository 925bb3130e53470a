#!/usr/bin/env python3
# =============================================================================
# count_cells.py : cells of a netlist by kind and threshold
# =============================================================================
"""Usage: count_cells.py NETLIST [--slvt-max PCT]"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = [
    ("scan_flop",  r"^SDF"),
    ("flop",       r"^(DFF|DHL|DLL)"),
    ("clock_gate", r"^ICG"),
    ("buffer",     r"^(BUF|HB)"),
    ("inverter",   r"^INV"),
    ("tie",        r"^TIE"),
    ("tap",        r"^TAPCELL"),
    ("fill",       r"^(FILL|DECAP)"),
    ("macro",      r"^fakeram"),
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind_of(master):
    for kind, pattern in KINDS:
        if re.match(pattern, master):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--slvt-max", type=float, default=25.0)
    args = parser.parse_args()
    if not args.netlist.is_file():
        print(f"count_cells: FAIL, missing {args.netlist}")
        return 1

    kinds = Counter()
    vts = Counter()
    modules = 0
    for line in args.netlist.read_text().splitlines():
        if line.lstrip().startswith("module "):
            modules += 1
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        kinds[kind_of(master)] += 1
        vt = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
        if vt:
            vts[vt.group(1)] += 1
        elif not master.startswith("fakeram"):
            print(f"count_cells: FAIL, unknown cell {master}")
            return 1

    if modules != 1 or sum(kinds.values()) == 0:
        print(f"count_cells: FAIL, {modules} modules and {sum(kinds.values())} cells read")
        return 1

    cells = sum(vts.values())
    print(f"{'kind':<12} {'cells':>8}")
    for kind, _ in KINDS + [("logic", "")]:
        if kinds[kind]:
            print(f"{kind:<12} {kinds[kind]:>8}")
    print(f"{'total':<12} {sum(kinds.values()):>8}")
    print()
    print(f"{'threshold':<12} {'cells':>8} {'share':>7}")
    for vt in ("L", "R", "SL", "SRAM"):
        if vts[vt]:
            print(f"{vt + 'VT':<12} {vts[vt]:>8} {100.0 * vts[vt] / cells:>6.1f}%")
    slvt = 100.0 * vts["SL"] / cells
    verdict = "FAIL" if slvt > args.slvt_max else "PASS"
    print(f"\ncount_cells: {verdict}, SLVT {slvt:.1f}% of {cells} standard cells, limit {args.slvt_max:.0f}%")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
