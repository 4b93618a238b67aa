#!/usr/bin/env python3
"""Draws a placed or routed frame store DEF as a small PNG: macros, keep-out, pins, cell density and spare cells."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import MACRO_ROLES, SRAM_MASTERS, Layout, Library, read_settings  # noqa: E402

import re  # noqa: E402

# Layers of the picture and how they are drawn: fill, frame, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (0xFFFFFF, 0x000000, 1),
    "cells_low": (0xC8D3E0, 0xC8D3E0, 0),
    "cells_mid": (0x8CA3BF, 0x8CA3BF, 0),
    "cells_high": (0x3E5F8A, 0x3E5F8A, 0),
    "blockage": (0xBBBBBB, 0x888888, 5),
    "macro": (0x9BC53D, 0x3C5A14, 0),
    "pin_edge": (0xE55934, 0xE55934, 0),
    "keepout": (0xC0392B, 0x7B241C, 9),
    "pins": (0xF39C12, 0xF39C12, 0),
    "spares": (0xD81B60, 0xD81B60, 0),
    "spares_used": (0x000000, 0x000000, 0),
    "labels": (0x000000, 0x000000, 0),
}
BIN_UM = 8.0


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(root, "build/pnr/3_place.def"))
    parser.add_argument("--settings", action="append", default=None,
                        help="flow settings, given once per file; a later file overrides an earlier one")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", default=os.path.join(root, "build/pnr/layout.png"))
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    library = Library([os.path.join(platform, "lef/sg13g2_stdcell.lef")] + [os.path.join(sram, master + ".lef") for master in SRAM_MASTERS],
                      os.path.join(platform, "lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    layout = Layout(args.def_path)
    settings = read_settings(args.settings or [os.path.join(root, "flow/settings.tcl")])

    picture = db.Layout()
    picture.dbu = 0.01
    top = picture.create_cell("frame_store")
    layers = {name: picture.layer(db.LayerInfo(number + 1, 0, name)) for number, name in enumerate(STYLE)}

    def draw(layer, box):
        top.shapes(layers[layer]).insert(db.DBox(*box))

    def label(text, x, y):
        shape = db.DText(text, db.DTrans(x, y))
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layers["labels"]).insert(shape)

    die = layout.die
    draw("die", die)

    # Cell density in bins, three shades
    columns = int((die[2] - die[0]) / BIN_UM) + 1
    rows = int((die[3] - die[1]) / BIN_UM) + 1
    density = [[0.0] * columns for _ in range(rows)]
    for name, (master, x, y, orient, _) in layout.components.items():
        if library.kind.get(master) != "CORE" or re.search(r"_(fill|decap)_", master):
            continue
        width, height = library.size[master]
        column, row = int((x - die[0]) / BIN_UM), int((y - die[1]) / BIN_UM)
        density[row][column] += width * height / (BIN_UM * BIN_UM)
    for row in range(rows):
        for column in range(columns):
            value = density[row][column]
            if value <= 0.0:
                continue
            shade = "cells_low" if value < 0.3 else "cells_mid" if value < 0.6 else "cells_high"
            x0, y0 = die[0] + column * BIN_UM, die[1] + row * BIN_UM
            draw(shade, (x0, y0, x0 + BIN_UM, y0 + BIN_UM))

    keepout = max(layout.placement_blockages, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    for box in layout.placement_blockages:
        if box != keepout:
            draw("blockage", box)
    draw("keepout", keepout)
    label("TSV keep-out", (keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)

    # Macros with their pin edge and role
    edge_um = 8.0
    for role, pattern in MACRO_ROLES.items():
        name = next(name for name in layout.components if re.fullmatch(pattern, name))
        master, x, y, orient, _ = layout.components[name]
        width, height = library.size[master]
        draw("macro", (x, y, x + width, y + height))
        low = max(box[3] for box in library.pin_boxes[master]) < 0.1 * height
        pins_down = low != (orient in ("S", "FS"))
        edge_y = y if pins_down else y + height - edge_um
        draw("pin_edge", (x, edge_y, x + width, edge_y + edge_um))
        text = "%s %s" % (role, "R0" if orient == "N" else "MX")
        label(text, x + width / 2, y + height / 2)

    pin_um = 12.0
    for pin in layout.pins.values():
        if pin["place"] is None or pin["use"] in ("POWER", "GROUND"):
            continue
        px, py = pin["place"]
        draw("pins", (px - pin_um / 2, py - pin_um / 2, px + pin_um / 2, py + pin_um / 2))

    # Spare cells as marks larger than the cells, so the clusters show. A spare
    # whose output drives a net is in use by an ECO and is drawn black.
    spare_prefix = settings.get("spare_prefix", "spare_")
    spare_um = 10.0
    spares = used = 0
    driving = {instance for connections in layout.net_pins.values() for instance, pin in connections if pin in ("X", "Y", "Q")}
    for name, (master, x, y, orient, _) in layout.components.items():
        if name.startswith(spare_prefix):
            width, height = library.size[master]
            cx, cy = x + width / 2, y + height / 2
            if name in driving:
                draw("spares_used", (cx - spare_um, cy - spare_um, cx + spare_um, cy + spare_um))
                used += 1
            else:
                draw("spares", (cx - spare_um / 2, cy - spare_um / 2, cx + spare_um / 2, cy + spare_um / 2))
            spares += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "40")
    view.set_config("text-color", "#000000")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, (fill, frame, pattern) in STYLE.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (list(STYLE).index(name) + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    margin = 0.01 * (die[2] - die[0])
    view.zoom_box(db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin))
    height = int(args.width * (die[3] - die[1] + 2 * margin) / (die[2] - die[0] + 2 * margin))
    view.save_image(args.output, args.width, height)
    print("wrote %s (%d x %d), keep-out %s, corridors at least %s um, %d spare cells, %d in use"
          % (args.output, args.width, height, tuple(round(value, 1) for value in keepout), settings.get("corridor_width"), spares, used))
    return 0


if __name__ == "__main__":
    sys.exit(main())
