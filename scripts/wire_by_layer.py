#!/usr/bin/env python3

import argparse
import gzip
import os
import sys

# routing track pitches as the global router counts them (um)
PITCHES = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_PROPERTIES = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "PATTERN",
                  "ESTCAP", "FIXEDBUMP", "FREQUENCY", "XTALK")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SIDEWAYS = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"wire_by_layer: FAIL ({message})")
    return 1


def open_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# block masters and row sites from the views, sizes in um
def read_lef(paths):
    blocks = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": None, "size": None}
                elif words[0] == "SITE" and len(words) == 2 and macro is None and not line.rstrip().endswith(";"):
                    site = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if macro is not None and words[1] == macro["name"]:
                        if macro["class"] == "BLOCK" and macro["size"]:
                            blocks[macro["name"]] = macro["size"]
                        macro = None
                    elif site is not None and words[1] == site:
                        site = None
                elif words[0] == "CLASS" and macro is not None and len(words) >= 2:
                    macro["class"] = words[1]
                elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    if macro is not None:
                        macro["size"] = size
                    elif site is not None:
                        sites[site] = size
    return blocks, sites


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.wire = {}
        self.nets = 0
        self.routed_nets = 0
        self.net_routed = False
        self.sections = set()


# one routing statement after ROUTED or NEW; returns the wire segments in database units
def route_segments(tokens, where):
    segments = []
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        index += 1 if tokens[index] == "TAPER" else 2
    point = None
    virtual = False
    while index < len(tokens):
        word = tokens[index]
        if word == "(":
            close = index + 1
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            values = tokens[index + 1:close]
            if close == len(tokens) or len(values) not in (2, 3):
                raise ValueError(f"{where}: point not understood")
            if "*" in values[:2] and point is None:
                raise ValueError(f"{where}: '*' without a previous point")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and not virtual:
                if point[0] != x and point[1] != y:
                    raise ValueError(f"{where}: diagonal wire")
                segments.append((point, (x, y)))
            point = (x, y)
            virtual = False
            index = close + 1
        elif word == "RECT":
            if index + 6 > len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ValueError(f"{where}: RECT not understood")
            index += 7
        elif word == "VIRTUAL":
            if index + 4 > len(tokens) or tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise ValueError(f"{where}: VIRTUAL not understood")
            virtual = True
            index += 1
        elif word == "MASK":
            index += 2
        elif point is not None and word[0].isalpha() and word not in ROUTE_STARTS and word != "NEW":
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
        else:
            raise ValueError(f"{where}: '{word}' not understood")
    return segments


def read_def(path):
    layout = Layout()
    section = None
    net_open = False
    component = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{os.path.basename(path)} line {number}"
            head = words[0]
            if section is None:
                if head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head == "ROW":
                    counts = (int(words[7]), int(words[9])) if words[6:7] == ["DO"] else (1, 1)
                    steps = (int(words[11]), int(words[12])) if words[10:11] == ["STEP"] else (0, 0)
                    layout.rows.append((words[2], int(words[3]), int(words[4])) + counts + steps)
                elif head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES", "GROUPS",
                              "REGIONS", "FILLS", "NONDEFAULTRULES", "STYLES", "PINPROPERTIES", "SCANCHAINS"):
                    section = head
                    layout.sections.add(head)
                continue
            if head == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if head == "-":
                    component = [words[1], words[2], None, None]
                    layout.components[words[1]] = component
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and component is not None:
                        component[2] = (int(words[index + 2]), int(words[index + 3]))
                        component[3] = words[index + 5]
            elif section == "NETS":
                try:
                    read_net_line(layout, words, where, net_open)
                except (ValueError, IndexError) as error:
                    raise ValueError(f"{error} in: {line.strip()}")
                net_open = words[-1] != ";"
    return layout


# state across lines: a net is open until its ';'; routing statements start with '+ ROUTED' or 'NEW'
def read_net_line(layout, words, where, net_open):
    index = 0
    if words[0] == "-":
        if net_open:
            raise ValueError(f"{where}: new net before the last one ended")
        layout.nets += 1
        layout.net_routed = False
        index = 2
    elif not net_open:
        raise ValueError(f"{where}: not understood outside a net")
    end = len(words) - 1 if words[-1] == ";" else len(words)
    statement = None
    statements = []
    while index < end:
        word = words[index]
        if statement is not None:
            if word == "NEW" or (word == "+" and index + 1 < end and words[index + 1] in ROUTE_STARTS):
                statements.append(statement)
                statement = None
                continue
            if word == "+":
                raise ValueError(f"{where}: net property after routing not understood")
            statement.append(word)
            index += 1
        elif word == "(":
            while index < end and words[index] != ")":
                index += 1
            index += 1
        elif word == "+" and index + 1 < end and words[index + 1] in ROUTE_STARTS:
            statement = []
            index += 2
        elif word == "NEW":
            statement = []
            index += 1
        elif word == "+" and index + 1 < end and words[index + 1] in NET_PROPERTIES:
            index += 2
            while index < end and words[index] != "+":
                index += 1
        else:
            raise ValueError(f"{where}: '{word}' not understood")
    if statement is not None:
        statements.append(statement)
    if statements and not layout.net_routed:
        layout.routed_nets += 1
        layout.net_routed = True
    for statement in statements:
        if not statement or not statement[0][0].isalpha():
            raise ValueError(f"{where}: routing without a layer")
        segments = route_segments(statement, where)
        layout.wire.setdefault(statement[0], []).extend(segments)


def core_box(layout, sites):
    left = bottom = right = top = None
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        if site not in sites:
            raise Unreadable(f"row site {site} is in none of the views; give --lef with it or --core")
        width, height = (round(v * layout.units) for v in sites[site])
        x1 = x + (count_x - 1) * step_x + width
        y1 = y + (count_y - 1) * step_y + height
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = x1 if right is None else max(right, x1)
        top = y1 if top is None else max(top, y1)
    if left is None:
        raise Unreadable("no rows to take the core from; give --core")
    return (left, bottom, right, top)


def macro_boxes(layout, blocks):
    boxes = []
    for name, master, place, orient in layout.components.values():
        if master not in blocks:
            continue
        if place is None:
            raise Unreadable(f"macro {name} is not placed")
        width, height = (round(v * layout.units) for v in blocks[master])
        if orient in SIDEWAYS:
            width, height = height, width
        boxes.append((name, master, (place[0], place[1], place[0] + width, place[1] + height)))
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first][2], boxes[second][2]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                raise Unreadable(f"macros {boxes[first][0]} and {boxes[second][0]} overlap")
    return boxes


def overlap(low, high, box_low, box_high):
    return max(0, min(high, box_high) - max(low, box_low))


# wire inside the core, and inside the macros, of each layer; a segment is cut at every edge
def split_wire(layout, core, boxes):
    result = {}
    for layer, segments in layout.wire.items():
        total = inside_core = over_macros = 0
        for (x0, y0), (x1, y1) in segments:
            if y0 == y1:
                low, high, across, axis = min(x0, x1), max(x0, x1), y0, 0
            else:
                low, high, across, axis = min(y0, y1), max(y0, y1), x0, 1
            total += high - low
            if axis == 0:
                if core[1] <= across <= core[3]:
                    inside_core += overlap(low, high, core[0], core[2])
                for _, _, box in boxes:
                    if box[1] < across < box[3]:
                        over_macros += overlap(low, high, box[0], box[2])
            else:
                if core[0] <= across <= core[2]:
                    inside_core += overlap(low, high, core[1], core[3])
                for _, _, box in boxes:
                    if box[0] < across < box[2]:
                        over_macros += overlap(low, high, box[1], box[3])
        result[layer] = (total, inside_core, over_macros)
    return result


def parse_args(arguments):
    parser = argparse.ArgumentParser(description="Routed signal wire by layer, over the macros and over the logic area.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="view with block macros or row sites (repeat)")
    parser.add_argument("--macro-size", action="append", default=[], metavar="MASTER=WxH",
                        help="size of a block master in um, in place of its view (repeat)")
    parser.add_argument("--core", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="core box in um")
    parser.add_argument("--pitch", action="append", default=[], metavar="LAYER=UM", help="track pitch (repeat)")
    return parser.parse_args(arguments)


def main(arguments):
    args = parse_args(arguments)
    pitches = dict(PITCHES)
    try:
        for item in args.pitch:
            layer, value = item.split("=")
            pitches[layer] = float(value)
        blocks, sites = read_lef(args.lef)
        for item in args.macro_size:
            master, size = item.split("=")
            width, height = size.lower().split("x")
            blocks[master] = (float(width), float(height))
    except Unreadable as error:
        return fail(str(error))
    except ValueError:
        return fail(f"option not understood: {' '.join(args.pitch + args.macro_size)}")
    if not blocks:
        return fail("no block macro sizes; give --lef with the memory views or --macro-size")

    try:
        layout = read_def(args.def_file)
    except Unreadable as error:
        return fail(str(error))
    except (ValueError, IndexError) as error:
        return fail(str(error))
    if layout.units is None or layout.die is None:
        return fail(f"no UNITS or DIEAREA in {args.def_file}")
    if "NETS" not in layout.sections:
        return fail(f"no NETS section in {args.def_file}")
    if not any(layout.wire.values()):
        return fail(f"no routed wire in the NETS section of {args.def_file}")

    try:
        if args.core:
            core = tuple(round(v * layout.units) for v in args.core)
        else:
            core = core_box(layout, sites)
        boxes = macro_boxes(layout, blocks)
    except Unreadable as error:
        return fail(str(error))
    if not boxes:
        return fail(f"no macros of {', '.join(sorted(blocks))} in {args.def_file}")
    unknown = sorted(layer for layer in layout.wire if layer not in pitches)
    if unknown:
        return fail(f"no track pitch for {', '.join(unknown)}; give --pitch")

    units = layout.units

    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1]) / units ** 2

    clipped = [(max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])) for _, _, b in boxes]
    macro_area = sum(area(box) for box in clipped if box[2] > box[0] and box[3] > box[1])
    core_area = area(core)
    logic_area = core_area - macro_area
    print(f"core {core[0] / units:.3f} {core[1] / units:.3f} to {core[2] / units:.3f} {core[3] / units:.3f} um, "
          f"{core_area:.0f} um2; {len(boxes)} macros {macro_area:.0f} um2; logic area {logic_area:.0f} um2")
    for name, master, box in boxes:
        print(f"  macro {name} {master} {box[0] / units:.3f} {box[1] / units:.3f} to {box[2] / units:.3f} {box[3] / units:.3f}")

    split = split_wire(layout, core, boxes)
    print(f"{'layer':6} {'pitch':>6} {'logic(um)':>11} {'macros(um)':>11} {'margin(um)':>11} "
          f"{'logic tracks(um)':>17} {'logic use':>10} {'macro use':>10}")
    totals = [0, 0, 0]
    for layer in sorted(split, key=lambda name: (len(name), name)):
        total, inside_core, over_macros = split[layer]
        if total == 0:
            print(f"{layer:6} vias only")
            continue
        logic = (inside_core - over_macros) / units
        macros = over_macros / units
        margin = (total - inside_core) / units
        tracks = logic_area / pitches[layer]
        macro_tracks = macro_area / pitches[layer]
        print(f"{layer:6} {pitches[layer]:6.3f} {logic:11.1f} {macros:11.1f} {margin:11.1f} "
              f"{tracks:17.0f} {100 * logic / tracks:9.2f}% {100 * macros / macro_tracks:9.2f}%")
        totals = [totals[0] + logic, totals[1] + macros, totals[2] + margin]
    print(f"{'all':6} {'':6} {totals[0]:11.1f} {totals[1]:11.1f} {totals[2]:11.1f}")
    print(f"wire_by_layer: PASS ({layout.routed_nets} of {layout.nets} nets routed, {sum(totals):.0f} um of signal wire)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
