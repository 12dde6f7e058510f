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


# What the change redraws outside M1, for the record of the masks that change: the top
# cell's own wires by GDS layer, and its via instances by via cell. Cells are left out,
# since a metal-only change moves none.
def changed_layers(base_path, change_path):
    shapes = {}
    vias = {}
    for side, path in (("base", base_path), ("change", change_path)):
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cells()[0]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            shapes.setdefault((info.layer, info.datatype), {})[side] = kdb.Region(top.shapes(index))
        placed = set()
        for instance in top.each_inst():
            if instance.cell.name.startswith("VIA"):
                placed.add((instance.cell.name, instance.trans.disp.x, instance.trans.disp.y))
        vias[side] = placed
    for (layer, datatype), regions in sorted(shapes.items()):
        difference = regions.get("base", kdb.Region()) ^ regions.get("change", kdb.Region())
        if not difference.is_empty():
            print(f"  GDS layer {layer}/{datatype}: {difference.count()} areas differ in the top cell's own shapes")
    added = vias["change"] - vias["base"]
    removed = vias["base"] - vias["change"]
    for name in sorted({via[0] for via in added | removed}):
        print(f"  {name}: {sum(via[0] == name for via in added)} added, {sum(via[0] == name for via in removed)} removed")
    if not added and not removed:
        print("  no via instance added or removed")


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
    changed_layers(arguments[0], arguments[1])
    if added.is_empty() and removed.is_empty():
        print(f"m1_held: PASS (merged M1 equal, {change.count()} polygons)")
        return 0
    shown = [f"{box.left * base_dbu:.3f} {box.bottom * base_dbu:.3f}" for box in
             [polygon.bbox() for polygon in list(added.each())[:3] + list(removed.each())[:3]]]
    print(f"m1_held: FAIL ({added.count()} added and {removed.count()} removed M1 areas, at {', '.join(shown)} um)")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
