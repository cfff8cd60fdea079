#!/usr/bin/env python3
# ==========================================================================
# congestion_map.py : picture of global-route overflow markers
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

MACRO = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(R0|MX)$")
BOX = re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of the router")
    parser.add_argument("--floorplan", required=True, help="floorplan.txt of the floorplan script")
    parser.add_argument("--lef", required=True, nargs="+", help="SRAM LEF files")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    plan = Path(args.floorplan).read_text()
    die = re.search(r"^die_um\s+([\d.]+) x ([\d.]+)", plan, re.M)
    if not die:
        sys.exit(f"congestion_map: no die size in {args.floorplan}")
    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(lef).read_text(), re.S):
            sizes[name] = (float(width), float(height))

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("map")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    markers = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(0, 0, float(die.group(1)), float(die.group(2))))
    for line in plan.splitlines():
        match = MACRO.match(line.strip())
        if match:
            name, x, y = match.group(1), float(match.group(2)), float(match.group(3))
            master = "RM_IHPSG13_1P_64x64_c2_bm_bist" if "pt_buffer" in name else "RM_IHPSG13_1P_256x64_c2_bm_bist"
            width, height = sizes[master]
            top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
    count = 0
    for match in BOX.finditer(Path(args.report).read_text()):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        top.shapes(markers).insert(db.DBox(x1, y1, x2, y2))
        count += 1

    # Outline and macros as frames, the markers filled
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour, pattern in ((1, 0x000000, 1), (2, 0x606060, 1), (3, 0xd00000, 0)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 800, 540)
    print(f"congestion_map: {count} markers drawn in {args.png}")


if __name__ == "__main__":
    main()
