#!/usr/bin/env python3
"""Draw a placed or routed DEF as a small PNG: blocks, memories, registers and other cells.

usage: layout_picture.py DEF PNG LEF [LEF ...]
"""
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(def_file):
    units = 1000.0
    die = None
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    yield die, match.group(1), match.group(2), float(match.group(3)) / units, \
                        float(match.group(4)) / units, match.group(5)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_file, png = sys.argv[1], sys.argv[2]
    sizes = macro_sizes(sys.argv[3:])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "block", "memory", "register", "cell", "spare"])}

    die = None
    drawn = 0
    for die, name, master, x, y, orientation in components(def_file):
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            kind = "spare"
        elif master.startswith("dbp_"):
            kind = "block"
        elif master.startswith("fake"):
            kind = "memory"
        elif master.startswith(("DFF", "SDF", "ICG")):
            kind = "register"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        drawn += 1
    if die is None or drawn == 0:
        sys.exit("no die area or no placed component in the DEF")
    top.shapes(layers["die"]).insert(db.DBox(*die))

    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "picture.gds")
        layout.write(drawing)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(drawing, True)
        view.max_hier()

    # colour by kind, filled except the die outline
    colours = {0: 0x404040, 1: 0x4060c0, 2: 0xc04040, 3: 0x208040, 4: 0xd0a020, 5: 0xe020c0}
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        properties.frame_color = colours.get(properties.source_layer, 0)
        properties.fill_color = colours.get(properties.source_layer, 0)
        properties.dither_pattern = 1 if properties.source_layer == 0 else 0
        view.set_layer_properties(entry, properties)
        entry.next()
    view.zoom_fit()

    width = 900
    height = max(200, int(width * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
