#!/usr/bin/env python3
# =============================================================================
# gds.py : final DEF merged with cell and macro GDS
# =============================================================================

import argparse
import json
import subprocess
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    sys.exit(f"gds: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stack", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in (args.stack, args.def_file):
        if not path.is_file():
            fail(f"{path} is missing")
    stack = json.loads(args.stack.read_text())
    lyt = Path(stack["lyt"])
    if not lyt.is_file():
        fail(f"layer set-up {lyt} is missing")

    # Sources of cell layouts
    cell_gds = [Path(views["gds"]) for views in stack["cells"].values()]
    macro_gds = [Path(views["gds"]) for views in stack["macros"].values() if "gds" in views]
    abstract_only = sorted(name for name, views in stack["macros"].items() if "gds" not in views)
    for path in cell_gds + macro_gds:
        if not path.is_file():
            fail(f"{path} is missing")

    # The DEF over the seven-metal LEF views; the .lyt names its LEFs by
    # absolute path, so the DEF may stand in any folder.
    technology = db.Technology()
    technology.load(str(lyt))
    options = technology.load_layout_options
    # Placement blockages and regions are no mask shapes, and the layer map
    # has no layer for them.
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False
    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")

    # Names that the GDS files draw
    drawn = set()
    for path in cell_gds + macro_gds:
        library = db.Layout()
        library.read(str(path))
        drawn.update(cell.name for cell in library.each_cell())

    # LEF views of drawn cells are emptied and filled from their GDS. Vias
    # and macros without a layout keep what the DEF reader made of them.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & drawn:
        layout.cell(name).clear()
    for path in cell_gds + macro_gds:
        layout.read(str(path))

    # Every placed cell must now hold shapes
    empty = sorted(name for name in used
                   if layout.cell(name).bbox().empty() and name not in abstract_only)
    if empty:
        fail(f"cells without layout: {', '.join(empty[:20])}")
    library_cells = set()
    for path in [Path(views["lef"]) for views in list(stack["cells"].values()) + list(stack["macros"].values())]:
        library_cells.update(line.split()[1] for line in path.read_text().splitlines()
                             if line.startswith("MACRO "))
    missing = sorted((used & library_cells) - drawn - set(abstract_only))
    if missing:
        fail(f"cells with no GDS: {', '.join(missing[:20])}")
    for name in abstract_only:
        if name in used:
            print(f"gds: {name} has no GDS in the kit and keeps its LEF view (pins and outline)")

    # Only the design's own tree goes out
    args.out.parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    layout.write(str(args.out), save)
    print(f"gds: wrote {args.out} ({len(used)} cell types under {args.top})")

    # Layers of the seven-metal stack only
    check = Path(__file__).resolve().parent / "stack" / "check_layers.py"
    result = subprocess.run([sys.executable, str(check), "--stack", str(args.stack), str(args.out)])
    if result.returncode != 0:
        fail(f"layer check failed on {args.out}")


if __name__ == "__main__":
    main()
