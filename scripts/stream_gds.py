#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts (KLayout)."""

import argparse
import os
import re
import sys

import klayout.db as db

# The SRAM layouts hold a few empty bit-cell placeholders of their own. Every
# SRAM file carries them, so each copy after the first gets a numbered name.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")

# Layers of top-level ports: pin shapes on datatype 2, labels on datatype 25
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def def_masters(def_path):
    """Masters of the DEF's components, and the design's name."""
    masters = set()
    design = None
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif in_components and words[0] == "-" and len(words) > 2:
                masters.add(words[2])
    if design is None or not masters:
        raise SystemExit(f"{def_path}: no DESIGN line or no components")
    return design, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2"))
    args = parser.parse_args()

    kit = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref")
    design, masters = def_masters(args.def_path)
    macros = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))
    lefs = [os.path.join(args.platform, "lef", "sg13g2_tech.lef"),
            os.path.join(args.platform, "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
    layouts = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    layouts += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]
    for path in lefs + layouts:
        if not os.path.isfile(path):
            raise SystemExit(f"missing {path}")

    # DEF with every cell taken from its GDS, never from LEF geometry
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(args.platform, "sg13g2.map")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_resolution_mode = 2
    config.macro_layout_files = layouts
    config.create_other_layers = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_path, options)

    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"the layout has no cell {design}")
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"{len(layout.top_cells())} top cells: {[cell.name for cell in layout.top_cells()]}")

    # Every cell that the design places must have come with a layout.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            empty.append(cell.name)
    missing = [name for name in sorted(masters) if layout.cell(name) is None]
    if missing or empty:
        raise SystemExit(f"cells without a layout: {sorted(set(missing + empty))[:10]}")

    # Each signal port needs its pin shape and its label.
    ports = set()
    labelled = set()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = top.shapes(layer_index)
        if info.datatype == PIN_DATATYPE and not shapes.is_empty():
            ports.add(info.layer)
        if info.datatype == LABEL_DATATYPE:
            for shape in shapes.each(db.Shapes.STexts):
                labelled.add(shape.text_string)
    if not ports or not labelled:
        raise SystemExit("the top cell has no pin shapes or no labels")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.output, options)

    instances = sum(1 for _ in top.each_inst())
    print(f"{design}: {instances} instances of {len(masters)} masters, {len(labelled)} port labels")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    sys.exit(main())
