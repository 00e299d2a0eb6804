#!/usr/bin/env python3
"""Picture of a detailed route's remaining violations on the die, with the macros.

Usage: $PYTHON_EXE scripts/drc_map.py ROUTE_DRC.rpt PLACED.def PICTURE.png
Reads the router's -output_drc report, the die area and the macros' places from a DEF,
and the macros' sizes from the LEF files under build/platform/lef. Made runs/flow-7.png.
"""
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def macro_sizes():
    sizes = {}
    for lef in Path("build/platform/lef").glob("*.lef"):
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def main():
    report, def_file, picture = sys.argv[1:4]
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = macro_sizes()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("route_violations")
    outline, macros, marks = layout.layer(1, 0), layout.layer(2, 0), layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(*die))
    placed = 0
    for name, x, y in re.findall(r"- \S+ (fakeram\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text):
        width, height = sizes[name]
        x, y = int(x) / units, int(y) / units
        top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
        placed += 1
    found = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", Path(report).read_text())
    for x0, y0, x1, y1 in found:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        top.shapes(marks).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    if not found or not placed:
        sys.exit(f"drc_map: {len(found)} violations and {placed} macros read; nothing to draw")
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
    colors = {1: 0x000000, 2: 0x7F7F7F, 3: 0xFF0000}
    patterns = {1: 1, 2: 2, 3: 0}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        properties.fill_color = properties.frame_color = colors[properties.source_layer]
        properties.dither_pattern = patterns[properties.source_layer]
        view.set_layer_properties(layers, properties)
        layers.next()
    view.save_image(picture, 824, 590)
    print(f"drc_map: {len(found)} violations and {placed} macros drawn in {picture}")


if __name__ == "__main__":
    main()
