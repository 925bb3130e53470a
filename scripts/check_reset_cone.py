#!/usr/bin/env python3
# =============================================================================
# check_reset_cone.py : asynchronously asserted resets reach only reset pins
# =============================================================================
"""Usage: check_reset_cone.py --sync INSTANCE [--sync ...] [--allow-gate CELL ...]
                           --work DIR [-f FILES.f] [--top TOP] [--lib FILE ...]

Each reset synchroniser clears its second stage (sync_q2) as soon as its reset
pin falls, so that net changes between clock edges. A register whose next
value or enable depends on it can take a reset between edges in part, which
simulation without delays never shows. Yosys reads the RTL, flattens it and
folds synchronous resets into the flip-flops. From each sync_q2 the net is
traced forward through combinational cells only. A flip-flop that it
reaches fails the check unless the net also reaches one of its reset pins,
which overrides whatever the flip-flop takes at the first edge, or the
flip-flop is a next stage inside the synchroniser itself. A black box reached fails too, unless it is a clock gate
named with --allow-gate.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff"}
RESET_PINS = {"SRST", "ARST", "SET", "CLR", "R", "S"}
STORAGE_PREFIXES = ("$mem", "$fsm")
BIT_INDEX = re.compile(r"\[\d+\]$")


def fail(message):
    print(f"check_reset_cone: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist from the RTL
# -----------------------------------------------------------------------------

def run_yosys(args, work):
    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "reset_cone.json"
    netlist.unlink(missing_ok=True)
    script = work / "reset_cone.ys"
    lines = []
    for lib in args.lib:
        if not Path(lib).is_file():
            fail(f"model {lib} not found")
        sv = " -sv" if lib.endswith(".sv") else ""
        lines.append(f"read_verilog{sv} -lib {lib}")
    if not Path(args.f).is_file():
        fail(f"file list {args.f} not found")
    lines += [
        f"read_slang -f {args.f} --top {args.top} --ignore-assertions --no-implicit-memories",
        f"hierarchy -check -top {args.top}",
        "proc",
        "flatten",
        "opt_clean",
        "opt_dff",
        "opt_clean",
        f"write_json {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = work / "reset_cone.log"
    with log.open("w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(log.with_suffix(".yosys.log")), "-s", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.with_suffix(".yosys.log").read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"yosys ended with status {result.returncode}, see {log.with_suffix('.yosys.log')}")
    return netlist


def load_top(netlist, top):
    try:
        design = json.loads(Path(netlist).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the netlist {netlist}: {error}")
    modules = design.get("modules", {})
    if top not in modules:
        fail(f"module {top} not in {netlist}")
    boxes = {name for name, module in modules.items()
             if module.get("attributes", {}).get("blackbox") not in (None, 0, "0", "00000000000000000000000000000000")}
    return modules[top], boxes


# -----------------------------------------------------------------------------
# Cone trace
# -----------------------------------------------------------------------------

def bit_names(module):
    names = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, str):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                names[bit].append(label)
    return names


def source_text(cell, cache):
    path = cell.get("attributes", {}).get("src", "").split(":")[0]
    if path not in cache:
        try:
            cache[path] = Path(path).read_text()
        except OSError:
            cache[path] = ""
    return cache[path]


# A register takes the name that its own source declares, not a port that it
# drives further up or down the hierarchy
def register_name(cell, names, cache):
    text = source_text(cell, cache)

    def rank(label):
        base = BIT_INDEX.sub("", label).split(".")[-1]
        declared = re.search(rf"\blogic\b[^;]*?\b{re.escape(base)}\b", text) is not None
        port = re.search(rf"\b(input|output)\s+logic\b[^;\n]*?\b{re.escape(base)}\b", text) is not None
        return (declared, not port, label.count("."), -len(label))

    labels = set()
    for bit in cell["connections"].get("Q", []):
        if not isinstance(bit, str) and names.get(bit):
            labels.add(BIT_INDEX.sub("", max(names[bit], key=rank)))
    return ",".join(sorted(labels)) or "?"


def sync_start(module, names, instance):
    wanted = f"{instance}.sync_q2"
    net = module.get("netnames", {}).get(wanted)
    if net is None:
        fail(f"no net {wanted} in the flattened design")
    bits = [bit for bit in net["bits"] if not isinstance(bit, str)]
    if len(bits) != 1:
        fail(f"{wanted} is not one driven bit")
    drivers = [cell for cell in module["cells"].values()
               if cell["type"] in ("$adff", "$adffe", "$dffsr")
               and bits[0] in cell["connections"].get("Q", [])]
    if not drivers:
        fail(f"{wanted} is not driven by a flip-flop with an asynchronous reset")
    return bits[0]


def trace(module, boxes, start):
    readers = defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in bits:
                    if not isinstance(bit, str):
                        readers[bit].append((name, port))
    ports = {}
    for name, port in module.get("ports", {}).items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                ports.setdefault(bit, name)

    seen = {start}
    queue = deque([start])
    logic_cells = set()
    endpoints = defaultdict(set)
    outputs = set()
    while queue:
        bit = queue.popleft()
        if bit in ports:
            outputs.add(ports[bit])
        for name, port in readers.get(bit, []):
            cell = module["cells"][name]
            kind = cell["type"]
            if kind in FLOPS or kind in boxes or kind.startswith(STORAGE_PREFIXES) or not kind.startswith("$"):
                endpoints[name].add(port)
                continue
            logic_cells.add(name)
            directions = cell.get("port_directions", {})
            for out_port, bits in cell["connections"].items():
                if directions.get(out_port) != "output":
                    continue
                for out_bit in bits:
                    if not isinstance(out_bit, str) and out_bit not in seen:
                        seen.add(out_bit)
                        queue.append(out_bit)
    return logic_cells, endpoints, outputs


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------

def judge(module, boxes, names, instance, allowed_gates):
    start = sync_start(module, names, instance)
    logic_cells, endpoints, outputs = trace(module, boxes, start)
    if not endpoints:
        fail(f"{instance}.sync_q2 reaches no register, so its cone was not found")

    cache = {}
    on_reset = Counter()
    also_data = set()
    own_stages = []
    gates = []
    faults = defaultdict(set)
    for name, pins in endpoints.items():
        cell = module["cells"][name]
        kind = cell["type"]
        if kind in FLOPS:
            register = register_name(cell, names, cache)
            if register.startswith(f"{instance}."):
                own_stages.append(register)
            elif pins & RESET_PINS:
                on_reset[".".join(register.split(".")[:2])] += len(cell["connections"]["Q"])
                if pins - RESET_PINS:
                    also_data.add(register)
            else:
                faults[register].update(f"{kind} {pin}" for pin in pins)
        elif name in allowed_gates:
            gates.append(name)
        else:
            faults[name].update(f"{kind} {pin}" for pin in pins)

    print(f"{instance}.sync_q2: {len(logic_cells)} combinational cells, {len(endpoints)} register cells reached")
    print(f"  next stages of the synchroniser: {', '.join(sorted(own_stages)) or 'none'}")
    print(f"  flip-flop bits reset by it: {sum(on_reset.values())}")
    for prefix, count in sorted(on_reset.items()):
        print(f"    {prefix:<24} {count}")
    # The reset pin has priority, so whatever these take at the first edge is
    # overwritten at the next one while the reset is held.
    for register in sorted(also_data):
        print(f"  reset by it, and in its data or enable logic: {register}")
    for gate in sorted(gates):
        print(f"  clock gate enable reached, allowed: {gate}")
    for port in sorted(outputs):
        print(f"  output port reached: {port}")
    for register in sorted(faults):
        print(f"  FAULT {register}: {', '.join(sorted(faults[register]))}")
    return len(faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("-f", default="rtl/files.f", help="RTL file list")
    parser.add_argument("--top", default="talc_hpe")
    parser.add_argument("--lib", action="append", default=[], help="model read as a black box")
    parser.add_argument("--sync", action="append", required=True, help="reset synchroniser instance")
    parser.add_argument("--allow-gate", action="append", default=[], help="clock gate cell whose enable may see the reset")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--json", type=Path, help="read this netlist instead of running yosys")
    args = parser.parse_args()

    netlist = args.json or run_yosys(args, args.work)
    module, boxes = load_top(netlist, args.top)
    names = bit_names(module)
    for gate in args.allow_gate:
        if gate not in module["cells"]:
            fail(f"allowed clock gate {gate} is not in the design")

    faults = 0
    for instance in args.sync:
        faults += judge(module, boxes, names, instance, set(args.allow_gate))
    if faults:
        fail(f"{faults} registers or cells take an asynchronously asserted reset, and are not reset by it")
    print(f"check_reset_cone: PASS, {len(args.sync)} synchronisers traced")


if __name__ == "__main__":
    main()
