#!/usr/bin/env python3
"""Compare two GDS files layer by layer and fail if any layer below the first metal differs."""
import argparse
import sys

import klayout.db as db

# IHP SG13G2 metal and via layers (GDS layer numbers), which a metal-only change may touch
METAL_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    before, after = db.Layout(), db.Layout()
    before.read(arguments.before)
    after.read(arguments.after)
    # hierarchical regions keep the cells' shapes in their cells, which takes minutes where flat ones take a quarter hour
    store = db.DeepShapeStore()
    store.threads = 4
    top_before, top_after = before.top_cell(), after.top_cell()
    found_before, found_after = layers(before), layers(after)
    failed = False
    metal_changed = []
    for key in sorted(set(found_before) | set(found_after)):
        region_before = db.Region(top_before.begin_shapes_rec(found_before[key]), store) if key in found_before else db.Region()
        region_after = db.Region(top_after.begin_shapes_rec(found_after[key]), store) if key in found_after else db.Region()
        difference = region_before ^ region_after
        if difference.is_empty():
            continue
        if key[0] in METAL_LAYERS:
            metal_changed.append(f"{key[0]}/{key[1]} ({difference.count()} shapes)")
        else:
            failed = True
            print(f"FAIL: base layer {key[0]}/{key[1]} differs in {difference.count()} shapes")
    print(f"base layers: {len(found_before)} layers compared; metal and via layers changed: "
          f"{', '.join(metal_changed) if metal_changed else 'none'}")
    if not metal_changed and not failed:
        print("base layers: the two layouts are equal on every layer")
    print("base layers: " + ("FAIL" if failed else "pass, no layer below the first metal differs"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
