#!/usr/bin/env python3
# =============================================================================
# seven_metal_selftest.py : the set-up check on good and faulty copies
# =============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("seven_metal.py")


def kit_lines(kit, name, pattern):
    lines = [line for line in (kit / name).read_text().splitlines(keepends=True) if re.search(pattern, line)]
    if not lines:
        raise SystemExit(f"selftest: no line of the kit's {name} matches {pattern}")
    return lines


def insert_after(text, anchor, addition):
    match = re.search(anchor, text, re.M)
    if match is None:
        raise SystemExit(f"selftest: anchor {anchor} not found")
    return text[:match.end()] + addition + text[match.end():]


# -----------------------------------------------------------------------------
# Faults, each a kit line kept or a kit line changed
# -----------------------------------------------------------------------------

def lef_m8(kit, out):
    block = re.search(r"^LAYER M8\n.*?^END M8\n", (kit / "lef/asap7_tech_1x_201209.lef").read_text(), re.M | re.S)
    path = out / "asap7_tech_7m.lef"
    path.write_text(insert_after(path.read_text(), r"^END M7\n", "\n" + block.group(0)))


def rc_v7(kit, out):
    path = out / "setRC.tcl"
    line = kit_lines(kit, "setRC.tcl", r"-via\s+V7\b")[0]
    path.write_text(insert_after(path.read_text(), r"^set_layer_rc -via V6 .*\n", line))


def tracks_m8(kit, out):
    path = out / "make_tracks.tcl"
    line = kit_lines(kit, "openRoad/make_tracks.tcl", r"^make_tracks M8\b")[0]
    path.write_text(line + path.read_text())


def lyt_m8(kit, out):
    path = out / "asap7_7m.lyt"
    path.write_text(path.read_text().replace("'M7.PIN : 70/251';", "'M7.PIN : 70/251';'M8 : 80/0';", 1))


def lyp_m8(kit, out):
    text = (kit / "KLayout/asap7.lyp").read_text()
    block = [b for b in re.findall(r"\n[ \t]*<properties>.*?</properties>", text, re.S) if "<source>80/0@" in b][0]
    path = out / "asap7_7m.lyp"
    path.write_text(insert_after(path.read_text(), r"<source>70/4@1</source>\n[ \t]*</properties>", block))


def gds_list_m8(kit, out):
    path = out / "gds_layers.txt"
    path.write_text(insert_after(path.read_text(), r"^70/4 .*\n", "80/0    M8 drawing\n"))


def router_m8(kit, out):
    path = out / "stack.mk"
    path.write_text(re.sub(r"(MAX_ROUTING_LAYER\s*=\s*)M7", r"\1M8", path.read_text()))


def lef_changed(kit, out):
    path = out / "asap7_tech_7m.lef"
    text = path.read_text()
    m7 = text.index("LAYER M7\n")
    path.write_text(text[:m7] + text[m7:].replace(" PITCH 0.064 ;", " PITCH 0.0645 ;", 1))


FAULTS = [
    (lef_m8,      r"asap7_tech_7m\.lef:\d+ names M8, above M7"),
    (rc_v7,       r"setRC\.tcl:\d+ names V7, above M7"),
    (tracks_m8,   r"make_tracks\.tcl:1 names M8, above M7"),
    (lyt_m8,      r"asap7_7m\.lyt:\d+ names M8, above M7"),
    (lyp_m8,      r"asap7_7m\.lyp:\d+ names 80, above M7"),
    (gds_list_m8, r"gds_layers\.txt:\d+ names 80, above M7"),
    (router_m8,   r"stack\.mk:\d+ names M8, above M7"),
    (lef_changed, r"asap7_tech_7m\.lef:\d+ is not a line of the kit's .*PITCH 0\.0645"),
]


def run_check(kit, out):
    result = subprocess.run([sys.executable, str(SCRIPT), "--check", "--kit", str(kit), "--out", str(out)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path)
    parser.add_argument("--stack", required=True, type=Path, help="folder of the written set-up")
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    kit = args.kit.resolve()

    misses = 0
    code, output = run_check(kit, args.stack)
    sys.stdout.write(output)
    if code != 0 or "seven_metal: PASS" not in output:
        print(f"selftest: the written set-up gave exit {code}, expected a pass")
        misses += 1

    # Each copy must fail on its own fault and on nothing else
    for fault, finding in FAULTS:
        copy = args.work / fault.__name__
        if copy.exists():
            shutil.rmtree(copy)
        shutil.copytree(args.stack, copy)
        fault(kit, copy)
        code, output = run_check(kit, copy)
        faults = [line for line in output.splitlines() if not re.match(r"seven_metal: (FAIL|PASS|\d+ more)", line)]
        print(f"selftest: {fault.__name__}")
        sys.stdout.write("".join(f"  {line}\n" for line in output.splitlines()))
        if code != 1 or len(faults) != 1 or not re.search(finding, faults[0]):
            print(f"selftest: {fault.__name__} gave exit {code} without exactly one '{finding}'")
            misses += 1

    cases = len(FAULTS) + 1
    print(f"selftest: {'FAIL' if misses else 'PASS'}, {cases - misses} of {cases} cases as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
