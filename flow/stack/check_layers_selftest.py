#!/usr/bin/env python3
# =============================================================================
# check_layers_selftest.py : the layer check on known good and bad GDS
# =============================================================================
"""Usage: check_layers_selftest.py --stack STACK_JSON --work DIR"""

import argparse
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_layers.py")

# GDS layer numbers of M1 to M7 and their vias in the kit's map
LOW_LAYERS = [19, 21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70]


def write_gds(path, extra_layers):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("layer_sample")
    for step, number in enumerate(LOW_LAYERS + extra_layers):
        index = layout.layer(number, 0)
        x = int(step * 0.5 / layout.dbu)
        top.shapes(index).insert(db.Box(x, 0, x + int(0.2 / layout.dbu), int(1.0 / layout.dbu)))
    layout.write(str(path))


def run_check(stack, gds):
    result = subprocess.run([sys.executable, str(CHECK), "--stack", str(stack), str(gds)],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stack", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    cases = [
        ("seven_metal.gds", [], 0, "PASS"),
        ("with_m8.gds", [80], 1, "80/0 M8 is above M7"),
        ("with_unmapped.gds", [123], 1, "123/0 unmapped layer"),
    ]
    misses = 0
    for name, extra, expected, finding in cases:
        gds = args.work / name
        write_gds(gds, extra)
        code, output = run_check(args.stack, gds)
        if code != expected or finding not in output:
            print(f"selftest: {name} gave exit {code} without '{finding}', expected exit {expected}")
            misses += 1

    print(f"selftest: {'FAIL' if misses else 'PASS'}, {len(cases) - misses} of {len(cases)} cases as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
