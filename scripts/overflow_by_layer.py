#!/usr/bin/env python3

import argparse
import os
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\d+(?:\.\d+)?)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
HEADER = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total (Overflow|Congestion)\s*$")
RULE = re.compile(r"^-{20,}\s*$")
KINDS = {"overflow": "tracks", "edge": "tracks", "usage": "%"}


class Unparsed(Exception):
    pass


def fail(message):
    print(f"overflow_by_layer: FAIL ({message})")
    return 1


def read_text(path):
    if not os.path.isfile(path):
        raise Unparsed(f"cannot read {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


# the last final congestion table of the log: rows by layer and the Total row
def read_table(path):
    lines = read_text(path)
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise Unparsed(f"no final congestion report in {path}")
    number = starts[-1] + 1
    name = os.path.basename(path)
    if number + 1 >= len(lines) or not HEADER.match(lines[number].strip()) or not RULE.match(lines[number + 1].strip()):
        raise Unparsed(f"{name} line {number + 1}: table header not understood")
    layers = []
    total = None
    number += 2
    closed = False
    while number < len(lines):
        text = lines[number].strip()
        number += 1
        if RULE.match(text):
            if closed:
                raise Unparsed(f"{name} line {number}: second rule after the layers")
            closed = True
            continue
        match = ROW.match(text)
        if not match:
            raise Unparsed(f"{name} line {number}: row not understood: {text}")
        row = {"layer": match.group(1), "resource": int(match.group(2)), "demand": int(match.group(3)),
               "usage": float(match.group(4)), "max_h": int(match.group(5)), "max_v": int(match.group(6)),
               "overflow": int(match.group(7))}
        if closed:
            if row["layer"] != "Total":
                raise Unparsed(f"{name} line {number}: Total row expected: {text}")
            total = row
            break
        layers.append(row)
    if not layers or total is None:
        raise Unparsed(f"{name}: table ends before its Total row")

    # the rows must add up to the Total row, and each usage must be its demand over its resource
    for key in ("resource", "demand", "overflow"):
        if sum(row[key] for row in layers) != total[key]:
            raise Unparsed(f"{name}: the layers' {key} does not add up to the Total row")
    for row in layers + [total]:
        expected = 100.0 * row["demand"] / row["resource"] if row["resource"] else 0.0
        if abs(expected - row["usage"]) > 0.01:
            raise Unparsed(f"{name}: {row['layer']} usage {row['usage']}% is not its demand over its resource")
    return layers, total, starts[-1] + 1


# lines of KIND LAYER VALUE, KIND one of overflow, edge, usage; LAYER a layer name, 'each' or (overflow) 'total'
def read_line(path):
    limits = {}
    for number, text in enumerate(read_text(path), 1):
        words = text.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or words[0] not in KINDS:
            raise Unparsed(f"{os.path.basename(path)} line {number} not understood: {text.strip()}")
        if words[1] == "total" and words[0] != "overflow":
            raise Unparsed(f"{os.path.basename(path)} line {number}: only overflow has a total")
        try:
            value = float(words[2])
        except ValueError:
            raise Unparsed(f"{os.path.basename(path)} line {number}: {words[2]} is not a number")
        limits[(words[0], words[1])] = value
    if ("overflow", "total") not in limits:
        raise Unparsed(f"{os.path.basename(path)} has no overflow total")
    return limits


def limit(limits, kind, layer):
    return limits.get((kind, layer), limits.get((kind, "each")))


def judge(layers, total, limits):
    faults = []
    for row in layers:
        if row["resource"] == 0 and row["demand"] == 0:
            continue
        name = row["layer"]
        line = limit(limits, "overflow", name)
        if line is None:
            faults.append(f"{name} has no overflow line")
        elif row["overflow"] > line:
            faults.append(f"{name} overflow {row['overflow']} over its line of {line:g}")
        edge = limit(limits, "edge", name)
        usage = limit(limits, "usage", name)
        if edge is None and usage is None:
            faults.append(f"{name} has no edge or usage line, so its shortage is not defined")
        worst_edge = max(row["max_h"], row["max_v"])
        if edge is not None and worst_edge > edge:
            faults.append(f"{name} short of tracks: {worst_edge} tracks over on one gcell edge, above {edge:g}")
        if usage is not None and row["usage"] > usage:
            faults.append(f"{name} short of tracks: usage {row['usage']:.2f}% above {usage:g}%")
    if total["overflow"] > limits[("overflow", "total")]:
        faults.append(f"total overflow {total['overflow']} over its line of {limits[('overflow', 'total')]:g}")
    return faults


def main(arguments):
    parser = argparse.ArgumentParser(description="Overflow and usage by layer from the global router's final table.")
    parser.add_argument("log", help="global route log")
    parser.add_argument("--line", help="pass line file")
    args = parser.parse_args(arguments)
    try:
        layers, total, number = read_table(args.log)
        limits = read_line(args.line) if args.line else None
    except Unparsed as error:
        return fail(str(error))

    print(f"final congestion report at {os.path.basename(args.log)} line {number}")
    print(f"{'layer':6} {'resource':>9} {'demand':>9} {'usage':>8} {'max H':>6} {'max V':>6} {'overflow':>9}"
          + (f" {'line':>6} {'edge':>5} {'usage':>6}" if limits else ""))
    for row in layers + [total]:
        text = (f"{row['layer']:6} {row['resource']:9d} {row['demand']:9d} {row['usage']:7.2f}% "
                f"{row['max_h']:6d} {row['max_v']:6d} {row['overflow']:9d}")
        if limits:
            name = "total" if row is total else row["layer"]
            values = [limit(limits, "overflow", name)]
            values += [None, None] if row is total else [limit(limits, "edge", name), limit(limits, "usage", name)]
            text += "".join(f" {'-' if value is None else format(value, 'g'):>{width}}"
                            for value, width in zip(values, (6, 5, 6)))
        print(text)
    if not limits:
        print(f"overflow_by_layer: PASS (read {len(layers)} layers, {total['overflow']} tracks of overflow, no line given)")
        return 0
    faults = judge(layers, total, limits)
    for fault in faults:
        print(f"  FAIL  {fault}")
    if faults:
        return fail(f"{len(faults)} against {os.path.basename(args.line)}: {faults[0]}")
    print(f"overflow_by_layer: PASS ({total['overflow']} tracks of overflow within {os.path.basename(args.line)}, none short of tracks)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
