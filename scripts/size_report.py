#!/usr/bin/env python3
# =============================================================================
# size_report.py : synthesized cells by unit and lane function
# =============================================================================
"""Usage: size_report.py NETLIST [--lef FILE ...] [--max-unclassified PCT]"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    ("distributor", r"u_distributor\."),
    ("lane",        r"g_lane\[(\d+)\]\.u_lane\."),
    ("flow store",  r"u_flow_store\."),
    ("pairing",     r"u_pairing\."),
    ("histogram",   r"u_histogram\."),
    ("export",      r"u_export\."),
    ("AHB",         r"u_ahb\."),
    ("rest",        r"(core_ready|u_rst_sync|u_hrst_sync)[.$\[]"),
]

# Register names below the lane, first match wins
FUNCTIONS = [
    ("beat slots",  r"(slot_|beat_|chunk[\[$_])"),
    ("contexts",    r"(ctx_|park_|pend_|fetch_|wb_|drain_)"),
    ("scan stages", r"(mid_|step_|u_class\.(?!rq_|tg_))"),
    ("hash",        r"u_class\.(rq_|tg_)"),
    ("state step",  r"cur_"),
    ("event FIFO",  r"u_event_fifo\."),
    ("rest",        r""),
]

# Output ports by unit
PORTS = [
    ("export",      r"out_"),
    ("distributor", r"in_ready$"),
    ("AHB",         r"h(rdata|readyout|resp)"),
    ("rest",        r"scan_out"),
]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")

STATEMENT = re.compile(r"\s*(.*?);", re.S)
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+")
DECLARATION = re.compile(r"(module|input|output|inout|wire|endmodule)\b")


def fail(message):
    print(f"size_report: FAIL, {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    cells = []
    outputs = []
    modules = 0
    for match in STATEMENT.finditer(text.replace("endmodule", "endmodule;")):
        statement = match.group(1).strip()
        if not statement:
            continue
        head = DECLARATION.match(statement)
        if head:
            modules += head.group(1) == "module"
            if head.group(1) == "output":
                outputs += [name for name in NET.findall(statement.split("]", 1)[-1])
                            if name != "output"]
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"unparsed statement '{statement[:80]}'")
        master, name, body = instance.groups()
        pins = {}
        for pin, nets in PIN.findall(body):
            pins[pin] = [re.sub(r"\s+", "", net) for net in NET.findall(nets)]
        if not pins or len(pins) != len(re.findall(r"(?<![\w\\])\.\w+\s*\(", body)):
            fail(f"unparsed pins of instance {name}")
        cells.append((master, name.lstrip("\\"), pins))
    if modules != 1:
        fail(f"{modules} modules in {path}, a flat netlist has one")
    return cells, outputs


def register_label(name, unit_patterns, function_patterns):
    for unit, pattern in unit_patterns:
        match = pattern.match(name)
        if not match:
            continue
        if unit != "lane":
            return (unit, None)
        lane = f"lane {match.group(1)}"
        below = name[match.end():]
        for function, function_pattern in function_patterns:
            if function_pattern.match(below):
                return (lane, function)
    return None


def plurality(labels):
    if not labels:
        return None
    counts = Counter(labels)
    top = max(counts.values())
    return min(label for label, count in counts.items() if count == top)


def synthesis_name(name):
    return name.startswith(("_", "clockgate$"))


def classify(cells, outputs, anonymous_name=synthesis_name):
    unit_patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS]
    function_patterns = [(function, re.compile(pattern)) for function, pattern in FUNCTIONS]

    drivers = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[net] = index
                else:
                    loads[net].append(index)

    # Seeds: named registers, gates and macros, then the output ports
    labels = [None] * len(cells)
    how = ["unclassified"] * len(cells)
    matched = Counter()
    anonymous = [anonymous_name(name) for _, name, _ in cells]
    for index, (master, name, pins) in enumerate(cells):
        if anonymous[index]:
            continue
        label = register_label(name, unit_patterns, function_patterns)
        if label:
            labels[index] = label
            how[index] = "named"
            matched[label[0]] += 1
    port_labels = {}
    for port in outputs:
        for unit, pattern in PORTS:
            if re.match(pattern, port):
                port_labels[port] = (unit, None)
                break

    # Unnamed logic takes the label most common among the cells it drives,
    # in reverse topological order. A named cell that no pattern matches
    # stays unclassified, and registers cut every loop.
    def driven_labels(index):
        found = []
        for pin, nets in cells[index][2].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                found += [labels[load] for load in loads[net] if labels[load]]
                port = port_labels.get(net.split("[")[0])
                if port:
                    found.append(port)
        return found

    state = [0] * len(cells)
    for start in range(len(cells)):
        if labels[start] or state[start] or not anonymous[start]:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if expanded:
                state[index] = 2
                labels[index] = plurality(driven_labels(index))
                if labels[index]:
                    how[index] = "from loads"
                continue
            if state[index]:
                continue
            state[index] = 1
            stack.append((index, True))
            for pin, nets in cells[index][2].items():
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    stack += [(load, False) for load in loads[net]
                              if anonymous[load] and not labels[load] and not state[load]]

    # What drives nothing labelled takes the label of its inputs
    changed = True
    while changed:
        changed = False
        for index, (master, name, pins) in enumerate(cells):
            if labels[index] or not anonymous[index]:
                continue
            found = [labels[drivers[net]] for pin, nets in pins.items() if pin not in OUTPUT_PINS
                     for net in nets if net in drivers and labels[drivers[net]]]
            if found:
                labels[index] = plurality(found)
                how[index] = "from drivers"
                changed = True
    return labels, how, matched


def row(columns, widths):
    return "  ".join(f"{column:<{width}}" if position == 0 else f"{column:>{width}}"
                     for position, (column, width) in enumerate(zip(columns, widths)))


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, row(header, widths), rule]
    lines += [row(line, widths) for line in rows[:-1]]
    lines += [rule, row(rows[-1], widths), rule]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--max-unclassified", type=float, default=1.0)
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f"missing {args.netlist}")

    cells, outputs = read_netlist(args.netlist)
    labels, how, matched = classify(cells, outputs)
    sizes = read_lef_sizes(args.lef)
    if args.lef:
        unknown = sorted({master for master, _, _ in cells if master not in sizes})
        if unknown:
            fail(f"no LEF size for {', '.join(unknown[:5])}")

    lanes = sorted({label[0] for label in labels if label and label[0].startswith("lane")},
                   key=lambda lane: int(lane.split()[1]))
    if not lanes:
        fail("no parser lane found (no register named g_lane[N].u_lane.*)")
    for unit, _ in UNITS:
        if unit != "lane" and not matched[unit]:
            fail(f"no register of unit '{unit}' found")
    total = len(cells)
    unclassified = how.count("unclassified")
    share = 100.0 * unclassified / total
    if share > args.max_unclassified:
        fail(f"{unclassified} of {total} cells ({share:.1f}%) unclassified, over {args.max_unclassified:.1f}%")

    # Units
    unit_names = ["distributor"] + lanes + [unit for unit, _ in UNITS[2:]]
    counts = Counter()
    registers = Counter()
    macros = Counter()
    area = Counter()
    for (master, name, pins), label in zip(cells, labels):
        unit = label[0] if label else "unclassified"
        counts[unit] += 1
        registers[unit] += bool(REGISTER.match(master))
        if master.startswith("fakeram"):
            macros[unit] += 1
        else:
            area[unit] += sizes.get(master, 0.0)
    if unclassified:
        unit_names.append("unclassified")
    rows = []
    for unit in unit_names:
        line = [unit, f"{counts[unit]:,}", f"{registers[unit]:,}", f"{macros[unit]}"]
        if sizes:
            line.append(f"{area[unit]:,.0f}")
        rows.append(line)
    line = ["Total", f"{total:,}", f"{sum(registers.values()):,}", f"{sum(macros.values())}"]
    if sizes:
        line.append(f"{sum(area.values()):,.0f}")
    rows.append(line)
    header = ["Unit", "Cells", "Registers", "Macros"] + (["Cell area (um2)"] if sizes else [])
    print(f"Netlist {args.netlist}")
    print()
    print(table(header, rows))

    # Lane functions
    by_function = Counter()
    lane_registers = Counter()
    for (master, name, pins), label in zip(cells, labels):
        if label and label[0] in lanes:
            by_function[(label[0], label[1])] += 1
            lane_registers[label[1]] += bool(REGISTER.match(master))
    rows = []
    for function, _ in FUNCTIONS:
        line = [function] + [f"{by_function[(lane, function)]:,}" for lane in lanes]
        rows.append(line + [f"{lane_registers[function] // len(lanes):,}"])
    rows.append(["Lane"] + [f"{counts[lane]:,}" for lane in lanes]
                + [f"{sum(lane_registers.values()) // len(lanes):,}"])
    print()
    print(table(["Function"] + [lane.capitalize() for lane in lanes] + ["Registers a lane"], rows))

    named = how.count("named")
    from_loads = how.count("from loads")
    from_drivers = how.count("from drivers")
    print()
    print(f"size_report: PASS, {total:,} cells in {len(lanes)} lanes, {named:,} named, "
          f"{from_loads:,} by the cells they drive, {from_drivers:,} by their inputs, "
          f"{unclassified} unclassified ({share:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
