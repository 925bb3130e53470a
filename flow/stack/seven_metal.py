#!/usr/bin/env python3
# =============================================================================
# seven_metal.py : M1 to M7 set-up from the installed ASAP7 platform
# =============================================================================

import argparse
import json
import os
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Stack and kit files
# -----------------------------------------------------------------------------

TOP_METAL = "M7"

TECH_LEF    = "lef/asap7_tech_1x_201209.lef"
SET_RC      = "setRC.tcl"
TRACKS      = "openRoad/make_tracks.tcl"
LYT         = "KLayout/asap7.lyt"
LYP         = "KLayout/asap7.lyp"
CONFIG_MK   = "config.mk"
RCX_RULES   = "rcx_patterns.rules"

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Output names, and the kit file each one keeps lines of
OUTPUTS = {
    "asap7_tech_7m.lef": TECH_LEF,
    "setRC.tcl":         SET_RC,
    "make_tracks.tcl":   TRACKS,
    "asap7_7m.lyt":      LYT,
    "asap7_7m.lyp":      LYP,
    "gds_layers.txt":    None,
    "stack.mk":          None,
    "stack.json":        None,
}

# KLayout technology lines that point the set-up at its own files. They are
# the only kit lines that the set-up rewrites rather than keeps or removes.
LYT_SETUP_TAGS = ("name", "base-path", "layer-properties_file", "lef-files")


class StackError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise StackError(f"missing kit file {path}")
    return path.read_text()


# -----------------------------------------------------------------------------
# Layers above M7, as the kit orders them
# -----------------------------------------------------------------------------

def lef_blocks(text):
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
            raise StackError(f"no END for {kind} {name} in the technology LEF")
        pieces.append((kind, name, text[match.start():end.end()]))
        pos = end.end()


def layers_above(lef_text):
    names = [name for kind, name, _ in lef_blocks(lef_text) if kind == "LAYER"]
    if TOP_METAL not in names:
        raise StackError(f"the technology LEF has no layer {TOP_METAL}")
    above = names[names.index(TOP_METAL) + 1:]
    if not above:
        raise StackError(f"the technology LEF has no layer above {TOP_METAL}")
    return above


def layer_map_entries(line):
    match = re.search(r"layer_map\(([^)]*)\)", line)
    return re.findall(r"'([^']*)'", match.group(1)) if match else None


def entry_layer(entry):
    return entry.split(":")[0].strip().split(".")[0]


def gds_numbers(lyt_text, removed):
    numbers = {}
    for line in lyt_text.splitlines():
        for entry in layer_map_entries(line) or []:
            name = entry_layer(entry)
            target = re.search(r":\s*(\d+)/(\d+)", entry)
            if name in removed and target:
                numbers.setdefault(name, int(target.group(1)))
    return {name: numbers[name] for name in removed if name in numbers}


# -----------------------------------------------------------------------------
# Derived files
# -----------------------------------------------------------------------------

def seven_metal_lef(text, removed):
    kept = []
    dropped = []
    for kind, name, body in lef_blocks(text):
        if kind == "LAYER" and name in removed:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
            if layers & set(removed):
                dropped.append(f"{kind} {name}")
                continue
        kept.append(body)
    return "".join(kept), dropped


def drop_lines(text, pattern):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    if len(kept) == len(lines):
        raise StackError(f"no line matches {pattern}; the kit has changed")
    return "".join(kept)


def names_pattern(removed):
    return "(" + "|".join(re.escape(name) for name in removed) + ")"


def seven_metal_lyt(text, removed, lef_files, out):
    def strip_map(match):
        keep = [entry for entry in re.findall(r"'([^']*)'", match.group(1))
                if entry_layer(entry) not in removed]
        return "layer_map(" + ";".join(f"'{entry}'" for entry in keep) + ")"

    result = re.sub(r"layer_map\(([^)]*)\)", strip_map, text)
    names = names_pattern(removed)
    result = re.sub(rf"\n[ \t]*<connection>[^<\n]*\b{names}\b[^<\n]*</connection>[ \t]*(?=\n)", "", result)
    result = re.sub(rf"\n[ \t]*<symbols>{names}='[^'\n]*'</symbols>[ \t]*(?=\n)", "", result)

    # LEF paths are absolute, since KLayout takes relative ones from the DEF's folder
    indent = re.search(r"^([ \t]*)<lef-files>", result, re.M)
    if indent is None:
        raise StackError("the KLayout technology names no LEF file")
    entries = "\n".join(f"{indent.group(1)}<lef-files>{path}</lef-files>" for path in lef_files)
    result = re.sub(r"^[ \t]*<lef-files>[^<]*</lef-files>", lambda _: entries, result, count=1, flags=re.M)
    result = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{out}</base-path>", result)
    result = re.sub(r"<layer-properties_file>[^<]*</layer-properties_file>",
                    "<layer-properties_file>asap7_7m.lyp</layer-properties_file>", result)
    return re.sub(r"<name>[^<]*</name>", "<name>asap7_7m</name>", result, count=1)


def seven_metal_lyp(text, numbers):
    def keep_properties(match):
        source = re.search(r"<source>(\d+)/(\d+)", match.group(0))
        if source and int(source.group(1)) in numbers:
            return ""
        return match.group(0)

    result = re.sub(r"\n[ \t]*<properties>.*?</properties>[ \t]*(?=\n)", keep_properties, text, flags=re.S)
    if result == text:
        raise StackError(f"the layer properties name no layer above {TOP_METAL}; the kit has changed")
    return result


def gds_layer_list(lyp_text):
    rows = []
    for block in re.findall(r"<properties>.*?</properties>", lyp_text, flags=re.S):
        source = re.search(r"<source>(\d+)/(\d+)@", block)
        name = re.search(r"<name>[\d\s/]*(.*?)</name>", block)
        if source:
            rows.append((int(source.group(1)), int(source.group(2)),
                         name.group(1).strip() if name else ""))
    return sorted(set(rows))


def config_value(config_text, name):
    match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(\S+)", config_text, re.M)
    if match is None:
        raise StackError(f"the kit's {CONFIG_MK} sets no {name}")
    return match.group(1)


# -----------------------------------------------------------------------------
# Output check
# -----------------------------------------------------------------------------

def kept_line_faults(out_name, out_lines, kit_name, kit_lines, setup_tags=()):
    """Every output line must be a kit line, in the kit's order, or a layer
    map with some of the kit line's entries removed."""
    faults = []
    position = 0
    for number, line in enumerate(out_lines, 1):
        tag = re.match(r"\s*<([\w-]+)>", line)
        if tag and tag.group(1) in setup_tags:
            continue
        entries = layer_map_entries(line)
        for index in range(position, len(kit_lines)):
            kit_line = kit_lines[index]
            if line == kit_line:
                break
            kit_entries = layer_map_entries(kit_line)
            if entries is not None and kit_entries is not None and \
               re.sub(r"layer_map\([^)]*\)", "", line) == re.sub(r"layer_map\([^)]*\)", "", kit_line) and \
               is_subsequence(entries, kit_entries):
                break
        else:
            faults.append(f"{out_name}:{number} is not a line of the kit's {kit_name}: {line.strip()[:80]}")
            continue
        position = index + 1
    return faults


def is_subsequence(items, within):
    rest = iter(within)
    return all(item in rest for item in items)


def above_faults(out, removed, numbers):
    names = names_pattern(removed)
    faults = []

    def scan(file_name, pattern, flags=0):
        path = out / file_name
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = re.search(pattern, line, flags)
            if match:
                faults.append(f"{file_name}:{number} names {match.group('layer')}, above {TOP_METAL}: {line.strip()[:80]}")

    number_pattern = "(" + "|".join(str(n) for n in sorted(numbers.values())) + ")"
    scan("asap7_tech_7m.lef", rf"^\s*LAYER\s+(?P<layer>{names})\b")
    scan("setRC.tcl", rf"-(layer|via)\s+(?P<layer>{names})\b")
    scan("make_tracks.tcl", rf"^\s*make_tracks\s+(?P<layer>{names})\b")
    scan("asap7_7m.lyt", rf"('|<connection>[^<]*\b|<symbols>)(?P<layer>{names})\b[ .:=,']")
    scan("asap7_7m.lyp", rf"<source>(?P<layer>{number_pattern})/\d+@")
    scan("gds_layers.txt", rf"^\s*(?P<layer>{number_pattern})/\d+\b")
    scan("stack.mk", rf"=\s*(?P<layer>{names})\s*$")

    stack = json.loads((out / "stack.json").read_text())
    if stack.get("top_metal") != TOP_METAL:
        faults.append(f"stack.json gives top metal {stack.get('top_metal')}, not {TOP_METAL}")
    for layer, datatype in stack.get("kept_gds_layers", []):
        if layer in numbers.values():
            faults.append(f"stack.json keeps GDS layer {layer}/{datatype}, above {TOP_METAL}")
    return faults


def check_outputs(kit, out):
    kit_lef = read(kit / TECH_LEF)
    removed = layers_above(kit_lef)
    numbers = gds_numbers(read(kit / LYT), removed)

    missing = [name for name in OUTPUTS if not (out / name).is_file()]
    if missing:
        return [f"missing output {name}" for name in missing]

    faults = above_faults(out, removed, numbers)
    for out_name, kit_name in OUTPUTS.items():
        if kit_name is None:
            continue
        tags = LYT_SETUP_TAGS if kit_name == LYT else ()
        faults += kept_line_faults(out_name, (out / out_name).read_text().splitlines(),
                                   kit_name, read(kit / kit_name).splitlines(), tags)

    # An empty list must not pass for a clean one
    for name in ("gds_layers.txt", "make_tracks.tcl", "setRC.tcl"):
        if not (out / name).read_text().strip():
            faults.append(f"{name} is empty")
    return faults


# -----------------------------------------------------------------------------
# Set-up
# -----------------------------------------------------------------------------

def write_stack(kit, out, macros):
    out.mkdir(parents=True, exist_ok=True)
    kit_lef = read(kit / TECH_LEF)
    removed = layers_above(kit_lef)
    lyt_text = read(kit / LYT)
    numbers = gds_numbers(lyt_text, removed)
    config = read(kit / CONFIG_MK)

    # Technology LEF
    lef_text, dropped = seven_metal_lef(kit_lef, removed)
    tech_lef = out / "asap7_tech_7m.lef"
    tech_lef.write_text(lef_text)

    # RC and tracks
    names = names_pattern(removed)
    (out / "setRC.tcl").write_text(drop_lines(read(kit / SET_RC), rf"-(layer|via)\s+{names}\b"))
    (out / "make_tracks.tcl").write_text(drop_lines(read(kit / TRACKS), rf"^\s*make_tracks\s+{names}\b"))

    # Cell and macro views stay in the kit
    cells = {}
    for tag, vt in VTS.items():
        cells[vt] = {"lef": str(kit / f"lef/asap7sc7p5t_28_{tag}_1x_220121a.lef"),
                     "gds": str(kit / f"gds/asap7sc7p5t_28_{tag}_220121a.gds")}
    macro_views = {name: {"lef": str(kit / f"lef/{name}.lef"),
                          "lib": str(kit / f"lib/NLDM/{name}.lib")} for name in macros}
    for name in macros:
        gds = kit / f"gds/{name}.gds"
        if gds.is_file():
            macro_views[name]["gds"] = str(gds)
    for views in list(cells.values()) + list(macro_views.values()):
        for view in views.values():
            if not Path(view).is_file():
                raise StackError(f"missing kit file {view}")

    # KLayout
    lef_files = [tech_lef] + [views["lef"] for views in list(cells.values()) + list(macro_views.values())]
    lyp = seven_metal_lyp(read(kit / LYP), set(numbers.values()))
    (out / "asap7_7m.lyt").write_text(seven_metal_lyt(lyt_text, removed, lef_files, out))
    (out / "asap7_7m.lyp").write_text(lyp)

    # GDS layer list
    layers = gds_layer_list(lyp)
    (out / "gds_layers.txt").write_text(
        "# GDS layers of the seven-metal stack, written by seven_metal.py\n" +
        "".join(f"{layer}/{datatype:<4d} {name}\n" for layer, datatype, name in layers))

    # Router and extraction settings
    routing = {"min": config_value(config, "MIN_ROUTING_LAYER"),
               "min_clock": config_value(config, "MIN_CLK_ROUTING_LAYER"),
               "max": TOP_METAL}
    rcx_rules = kit / RCX_RULES
    read(rcx_rules)
    settings = [("TECH_LEF", tech_lef), ("SET_RC_TCL", out / "setRC.tcl"),
                ("MAKE_TRACKS", out / "make_tracks.tcl"),
                ("KLAYOUT_TECH_FILE", out / "asap7_7m.lyt"),
                ("KLAYOUT_LAYER_FILE", out / "asap7_7m.lyp"),
                ("RCX_RULES", rcx_rules),
                ("MIN_ROUTING_LAYER", routing["min"]),
                ("MIN_CLK_ROUTING_LAYER", routing["min_clock"]),
                ("MAX_ROUTING_LAYER", routing["max"])]
    (out / "stack.mk").write_text(
        "# Seven-metal settings, written by seven_metal.py\n" +
        "".join(f"export {name:<22s} = {value}\n" for name, value in settings))

    stack = {
        "kit": str(kit),
        "top_metal": TOP_METAL,
        "tech_lef": str(tech_lef),
        "set_rc": str(out / "setRC.tcl"),
        "make_tracks": str(out / "make_tracks.tcl"),
        "lyt": str(out / "asap7_7m.lyt"),
        "lyp": str(out / "asap7_7m.lyp"),
        "gds_layers": str(out / "gds_layers.txt"),
        "stack_mk": str(out / "stack.mk"),
        "rcx_rules": str(rcx_rules),
        "routing_layers": routing,
        "liberty_dir": str(kit / "lib/NLDM"),
        "cells": cells,
        "macros": macro_views,
        "removed_lef": dropped,
        "removed_gds_layers": numbers,
        "kept_gds_layers": sorted({(layer, datatype) for layer, datatype, _ in layers}),
    }
    (out / "stack.json").write_text(json.dumps(stack, indent=2) + "\n")
    return dropped


def main():
    parser = argparse.ArgumentParser(description="Seven-metal set-up of the installed ASAP7 platform")
    default_kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7" if os.environ.get("FLOW_HOME") else None
    parser.add_argument("--kit", type=Path, default=default_kit,
                        help="platform folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", required=True, type=Path, help="folder for the set-up")
    parser.add_argument("--macro", action="append", default=[],
                        help="kit macro whose views the set-up names, repeatable")
    parser.add_argument("--check", action="store_true",
                        help="check the set-up in --out against the kit, write nothing")
    args = parser.parse_args()
    if args.kit is None:
        parser.error("--kit is needed where FLOW_HOME is not set")

    kit = args.kit.resolve()
    out = args.out.resolve()
    try:
        if not args.check:
            dropped = write_stack(kit, out, args.macro)
            print(f"seven_metal: wrote {out}, {len(dropped)} LEF items removed: {', '.join(dropped)}")
        faults = check_outputs(kit, out)
    except (StackError, OSError, ValueError, KeyError) as error:
        print(f"seven_metal: FAIL, {error}")
        return 1

    for fault in faults[:20]:
        print(f"seven_metal: {fault}")
    if len(faults) > 20:
        print(f"seven_metal: {len(faults) - 20} more faults not shown")
    if faults:
        if not args.check:
            (out / "stack.json").unlink(missing_ok=True)
        print(f"seven_metal: FAIL, {out}, faults against the kit: {len(faults)}")
        return 1
    print(f"seven_metal: PASS, {out}, nothing above {TOP_METAL} and every kept line the kit's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
