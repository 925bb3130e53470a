#!/usr/bin/env python3
# =============================================================================
# check_readback.py : SDC readback log held clean
# =============================================================================
"""Usage: check_readback.py LOG

Reads the log of a readback session (flow/views_sta.tcl, kind readback).
Fails on a session that did not reach its end, on any warning or error
once the constraints are being read, on an object not found, and on an
unconstrained endpoint or path. The one warning allowed is OpenSTA's note
that clk and hclk share no common period, since they are asynchronous.
"""

import re
import sys
from pathlib import Path

MARKERS = ("readback: reading ", "readback: constraints read", "readback: check_setup done", "readback: done")
ALLOWED = (re.compile(r"^Warning 1010: No common period was found between clocks (clk and hclk|hclk and clk)\.$"),)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_readback.py LOG")
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"check_readback: FAIL, missing {path}")
        return 1
    lines = path.read_text(errors="replace").splitlines()

    faults = []
    positions = []
    for marker in MARKERS:
        found = [number for number, line in enumerate(lines) if line.startswith(marker)]
        if not found:
            faults.append(f"the session never printed '{marker.strip()}'")
        positions.append(found[0] if found else len(lines))
    sdc = lines[positions[0]][len(MARKERS[0]):] if positions[0] < len(lines) else "?"

    start = positions[0]
    unmatched = unconstrained = 0
    for line in lines[start:]:
        if line.startswith("readback: "):
            continue
        if re.search(r"not found|unmatched|no objects? match", line, re.I):
            unmatched += 1
            faults.append(f"unmatched object: {line.strip()[:160]}")
        elif re.search(r"unconstrained", line, re.I):
            unconstrained += 1
            faults.append(f"unconstrained: {line.strip()[:160]}")
        elif re.match(r"^(Warning|Error)\b", line) and not any(rule.match(line.strip()) for rule in ALLOWED):
            faults.append(f"message: {line.strip()[:160]}")

    groups = [line.split("group", 1)[1].strip() for line in lines[positions[2]:] if re.match(r"^max_delay/setup group ", line)]
    if not groups and not faults:
        faults.append("report_checks printed no path group")

    print(f"check_readback: {path.name}, {sdc}")
    print(f"  path groups     {', '.join(groups) or 'none'}")
    print(f"  unmatched       {unmatched}")
    print(f"  unconstrained   {unconstrained}")
    for fault in faults[:20]:
        print(f"  fault           {fault}")
    if len(faults) > 20:
        print(f"  fault           and {len(faults) - 20} more")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_readback: {verdict}, {Path(sdc).name}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
