#!/usr/bin/env python3
"""XOR of the layers from Via4 up between release 1.5's GDS and the ECO's."""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the IHP SG13G2 layer map, every datatype
LAYERS = {"Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134}


def region(layout, number):
    """All shapes of one layer number, flat and merged."""
    top = layout.top_cell()
    shapes = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            shapes += db.Region(top.begin_shapes_rec(index))
    return shapes.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of release 1.5")
    parser.add_argument("--eco", required=True, help="GDS of the ECO")
    arguments = parser.parse_args()

    base = db.Layout()
    base.read(arguments.base)
    eco = db.Layout()
    eco.read(arguments.eco)
    failed = False
    for name, number in LAYERS.items():
        before = region(base, number)
        after = region(eco, number)
        difference = before ^ after
        print(f"{name} ({number}): {before.count()} polygons in release 1.5, {after.count()} now, "
              f"{difference.count()} differing")
        if not difference.is_empty():
            failed = True
            for polygon in list(difference.each())[:5]:
                print(f"  differs at {polygon.bbox()}")
    if failed:
        sys.exit(1)
    print("Layers from Via4 up: unchanged")


if __name__ == "__main__":
    main()
