#!/usr/bin/env python3
"""Draw a metal-only change: the wires it adds and removes, over the cells around it.

usage: change_picture.py BASE_GDS CHANGED_GDS CHANGED_DEF USED_SPARES PNG LEF...

The window is the box of every difference on M2 to M4, with a margin. Cells are outlined from the DEF, spare cells
in magenta, those that the change uses (one name a line in USED_SPARES) filled. Wires only in the changed layout are
drawn in a colour for each layer, wires only in the base in grey.
"""
import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import components, macro_sizes  # noqa: E402

LAYERS = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0)}
MARGIN = 4.0


def top_cell(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    base_gds, changed_gds, def_file, used_file, png = sys.argv[1:6]
    sizes = macro_sizes(sys.argv[6:])
    used = {line.strip() for line in open(used_file) if line.strip()}
    if not used:
        sys.exit(f"no used spares in {used_file}")

    base, base_top = top_cell(base_gds)
    changed, changed_top = top_cell(changed_gds)
    store = db.DeepShapeStore()
    added, removed = {}, {}
    window = db.Box()
    for name, key in LAYERS.items():
        first = db.Region(base_top.begin_shapes_rec(base.find_layer(*key)), store)
        second = db.Region(changed_top.begin_shapes_rec(changed.find_layer(*key)), store)
        added[name] = (second - first).merged()
        removed[name] = (first - second).merged()
        window += added[name].bbox() + removed[name].bbox()
    if window.empty():
        sys.exit("the two layouts do not differ on M2 to M4")
    view_box = window.to_dtype(changed.dbu).enlarged(MARGIN, MARGIN)

    drawing = db.Layout()
    drawing.dbu = changed.dbu
    cell = drawing.create_cell("change")
    kinds = ["cell", "spare", "used", "removed", "M2", "M3", "M4"]
    layer = {kind: drawing.layer(number, 0) for number, kind in enumerate(kinds)}
    for die, name, master, x, y, orientation in components(def_file):
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if not box.overlaps(view_box):
            continue
        kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
        cell.shapes(layer[kind]).insert(box)
    for name in LAYERS:
        cell.shapes(layer["removed"]).insert(removed[name].transformed(db.ICplxTrans(changed.dbu / drawing.dbu)))
        cell.shapes(layer[name]).insert(added[name])

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "change.gds")
        drawing.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(path, True)
        view.max_hier()

    colours = {0: 0xb0b0b0, 1: 0xe020c0, 2: 0xe020c0, 3: 0x808080, 4: 0x2060e0, 5: 0x20a040, 6: 0xe06000}
    filled = {2, 3, 4, 5, 6}
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        properties.frame_color = colours.get(properties.source_layer, 0)
        properties.fill_color = colours.get(properties.source_layer, 0)
        properties.dither_pattern = 0 if properties.source_layer in filled else 1
        view.set_layer_properties(entry, properties)
        entry.next()
    view.zoom_box(view_box)
    width = 700
    height = max(300, int(width * view_box.height() / view_box.width()))
    view.save_image(png, width, height)
    print(f"change_picture: {png}, window {view_box} um")


if __name__ == "__main__":
    main()
