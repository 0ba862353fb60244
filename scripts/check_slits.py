#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

SLIT_FREE_UM = 30.0

# drawing, slit and the layers where no slit is needed (the kit's rule Slt.c: Recog, MIM under
# TopMetal1, and the bond pad openings dfpad drawing, pillar and solder bump)
LAYERS = {
    "TopMetal1": ((126, 0), (126, 24), [(99, 0), (36, 0), (41, 0), (41, 35), (41, 36)]),
    "TopMetal2": ((134, 0), (134, 24), [(99, 0), (41, 0), (41, 35), (41, 36)]),
}


def region(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    return shapes


def main():
    parser = argparse.ArgumentParser(description="top-metal areas wider than 30 um without a slit")
    parser.add_argument("gds")
    parser.add_argument("--top", default="carillon_exc")
    parser.add_argument("--add-box", nargs=5, metavar=("LAYER", "X0", "Y0", "X1", "Y1"),
                        help="draw one more box (um) on TopMetal1 or TopMetal2 before the check, for the bad-input test")
    options = parser.parse_args()

    if not os.path.isfile(options.gds):
        print(f"slits FAIL  no GDS at {options.gds}")
        return 1
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        print(f"slits FAIL  no cell {options.top} in {options.gds}")
        return 1
    dbu = layout.dbu

    added = None
    if options.add_box:
        name, *corners = options.add_box
        if name not in LAYERS:
            print(f"slits FAIL  unknown layer {name}")
            return 1
        added = (name, db.Box(*[round(float(value) / dbu) for value in corners]))

    failed = False
    for name, (drawing, slit, exempt) in LAYERS.items():
        metal = region(layout, top, drawing)
        if added and added[0] == name:
            metal = (metal + db.Region(added[1])).merged()
        if metal.is_empty():
            print(f"slits FAIL  {name}: no shapes on {drawing[0]}/{drawing[1]}")
            failed = True
            continue
        free = region(layout, top, slit)
        for layer in exempt:
            free += region(layout, top, layer)
        checked = metal - free

        # the kit sizes down by 3 and then by 12 um, so an area survives where it is over 30 um wide
        half = round(SLIT_FREE_UM / 2 / dbu)
        wide = checked.sized(-round(3.0 / dbu)).sized(-(half - round(3.0 / dbu))).sized(half)
        wide.merge()
        area = metal.area() * dbu * dbu
        if wide.is_empty():
            print(f"slits pass  {name}: {metal.count()} merged shapes, {area:.0f} um2, none over {SLIT_FREE_UM:.0f} um wide")
            continue
        failed = True
        print(f"slits FAIL  {name}: {wide.count()} areas over {SLIT_FREE_UM:.0f} um wide without a slit")
        for polygon in list(wide.each())[:20]:
            box = polygon.bbox()
            print(f"  {name} ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}) um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
