#!/usr/bin/env python3
"""Cell area against row area in each region of a placed frame store: the bands, the corridors and the rest."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SRAM_MASTERS, CheckError, Checker, Layout, Library, read_settings  # noqa: E402

# Units whose cells are counted by region
UNITS = ["u_pix_ingress", "u_quad_accum", "u_strip_buffer", "u_bg_update", "u_block_coder", "u_slot_packer",
         "u_slot_alloc", "u_burst_store", "u_drain", "u_apb_bridge", "u_csr"]


def regions(checker, macros, keepout):
    """Named boxes of the floorplan, from the macros and the keep-out."""
    core = checker.core()
    box = {role: checker.box(name) for role, name in macros.items()}
    west_x0, west_x1 = box["SB0"][0], box["SB0"][2]
    east_x0, east_x1 = box["BURST0"][0], box["BURST0"][2]
    return collections.OrderedDict([
        ("ingress band", (west_x0, box["SB1"][3], west_x1, box["BG0"][1])),
        ("south band", (west_x1, core[1], east_x0, keepout[1])),
        ("drain band", (east_x0, box["BURST1"][3], east_x1, box["BURST2"][1])),
        ("west corridor", (west_x1, keepout[1], keepout[0], core[3])),
        ("east corridor", (keepout[2], keepout[1], east_x0, core[3])),
    ])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings, given once per file; a later file overrides an earlier one")
    parser.add_argument("--units", action="store_true", help="also the cell area of each unit by region")
    args = parser.parse_args()
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        library = Library([os.path.join(platform, "lef/sg13g2_stdcell.lef")] + [os.path.join(sram, master + ".lef") for master in SRAM_MASTERS],
                          os.path.join(platform, "lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
        layout = Layout(args.def_path)
        checker = Checker(layout, library, read_settings(args.settings), [])
        macros = checker.macros()
        keepout = checker.keepout()
        boxes = regions(checker, macros, keepout)
        if not layout.rows:
            raise CheckError("the layout has no rows")

        # Rows, less hard placement blockages other than the keep-out
        row_boxes = []
        for site, x, y, orient, columns, lines, step_x, step_y in layout.rows:
            site_width, site_height = library.site[site]
            for line in range(lines):
                bottom = y + line * step_y
                row_boxes.append((x, bottom, x + (columns - 1) * step_x + site_width, bottom + site_height))
        blockages = [box for box in layout.placement_blockages if box != keepout]

        # Cells, without fill
        cells = []
        for name, (master, *_) in layout.components.items():
            if library.kind.get(master) != "CORE" or re.search(r"_(fill|decap)_", master):
                continue
            cells.append((name, checker.box(name)))
        total_cells = sum((box[2] - box[0]) * (box[3] - box[1]) for _, box in cells)
        total_rows = sum((box[2] - box[0]) * (box[3] - box[1]) for box in row_boxes)

        print("%-16s %-30s %10s %10s %10s %8s" % ("region", "box (um)", "area um2", "rows um2", "cells um2", "density"))
        counted_cells = counted_rows = 0.0
        unit_area = collections.defaultdict(lambda: collections.Counter())
        for label, region in boxes.items():
            rows = sum(overlap(row, region) for row in row_boxes) - sum(overlap(block, region) for block in blockages)
            area = 0.0
            for name, box in cells:
                share = overlap(box, region)
                if share:
                    area += share
                    unit = name.split(".")[0].lstrip("\\")
                    unit_area[label][unit if unit in UNITS else "other"] += share
            counted_cells += area
            counted_rows += rows
            print("%-16s %-30s %10.0f %10.0f %10.0f %7.0f%%" % (label, "%.0f %.0f %.0f %.0f" % region, overlap(region, region),
                                                                rows, area, 100.0 * area / rows if rows else float("nan")))
        rest_cells = total_cells - counted_cells
        rest_rows = total_rows - counted_rows - sum(overlap(block, block) for block in blockages)
        print("%-16s %-30s %10s %10.0f %10.0f %7.0f%%" % ("elsewhere", "channels, escapes, strips", "", rest_rows, rest_cells,
                                                          100.0 * rest_cells / rest_rows if rest_rows > 0 else float("nan")))
        print("%-16s %-30s %10s %10.0f %10.0f %7.0f%%" % ("all", "", "", total_rows - sum(overlap(b, b) for b in blockages),
                                                          total_cells, 100.0 * total_cells / (total_rows - sum(overlap(b, b) for b in blockages))))
        if args.units:
            for label in boxes:
                parts = unit_area[label]
                print("%-16s %s" % (label, ", ".join("%s %.0f" % (unit, area) for unit, area in parts.most_common())))
    except (CheckError, KeyError, OSError, ValueError, IndexError) as error:
        print("FAIL the density could not be read: %s: %s" % (type(error).__name__, error))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
