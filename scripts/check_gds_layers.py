#!/usr/bin/env python3

import os
import re
import sys

import klayout.db as kdb

REMOVED = ("M8", "M9", "V7", "V8")


def fail(message):
    print(f"check_gds_layers: FAIL ({message})")
    return 1


# layer numbers from the kit's own KLayout technology, since the derived platform no longer maps them
def removed_layers(technology):
    with open(technology) as handle:
        text = handle.read()
    maps = " ".join(re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S))
    numbers = {}
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", maps):
        base = name.split(".")[0]
        if base in REMOVED:
            numbers.setdefault(base, set()).add(int(layer))
    missing = [name for name in REMOVED if name not in numbers]
    if missing:
        raise ValueError(f"{technology} maps no {', '.join(missing)}")
    return numbers


def main(arguments):
    if len(arguments) != 1:
        return fail("name one GDS file")
    path = arguments[0]
    if not os.path.isfile(path):
        return fail(f"cannot read {path}")
    flow_home = os.environ.get("FLOW_HOME", "")
    technology = os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt")
    if not flow_home or not os.path.isfile(technology):
        return fail(f"cannot read the kit's layer map {technology}")
    try:
        numbers = removed_layers(technology)
    except ValueError as error:
        return fail(str(error))
    summary = ", ".join(f"{name} {'/'.join(str(number) for number in sorted(numbers[name]))}" for name in REMOVED)
    print(f"  layers {summary} (any datatype)")

    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return fail(f"cannot read {path}: {error}")
    shape_total = sum(cell.shapes(index).size() for cell in layout.each_cell() for index in layout.layer_indexes())
    if layout.cells() == 0 or shape_total == 0:
        return fail(f"no cells or shapes in {path}")

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for name, layers in numbers.items():
            if info.layer not in layers:
                continue
            for cell in layout.each_cell():
                count = cell.shapes(index).size()
                if count:
                    found.setdefault(name, []).append(f"{count} on {info.layer}/{info.datatype} in {cell.name}")
    if found:
        for name, places in found.items():
            print(f"  FAIL  {name}: {'; '.join(places[:5])}")
        return fail(f"shapes on {', '.join(sorted(found))} in {path}")
    print(f"check_gds_layers: PASS ({shape_total} shapes in {layout.cells()} cells, none on {', '.join(REMOVED)})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
