#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan plan
# =============================================================================
"""Usage: check_floorplan.py --build DIR --settings flow/settings.tcl [--selftest]"""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ASPECT_MIN = 1.386
ASPECT_MAX = 1.414

ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
LOW_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SIGNAL_PIN_LAYERS = {"M2", "M3", "M4", "M5", "M6"}

PIN_EDGES = [
    (r"^(clk|rst_n|in_.*)$", "west"),
    (r"^out_.*$", "east"),
    (r"^h.*$", "north"),
    (r"^scan_.*$", "south"),
]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_settings(path):
    """The 'set name value' lines of the flow settings, braces kept as lists."""
    settings = {}
    text = path.read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.M | re.S):
        name, value = match.group(1), match.group(2)
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            settings[name] = value
    return settings


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


class Def:
    """The parts of a DEF that the checks need, in microns."""

    def __init__(self, path):
        text = path.read_text()
        self.text = text
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            raise ValueError(f"{path}: no UNITS")
        self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no rectangular DIEAREA")
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = [(int(x) / self.units, int(y) / self.units, int(nx), int(sx) / self.units)
                     for x, y, nx, sx in re.findall(
                         r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                         text, re.M)]
        self.components = {}
        for entry in self.section("COMPONENTS").split(";"):
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not head:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                x, y, orient = int(place.group(1)) / self.units, int(place.group(2)) / self.units, place.group(3)
            else:
                x, y, orient = None, None, None
            self.components[head.group(1)] = (head.group(2), x, y, orient)
        self.pins = {}
        for block in re.split(r"\n\s*-\s+", self.section("PINS"))[1:]:
            name = block.split()[0]
            layers = re.findall(r"LAYER\s+(\S+)", block)
            place = re.search(r"(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            xy = (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None
            self.pins[name] = (layers, xy, "USE POWER" in block or "USE GROUND" in block)
        self.blockages = [tuple(int(v) / self.units for v in box) for box in re.findall(
            r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
            self.section("BLOCKAGES"))]
        self.nets = {}
        for block in re.split(r";\s*\n", self.section("NETS")):
            head = re.match(r"\s*-\s+(\S+)", block)
            if head:
                self.nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block)

    def section(self, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", self.text, re.M | re.S)
        return match.group(1) if match else ""


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.failed = []

    def expect(self, name, ok, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failed.append(name)


def core_box(design):
    if not design.rows:
        raise ValueError("no rows")
    lx = min(r[0] for r in design.rows)
    ly = min(r[1] for r in design.rows)
    ux = max(r[0] + r[2] * r[3] for r in design.rows)
    uy = max(r[1] for r in design.rows) + 0.27
    return lx, ly, ux, uy


def bank_paths(settings_text):
    """Bank name of each macro instance path, from the units' settings."""
    block = re.search(r"set macro_units \{(.*?)\n\}", settings_text, re.S)
    if not block:
        raise SystemExit("check_floorplan: no macro_units in the settings")
    paths = {}
    for code, master, unit, count in re.findall(r"(\w+)\s+\{(\S+)\s+(\S+)\s+(\d+)\}", block.group(1)):
        for index in range(int(count)):
            paths[f"{unit}.g_bank[{index}].u_sram.u_macro"] = (f"{code}{index}", master)
    if not paths:
        raise SystemExit("check_floorplan: macro_units names no bank")
    return paths


def scan_fanout(placed, masters, net_of, net):
    """Scan inputs and ports that a net reaches through buffers and inverters."""
    reached, outputs = [], []
    queue, visited = [net], set()
    while queue:
        current = queue.pop()
        if current is None or current in visited:
            continue
        visited.add(current)
        for inst, pin in placed.nets.get(current, []):
            master = masters.get(inst, "")
            if inst == "PIN":
                outputs.append(pin)
            elif pin == "SI" and master.startswith("SDF"):
                reached.append(inst)
            elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                queue.append(net_of.get((inst, "Y")))
    return reached, outputs


def check_all(build, settings_path, placed_path):
    settings = read_settings(settings_path)
    paths = bank_paths(settings_path.read_text())
    stack = json.loads((build / "stack" / "stack.json").read_text())
    sizes = lef_sizes([c["lef"] for c in stack["cells"].values()] +
                      [m["lef"] for m in stack["macros"].values()])
    checks = Checks()

    # Starting utilisation at the floorplan
    start = Def(build / "1_floorplan.def")
    lx, ly, ux, uy = core_box(start)
    core_area = (ux - lx) * (uy - ly)
    missing = sorted({m for m, *_ in start.components.values() if m not in sizes})
    if missing:
        raise ValueError(f"no LEF size for {missing[:5]}")
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in start.components.values())
    target = float(settings["fp_utilisation"])
    tolerance = float(settings["fp_utilisation_tol"])
    utilisation = area / core_area
    checks.expect("start_utilisation", abs(utilisation - target) <= tolerance,
                  f"{100 * utilisation:.2f}% against {100 * target:.1f} +- {100 * tolerance:.1f}%")

    placed = Def(placed_path)
    die_lx, die_ly, die_ux, die_uy = placed.die
    width, height = die_ux - die_lx, die_uy - die_ly
    aspect = height / width
    checks.expect("die_aspect", ASPECT_MIN <= aspect <= ASPECT_MAX and height > width,
                  f"{height:.3f} / {width:.3f} = {aspect:.4f}")
    lx, ly, ux, uy = core_box(start)

    # Macros in their rows, orientation and order
    banks = {}
    for name, (master, x, y, orient) in placed.components.items():
        if master in ("fakeram_256x128", "fakeram_256x64"):
            bank, planned_master = paths.get(name.replace("\\", ""), (name, ""))
            if planned_master != master:
                bank = name
            banks[bank] = (name, master, x, y, orient)
    planned = settings["macro_row_south"] + settings["macro_row_north"] + settings["macro_export"]
    checks.expect("macros_found", sorted(banks) == sorted(planned) and len(banks) == 18,
                  f"{len(banks)} banks: {' '.join(sorted(banks))}")

    row_orient = ORIENT_DEF[settings["macro_row_orient"]]
    export_orient = ORIENT_DEF[settings["macro_export_orient"]]
    channel = float(settings["macro_pin_channel"])
    for row, edge in (("macro_row_south", "south"), ("macro_row_north", "north")):
        names = settings[row]
        present = [banks[n] for n in names if n in banks]
        ok = len(present) == len(names)
        ok = ok and all(b[4] == row_orient for b in present)
        ok = ok and [b[2] for b in present] == sorted(b[2] for b in present)
        if edge == "south":
            ok = ok and all(abs(b[3] - ly) < 0.3 for b in present)
        else:
            ok = ok and all(abs(b[3] + sizes[b[1]][1] - uy) < 0.3 for b in present)
        checks.expect(f"{edge}_row", ok, " ".join(f"{n}:{banks[n][4]}@{banks[n][2]:.1f},{banks[n][3]:.1f}"
                                                 for n in names if n in banks))

    exports = [banks[n] for n in settings["macro_export"] if n in banks]
    ok = len(exports) == 2 and all(b[4] == export_orient for b in exports)
    ok = ok and all(abs(ux - (b[2] + sizes[b[1]][0]) - channel) < 0.6 for b in exports)
    checks.expect("export_macros", ok, " ".join(f"{b[4]}@{b[2]:.1f},{b[3]:.1f}" for b in exports))

    # Pin channels: a blockage over each and no macro in it
    keepout_faults = []
    boxes = {n: (b[2], b[3], b[2] + sizes[b[1]][0], b[3] + sizes[b[1]][1], b[4]) for n, b in banks.items()}
    for name, (mx0, my0, mx1, my1, orient) in boxes.items():
        if orient == "FN":
            cx0, cx1 = mx1, min(mx1 + channel, ux)
        else:
            cx0, cx1 = max(mx0 - channel, lx), mx0
        covered = any(b[0] <= cx0 + 0.01 and b[2] >= cx1 - 0.01 and b[1] <= my0 + 0.01 and b[3] >= my1 - 0.01
                      for b in placed.blockages)
        if cx1 - cx0 < channel - 0.01 or not covered:
            keepout_faults.append(f"{name} channel {cx1 - cx0:.2f} um, blockage {covered}")
        for other, (ox0, oy0, ox1, oy1, _) in boxes.items():
            if other != name and ox0 < cx1 and ox1 > cx0 and oy0 < my1 and oy1 > my0:
                keepout_faults.append(f"{other} in the channel of {name}")
    checks.expect("pin_channels", not keepout_faults, "; ".join(keepout_faults) or f"{len(boxes)} channels clear")

    # Logic in the channels: taps and the repair's buffers may stand there
    channel_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in placed.blockages)
    logic_area = 0.0
    for name, (master, x, y, orient) in placed.components.items():
        if x is None or master not in sizes or re.match(r"(TAPCELL|BUF|INV|HB|TIE)", master):
            continue
        width, height = sizes[master]
        cx, cy = x + width / 2, y + height / 2
        if any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in placed.blockages):
            logic_area += width * height
    fill_max = float(settings["macro_channel_fill_max"])
    fill = logic_area / channel_area if channel_area else 1.0
    checks.expect("channel_fill", channel_area > 0 and fill <= fill_max,
                  f"{logic_area:.1f} um2 of logic in {channel_area:.0f} um2 of channels "
                  f"({100 * fill:.1f}%, limit {100 * fill_max:.0f}%)")

    # Pins on their edges, signal pins below M7
    edge_faults = []
    for name, (layers, xy, supply) in placed.pins.items():
        if supply:
            continue
        if xy is None:
            edge_faults.append(f"{name} unplaced")
            continue
        x, y = xy
        at = {"west": abs(x - die_lx) < 0.5, "east": abs(x - die_ux) < 0.5,
              "south": abs(y - die_ly) < 0.5, "north": abs(y - die_uy) < 0.5}
        plain = re.sub(r"\\", "", name)
        planned_edge = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, plain)), None)
        if planned_edge is None or not at[planned_edge]:
            edge_faults.append(f"{plain} not on {planned_edge}")
        if not set(layers) <= SIGNAL_PIN_LAYERS:
            edge_faults.append(f"{plain} on {layers}")
    signal_pins = sum(1 for p in placed.pins.values() if not p[2])
    checks.expect("pin_edges", not edge_faults and signal_pins > 0,
                  "; ".join(edge_faults[:6]) or f"{signal_pins} signal pins on their edges")

    # Layers: nothing above M7 anywhere, settings to M7
    used = set(re.findall(r"\b(M\d+|V\d+|Pad)\b", placed.text))
    high = sorted(layer for layer in used if layer in {"M8", "M9", "V7", "V8", "V9", "Pad"})
    top_signal = settings["place_signal_layers"].split("-")[-1]
    top_clock = settings["place_clock_layers"].split("-")[-1]
    checks.expect("routing_layers", not high and top_signal == "M7" and top_clock == "M7"
                  and stack["top_metal"] == "M7",
                  f"DEF layers {' '.join(sorted(used & LOW_LAYERS))}; above M7: {high or 'none'}; "
                  f"signal to {top_signal}, clock to {top_clock}")

    # Scan chains, traced through buffers and inverters
    masters = {name: comp[0] for name, comp in placed.components.items()}
    net_of = {}
    for net, pins in placed.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    chains = int(settings["scan_chains"])
    first_stage = settings["scan_first_stage"][0].strip("*") if isinstance(settings["scan_first_stage"], list) \
        else settings["scan_first_stage"].strip("*")
    chain_faults = []
    lengths = []
    seen = set()
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        for _ in range(200000):
            if net is None:
                chain_faults.append(f"chain {chain} broken after {length}")
                break
            reached, outputs = scan_fanout(placed, masters, net_of, net)
            if f"scan_out[{chain}]" in outputs:
                break
            if len(reached) == 1:
                inst = reached[0]
                if inst in seen:
                    chain_faults.append(f"chain {chain} loops at {inst}")
                    break
                seen.add(inst)
                length += 1
                last = inst
                net = net_of.get((inst, "QN"))
            else:
                chain_faults.append(f"chain {chain} reaches {len(reached)} scan inputs and {outputs or 'no port'} "
                                    f"after {length}")
                break
        if last and first_stage and first_stage in last:
            chain_faults.append(f"chain {chain} ends on {last}")
        lengths.append(length)
    scan_flops = sum(1 for m in masters.values() if m.startswith("SDF"))
    if sum(lengths) != scan_flops:
        chain_faults.append(f"{sum(lengths)} flops in chains, {scan_flops} scan flops placed")
    checks.expect("scan_chains", not chain_faults and len(lengths) == 16 and min(lengths) > 0,
                  "; ".join(chain_faults[:4]) or f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")

    return checks.failed


# -----------------------------------------------------------------------------
# Self-test on broken copies
# -----------------------------------------------------------------------------

def mutations(text):
    """Copies of the placed DEF, each broken in one way, with the check it must fail."""
    macro = re.search(r"^(\s*-\s+\S+\s+fakeram_256x128\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\([^)]*\)\s+)N\b",
                      text, re.M)
    yield "pin_channels south_row north_row", text[:macro.start()] + macro.group(1) + "FS" + text[macro.end():]

    pin = re.search(r"(-\s+in_valid\s.*?\+\s+LAYER\s+)M4", text, re.S)
    if pin is None:
        pin = re.search(r"(-\s+in_valid\s.*?\+\s+LAYER\s+)M6", text, re.S)
    yield "pin_edges routing_layers", text[:pin.start()] + pin.group(1) + "M8" + text[pin.end():]

    scan = re.search(r"\(\s*PIN\s+scan_out\[5\]\s*\)", text)
    yield "scan_chains", text[:scan.start()] + text[scan.end():]


def selftest(build, settings_path):
    placed_text = (build / "9_place.def").read_text()
    work = build / "floorplan_selftest"
    work.mkdir(exist_ok=True)
    misses = 0
    for index, (expected, text) in enumerate(mutations(placed_text)):
        copy = work / f"broken_{index}.def"
        copy.write_text(text)
        print(f"--- broken copy {index}, expecting a failure of {expected}")
        failed = check_all(build, settings_path, copy)
        if not any(name in failed for name in expected.split()):
            print(f"selftest: copy {index} was not caught")
            misses += 1
    shutil.rmtree(work)
    print(f"selftest: {'FAIL' if misses else 'PASS'}, every broken copy {'not ' if misses else ''}caught")
    return misses == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    try:
        failed = check_all(args.build, args.settings, args.build / "9_place.def")
        verdict = not failed
        print(f"check_floorplan: {'PASS' if verdict else 'FAIL'}"
              f"{'' if verdict else ', ' + ' '.join(failed)}")
        if args.selftest:
            verdict = selftest(args.build, args.settings) and verdict
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"check_floorplan: FAIL, could not run ({type(error).__name__}: {error})")
        return 1
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
