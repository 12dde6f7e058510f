#!/usr/bin/env python3

import re
import sys


class Unparsed(Exception):
    pass


def fail(message):
    print(f"lef_equal: FAIL ({message})")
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


def main(arguments):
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
