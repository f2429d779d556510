#!/usr/bin/env python3
# Layout picture

import os
import sys

import klayout.db as kdb
import klayout.lay as lay

COLORS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22,
          0x393b79, 0xad494a, 0x637939, 0x7b4173, 0x3182bd, 0xe6550d, 0x31a354]


def unit_of(name):
    path = name.split("/")
    return path[0].replace("\\", "") if len(path) > 1 else "top"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    scale, die, components, blockages = 1000, None, [], []
    section = None
    with open(path) as design:
        text = design.read()
    for statement in text.split(";"):
        words = statement.split()
        while words[:1] == ["END"]:
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] == "UNITS":
            scale = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
            at = words.index("(")
            components.append((words[1], words[2], int(words[at + 1]), int(words[at + 2])))
        elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
            at = words.index("(")
            blockages.append([int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])])
    return scale, die, components, blockages


def main(def_file, png_file, pixels=900):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_64x256.lef",
            "fakeram7_256x32.lef"]

    # Read the placed design
    print(f"Reading {def_file}")
    sizes = lef_sizes([os.path.join(platform, lef) for lef in lefs])
    scale, die_area, components, blockages = read_def(def_file)

    # Draw cells by unit, macros and the keep-out
    picture = kdb.Layout()
    picture.dbu = 1.0 / scale
    canvas = picture.create_cell("mtp")
    layers = {}
    macro_layer = picture.layer(kdb.LayerInfo(100, 0, "macros"))
    label_layer = picture.layer(kdb.LayerInfo(101, 0, "labels"))
    keepout_layer = picture.layer(kdb.LayerInfo(102, 0, "keep-out"))
    outline_layer = picture.layer(kdb.LayerInfo(103, 0, "outline"))
    counts = {}
    for name, master, x, y in components:
        counts[unit_of(name)] = counts.get(unit_of(name), 0) + 1
    small = {unit for unit, count in counts.items() if count < 0.01 * len(components)}
    for name, master, x, y in components:
        width, height = sizes[master]
        box = kdb.Box(x, y, x + round(width * scale), y + round(height * scale))
        if master.startswith("fakeram"):
            canvas.shapes(macro_layer).insert(box)
            # Turn the labels of tall, narrow macros upright
            label = name.split("/")[0].removeprefix("u_")
            turn = kdb.Trans.R90 if box.height() > 3 * box.width() else kdb.Trans.R0
            text = kdb.Text(label, kdb.Trans(turn, box.center().x, box.center().y))
            text.halign = kdb.HAlign.HAlignCenter
            text.valign = kdb.VAlign.VAlignCenter
            canvas.shapes(label_layer).insert(text)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            unit = unit_of(name)
            unit = "other" if unit in small or unit == "top" else unit
            if unit not in layers:
                layers[unit] = picture.layer(kdb.LayerInfo(len(layers) + 1, 0, unit))
            canvas.shapes(layers[unit]).insert(box)
    for blockage in blockages:
        canvas.shapes(keepout_layer).insert(kdb.Box(*blockage))
    die = kdb.Box(*die_area)
    canvas.shapes(outline_layer).insert(kdb.Path([die.p1, kdb.Point(die.right, die.bottom), die.p2,
                                                  kdb.Point(die.left, die.top), die.p1], 0))

    # Write the legend beside the die
    step = die.height() // 30
    legend = 16 * step
    for index, unit in enumerate(sorted(layers, key=str.lower)):
        y = die.top - (index + 1) * step
        swatch = kdb.Box(die.right + step, y, die.right + 2 * step, y + step * 2 // 3)
        canvas.shapes(layers[unit]).insert(swatch)
        text = kdb.Text(unit, kdb.Trans(die.right + 3 * step, y + step // 3))
        text.valign = kdb.VAlign.VAlignCenter
        canvas.shapes(label_layer).insert(text)

    # Render the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # Draw text in the vector font, because the bitmap font ignores the turned labels.
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", str(step * picture.dbu * 0.6))
    view.show_layout(picture, False)
    view.clear_layers()
    for index, unit in enumerate(sorted(layers, key=str.lower)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[unit]).layer}/0@1"
        color = 0xb0b0b0 if unit == "other" else COLORS[index % len(COLORS)]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.name = unit
        view.insert_layer(view.end_layers(), properties)
    for source, fill, frame, pattern in (("100/0@1", 0xd0d0d0, 0x404040, 0), ("102/0@1", 0xff0000, 0xff0000, 5),
                                         ("103/0@1", 0xffffff, 0x000000, 1), ("101/0@1", 0x000000, 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die.left * picture.dbu - 2, die.bottom * picture.dbu - 2,
                           (die.right + legend) * picture.dbu, die.top * picture.dbu + 2))
    view.save_image(png_file, pixels, int(pixels * die.height() / (die.width() + legend)))
    print(f"Wrote {png_file}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], *[int(value) for value in sys.argv[3:4]])
