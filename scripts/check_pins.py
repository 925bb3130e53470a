#!/usr/bin/env python3
# =============================================================================
# check_pins.py : pin edges and bus order of a DEF
# =============================================================================
"""Usage: check_pins.py DEF --edge EDGE=PATTERN,... [--edge ...]

Positions are read along each edge, west and east from south to north,
north and south from west to east. Fails on a pin off its planned edge or
without a planned edge, on a bus that another pin splits, on a bus whose
bits do not run in index order, and on an edge whose buses do not all start
bit 0 at the same end.
"""

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

EDGES = ("west", "east", "north", "south")
ALONG = {"west": "south to north", "east": "south to north", "north": "west to east", "south": "west to east"}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
BIT = re.compile(r"^(.*)\[(\d+)\]$")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def read_def(path):
    units = die = None
    pins = {}
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [tuple(map(int, pair)) for pair in re.findall(POINT, line)]
                if len(points) != 2:
                    raise ValueError(f"unread DIEAREA: {line.strip()}")
                die = points
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                text = []
                for pin_line in handle:
                    if pin_line.startswith("END PINS"):
                        break
                    text.append(pin_line)
                else:
                    raise ValueError("PINS section without END PINS")
                pins = read_pins(" ".join(text))
                if len(pins) != declared:
                    raise ValueError(f"{len(pins)} pins read, the PINS line declares {declared}")
                break
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA before the PINS section")
    if not pins:
        raise ValueError("no PINS section")
    return units, die, pins


def read_pins(text):
    pins = {}
    for entry in text.split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"unread pin statement: {entry.strip()[:80]}")
        name = words[1]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        boxes = re.findall(rf"\+ LAYER (\S+)\s+{POINT}\s+{POINT}", entry)
        place = re.search(rf"\+ (PLACED|FIXED|COVER) {POINT}\s+(\S+)", entry)
        if not boxes or not place:
            raise ValueError(f"pin {name} is not placed")
        if len(boxes) != 1 or len(re.findall(r"\+ PORT\b", entry)) > 1:
            raise ValueError(f"pin {name} has more than one shape")
        if place.group(4) != "N":
            raise ValueError(f"pin {name} is placed with orientation {place.group(4)}, only N is read")
        layer, x1, y1, x2, y2 = boxes[0]
        x, y = int(place.group(2)), int(place.group(3))
        pins[name] = (layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return pins


# -----------------------------------------------------------------------------
# Edges and buses
# -----------------------------------------------------------------------------

def edges_of(box, die):
    (left, bottom), (right, top) = die
    found = []
    if box[0] <= left:
        found.append("west")
    if box[2] >= right:
        found.append("east")
    if box[1] <= bottom:
        found.append("south")
    if box[3] >= top:
        found.append("north")
    return found


def position(edge, box):
    if edge in ("west", "east"):
        return (box[1] + box[3]) / 2.0
    return (box[0] + box[2]) / 2.0


def split_name(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def planned_edge(name, plan):
    base = split_name(name)[0]
    for edge, patterns in plan:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edge
    return None


def bus_order(bits):
    """Direction of a bus whose bits run in index order, else None."""
    indices = [index for index, _ in bits]
    if indices == list(range(len(indices))):
        return "bit 0 first"
    if indices == list(range(len(indices)))[::-1]:
        return "bit 0 last"
    return None


def order_break(bits):
    """The indices around the first bit that breaks the order from either end."""
    indices = [index for index, _ in bits]
    ascending = list(range(len(indices)))
    expected = ascending if indices[0] <= indices[-1] else ascending[::-1]
    first = next(number for number, index in enumerate(indices) if index != expected[number])
    start = max(0, first - 2)
    shown = " ".join(str(index) for index in indices[start:start + 8])
    return f"{'... ' if start else ''}{shown}{' ...' if start + 8 < len(indices) else ''}"


def check_edge(edge, sequence, units):
    """Rows of the port table and the faults of one edge's pins in order."""
    rank = {name: number for number, (_, name, _) in enumerate(sequence)}
    buses = defaultdict(list)
    for _, name, _ in sequence:
        base, index = split_name(name)
        if index is not None:
            buses[base].append((index, name))
    rows, faults = [], []
    directions = Counter()
    for base in sorted(buses, key=lambda text: min(rank[name] for _, name in buses[text])):
        bits = sorted(buses[base], key=lambda bit: rank[bit[1]])
        ranks = [rank[name] for _, name in bits]
        contiguous = max(ranks) - min(ranks) + 1 == len(ranks)
        order = bus_order(bits)
        first = sequence[min(ranks)][0] / units
        last = sequence[max(ranks)][0] / units
        rows.append((edge, base, len(bits), first, last, contiguous, order or "no"))
        if not contiguous:
            between = sorted({sequence[number][1] for number in range(min(ranks), max(ranks) + 1)} - {n for _, n in bits})
            faults.append(f"{edge}: {base} is split by {len(between)} other {'pin' if len(between) == 1 else 'pins'}, "
                          f"first {between[0]}")
        if order is None:
            faults.append(f"{edge}: {base} bits are out of index order ({ALONG[edge]}: {order_break(bits)})")
        elif len(bits) > 1:
            directions[order] += 1
    if len(directions) > 1:
        faults.append(f"{edge}: {directions['bit 0 first']} buses start bit 0 first {ALONG[edge]}, "
                      f"{directions['bit 0 last']} bit 0 last")
    for place, name, _ in sequence:
        if split_name(name)[1] is None:
            rows.append((edge, name, 1, place / units, place / units, True, "scalar"))
    return sorted(rows, key=lambda row: row[3]), faults


def least_pitch(sequence, units):
    by_layer = defaultdict(list)
    for place, _, layer in sequence:
        by_layer[layer].append(place)
    pitches = {}
    for layer, places in by_layer.items():
        steps = [b - a for a, b in zip(places, places[1:])]
        pitches[layer] = min(steps) / units if steps else None
    return pitches


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def parse_edges(texts):
    plan = []
    for text in texts:
        edge, _, patterns = text.partition("=")
        if edge not in EDGES or not patterns:
            raise ValueError(f"unread --edge {text}")
        plan.append((edge, patterns.split(",")))
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--edge", action="append", default=[])
    args = parser.parse_args()
    if not args.def_file.is_file():
        print(f"check_pins: FAIL, missing {args.def_file}")
        return 1
    try:
        plan = parse_edges(args.edge)
        units, die, pins = read_def(args.def_file)
    except ValueError as error:
        print(f"check_pins: FAIL, {error}")
        return 1

    faults = []
    if not plan:
        faults.append("no planned edges given")
    along = {edge: [] for edge in EDGES}
    for name, (layer, box) in sorted(pins.items()):
        found = edges_of(box, die)
        planned = planned_edge(name, plan)
        if len(found) != 1:
            faults.append(f"pin {name} lies on {', '.join(found) or 'no edge'}")
            continue
        if planned is None:
            faults.append(f"pin {name} has no planned edge")
        elif found[0] != planned:
            faults.append(f"pin {name} lies on the {found[0]} edge, planned {planned}")
        along[found[0]].append((position(found[0], box), name, layer))

    print(f"{'edge':<6} {'pins':>5}  {'layers':<16} {'span (um)':<20} {'least pitch (um)'}")
    rows = []
    for edge in EDGES:
        sequence = sorted(along[edge])
        if not sequence:
            print(f"{edge:<6} {0:>5}")
            continue
        layers = Counter(layer for _, _, layer in sequence)
        pitch = least_pitch(sequence, units)
        span = f"{sequence[0][0] / units:.3f} - {sequence[-1][0] / units:.3f}"
        print(f"{edge:<6} {len(sequence):>5}  {', '.join(f'{l} {c}' for l, c in sorted(layers.items())):<16} {span:<20} "
              + ", ".join(f"{layer} {value:.3f}" for layer, value in sorted(pitch.items()) if value is not None))
        edge_rows, edge_faults = check_edge(edge, sequence, units)
        rows += edge_rows
        faults += edge_faults
    print(f"{sum(len(sequence) for sequence in along.values())} signal pins, die "
          f"{die[1][0] / units:.3f} x {die[1][1] / units:.3f} um")
    print()
    print(f"{'edge':<6} {'port':<10} {'bits':>5}  {'from (um)':>10} {'to (um)':>10}  {'contiguous':<10}  {'index order'}")
    for edge, base, width, first, last, contiguous, order in rows:
        print(f"{edge:<6} {base:<10} {width:>5}  {first:>10.3f} {last:>10.3f}  {'yes' if contiguous else 'no':<10}  {order}")

    for fault in faults:
        print(f"check_pins: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_pins: {verdict}, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {args.def_file.name}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
