#!/usr/bin/env python3
# =============================================================================
# eqcheck_job.py : netlist copy and job file for eqcheck
# =============================================================================
"""Usage:
  eqcheck_job.py netlist SOURCE OUT [--remove-port NAME]... [--fault]
  eqcheck_job.py job OUT --golden FILE --candidate FILE --boxes FILE --top NAME
                 --hints DIR --budget SECONDS --threads N [--clock NAME]...
                 [--constant NAME=VALUE]... [--reset NAME=VALUE]... [--reset-cycles N]
                 [--unset-registers fixed|chosen_after_reset]
                 [--golden-x free|dont_care] [--report FILE] [--log FILE] LIBERTY...
  eqcheck_job.py verdict [--difference] REPORT EXIT_CODE
  eqcheck_job.py outcome REPORT EXIT_CODE
"""

import argparse
import json
import re
import sys
from pathlib import Path


# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------

def remove_ports(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            sys.exit(f"eqcheck_job: {top} has no port {name}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port becomes a wire, so the cells that drove it stay connected
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {name}")
    return text


def invert_to_buffer(text, removed):
    """Turn the first inverter that feeds an output port's buffer into a buffer."""
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)) - set(removed)
    port_buffers = {}
    for match in re.finditer(r"\.A\(([^)]*)\),\s*\.Y\((\w+)(\[\d+\])?\)\);", text):
        if match.group(2) in outputs:
            port_buffers[match.group(1)] = match.group(2) + (match.group(3) or "")
    instance = re.compile(r"^\s*(INVx\w+_ASAP7_75t_(\w+))\s+(\S+)\s*\(\s*\.A\(([^)]*)\),\s*\.Y\(([^)]*)\)\);", re.M)
    for match in instance.finditer(text):
        if match.group(5) not in port_buffers:
            continue
        master, threshold, name = match.group(1), match.group(2), match.group(3)
        buffer = f"BUFx2_ASAP7_75t_{threshold}"
        start, end = match.span(1)
        print(f"eqcheck_job: fault: {name} changed from {master} to {buffer}, "
              f"feeding port {port_buffers[match.group(5)]}")
        return text[:start] + buffer + text[end:]
    sys.exit("eqcheck_job: no inverter feeds a port buffer, so no fault was made")


def write_netlist(args):
    text = Path(args.source).read_text()
    text = remove_ports(text, args.top, args.remove_port)
    if args.fault:
        text = invert_to_buffer(text, args.remove_port)
    Path(args.out).write_text(text)


# -----------------------------------------------------------------------------
# Job file
# -----------------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def pairs(items):
    values = []
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: {item} is not NAME=0 or NAME=1")
        values.append(f"{name}: {value}")
    return "{" + ", ".join(values) + "}"


def write_job(args):
    lines = [
        "input_paths:",
        f"  - {quoted([args.golden, args.boxes])}",
        f"  - {quoted([args.candidate, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        "clock_gates: as_enables",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        lines.append(f"constants: {pairs(args.constant)}")
    if args.reset:
        lines.append(f"reset: {pairs(args.reset)}")
        lines.append(f"reset_cycles: {args.reset_cycles}")
        lines.append(f"unset_registers: {args.unset_registers}")
    lines += [
        f"hints: {quoted([args.hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

def read_report(path):
    report_path = Path(path)
    if not report_path.is_file():
        sys.exit(f"eqcheck_job: no report {report_path}")
    return json.loads(report_path.read_text())


# A proof is exit 0 with a report that agrees and compared points, and a
# difference is exit 1 with at least one difference in the report.
def outcome_of(report, exit_code):
    verdict = report.get("verdict", "")
    compared = report.get("comparison", {}).get("compare_points_compared", 0)
    differences = report.get("comparison", {}).get("differences_found", 0)
    wall = report.get("resources", {}).get("wall_s") or 0
    print(f"eqcheck_job: exit {exit_code}, verdict {verdict}, {compared} points compared, "
          f"{differences} differences, {wall:.0f} s", file=sys.stderr)
    if exit_code == 0 and report.get("exit_code") == 0 and verdict == "EQUIVALENT" and compared > 0:
        return "equivalent"
    if exit_code == 1 and report.get("exit_code") == 1 and differences > 0:
        return "different"
    return "undecided"


def print_outcome(args):
    print(outcome_of(read_report(args.report), args.exit_code))


def check_verdict(args):
    report = read_report(args.report)
    proved = outcome_of(report, args.exit_code) == ("different" if args.difference else "equivalent")
    if not proved:
        for reason in report.get("reasons", []):
            print(f"  {reason.get('code')}: {reason.get('detail')}")
        sys.exit(1)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    actions = parser.add_subparsers(dest="action", required=True)

    netlist = actions.add_parser("netlist")
    netlist.add_argument("source")
    netlist.add_argument("out")
    netlist.add_argument("--top", default="talc_hpe")
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--fault", action="store_true")

    job = actions.add_parser("job")
    job.add_argument("out")
    job.add_argument("liberty", nargs="+")
    for option in ("--golden", "--candidate", "--boxes", "--top", "--hints", "--budget", "--threads"):
        job.add_argument(option, required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--reset", action="append", default=[])
    job.add_argument("--reset-cycles", default="4")
    job.add_argument("--unset-registers", default="fixed", choices=["fixed", "chosen_after_reset"])
    job.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    job.add_argument("--report", default="report.json")
    job.add_argument("--log", default="eqcheck.log")

    verdict = actions.add_parser("verdict")
    verdict.add_argument("--difference", action="store_true")
    verdict.add_argument("report")
    verdict.add_argument("exit_code", type=int)

    outcome = actions.add_parser("outcome")
    outcome.add_argument("report")
    outcome.add_argument("exit_code", type=int)

    args = parser.parse_args()
    actions_by_name = {"netlist": write_netlist, "job": write_job, "verdict": check_verdict,
                       "outcome": print_outcome}
    actions_by_name[args.action](args)


if __name__ == "__main__":
    main()
