#!/usr/bin/env python3
# =============================================================================
# unit_picture.py : placed cells coloured by unit
# =============================================================================
"""Usage: unit_picture.py DEF --lef FILE ... --out PNG [--width PX]"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from size_report import OUTPUT_PINS, UNITS, classify  # noqa: E402

# Legend order and colours
COLOURS = [
    ("distributor", 0xE0A000),
    ("lane 0",      0x1F5FBF),
    ("lane 1",      0x33B5D6),
    ("lane 2",      0x2E9E3E),
    ("lane 3",      0x8A5CC7),
    ("lane 4",      0x3D3D3D),
    ("flow store",  0xD62728),
    ("pairing",     0xFF7F0E),
    ("histogram",   0xE377C2),
    ("export",      0x8C564B),
    ("AHB",         0x9AA51C),
    ("other",       0xA0A0A0),
]

BANKS = [
    (r"u_flow_store\.g_bank\[(\d+)\]\.", "FS"),
    (r"u_pairing\.g_bank\[(\d+)\]\.",    "RQ"),
    (r"u_histogram\.g_bank\[(\d+)\]\.",  "HG"),
    (r"u_export\.g_bank\[(\d+)\]\.",     "EX"),
]

PORT_GROUPS = [
    ("in_*",   r"in_"),
    ("out_*",  r"out_"),
    ("AHB h*", r"h"),
    ("scan",   r"scan_"),
]

UM = 1000
TEXT = db.TextGenerator.default_generator()


def fail(message):
    print(f"unit_picture: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * UM), round(float(words[3]) * UM))
    return sizes


def read_def(path, sizes):
    text = path.read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        fail("no DIEAREA")
    die = db.Box(*map(int, die.groups()))

    components = []
    index_of = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[0] != "-" or not place:
            fail(f"unplaced or unparsed component '{statement[:80]}'")
        master = words[2]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)), int(place.group(3))
        index_of[words[1]] = len(components)
        components.append((master, unescape(words[1]), db.Box(x, y, x + width, y + height)))

    pins = {}
    for statement in section(text, "PINS"):
        name = unescape(statement.split()[1])
        if "+ USE SIGNAL" not in statement:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not place or not direction:
            fail(f"unplaced or unparsed pin {name}")
        pins[name] = (direction.group(1), int(place.group(2)), int(place.group(3)))

    connections = [defaultdict(list) for _ in components]
    for statement in section(text, "NETS"):
        net = unescape(statement.split()[1])
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        for instance, pin in pairs:
            if instance == "PIN" and pins.get(unescape(pin), ("",))[0] == "OUTPUT":
                net = unescape(pin)
        for instance, pin in pairs:
            if instance == "PIN":
                continue
            if instance not in index_of:
                fail(f"net {net} names an unknown instance {instance}")
            connections[index_of[instance]][pin.split("[")[0]].append(net)
    cells = [(master, name, dict(connections[index])) for index, (master, name, _) in enumerate(components)]
    outputs = sorted({name.split("[")[0] for name, (direction, _, _) in pins.items() if direction == "OUTPUT"})
    return die, components, pins, cells, outputs


def add_text(region, string, x, y, height, centre=False):
    shape = TEXT.text(string, 1.0 / UM, height / (0.7 * UM))
    box = shape.bbox()
    dx = x - (box.center().x if centre else box.left)
    dy = y - box.center().y
    region.insert(shape.moved(dx, dy))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--width", type=int, default=1120)
    args = parser.parse_args()
    if not args.def_file.is_file():
        fail(f"missing {args.def_file}")

    sizes = read_lef_sizes(args.lef)
    die, components, pins, cells, outputs = read_def(args.def_file, sizes)

    # Units from the names, then from the cells that each cell drives
    unit_patterns = [re.compile(pattern) for _, pattern in UNITS]
    labels, how, matched = classify(cells, outputs,
                                    lambda name: not any(p.match(name) for p in unit_patterns))
    for unit, _ in COLOURS[:-1]:
        if not matched[unit]:
            pattern = dict(UNITS).get(unit.split()[0], "")
            if unit.startswith("lane"):
                pattern = pattern.replace(r"(\d+)", unit.split()[1])
            fail(f"the pattern of unit '{unit}' ({pattern}) matches no instance")

    layout = db.Layout()
    layout.dbu = 1.0 / UM
    top = layout.create_cell("units")
    regions = defaultdict(db.Region)
    macros = []
    skipped = Counter()
    for (master, name, box), label in zip(components, labels):
        if master.startswith("fakeram"):
            macros.append((name, box))
        elif master.startswith(("TAPCELL", "DECAP", "FILL")):
            skipped["taps"] += 1
        else:
            unit = label[0] if label and label[0] in dict(COLOURS) else "other"
            regions[unit].insert(box)
            skipped["drawn"] += 1
            skipped["unclassified"] += label is None
    if not macros:
        fail("no macro in the DEF")

    layers = []

    def layer(fill, frame, region, dither=0):
        index = layout.layer(len(layers) + 1, 0)
        top.shapes(index).insert(region)
        layers.append((index, fill, frame, dither))

    # Die and macros
    layer(0xFFFFFF, 0x606060, db.Region(die).sized(0) - db.Region(die).sized(-300))
    outlines = db.Region()
    labels_region = db.Region()
    for name, box in macros:
        outlines.insert(box)
        bank = next((prefix + re.match(pattern, name).group(1)
                     for pattern, prefix in BANKS if re.match(pattern, name)), None)
        if not bank:
            fail(f"macro {name} belongs to no bank")
        add_text(labels_region, bank, box.center().x, box.center().y, 6 * UM, centre=True)
    layer(0xEEEEEE, 0x404040, outlines)

    # Cells by unit
    for unit, colour in COLOURS:
        layer(colour, colour, regions[unit].merged())
    layer(0x202020, 0x202020, labels_region)

    # Port groups, as ticks outside the edge and a name beside them
    legend_x = die.right + 24 * UM
    for group, pattern in PORT_GROUPS:
        ticks = db.Region()
        names = db.Region()
        chosen = [(x, y) for name, (_, x, y) in pins.items() if re.match(pattern, name)]
        if not chosen:
            fail(f"no pin of the port group {group}")
        for x, y in chosen:
            if x <= die.left + 100:
                ticks.insert(db.Box(die.left - 4 * UM, y - 200, die.left - UM, y + 200))
            elif x >= die.right - 100:
                ticks.insert(db.Box(die.right + UM, y - 200, die.right + 4 * UM, y + 200))
            elif y >= die.top - 100:
                ticks.insert(db.Box(x - 200, die.top + UM, x + 200, die.top + 4 * UM))
            else:
                ticks.insert(db.Box(x - 200, die.bottom - 4 * UM, x + 200, die.bottom - UM))
        span = ticks.bbox()
        if span.width() > span.height():
            below = span.bottom < die.bottom
            add_text(names, group, span.center().x, span.center().y + (-8 if below else 8) * UM, 6 * UM, centre=True)
        else:
            left = span.left < die.left
            add_text(names, group, span.center().x + (-15 if left else 15) * UM, span.center().y, 6 * UM, centre=True)
        layer(0x303030, 0x303030, ticks)
        layer(0x303030, 0x303030, names)

    # Legend
    entries = [(unit, colour) for unit, colour in COLOURS if regions[unit].count()]
    step = 11 * UM
    top_y = die.top - 10 * UM
    for row, (unit, colour) in enumerate(entries):
        y = top_y - row * step
        layer(colour, colour, db.Region(db.Box(legend_x, y - 3 * UM, legend_x + 7 * UM, y + 3 * UM)))
        text = db.Region()
        add_text(text, unit, legend_x + 11 * UM, y, 5 * UM)
        layer(0x202020, 0x202020, text)
    text = db.Region()
    add_text(text, "macros", legend_x + 11 * UM, top_y - len(entries) * step, 5 * UM)
    layer(0x202020, 0x202020, text)
    y = top_y - len(entries) * step
    layer(0xEEEEEE, 0x404040, db.Region(db.Box(legend_x, y - 3 * UM, legend_x + 7 * UM, y + 3 * UM)))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, frame, dither in layers:
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = db.DBox(die.left / UM - 30, die.bottom / UM - 16, legend_x / UM + 72, die.top / UM + 16)
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(str(args.out), args.width, height, 0, 2, 0, frame, False)

    counts = Counter(label[0] if label else "unclassified" for label in labels)
    print("unit          cells")
    for unit, _ in COLOURS[:-1]:
        print(f"{unit:<12} {counts[unit]:>6}")
    print(f"unit_picture: {args.out}, {skipped['drawn']} cells drawn, {skipped['unclassified']} of them "
          f"unclassified, {skipped['taps']} taps and row ends left out, {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
