#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : LEF abstract held to the metal stack
# =============================================================================
"""Usage: check_abstract.py LEF --tech TECH_LEF --netlist NETLIST [--top-metal N]

Fails on a routing or cut layer above the top metal, on a layer that the
technology LEF does not define, on a pin without shapes, and on a port of
the netlist that the abstract lacks. Implant and well layers, which the
abstract blocks over the whole block, are listed and allowed.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")


def read_tech(path):
    types = {}
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) == 2 and words[0] == "TYPE":
            types[layer] = words[1]
            layer = None
    return types


def layer_fault(name, types, top_metal):
    if name not in types:
        return "is not in the technology LEF"
    if types[name] in ("IMPLANT", "MASTERSLICE"):
        return None
    match = re.fullmatch(r"(M|V)(\d+)", name)
    if not match or types[name] not in ("ROUTING", "CUT"):
        return f"is a {types[name]} layer of unknown level"
    level = int(match.group(2))
    if (match.group(1) == "M" and level > top_metal) or (match.group(1) == "V" and level >= top_metal):
        return f"lies above M{top_metal}"
    return None


def read_abstract(path):
    macros = 0
    pins = {}
    layers = Counter()
    pin = None
    in_port = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = Counter()
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
            in_port = False
        elif words[0] == "END" and len(words) == 1 and in_port:
            in_port = False
        match = LAYER.match(line)
        if match:
            layers[match.group(1)] += 1
            if pin is not None and in_port:
                pins[pin][match.group(1)] += 1
        elif words[0] == "LAYER":
            raise ValueError(f"line {number}: unread LAYER statement: {line.strip()}")
    return macros, pins, layers


def read_ports(path):
    ports = set()
    for line in path.read_text().splitlines():
        match = PORT.match(line)
        if match:
            ports.add(match.group(3))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--tech", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top-metal", type=int, default=7)
    args = parser.parse_args()
    for path in (args.lef, args.tech, args.netlist):
        if not path.is_file():
            print(f"check_abstract: FAIL, missing {path}")
            return 1
    try:
        macros, pins, layers = read_abstract(args.lef)
    except ValueError as error:
        print(f"check_abstract: FAIL, {error}")
        return 1
    ports = read_ports(args.netlist)
    types = read_tech(args.tech)

    faults = []
    if macros != 1:
        faults.append(f"{macros} macros in the abstract, 1 expected")
    if not ports:
        faults.append(f"no ports read from {args.netlist}")
    if not types:
        faults.append(f"no layers read from {args.tech}")
    for name in sorted(layers):
        fault = layer_fault(name, types, args.top_metal)
        if fault:
            faults.append(f"layer {name} ({layers[name]} statements) {fault}")
    empty = sorted(name for name, shapes in pins.items() if not shapes)
    if empty:
        faults.append(f"{len(empty)} pins without shapes, first {empty[0]}")
    bus_names = {re.sub(r"\[\d+\]$", "", name) for name in pins}
    missing = sorted(ports - bus_names)
    if missing:
        faults.append(f"{len(missing)} netlist ports missing from the abstract, first {missing[0]}")

    pin_layers = Counter()
    for shapes in pins.values():
        for name in shapes:
            pin_layers[name] += 1
    print(f"{'layer':<8} {'type':<12} {'statements':>10} {'pins':>6}")
    for name in sorted(layers, key=lambda text: (types.get(text, ""), text)):
        print(f"{name:<8} {types.get(name, 'unknown'):<12} {layers[name]:>10} {pin_layers[name]:>6}")
    print(f"{len(pins)} pins, {len(ports)} netlist ports")

    for fault in faults:
        print(f"check_abstract: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_abstract: {verdict}, {args.lef.name} within M1 to M{args.top_metal}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
