#!/usr/bin/env python3
# =============================================================================
# check_route.py : routed stage held to DRC, wiring and slack
# =============================================================================
"""Fail unless the routed stage has no router DRC marker, no unrouted net,
no open supply pin, no illegal macro and no negative slack at either corner,
except where signoff/pending lists the item under its key (route_drc,
route_unrouted, route_supply, route_macros, route_setup, route_hold)."""

import argparse
import re
import sys
from pathlib import Path


def read_report(path):
    figures = {}
    slack = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and re.fullmatch(r"-?\d+(\.\d+)?", parts[1]):
            figures[parts[0]] = float(parts[1])
        match = re.match(r"(setup|hold)\s+(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line.strip())
        if match:
            slack[(match.group(1), match.group(2))] = float(match.group(4))
    return figures, slack


def listed(pending, key):
    return any(line.split()[:1] == [key] for line in pending.splitlines() if line.strip())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route", required=True, help="report of the detailed route stage")
    parser.add_argument("--eco", required=True, help="report of the ECO stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending = Path(args.pending).read_text() if Path(args.pending).exists() else ""
    route, _ = read_report(Path(args.route))
    eco, slack = read_report(Path(args.eco))

    checks = []
    for key, name, value in (("route_drc", "router DRC markers", eco.get("router_drc")),
                             ("route_unrouted", "unrouted nets", route.get("unrouted_nets")),
                             ("route_supply", "open supply pins", eco.get("open_supply")),
                             ("route_macros", "illegal macros", eco.get("illegal_macros"))):
        if value is None:
            checks.append((key, False, f"{name}: not in the report"))
        else:
            checks.append((key, value == 0, f"{name}: {value:.0f}"))
    supply_pins = eco.get("supply_pins")
    checks.append(("route_supply", bool(supply_pins), f"supply pins counted: {supply_pins}"))
    for kind in ("setup", "hold"):
        found = [(corner, slack[(kind, corner)]) for corner in ("slow", "fast") if (kind, corner) in slack]
        if len(found) != 2:
            checks.append((f"route_{kind}", False, f"{kind} slack: both corners not in the report"))
        else:
            worst = min(value for _, value in found)
            text = ", ".join(f"{corner} {value:+.1f} ps" for corner, value in found)
            checks.append((f"route_{kind}", worst >= 0.0, f"{kind} slack: {text}"))

    failed = False
    for key, ok, text in checks:
        if ok:
            print(f"pass  {key:15s} {text}")
        elif listed(pending, key):
            print(f"OPEN  {key:15s} {text} (listed in {args.pending})")
        else:
            print(f"FAIL  {key:15s} {text}")
            failed = True
    print("check_route: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
