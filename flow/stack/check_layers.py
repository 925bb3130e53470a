#!/usr/bin/env python3
# =============================================================================
# check_layers.py : fail on any GDS shape above M7
# =============================================================================
"""Usage: check_layers.py --stack STACK_JSON GDS

A shape on a layer that the seven-metal layer properties do not map fails
too, since its height in the stack is then unknown.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="GDS layer check for the seven-metal stack")
    parser.add_argument("--stack", required=True, type=Path)
    parser.add_argument("gds", type=Path)
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"check_layers: FAIL, KLayout's Python module is missing ({error})")
        return 1

    if not args.stack.is_file() or not args.gds.is_file():
        print(f"check_layers: FAIL, missing input ({args.stack}, {args.gds})")
        return 1

    stack = json.loads(args.stack.read_text())
    removed = {number: name for name, number in stack["removed_gds_layers"].items()}
    kept = {tuple(pair) for pair in stack["kept_gds_layers"]}
    if not removed or not kept:
        print("check_layers: FAIL, stack.json lists no layers")
        return 1

    layout = db.Layout()
    layout.read(str(args.gds))
    units = layout.dbu

    # Shapes by layer over every cell, placed or not
    faults = []
    shapes_seen = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        example = None
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            count += shapes.size()
            if example is None:
                box = cell.bbox_per_layer(index)
                example = (cell.name, box.left * units, box.bottom * units,
                           box.right * units, box.top * units)
        if count == 0:
            continue
        shapes_seen += count
        pair = (info.layer, info.datatype)
        if info.layer in removed:
            faults.append((pair, f"{removed[info.layer]} is above M7", count, example))
        elif pair not in kept:
            faults.append((pair, "unmapped layer", count, example))

    if shapes_seen == 0:
        print(f"check_layers: FAIL, {args.gds} holds no shapes")
        return 1

    for pair, reason, count, example in faults:
        cell, x0, y0, x1, y1 = example
        print(f"check_layers: {pair[0]}/{pair[1]} {reason}: {count} shapes, "
              f"first in {cell} at ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_layers: {verdict}, {args.gds.name}, {shapes_seen} shapes, "
          f"{len(faults)} layers above M7 or unmapped")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
