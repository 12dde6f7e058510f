#!/usr/bin/env python3
# M1 of a metal-only change against its base: the merged drawing on GDS layer 19/0, over
# the whole flattened layout, must be the same. A V1 via that lands on a cell's M1 pin
# draws its M1 enclosure inside the pin, and so changes nothing here.
import os
import sys

import klayout.db as kdb

M1 = (19, 0)


def fail(message):
    print(f"m1_held: FAIL ({message})")
    return 1


def merged_m1(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{path} has {len(top)} top cells")
    index = layout.find_layer(*M1)
    if index is None:
        raise ValueError(f"{path} has no M1 drawing ({M1[0]}/{M1[1]})")
    region = kdb.Region(top[0].begin_shapes_rec(index))
    region.merge()
    return region, layout.dbu


def main(arguments):
    if len(arguments) != 2:
        return fail("name the base GDS and the change's GDS")
    for path in arguments:
        if not os.path.isfile(path):
            return fail(f"cannot read {path}")
    try:
        base, base_dbu = merged_m1(arguments[0])
        change, change_dbu = merged_m1(arguments[1])
    except ValueError as error:
        return fail(str(error))
    if base_dbu != change_dbu:
        return fail(f"database units differ ({base_dbu} and {change_dbu})")
    added = change - base
    removed = base - change
    print(f"  M1 polygons: base {base.count()}, change {change.count()}")
    if added.is_empty() and removed.is_empty():
        print(f"m1_held: PASS (merged M1 equal, {change.count()} polygons)")
        return 0
    shown = [f"{box.left * base_dbu:.3f} {box.bottom * base_dbu:.3f}" for box in
             [polygon.bbox() for polygon in list(added.each())[:3] + list(removed.each())[:3]]]
    print(f"m1_held: FAIL ({added.count()} added and {removed.count()} removed M1 areas, at {', '.join(shown)} um)")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
