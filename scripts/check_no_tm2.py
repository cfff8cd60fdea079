#!/usr/bin/env python3
# ==========================================================================
# check_no_tm2.py : no TopMetal2 shape in the block's GDS
# ==========================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"check_no_tm2: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_layer_map(path):
    # Layer names by (layer, datatype), from the kit's KLayout properties.
    if not path.is_file():
        fail(f"missing layer map {path}")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        fail(f"cannot parse {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name is None or source is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            fail(f"{path}: cannot parse the source '{source}' of {name}")
        names[(int(match[1]), int(match[2]))] = name
    return names


def layer_of(names, wanted):
    found = [key for key, name in names.items() if name == wanted]
    if len(found) != 1:
        fail(f"the layer map gives {len(found)} layers named {wanted}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Check that the GDS has no TopMetal2 shape.")
    parser.add_argument("gds", nargs="?", default="build/xde/final/xde.gds")
    parser.add_argument("--top", default="xde")
    parser.add_argument("--layer-map", help="KLayout .lyp of the kit")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing")

    pdk = os.environ.get("PDK_ROOT")
    if not args.layer_map and not pdk:
        fail("PDK_ROOT is not set")
    layer_map = Path(args.layer_map or f"{pdk}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = read_layer_map(layer_map)
    top_metal2 = layer_of(names, "TopMetal2.drawing")[0]
    metal1 = layer_of(names, "Metal1.drawing")

    gds = ROOT / args.gds
    if not gds.is_file():
        fail(f"missing GDS {args.gds}")
    layout = db.Layout()
    try:
        layout.read(str(gds))
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")

    def shapes_on(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return 0
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        return count

    # A GDS with nothing on Metal1 is no layout of the block.
    if shapes_on(*metal1) == 0:
        fail(f"{args.gds} has no shape on Metal1.drawing {metal1[0]}/{metal1[1]}")

    # Every datatype of the TopMetal2 layer counts, named or not.
    datatypes = {datatype for layer, datatype in names if layer == top_metal2}
    for info in layout.layer_infos():
        if info.layer == top_metal2:
            datatypes.add(info.datatype)

    print(f"check_no_tm2: {args.gds}, cell {args.top}")
    print(f"{'layer':<22} {'source':>8} {'shapes':>8}")
    total = 0
    for datatype in sorted(datatypes):
        count = shapes_on(top_metal2, datatype)
        name = names.get((top_metal2, datatype), "TopMetal2 (unnamed)")
        print(f"{name:<22} {f'{top_metal2}/{datatype}':>8} {count:>8}")
        total += count
    if total:
        fail(f"TopMetal2 holds {total} shape{'s' if total > 1 else ''} in {args.gds}, and the chip owns that layer")
    print("check_no_tm2: PASS, TopMetal2 was measured as empty, so rule TM2.bR has no lines to space")


if __name__ == "__main__":
    main()
