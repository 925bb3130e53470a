#!/usr/bin/env python3
# =============================================================================
# seven_metal.py : derive the M1 to M7 variant of the ASAP7 platform
# =============================================================================
"""Write the seven-metal set-up of the installed ASAP7 platform.

Usage: seven_metal.py --kit PLATFORM_DIR --out OUT_DIR

Layers above M7 are removed from the technology LEF, the RC settings, the
track definitions and the KLayout technology and layer properties.  Every
other line of those files is kept as the kit has it, so the kit's DRC and
LVS decks apply unchanged.  Cell LEFs, Liberty and GDS are not copied: the
file stack.json in OUT_DIR names them in place.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Stack definition
# -----------------------------------------------------------------------------

TOP_METAL = "M7"

# LEF layers above M7, bottom up.  V9 and Pad sit on M9, so they go with it.
REMOVED_LEF_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]

# GDS layer numbers of the removed layers, as the kit's layer map gives them
REMOVED_GDS_LAYERS = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}

TECH_LEF   = "lef/asap7_tech_1x_201209.lef"
SET_RC     = "setRC.tcl"
TRACKS     = "openRoad/make_tracks.tcl"
KLAYOUT_DIR = "KLayout"

VTS         = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS      = ["fakeram_256x128", "fakeram_256x64"]


def fail(message):
    sys.stderr.write(f"seven_metal: {message}\n")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path.read_text()


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def lef_blocks(text):
    """Split LEF text into (kind, name, text) pieces, top-level only."""
    pieces = []
    pos = 0
    start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)[^\n]*\n", re.M)
    while True:
        match = start.search(text, pos)
        if match is None:
            pieces.append(("text", None, text[pos:]))
            return pieces
        pieces.append(("text", None, text[pos:match.start()]))
        kind, name = match.group(1), match.group(2)
        end = re.compile(rf"^END\s+{re.escape(name)}\s*\n", re.M).search(text, match.end())
        if end is None:
            fail(f"no END for {kind} {name} in the technology LEF")
        pieces.append((kind, name, text[match.start():end.end()]))
        pos = end.end()


def seven_metal_lef(text):
    removed = set(REMOVED_LEF_LAYERS)
    kept = []
    dropped = []
    for kind, name, body in lef_blocks(text):
        if kind == "LAYER" and name in removed:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if layers & removed:
                dropped.append(f"{kind} {name}")
                continue
        kept.append(body)
    result = "".join(kept)

    # Removing whole blocks can leave a blank run; nothing else is touched
    missing = [layer for layer in REMOVED_LEF_LAYERS if f"LAYER {layer}" not in dropped]
    if missing:
        fail(f"technology LEF lacks the layers {missing}")
    for layer in REMOVED_LEF_LAYERS:
        if re.search(rf"\bLAYER\s+{layer}\s*;", result):
            fail(f"layer {layer} is still referenced after removal")
    return result, dropped


# -----------------------------------------------------------------------------
# RC settings and tracks
# -----------------------------------------------------------------------------

def drop_layer_lines(text, pattern):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    return "".join(kept), len(lines) - len(kept)


def seven_metal_rc(text):
    pattern = r"-(layer|via)\s+(" + "|".join(REMOVED_LEF_LAYERS) + r")\b"
    result, count = drop_layer_lines(text, pattern)
    if count == 0:
        fail("setRC.tcl names no layer above M7; the kit has changed")
    return result


def seven_metal_tracks(text):
    pattern = r"^\s*make_tracks\s+(" + "|".join(REMOVED_LEF_LAYERS) + r")\b"
    result, count = drop_layer_lines(text, pattern)
    if count == 0:
        fail("make_tracks.tcl names no layer above M7; the kit has changed")
    return result


# -----------------------------------------------------------------------------
# KLayout technology and layer properties
# -----------------------------------------------------------------------------

def seven_metal_lyt(text, lef_files, out_dir):
    removed = [name for name in REMOVED_GDS_LAYERS]

    def strip_map(match):
        entries = re.findall(r"'([^']*)'", match.group(1))
        keep = [entry for entry in entries
                if entry.split(":")[0].strip().split(".")[0] not in removed]
        return "layer_map(" + ";".join(f"'{entry}'" for entry in keep) + ")"

    result = re.sub(r"layer_map\(([^)]*)\)", strip_map, text)

    for name in removed:
        result = re.sub(rf"\s*<connection>[^<]*\b{name}\b[^<]*</connection>", "", result)
        result = re.sub(rf"\s*<symbols>{name}='[^']*'</symbols>", "", result)

    # LEF paths are made absolute, as KLayout takes them from the DEF's folder
    entries = "\n   ".join(f"<lef-files>{path}</lef-files>" for path in lef_files)
    result = re.sub(r"<lef-files>[^<]*</lef-files>", lambda _: entries, result)
    result = re.sub(r"<base-path>[^<]*</base-path>",
                    f"<base-path>{out_dir}</base-path>", result)
    result = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                    "<layer-properties_file>asap7_7m.lyp</layer-properties_file>", result)
    result = re.sub(r"<name>[^<]*</name>", "<name>asap7_7m</name>", result, count=1)

    for name in removed:
        if re.search(rf"'{name}[ .:]", result):
            fail(f"layer {name} still in the KLayout layer map")
    return result


def seven_metal_lyp(text):
    numbers = set(REMOVED_GDS_LAYERS.values())
    dropped = 0

    def keep_properties(match):
        nonlocal dropped
        source = re.search(r"<source>(\d+)/(\d+)", match.group(0))
        if source and int(source.group(1)) in numbers:
            dropped += 1
            return ""
        return match.group(0)

    result = re.sub(r"\s*<properties>.*?</properties>", keep_properties, text, flags=re.S)
    if dropped == 0:
        fail("layer properties name no layer above M7; the kit has changed")
    return result


def gds_layers_kept(lyp_text):
    pairs = set()
    for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@", lyp_text):
        pairs.add((int(layer), int(datatype)))
    return sorted(pairs)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", required=True, type=Path,
                        help="the installed ASAP7 platform folder")
    parser.add_argument("--out", required=True, type=Path,
                        help="folder for the seven-metal set-up")
    args = parser.parse_args()

    kit = args.kit.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Technology LEF
    lef_text, dropped = seven_metal_lef(read(kit / TECH_LEF))
    tech_lef = out / "asap7_tech_7m.lef"
    tech_lef.write_text(lef_text)

    # RC and tracks
    (out / "setRC.tcl").write_text(seven_metal_rc(read(kit / SET_RC)))
    (out / "make_tracks.tcl").write_text(seven_metal_tracks(read(kit / TRACKS)))

    # Cell views referenced in place
    cells = {}
    for tag, vt in VTS.items():
        cells[vt] = {
            "lef": str(kit / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"),
            "gds": str(kit / f"gds/asap7sc7p5t_28_{tag}_220121a.gds"),
        }
    macros = {name: {"lef": str(kit / f"lef/{name}.lef"),
                     "lib": str(kit / f"lib/NLDM/{name}.lib")} for name in MACROS}
    for view in [v for c in cells.values() for v in c.values()] + \
                [v for m in macros.values() for v in m.values()]:
        if not Path(view).is_file():
            fail(f"missing kit file {view}")

    # KLayout
    lef_files = [tech_lef] + [c["lef"] for c in cells.values()] + \
                [m["lef"] for m in macros.values()]
    lyt = seven_metal_lyt(read(kit / KLAYOUT_DIR / "asap7.lyt"), lef_files, out)
    lyp = seven_metal_lyp(read(kit / KLAYOUT_DIR / "asap7.lyp"))
    (out / "asap7_7m.lyt").write_text(lyt)
    (out / "asap7_7m.lyp").write_text(lyp)

    stack = {
        "kit": str(kit),
        "top_metal": TOP_METAL,
        "tech_lef": str(tech_lef),
        "set_rc": str(out / "setRC.tcl"),
        "make_tracks": str(out / "make_tracks.tcl"),
        "lyt": str(out / "asap7_7m.lyt"),
        "lyp": str(out / "asap7_7m.lyp"),
        "liberty_dir": str(kit / "lib/NLDM"),
        "cells": cells,
        "macros": macros,
        "removed_lef": dropped,
        "removed_gds_layers": REMOVED_GDS_LAYERS,
        "kept_gds_layers": gds_layers_kept(lyp),
    }
    (out / "stack.json").write_text(json.dumps(stack, indent=2) + "\n")
    print(f"seven_metal: {out} ({len(dropped)} LEF items removed: {', '.join(dropped)})")


if __name__ == "__main__":
    main()
