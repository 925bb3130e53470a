#!/usr/bin/env python3
# =============================================================================
# check_models.py : Liberty model arcs against routed port timing
# =============================================================================
"""Usage: check_models.py --corner C --lib LIB --reference TSV --sdc SDC
                        --optimistic PS --pessimistic PS --report RPT

Compares the setup, hold and clock-to-output arcs of each port of the model
with the figures of a timing session of the routed netlist at the same
corner (flow/views_sta.tcl, kind reference). Arcs are read at zero input
and clock slew, as both sessions see them. Clock-to-output is read at the
port's load from the written mode SDC plus the pin's own capacitance, where
the model's load axis starts, and is scaled by the SDC's global derates,
which the model leaves to the chip. Fails on an arc more optimistic or more
pessimistic than the session by more than the given bounds, on an arc that
one side has and the other lacks, and on an unread file.
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("in_*", "out_*", "out_ready", "h*")
CHECKS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
            index += 1
            continue
        name = token
        follow = tokens[index + 1] if index + 1 < len(tokens) else ""
        if follow == ":":
            end = tokens.index(";", index)
            stack[-1].attrs[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif follow == "(":
            close = tokens.index(")", index)
            args = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                index = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"unread Liberty token {name!r} near token {index}")
    if len(stack) != 1:
        raise ValueError("unclosed group at the end of the file")
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


def table(group, templates):
    values = numbers(group.attrs["values"][0]) if "values" in group.attrs else []
    template = templates.get(group.args[0]) if group.args else None
    if not values:
        raise ValueError(f"table {group.kind} without values")
    if group.args and group.args[0] == "scalar":
        return {"index": [], "values": [values]}
    if template is None:
        raise ValueError(f"table {group.kind} with unknown template {group.args}")
    index_1 = numbers((group.attrs.get("index_1") or template["index_1"] or [[]])[0])
    index_2 = numbers((group.attrs.get("index_2") or template["index_2"] or [[]])[0])
    if index_2:
        rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    else:
        rows = [values]
    return {"variables": template["variables"], "index_1": index_1, "index_2": index_2, "values": rows}


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(points, at) - 1, 0), len(points) - 2)
    x0, x1 = points[slot], points[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (at - x0) / (x1 - x0)


def lookup(data, slew, load):
    """Value at the given slew (every transition axis) and load."""
    variables = data["variables"]
    at = [load if "capacitance" in name else slew for name in variables]
    if not data["index_2"]:
        return interpolate(data["index_1"], data["values"][0], at[0])
    column = [interpolate(data["index_2"], row, at[1]) for row in data["values"]]
    return interpolate(data["index_1"], column, at[0])


def read_model(path):
    root = parse_liberty(path.read_text())
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    library = libraries[0]
    if library.attrs.get("time_unit") != "1ps":
        raise ValueError(f"time unit {library.attrs.get('time_unit')}, 1ps expected")
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.attrs[key] for key in ("variable_1", "variable_2") if key in group.attrs]
            templates[group.args[0]] = {"variables": variables, "index_1": group.attrs.get("index_1"),
                                        "index_2": group.attrs.get("index_2")}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model")
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else [item for item in group.groups if item.kind == "pin"] \
            if group.kind == "bus" else []
        for pin in members:
            capacitance = float(pin.attrs.get("capacitance", 0.0))
            pins[pin.args[0]] = (capacitance, [arc for arc in pin.groups if arc.kind == "timing"])
    return templates, pins


def model_figures(templates, pins, loads, derates):
    """{(port, check, edge): ps} of the arcs to the clocks."""
    figures = {}
    for port, (capacitance, arcs) in pins.items():
        for arc in arcs:
            kind = arc.attrs.get("timing_type", "combinational")
            tables = {item.kind: table(item, templates) for item in arc.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        figures[(port, check, edge)] = lookup(tables[f"{edge}_constraint"], 0.0, 0.0)
            elif kind == "rising_edge":
                early = "sdf_cond" in arc.attrs
                check = "clock_to_output_min" if early else "clock_to_output_max"
                derate = derates["early"] if early else derates["late"]
                if port not in loads:
                    raise ValueError(f"no load for output {port} in the SDC")
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        delay = lookup(tables[f"cell_{edge}"], 0.0, loads[port] + capacitance)
                        figures[(port, check, edge)] = delay * derate
    return figures


# -----------------------------------------------------------------------------
# Reference and loads
# -----------------------------------------------------------------------------

def read_reference(path):
    figures = {}
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        if len(words) != 5 or words[0] not in GROUPS or words[2] not in CHECKS or words[3] not in ("rise", "fall"):
            raise ValueError(f"{path.name} line {number}: unread line {line!r}")
        group, port, check, edge, value = words
        groups[port] = group
        if value != "":
            figures[(port, check, edge)] = float(value)
    if not figures:
        raise ValueError(f"no figures in {path}")
    return figures, groups


def read_derates(path):
    derates = {}
    for match in re.finditer(r"^set_timing_derate -(early|late) ([\d.]+)$", path.read_text(), re.M):
        derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise ValueError(f"no global early and late derates in {path}")
    return derates


def read_loads(path):
    loads = {}
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?([-\d.]+)\s+\[get_ports\s+\{([^}]*)\}\]")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            for port in match.group(2).split():
                loads[port] = float(match.group(1))
    if not loads:
        raise ValueError(f"no set_load read from {path}")
    return loads


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--optimistic", type=float, required=True)
    parser.add_argument("--pessimistic", type=float, required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()
    for path in (args.lib, args.reference, args.sdc):
        if not path.is_file():
            print(f"check_models: FAIL, missing {path}")
            return 1
    try:
        loads = read_loads(args.sdc)
        derates = read_derates(args.sdc)
        templates, pins = read_model(args.lib)
        model = model_figures(templates, pins, loads, derates)
        reference, groups = read_reference(args.reference)
    except (ValueError, KeyError, IndexError) as error:
        print(f"check_models: FAIL, {args.lib.name}: {error}")
        return 1

    faults = []
    rows = defaultdict(lambda: {"model": None, "reference": None, "diff": 0.0, "port": "", "count": 0})
    for key in sorted(set(model) | set(reference)):
        port, check, edge = key
        group = groups.get(port)
        if group is None:
            continue
        if key not in model:
            faults.append(f"{port} {check} {edge}: timed in the session, no arc in the model")
            continue
        if key not in reference:
            faults.append(f"{port} {check} {edge}: arc in the model, no path in the session")
            continue
        row = rows[(group, check)]
        worst = min if check == "clock_to_output_min" else max
        row["model"] = model[key] if row["model"] is None else worst(row["model"], model[key])
        row["reference"] = reference[key] if row["reference"] is None else worst(row["reference"], reference[key])
        row["count"] += 1
        diff = model[key] - reference[key]
        pessimism = -diff if check == "clock_to_output_min" else diff
        if abs(diff) > abs(row["diff"]):
            row["diff"], row["port"] = diff, f"{port} {edge}"
        row["low"] = min(row.get("low", pessimism), pessimism)
        row["high"] = max(row.get("high", pessimism), pessimism)
        if pessimism < -args.optimistic or pessimism > args.pessimistic:
            side = "optimistic" if pessimism < 0 else "pessimistic"
            faults.append(f"{port} {check} {edge}: model {model[key]:.2f} ps, session {reference[key]:.2f} ps, "
                          f"{abs(pessimism):.2f} ps {side}")
    for group in GROUPS:
        if not any(key[0] == group for key in rows):
            faults.append(f"no arcs compared for {group}")

    lines = [f"corner       {args.corner}",
             f"model        {args.lib.name}",
             f"reference    {args.reference.name}",
             f"bounds_ps    {args.optimistic:.1f} optimistic, {args.pessimistic:.1f} pessimistic",
             f"derates      {derates['early']:.2f} early, {derates['late']:.2f} late, on clock to output",
             "",
             "Group figures are the worst arc of each side. Pessimism is the model less the",
             "session, negated for the early clock to output, so a negative figure is optimistic.",
             "",
             f"{'group':<10} {'check':<20} {'arcs':>5} {'model_ps':>9} {'session_ps':>10} {'diff_ps':>8} "
             f"{'pessimism_ps':>16}  largest_arc_diff"]
    for group in GROUPS:
        for check in CHECKS:
            if (group, check) not in rows:
                continue
            row = rows[(group, check)]
            spread = f"{row['low']:.2f} to {row['high']:.2f}"
            lines.append(f"{group:<10} {check:<20} {row['count']:>5} {row['model']:>9.2f} {row['reference']:>10.2f} "
                         f"{row['model'] - row['reference']:>8.2f} {spread:>16}  {row['diff']:.2f} {row['port']}")
    lines.append("")
    lines += [f"fault        {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"fault        and {len(faults) - 40} more")
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"check_models: {verdict}, {args.corner} model against the routed netlist, "
                 f"{sum(row['count'] for row in rows.values())} arcs within the bounds"
                 if not faults else f"check_models: FAIL, {len(faults)} faults at the {args.corner} corner")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
