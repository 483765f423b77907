"""Picture of a whole top from its DEF: every cell as a box, the change's new
cells and the spare groups in colours of their own. Run with the klayout
Python module. Usage: eco12_picture.py DEF OUT.png LEF... [--new GLOB...]
[--registers NAME...]"""
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
# layer, fill colour, frame colour
STYLES = {
    "fill": (1, 0xf0f0f0, 0xf0f0f0),
    "start": (2, 0xb8b8b8, 0xa0a0a0),
    "partition": (3, 0xe0e8f0, 0x4060a0),
    "spare": (4, 0x2060ff, 0x2060ff),
    "new": (5, 0xff2020, 0xff2020),
}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--new", nargs="*", default=[], help="names of the change's cells (globs)")
    parser.add_argument("--registers", nargs="*", default=[], help="the change's registers, by exact name")
    parser.add_argument("--spare", default="spare_*")
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lefs)
    text = open(arguments.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("top")
    layers = {kind: layout.layer(style[0], 0) for kind, style in STYLES.items()}
    counts = dict.fromkeys(STYLES, 0)
    missing = set()
    for chunk in re.split(r"^\s*- ", body, flags=re.M)[1:]:
        words = chunk.split()
        name, master = words[0].replace("\\", ""), words[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", chunk)
        if not place:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if place.group(3) in ROTATED:
            width, height = height, width
        if name in arguments.registers or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.new):
            kind = "new"
        elif fnmatch.fnmatchcase(name, arguments.spare):
            kind = "spare"
        elif re.match(r"(DECAP|FILLER|TAPCELL)", master):
            kind = "fill"
        elif width * height > 100:
            kind = "partition"
        else:
            kind = "start"
        x, y = int(place.group(1)), int(place.group(2))
        top.shapes(layers[kind]).insert(db.Box(x, y, x + round(width * units), y + round(height * units)))
        counts[kind] += 1
    if missing:
        sys.exit("FAIL picture: no size for %s" % ", ".join(sorted(missing)[:5]))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    stored = arguments.out + ".oas"
    layout.write(stored)
    index = view.load_layout(stored, False)
    view.max_hier()
    for kind, (number, fill, frame) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (number, index + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1 if kind in ("start", "fill") else 2
        view.insert_layer(view.end_layers(), properties)
    view.remove_unused_layers()
    box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
    view.zoom_box(box)
    height = round(arguments.width * box.height() / box.width())
    view.save_image(arguments.out, arguments.width, height)
    os.remove(stored)
    print("picture %s: %s" % (arguments.out, ", ".join("%s %d" % item for item in counts.items())))


if __name__ == "__main__":
    main()
