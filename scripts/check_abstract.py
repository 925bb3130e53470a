#!/usr/bin/env python3
# =============================================================================
# check_abstract.py : LEF abstract held to the layout and stack
# =============================================================================
"""Usage: check_abstract.py LEF --tech TECH_LEF --netlist NETLIST --def DEF
                         --settings SETTINGS [--edge EDGE=PATTERN,...] [--top-metal N]

Fails on a layer above the top metal or not in the technology LEF, on an
obstruction off M1 to the top metal, on a pin without shapes, on a port of
the netlist that the abstract lacks, on a size other than the DEF's die, on
a pin whose name, layer or shapes differ from the DEF's, on a signal pin off
its planned edge or layer, and on a supply pin off the top metal or short of
the north or south edge.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
SUPPLY_USES = ("POWER", "GROUND")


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
    match = re.fullmatch(r"(M|V)(\d+)", name)
    if not match or types[name] not in ("ROUTING", "CUT"):
        return f"has type {types[name]}, not a metal or via"
    level = int(match.group(2))
    if (match.group(1) == "M" and level > top_metal) or (match.group(1) == "V" and level >= top_metal):
        return f"lies above M{top_metal}"
    return None


def to_dbu(text, units):
    return round(float(text) * units)


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

def read_abstract(path, units):
    abstract = {"macros": 0, "size": None, "pins": {}, "uses": {}, "layers": Counter(), "obstructions": Counter()}
    pin = None
    in_port = in_obs = False
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            abstract["macros"] += 1
        elif words[0] == "SIZE" and len(words) >= 4:
            abstract["size"] = (to_dbu(words[1], units), to_dbu(words[3], units))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            abstract["pins"][pin] = set()
        elif words[0] == "USE" and pin is not None:
            abstract["uses"][pin] = words[1].rstrip(";")
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
            in_port = False
        elif words[0] == "END" and len(words) == 1 and (in_port or in_obs):
            in_port = in_obs = False
            layer = None
        match = LAYER.match(line)
        rect = RECT.match(line)
        if match:
            layer = match.group(1)
            abstract["layers"][layer] += 1
            if in_obs:
                abstract["obstructions"][layer] += 1
        elif rect and pin is not None and in_port:
            if layer is None:
                raise ValueError(f"line {number}: RECT before a LAYER in pin {pin}")
            box = tuple(to_dbu(value, units) for value in rect.groups())
            abstract["pins"][pin].add((layer, box))
        elif rect and in_obs and layer is not None:
            continue
        elif words[0] in ("LAYER", "RECT") and (in_port or in_obs):
            raise ValueError(f"line {number}: unread {words[0]} statement: {line.strip()}")
    return abstract


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_def(path):
    layout = {"units": None, "die": None, "pins": {}, "uses": {}}
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [tuple(map(int, pair)) for pair in re.findall(point, line)]
                if len(points) != 2:
                    raise ValueError(f"unread DIEAREA: {line.strip()}")
                layout["die"] = points
            elif line.startswith("PINS "):
                text = []
                for pin_line in handle:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                else:
                    raise ValueError("PINS section without END PINS")
                read_def_pins(" ".join(text), layout, point)
                break
    if layout["units"] is None or layout["die"] is None:
        raise ValueError("no UNITS or DIEAREA before the PINS section")
    if not layout["pins"]:
        raise ValueError("no PINS section")
    return layout


def read_def_pins(text, layout, point):
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unread pin statement: {entry.strip()[:80]}")
        name = words[1]
        use = re.search(r"\+ USE (\w+)", entry)
        layout["uses"][name] = use.group(1) if use else "SIGNAL"
        shapes = layout["pins"].setdefault(name, set())
        for port in re.split(r"\+ PORT\b", entry):
            boxes = re.findall(rf"\+ LAYER (\S+)\s+{point}\s+{point}", port)
            place = re.search(rf"\+ (?:PLACED|FIXED|COVER) {point}\s+(\S+)", port)
            if not boxes:
                continue
            if not place:
                raise ValueError(f"pin {name} has a port without a location")
            if place.group(3) != "N":
                raise ValueError(f"pin {name} is placed with orientation {place.group(3)}, only N is read")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in boxes:
                shapes.add((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

def read_pin_layers(path):
    text = path.read_text()
    layers = {}
    for key in ("pin_hor_layers", "pin_ver_layers"):
        match = re.search(rf"^set\s+{key}\s+\{{([^}}]*)\}}", text, re.M)
        if not match:
            raise ValueError(f"{key} not found in {path}")
        layers[key] = set(match.group(1).split())
    return {"west": layers["pin_hor_layers"], "east": layers["pin_hor_layers"],
            "north": layers["pin_ver_layers"], "south": layers["pin_ver_layers"]}


def edges_of(box, die):
    (left, bottom), (right, top) = die
    found = set()
    if box[0] <= left:
        found.add("west")
    if box[2] >= right:
        found.add("east")
    if box[1] <= bottom:
        found.add("south")
    if box[3] >= top:
        found.add("north")
    return found


def planned_edge(name, plan):
    base = re.sub(r"\[\d+\]$", "", name)
    for edge, patterns in plan:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge
    return None


def pin_faults(abstract, layout, plan, edge_layers, supply_layer):
    faults = []
    die = layout["die"]
    lef_names, def_names = set(abstract["pins"]), set(layout["pins"])
    for name in sorted(def_names - lef_names)[:5]:
        faults.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(lef_names - def_names)[:5]:
        faults.append(f"pin {name} of the abstract is not in the DEF")
    edge_count = Counter()
    for name in sorted(lef_names & def_names):
        shapes = abstract["pins"][name]
        if shapes != layout["pins"][name]:
            faults.append(f"pin {name}: {len(shapes)} shapes in the abstract differ from the DEF's {len(layout['pins'][name])}")
        use = abstract["uses"].get(name, "SIGNAL")
        if use != layout["uses"].get(name, "SIGNAL"):
            faults.append(f"pin {name}: USE {use} in the abstract, {layout['uses'].get(name)} in the DEF")
        layers = {layer for layer, _ in shapes}
        edges = set().union(*(edges_of(box, die) for _, box in shapes)) if shapes else set()
        if use in SUPPLY_USES:
            if layers - {supply_layer}:
                faults.append(f"supply pin {name} has shapes on {', '.join(sorted(layers - {supply_layer}))}")
            for edge in ("north", "south"):
                if edge not in edges:
                    faults.append(f"supply pin {name} does not reach the {edge} edge")
            edge_count["supply"] += 1
            continue
        edge = planned_edge(name, plan)
        if edge is None:
            faults.append(f"pin {name} has no planned edge")
            continue
        if edges != {edge}:
            faults.append(f"pin {name} lies on {', '.join(sorted(edges)) or 'no edge'}, planned {edge}")
        if not layers or layers - edge_layers[edge]:
            faults.append(f"pin {name} is on {', '.join(sorted(layers))}, the {edge} edge takes {', '.join(sorted(edge_layers[edge]))}")
        edge_count[edge] += 1
    return faults, edge_count


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def read_ports(path):
    ports = set()
    for line in path.read_text().splitlines():
        match = PORT.match(line)
        if match:
            ports.add(match.group(3))
    return ports


def parse_edges(texts):
    plan = []
    for text in texts:
        edge, _, patterns = text.partition("=")
        if edge not in ("west", "east", "north", "south") or not patterns:
            raise ValueError(f"unread --edge {text}")
        plan.append((edge, patterns.split(",")))
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--tech", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--edge", action="append", default=[])
    parser.add_argument("--top-metal", type=int, default=7)
    args = parser.parse_args()
    for path in (args.lef, args.tech, args.netlist, args.def_file, args.settings):
        if not path.is_file():
            print(f"check_abstract: FAIL, missing {path}")
            return 1
    try:
        plan = parse_edges(args.edge)
        edge_layers = read_pin_layers(args.settings)
        layout = read_def(args.def_file)
        abstract = read_abstract(args.lef, layout["units"])
    except ValueError as error:
        print(f"check_abstract: FAIL, {error}")
        return 1
    ports = read_ports(args.netlist)
    types = read_tech(args.tech)
    supply_layer = f"M{args.top_metal}"

    faults = []
    if abstract["macros"] != 1:
        faults.append(f"{abstract['macros']} macros in the abstract, 1 expected")
    if not plan:
        faults.append("no planned edges given")
    if not ports:
        faults.append(f"no ports read from {args.netlist}")
    if not types:
        faults.append(f"no layers read from {args.tech}")

    # Layers and obstructions
    layers = abstract["layers"]
    for name in sorted(layers):
        fault = layer_fault(name, types, args.top_metal)
        if fault:
            faults.append(f"layer {name} ({layers[name]} statements) {fault}")
    metals = {f"M{level}" for level in range(1, args.top_metal + 1)}
    for name in sorted(set(abstract["obstructions"]) - metals):
        faults.append(f"obstruction on {name}, allowed on M1 to M{args.top_metal} only")
    if not abstract["obstructions"]:
        faults.append("no obstructions in the abstract")

    # Size against the die
    (left, bottom), (right, top) = layout["die"]
    die_size = (right - left, top - bottom)
    if (left, bottom) != (0, 0):
        faults.append(f"die starts at ({left}, {bottom}), the abstract's origin is (0, 0)")
    if abstract["size"] != die_size:
        faults.append(f"size {abstract['size']} differs from the die {die_size} (database units)")

    # Pins against the layout and the plan
    empty = sorted(name for name, shapes in abstract["pins"].items() if not shapes)
    if empty:
        faults.append(f"{len(empty)} pins without shapes, first {empty[0]}")
    bus_names = {re.sub(r"\[\d+\]$", "", name) for name in abstract["pins"]}
    missing = sorted(ports - bus_names)
    if missing:
        faults.append(f"{len(missing)} netlist ports missing from the abstract, first {missing[0]}")
    more, edge_count = pin_faults(abstract, layout, plan, edge_layers, supply_layer)
    faults += more

    pin_layers = Counter()
    for shapes in abstract["pins"].values():
        for name in {layer for layer, _ in shapes}:
            pin_layers[name] += 1
    print(f"{'layer':<8} {'type':<12} {'statements':>10} {'pins':>6} {'obstructed':>10}")
    for name in sorted(layers, key=lambda text: (types.get(text, ""), text)):
        print(f"{name:<8} {types.get(name, 'unknown'):<12} {layers[name]:>10} {pin_layers[name]:>6} "
              f"{'yes' if name in abstract['obstructions'] else 'no':>10}")
    print(f"size    {abstract['size'][0] / layout['units']:.3f} x {abstract['size'][1] / layout['units']:.3f} um, "
          f"die {die_size[0] / layout['units']:.3f} x {die_size[1] / layout['units']:.3f} um")
    print("pins    " + ", ".join(f"{edge} {edge_count[edge]}" for edge in ("west", "east", "north", "south", "supply")))
    print(f"{len(abstract['pins'])} pins, {len(layout['pins'])} in the DEF, {len(ports)} netlist ports")

    for fault in faults:
        print(f"check_abstract: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_abstract: {verdict}, {args.lef.name} against {args.def_file.name}, within M1 to M{args.top_metal}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
