#!/usr/bin/env python3
# =============================================================================
# clock_report.py : skew and insertion delay per clock and corner
# =============================================================================

import argparse
import statistics
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
COLUMNS = ["clock", "kind", "pin", "early_ps", "late_ps", "slew_ps"]


def read_corner(path):
    if not path.is_file():
        sys.exit(f"clock_report: {path} is missing")
    pins = []
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != COLUMNS:
                sys.exit(f"clock_report: {path}:{number}: unexpected header {fields}")
            header_seen = True
            continue
        if len(fields) != len(COLUMNS):
            sys.exit(f"clock_report: {path}:{number}: cannot parse '{line}'")
        try:
            early, late, slew = (float(value) for value in fields[3:])
        except ValueError:
            sys.exit(f"clock_report: {path}:{number}: cannot parse '{line}'")
        pins.append({"clock": fields[0], "kind": fields[1], "pin": fields[2],
                     "early": early, "late": late, "slew": slew})
    if not pins:
        sys.exit(f"clock_report: {path} holds no clock pins")
    return pins


def summarise(pins, clock):
    registers = [pin for pin in pins if pin["clock"] == clock and pin["kind"] == "register"]
    srams = [pin for pin in pins if pin["clock"] == clock and pin["kind"] == "sram"]
    if not registers:
        return None
    middle = [(pin["early"] + pin["late"]) / 2 for pin in registers]
    mean = statistics.fmean(middle)
    row = {
        "registers": len(registers),
        "srams": len(srams),
        "insertion": mean,
        "earliest": min(pin["early"] for pin in registers),
        "latest": max(pin["late"] for pin in registers),
        "skew": max(middle) - min(middle),
        "from_mean": max(abs(value - mean) for value in middle),
        "sram_offset": max(((pin["early"] + pin["late"]) / 2 - mean for pin in srams),
                           key=abs, default=0.0),
        "slew": max(pin["slew"] for pin in registers + srams),
    }
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "hclk"])
    args = parser.parse_args()

    corners = {corner: read_corner(args.build / f"{args.stage}_clock_{corner}.tsv")
               for corner in CORNERS}

    lines = [f"Clock trees of {args.stage}, written by flow/clock_report.py.",
             "Insertion is the mean of early and late arrival at the registers; skew is the",
             "spread of that mean over the registers; SRAM offset is the SRAM pin farthest",
             "from the registers' mean (positive: later). Times in ps.",
             "",
             f"{'clock':6} {'corner':8} {'regs':>6} {'srams':>5} {'insertion':>9} "
             f"{'earliest':>8} {'latest':>8} {'skew':>6} {'from_mean':>9} "
             f"{'sram_offset':>11} {'max_slew':>8}"]
    for clock in args.clocks:
        for corner in CORNERS:
            row = summarise(corners[corner], clock)
            if row is None:
                sys.exit(f"clock_report: no registers on {clock} at {corner}")
            lines.append(
                f"{clock:6} {corner:8} {row['registers']:6d} {row['srams']:5d} "
                f"{row['insertion']:9.1f} {row['earliest']:8.1f} {row['latest']:8.1f} "
                f"{row['skew']:6.1f} {row['from_mean']:9.1f} {row['sram_offset']:11.1f} "
                f"{row['slew']:8.1f}")
    report = args.build / f"{args.stage}_clock.rpt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
