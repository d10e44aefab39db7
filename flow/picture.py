"""Render a placed DEF as a small PNG: die outline, cells, macros and signal pins.

Usage: picture.py PLACED.def OUT.png LEF...

Cell sizes come from the LEF files, placements from the DEF.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PIXELS = 900
PIN_MARK_UM = 0.6

# Layer number, fill colour and dither pattern (0 solid, 1 hollow, 5 sparse).
STYLE = {
    "die": (1, 0x404040, 1),
    "cell": (2, 0x9a9a9a, 0),
    "macro": (3, 0x2f6fb0, 5),
    "pin": (4, 0xc02020, 0),
}


def read_sizes(lef_paths):
    sizes = {}
    classes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        _, master, x, y, orient = match.groups()
        components.append((master, float(x) / units, float(y) / units, orient))

    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for block in re.split(r"\n\s*- ", section)[1:]:
        if "+ USE POWER" in block or "+ USE GROUND" in block:
            continue
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if placed:
            pins.append((float(placed.group(1)) / units, float(placed.group(2)) / units))
    return die, components, pins


def main(def_path, png_path, lef_paths):
    sizes, classes = read_sizes(lef_paths)
    die, components, pins = read_def(def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    layers = {name: layout.layer(number, 0) for name, (number, _, _) in STYLE.items()}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layers["die"]).insert(box(*die))
    for master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "macro" if classes.get(master) == "BLOCK" else "cell"
        top.shapes(layers[kind]).insert(box(x, y, x + width, y + height))
    half = PIN_MARK_UM / 2
    for x, y in pins:
        top.shapes(layers["pin"]).insert(box(x - half, y - half, x + half, y + half))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    # The view renders a layout that it loads itself, so the boxes go through a file.
    scratch = png_path + ".oas"
    layout.write(scratch)
    view.load_layout(scratch, True)
    view.max_hier()
    colours = {number: (color, dither, name) for name, (number, color, dither) in STYLE.items()}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        color, dither, name = colours[int(node.source.split("/")[0])]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = dither
        node.width = 2 if name in ("die", "macro") else 1
        view.set_layer_properties(iterator, node)
        iterator.next()
    view.zoom_fit()
    height_pixels = int(WIDTH_PIXELS * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, WIDTH_PIXELS, height_pixels)
    os.remove(scratch)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
