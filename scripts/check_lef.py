#!/usr/bin/env python3

import os
import re
import sys

import klayout.db as kdb

# reserved M7 bands in eighteenths of the die width, as flow/bands.tcl places them
BANDS = ((3, 5), (8, 10), (13, 15))
CLOSED = ("M1", "M2", "M3", "M4", "M5", "M6")
SIMPLE = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_SIMPLE = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"}
PIN_SIMPLE = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
              "GROUNDSENSITIVITY"}


class Unparsed(Exception):
    pass


def fail(message):
    print(f"lef_bands: FAIL ({message})")
    return 1


# statements as word lists, where END takes the name of what it closes except after PORT and OBS
def statements(text):
    tokens = re.sub(r"#.*", " ", text).split()
    context = []
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            count = 1 if context and context[-1] in ("PORT", "OBS") else 2
            if context:
                context.pop()
        elif word in ("PORT", "OBS", "UNITS", "PROPERTYDEFINITIONS", "MACRO", "PIN"):
            count = 2 if word in ("MACRO", "PIN") else 1
            context.append(word)
        else:
            count = tokens.index(";", index) - index + 1 if ";" in tokens[index:] else len(tokens) - index
        yield [token for token in tokens[index:index + count] if token != ";"]
        index += count


# {layer: [(kind, owner, box)]} and the die in database units
def read_lef(path):
    units = None
    size = None
    macros = 0
    shapes = {}
    context = []
    owner = None
    layer = None
    for words in statements(open(path).read()):
        head = words[0]
        where = context[-1] if context else "LIBRARY"
        if head == "END":
            if words[1:] == ["LIBRARY"] and not context:
                break
            if not context:
                raise Unparsed(" ".join(words))
            context.pop()
            if where in ("PORT", "OBS"):
                layer = None
            continue
        if where == "LIBRARY":
            if head in SIMPLE:
                continue
            if head in ("UNITS", "PROPERTYDEFINITIONS"):
                context.append(head)
                continue
            if head == "MACRO":
                macros += 1
                context.append("MACRO")
                continue
        elif where == "UNITS":
            if head == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                units = int(words[2])
                continue
            if head in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"):
                continue
        elif where == "PROPERTYDEFINITIONS":
            continue
        elif where == "MACRO":
            if head in MACRO_SIMPLE:
                continue
            if head == "ORIGIN" and [float(value) for value in words[1:3]] == [0.0, 0.0]:
                continue
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if head == "PIN":
                owner = words[1]
                context.append("PIN")
                continue
            if head == "OBS":
                owner = "OBS"
                context.append("OBS")
                continue
        elif where == "PIN":
            if head in PIN_SIMPLE or head.startswith("ANTENNA"):
                continue
            if head == "PORT":
                context.append("PORT")
                continue
        elif where in ("PORT", "OBS"):
            if head == "LAYER":
                layer = words[1]
                continue
            if head == "CLASS" and where == "PORT":
                continue
            if head == "RECT" and layer and len(words) in (5, 7):
                if units is None:
                    raise Unparsed("RECT before UNITS DATABASE MICRONS")
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[-4:])
                kind = "OBS" if where == "OBS" else "pin"
                shapes.setdefault(layer, []).append((kind, owner, kdb.Box(x0, y0, x1, y1)))
                continue
        raise Unparsed(" ".join(words[:6]))
    if context:
        raise Unparsed(f"{context[-1]} without END")
    if macros != 1 or size is None or units is None:
        raise Unparsed(f"{macros} macros, SIZE {'found' if size else 'missing'}, UNITS {'found' if units else 'missing'}")
    return shapes, kdb.Box(0, 0, round(size[0] * units), round(size[1] * units)), units


def region(boxes):
    result = kdb.Region()
    for box in boxes:
        result.insert(box)
    return result.merged()


def main(arguments):
    if len(arguments) != 1:
        return fail("name one LEF file")
    path = arguments[0]
    if not os.path.isfile(path):
        return fail(f"cannot read {path}")
    try:
        shapes, die, units = read_lef(path)
    except (Unparsed, ValueError, IndexError, UnicodeDecodeError) as error:
        return fail(f"not understood in {path}: {error}")

    def microns(box):
        return f"{box.left / units:g} {box.bottom / units:g} {box.right / units:g} {box.top / units:g}"

    failures = []

    # bands by the floorplan's rule, rounded to the database unit as the floorplan rounds them
    bands = [kdb.Box(int(die.width() * low / 18 + 0.5), die.bottom, int(die.width() * high / 18 + 0.5), die.top)
             for low, high in BANDS]
    print(f"  die {microns(die)}, bands at x " + ", ".join(f"{band.left / units:g} to {band.right / units:g}" for band in bands))

    # nothing on M7 inside a band
    m7 = shapes.get("M7", [])
    for kind, owner, box in m7:
        for number, band in enumerate(bands, 1):
            if box.left < band.right and box.right > band.left:
                failures.append(f"M7 {kind} {'' if kind == 'OBS' else owner + ' '}{microns(box)} in band {number}")
    print(f"  M7: {sum(kind == 'OBS' for kind, _, _ in m7)} OBS and {sum(kind == 'pin' for kind, _, _ in m7)} pin shapes")

    # M7 outside the bands taken by obstructions or supply straps
    open_m7 = (region([die]) - region(bands)) - region([box for _, _, box in m7])
    for polygon in list(open_m7.each())[:5]:
        failures.append(f"M7 open outside the bands at {microns(polygon.bbox())}")

    # M1 to M6 closed except within four pin widths (two track pitches) of a pin
    for name in CLOSED:
        layer = shapes.get(name, [])
        access = region([box.enlarged(4 * min(box.width(), box.height())) for kind, _, box in layer if kind == "pin"])
        open_area = region([die]) - region([box for kind, _, box in layer if kind == "OBS"]) - access
        pins = sum(kind == "pin" for kind, _, _ in layer)
        print(f"  {name}: {len(layer) - pins} OBS, {pins} pin shapes")
        for polygon in list(open_area.each())[:5]:
            failures.append(f"{name} open away from the pins at {microns(polygon.bbox())}")

    for message in failures[:20]:
        print(f"  FAIL  {message}")
    if failures:
        return fail(f"{len(failures)} {'fault' if len(failures) == 1 else 'faults'} in {path}, first: {failures[0]}")
    pins = sum(kind == "pin" for name in CLOSED for kind, _, _ in shapes.get(name, []))
    print(f"lef_bands: PASS (bands empty on M7, M1 to M6 closed but at {pins} pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
