#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def read(path, lef):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [lef]
    config.produce_cell_outlines = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.flatten()
        regions[layout.get_info(index).to_s()] = region
    return layout, regions


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of the routing in two DEFs, read by KLayout "
                                     "with the technology LEF only, so cells add no shapes.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    # the layouts are kept, since the regions refer to them
    first_layout, first = read(args.first, args.tech_lef)
    second_layout, second = read(args.second, args.tech_lef)
    differing = 0
    print(f"{'layer':<18} {'shapes':>9} {'shapes':>9} {'xor polygons':>13}")
    for name in sorted(set(first) | set(second)):
        one = first.get(name, db.Region())
        other = second.get(name, db.Region())
        xor = (one ^ other).merged()
        differing += not xor.is_empty()
        print(f"{name:<18} {one.count():>9} {other.count():>9} {xor.count():>13}")
        for polygon in list(xor.each())[:5]:
            print(f"  {polygon.bbox()}")
    if differing:
        print(f"FAIL {differing} layers differ")
        sys.exit(1)
    print("the metal and cut shapes are the same on every layer")


if __name__ == "__main__":
    main()
