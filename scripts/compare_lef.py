#!/usr/bin/env python3

import re
import sys


class Unparsed(Exception):
    pass


def fail(message, check="lef_equal"):
    print(f"{check}: FAIL ({message})")
    return 1


# The abstract lists pins in the order of the database it was written from, and a layout read
# back from DEF holds its supply pins first. Pins, their ports and obstruction shapes are
# therefore compared as sets, and every statement within them as written.
def canonical(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")
    lines = [line.strip() for line in re.sub(r"#.*", "", text).splitlines() if line.strip()]
    header = []
    macros = {}
    macro = None
    pin = None
    block = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        keyword = words[0]
        if macro is None:
            if keyword == "MACRO" and len(words) == 2:
                macro = {"statements": [], "pins": {}, "obstructions": []}
                macros[words[1]] = macro
            elif keyword == "END" and words[1:] == ["LIBRARY"]:
                continue
            else:
                header.append(line)
            continue
        if block is not None:
            if keyword == "END" and len(words) == 1:
                if block is not macro["obstructions"]:
                    pin["ports"].append(tuple(block))
                block = None
                layer = None
            elif keyword == "LAYER":
                layer = words[1]
                if block is not macro["obstructions"]:
                    block.append(line)
            elif block is macro["obstructions"]:
                if layer is None:
                    raise Unparsed(f"{path}: OBS shape before a LAYER: {line}")
                block.append((layer, line))
            else:
                block.append(line)
            continue
        if pin is not None:
            if keyword == "END" and words[1:] == [pin["name"]]:
                pin = None
            elif keyword == "PORT":
                block = []
            else:
                pin["statements"].append(line)
            continue
        if keyword == "PIN" and len(words) == 2:
            pin = {"name": words[1], "statements": [], "ports": []}
            if words[1] in macro["pins"]:
                raise Unparsed(f"{path}: pin {words[1]} twice")
            macro["pins"][words[1]] = pin
        elif keyword == "OBS":
            block = macro["obstructions"]
        elif keyword == "END" and len(words) == 2 and words[1] in macros:
            macro = None
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY"):
            macro["statements"].append(line)
        else:
            raise Unparsed(f"{path}: not understood at statement {number}: {line}")
    if macro is not None or pin is not None or block is not None:
        raise Unparsed(f"{path}: ends inside a MACRO, PIN, PORT or OBS")
    if not macros:
        raise Unparsed(f"{path}: no MACRO")
    return header, macros


def differences(base, change):
    found = []
    if base[0] != change[0]:
        found.append("header statements differ")
    for name in sorted(set(base[1]) | set(change[1])):
        if name not in change[1] or name not in base[1]:
            found.append(f"macro {name} only in the {'base' if name in base[1] else 'change'}")
            continue
        old, new = base[1][name], change[1][name]
        if old["statements"] != new["statements"]:
            found.append(f"macro {name}: CLASS, FOREIGN, ORIGIN or SIZE differ")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"] or pin not in old["pins"]:
                found.append(f"pin {pin} only in the {'base' if pin in old['pins'] else 'change'}")
                continue
            if old["pins"][pin]["statements"] != new["pins"][pin]["statements"]:
                found.append(f"pin {pin}: DIRECTION, USE or other statements differ")
            if sorted(old["pins"][pin]["ports"]) != sorted(new["pins"][pin]["ports"]):
                found.append(f"pin {pin}: ports differ")
        removed = sorted(set(old["obstructions"]) - set(new["obstructions"]))
        added = sorted(set(new["obstructions"]) - set(old["obstructions"]))
        for layer, shape in removed[:3]:
            found.append(f"OBS {layer} {shape} only in the base")
        for layer, shape in added[:3]:
            found.append(f"OBS {layer} {shape} only in the change")
        if len(old["obstructions"]) != len(new["obstructions"]):
            found.append(f"{len(old['obstructions'])} OBS shapes in the base, {len(new['obstructions'])} in the change")
    return found


def rectangles(port):
    layer = None
    found = []
    for line in port:
        words = line.rstrip(";").split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise Unparsed(f"port shape not understood: {line}")
            found.append((layer, *map(float, words[1:])))
        else:
            raise Unparsed(f"port statement not understood: {line}")
    return found


# edge, layer, shape and place along the edge of a signal pin
def pin_place(pin, width, height):
    shapes = [shape for port in pin["ports"] for shape in rectangles(port)]
    if len(shapes) != 1:
        raise Unparsed(f"pin {pin['name']} has {len(shapes)} shapes, not one")
    layer, x0, y0, x1, y1 = shapes[0]
    edges = {"west": x0 <= 1e-6, "east": abs(x1 - width) <= 1e-6, "south": y0 <= 1e-6, "north": abs(y1 - height) <= 1e-6}
    touching = [edge for edge, touches in edges.items() if touches]
    if len(touching) != 1:
        raise Unparsed(f"pin {pin['name']} touches {touching or 'no edge'}")
    edge = touching[0]
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, layer, (round(x1 - x0, 4), round(y1 - y0, 4)), along


def macro_size(macro):
    for line in macro["statements"]:
        words = line.rstrip(";").split()
        if words[0] == "SIZE" and len(words) == 4:
            return float(words[1]), float(words[3])
    raise Unparsed("no SIZE")


# Two levels of one block: the outline, the pins' places along their edges, the supply
# straps and the obstructions follow each level's layout. Every signal pin must stand on
# the same edge and layer with the same shape, and the pins of each edge in the same order.
def level_differences(block, derivative):
    found, explained = [], []
    if block[0] != derivative[0]:
        found.append("header statements differ")
    if sorted(block[1]) != sorted(derivative[1]) or len(block[1]) != 1:
        return found + ["the two files do not hold the same single macro"]
    name = next(iter(block[1]))
    old, new = block[1][name], derivative[1][name]
    old_size, new_size = macro_size(old), macro_size(new)
    if [line for line in old["statements"] if not line.startswith("SIZE")] != \
            [line for line in new["statements"] if not line.startswith("SIZE")]:
        found.append(f"macro {name}: CLASS, FOREIGN, ORIGIN or SYMMETRY differ")
    explained.append(f"outline {old_size[0]:g} x {old_size[1]:g} um in the block, {new_size[0]:g} x {new_size[1]:g} um in the derivative")
    orders = {}
    moved = 0
    for pin in sorted(set(old["pins"]) | set(new["pins"])):
        if pin not in new["pins"] or pin not in old["pins"]:
            found.append(f"pin {pin} only in the {'block' if pin in old['pins'] else 'derivative'}")
            continue
        if old["pins"][pin]["statements"] != new["pins"][pin]["statements"]:
            found.append(f"pin {pin}: DIRECTION, USE or other statements differ")
        if any("USE POWER" in line or "USE GROUND" in line for line in old["pins"][pin]["statements"]):
            counts = [sum(len(rectangles(port)) for port in level["pins"][pin]["ports"]) for level in (old, new)]
            explained.append(f"supply pin {pin}: {counts[0]} shapes in the block, {counts[1]} in the derivative, each level's own straps")
            continue
        before = pin_place(old["pins"][pin], *old_size)
        after = pin_place(new["pins"][pin], *new_size)
        if before[:3] != after[:3]:
            found.append(f"pin {pin}: {before[0]} {before[1]} {before[2]} in the block, {after[0]} {after[1]} {after[2]} in the derivative")
            continue
        moved += before[3] != after[3]
        for level, place in (("block", before), ("derivative", after)):
            orders.setdefault((before[0], level), []).append((place[3], pin))
    for edge in ("west", "east", "south", "north"):
        sequences = [[pin for _, pin in sorted(orders.get((edge, level), []))] for level in ("block", "derivative")]
        if sequences[0] != sequences[1]:
            first = next(k for k, (a, b) in enumerate(zip(sequences[0], sequences[1])) if a != b)
            found.append(f"{edge} edge: pin order differs from position {first} ({sequences[0][first]} in the block, {sequences[1][first]} in the derivative)")
        else:
            explained.append(f"{edge} edge: {len(sequences[0])} pins in the same order")
    explained.append(f"{moved} signal pins at other places along their edges, as the outline differs")
    for level, macro in (("block", old), ("derivative", new)):
        layers = {}
        for layer, _ in macro["obstructions"]:
            layers[layer] = layers.get(layer, 0) + 1
        explained.append(f"obstructions of the {level}: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    return found, explained


def main(arguments):
    if arguments[:1] == ["--levels"]:
        if len(arguments) != 3:
            return fail("usage: compare_lef.py --levels BLOCK.lef DERIVATIVE.lef", "lef_levels")
        try:
            found, explained = level_differences(canonical(arguments[1]), canonical(arguments[2]))
        except Unparsed as error:
            return fail(str(error), "lef_levels")
        for message in explained:
            print(f"  note  {message}")
        for message in found[:20]:
            print(f"  FAIL  {message}")
        if found:
            return fail(f"{len(found)} differences beyond outline, pin places, straps and obstructions, first: {found[0]}", "lef_levels")
        print(f"lef_levels: PASS (signal pins on the same edges, layers and shapes, in the same order, in {arguments[2]} and {arguments[1]})")
        return 0
    if len(arguments) != 2:
        return fail("usage: compare_lef.py BASE.lef CHANGE.lef")
    try:
        base = canonical(arguments[0])
        change = canonical(arguments[1])
    except Unparsed as error:
        return fail(str(error))
    found = differences(base, change)
    for message in found[:20]:
        print(f"  FAIL  {message}")
    if found:
        return fail(f"{len(found)} differences, first: {found[0]}")
    pins = sum(len(macro["pins"]) for macro in change[1].values())
    shapes = sum(len(macro["obstructions"]) for macro in change[1].values())
    print(f"lef_equal: PASS ({pins} pins and {shapes} OBS shapes equal in {arguments[1]} and {arguments[0]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
