#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

# Cells draw their current evenly over the core outside the memories, and each memory draws
# its estimate evenly over its footprint (--even spreads all of it over the core). Each part
# is taken at its own worst place and the parts are added, so the sum is an upper bound. M5
# is not counted in parallel with M7 along the die height.

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(ROOT, "build", "platform", "asap7_m7")

# memories as the floorplan places them on the 223.776 x 159.840 um die
MEMORIES = [
    ("sram", 29.168, 73.680, 62.418, 157.680),
    ("sram", 73.638, 73.680, 106.888, 157.680),
    ("sram", 116.888, 73.680, 150.138, 157.680),
    ("sram", 161.358, 73.680, 194.608, 157.680),
    ("regfile", 129.608, 2.160, 137.968, 30.160),
    ("regfile", 147.968, 2.160, 156.328, 30.160),
    ("regfile", 194.896, 2.160, 203.256, 30.160),
    ("regfile", 213.256, 2.160, 221.616, 30.160),
]

# cuts of each via in the stacks, as drawn in the routed DEF
V5_CUTS = 16
STACK_CUTS = {"V2": 3, "V3": 2, "V4": 2}

ROW_HEIGHT = 0.27
V6_CUT = 0.032


def fail(message):
    sys.exit(f"grid_drop: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def option(text, name):
    match = re.search(rf"-{name}\s+([0-9.]+)", text)
    return float(match.group(1)) if match else None


def read_grid(path):
    text = read(path)
    stripes = {}
    for line in re.findall(r"^\s*add_pdn_stripe -grid core .*$", text, re.M):
        layer = re.search(r"-layer (M\d)", line).group(1)
        stripes[layer] = {"width": option(line, "width"), "pitch": option(line, "pitch")}
    for layer in ("M1", "M2", "M5", "M6", "M7"):
        if layer not in stripes:
            fail(f"{path} has no core stripe on {layer}")

    # M7 pitch rule
    values = dict((name, float(value)) for name, value in
                  re.findall(r"^set (strap_width|wide_spacing|track_width|track_pitch) ([0-9.]+)", text, re.M))
    if len(values) != 4:
        fail(f"{path}: M7 strap width, spacing or track not found")
    gap = 2 * values["wide_spacing"] + values["track_width"] + values["track_pitch"]
    pitch = math.ceil(2 * (values["strap_width"] + gap) / values["track_pitch"] - 1e-6) * values["track_pitch"]
    stripes["M7"] = {"width": values["strap_width"], "pitch": pitch}

    match = re.search(r"add_pdn_connect -grid core -layers \{M6 M7\} -cut_pitch ([0-9.]+)", text)
    if not match:
        fail(f"{path}: no cut pitch between M6 and M7")
    stripes["V6"] = {"pitch": float(match.group(1))}
    return stripes


def read_bands(path, die_width):
    match = re.search(r"foreach \{start end\} \{([0-9 ]+)\}", read(path))
    if not match:
        fail(f"{path}: no band list")
    numbers = [int(word) for word in match.group(1).split()]
    return [(round(die_width * 1000 * start / 18.0) / 1000, round(die_width * 1000 * end / 18.0) / 1000)
            for start, end in zip(numbers[0::2], numbers[1::2])]


def read_resistance(rc_path, lef_path):
    rc = read(rc_path)
    lef = read(lef_path)
    sheet = {}
    for layer, value in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+)", rc):
        body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", lef, re.M | re.S)
        if not body:
            fail(f"{lef_path} has no layer {layer}")
        width = re.search(r"^\s*WIDTH ([0-9.]+)", body.group(1), re.M)
        if not width:
            fail(f"{lef_path} gives no width for {layer}")
        sheet[layer] = float(value) * 1000 * float(width.group(1))
    cut = dict((via, float(value) * 1000) for via, value in re.findall(r"set_layer_rc -via (V\d) -resistance (\S+)", rc))
    for name in ("M1", "M2", "M5", "M6", "M7", "V2", "V3", "V4", "V5", "V6"):
        if name not in sheet and name not in cut:
            fail(f"{rc_path} gives no resistance for {name}")
    return sheet, cut


def line_drop(loads, resistance):
    # a line fed at both ends, loads in A at its nodes, resistance in ohm of each segment
    segments = len(loads) - 1
    if not isinstance(resistance, list):
        resistance = [resistance] * segments
    running = 0.0
    total = 0.0
    for node in range(1, segments):
        running += loads[node]
        total += resistance[node] * running
    start = total / sum(resistance)
    current = start
    drop = 0.0
    worst = (0.0, 0)
    for node in range(1, segments):
        drop += resistance[node - 1] * current
        worst = max(worst, (drop, node))
        current -= loads[node]
    return worst[0], worst[1], start, current


def overlap(low, high, other_low, other_high):
    return max(0.0, min(high, other_high) - max(low, other_low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-mw", type=float, required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--sram-mw", type=float, default=6.0)
    parser.add_argument("--regfile-mw", type=float, default=1.5)
    parser.add_argument("--even", action="store_true")
    parser.add_argument("--ideal-memories", action="store_true")
    parser.add_argument("--cluster-mw", type=float, default=0.05)
    parser.add_argument("--die", type=float, nargs=2, default=[223.776, 159.840])
    parser.add_argument("--core-margin", type=float, default=2.16)
    parser.add_argument("--pdn", default=os.path.join(ROOT, "flow", "pdn.tcl"))
    parser.add_argument("--bands", default=os.path.join(ROOT, "flow", "bands.tcl"))
    parser.add_argument("--rc", default=os.path.join(PLATFORM, "setRC.tcl"))
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    arguments = parser.parse_args()

    grid = read_grid(arguments.pdn)
    sheet, cut = read_resistance(arguments.rc, arguments.lef)
    die_width, die_height = arguments.die
    margin = arguments.core_margin
    core_left, core_right = margin, die_width - margin
    core_bottom, core_top = margin, die_height - margin
    core_area = (core_right - core_left) * (core_top - core_bottom)
    current = arguments.power_mw / 1000 / arguments.supply
    limit = arguments.limit_pct / 100 * arguments.supply * 1000

    # current density
    memories = [] if arguments.even else MEMORIES
    memory_current = 0.0
    boxes = []
    for kind, left, bottom, right, top in memories:
        power = arguments.sram_mw if kind == "sram" else arguments.regfile_mw
        area = (right - left) * (top - bottom)
        boxes.append((left, bottom, right, top, power / 1000 / arguments.supply / area))
        memory_current += power / 1000 / arguments.supply
    cell_area = core_area - sum((right - left) * (top - bottom) for left, bottom, right, top, _ in boxes)
    if memory_current >= current:
        fail(f"the memories draw {memory_current * 1000:.1f} mA of the {current * 1000:.1f} mA")
    cell_density = (current - memory_current) / cell_area

    def strip_current(left, right, y):
        width = overlap(left, right, core_left, core_right) if core_bottom <= y <= core_top else 0.0
        total = cell_density * width
        for box_left, bottom, box_right, top, density in boxes:
            if bottom <= y <= top:
                covered = overlap(left, right, box_left, box_right)
                total += (density - cell_density) * covered
        return total

    # free spans and M7 straps of one rail
    bands = read_bands(arguments.bands, die_width)
    edges = [0.0] + [value for band in bands for value in band] + [die_width]
    spans = [(max(edges[index], core_left), min(edges[index + 1], core_right)) for index in range(0, len(edges), 2)]
    strap_width = grid["M7"]["width"]
    pitch = grid["M7"]["pitch"]
    spacing = pitch / 2 - strap_width
    pairs = int(math.floor((min(right - left for left, right in spans) - 2.0) / pitch))
    straps = []
    for left, right in spans:
        first = left + (right - left - pairs * pitch + spacing) / 2 + strap_width / 2
        straps.append([first + pitch / 2 + index * pitch for index in range(pairs)])

    # M7 straps, each span also feeding half of each band beside it
    step = 0.1
    nodes = int(round(die_height / step))
    resistance_m7 = sheet["M7"] / strap_width * die_height / nodes
    m7_drop = (0.0, 0.0, 0)
    for index, (left, right) in enumerate(spans):
        west = (bands[index - 1][0] + bands[index - 1][1]) / 2 if index > 0 else left
        east = (bands[index][0] + bands[index][1]) / 2 if index < len(bands) else right
        loads = [strip_current(west, east, node * step) * step / pairs for node in range(nodes + 1)]
        resistance = [resistance_m7] * nodes

        # The drop analysis of sign-off joins all supply pins of a memory at one node, so with
        # --ideal-memories the straps beside a memory lose their resistance along its height.
        if arguments.ideal_memories:
            for _, memory_left, bottom, memory_right, top in MEMORIES:
                if overlap(west, east, memory_left, memory_right) > 0:
                    for node in range(int(bottom / step), int(top / step)):
                        resistance[node] = 0.0
        drop, node, _, _ = line_drop(loads, resistance)
        m7_drop = max(m7_drop, (drop, node * step, index))

    # M6 straps under the bands, fed by the nearest M7 straps of the same rail
    m6_pitch = grid["M6"]["pitch"]
    m6_width = grid["M6"]["width"]
    m6_drop = (0.0, 0.0, 0.0)
    v6_current = 0.0
    y = core_bottom + m6_pitch / 2
    while y < core_top:
        for index in range(len(bands)):
            west, east = straps[index][-1], straps[index + 1][0]
            count = int(round((east - west) / step))
            segment = (east - west) / count
            loads = [m6_pitch * (strip_current(west + (node - 0.5) * segment, west + (node + 0.5) * segment, y))
                     for node in range(count + 1)]
            drop, node, west_feed, east_feed = line_drop(loads, sheet["M6"] / m6_width * segment)
            m6_drop = max(m6_drop, (drop, west + node * segment, y))
            v6_current = max(v6_current, west_feed, -east_feed)
        y += m6_pitch
    overlap_x = strap_width - V6_CUT
    overlap_y = m6_width - V6_CUT
    v6_cuts = (int(overlap_x / grid["V6"]["pitch"]) + 1) * (int(overlap_y / grid["V6"]["pitch"]) + 1)
    v6_drop = v6_current * cut["V6"] / v6_cuts

    # M5 straps between M6 straps, and the V5 cuts
    m5_pitch = grid["M5"]["pitch"]
    m5_drop = sheet["M5"] / grid["M5"]["width"] * cell_density * m5_pitch * m6_pitch ** 2 / 8
    v5_drop = cell_density * m5_pitch * m6_pitch * cut["V5"] / V5_CUTS

    # rails between M5 straps: M1 and M2 in parallel, one rail for two rows
    rail = 1 / (grid["M1"]["width"] / sheet["M1"] + grid["M2"]["width"] / sheet["M2"])
    rail_load = cell_density * 2 * ROW_HEIGHT
    rail_drop = rail * rail_load * m5_pitch ** 2 / 8
    stack = sum(cut[via] / count for via, count in STACK_CUTS.items())
    stack_drop = rail_load * m5_pitch * stack

    # strong cells side by side halfway between two M5 straps
    cluster = arguments.cluster_mw / 1000 / arguments.supply
    cluster_drop = cluster * rail * m5_pitch / 4 + cluster / 2 * stack

    parts = [
        (f"M7 straps (y = {m7_drop[1]:.0f} um, span {m7_drop[2] + 1})", m7_drop[0]),
        (f"V6 cuts ({v6_cuts} a crossing)", v6_drop),
        (f"M6 under a band (x = {m6_drop[1]:.0f} um)", m6_drop[0]),
        (f"V5 cuts ({V5_CUTS} a crossing)", v5_drop),
        ("M5 straps", m5_drop),
        ("via stacks M2 to M5", stack_drop),
        ("M1 and M2 rails", rail_drop),
        (f"cluster of {arguments.cluster_mw:g} mW on a rail", cluster_drop),
    ]
    print(f"{arguments.power_mw:g} mW at {arguments.supply:g} V: {current * 1000:.1f} mA a rail, "
          f"cells {cell_density * 1e6:.2f} uA/um2" + ("" if arguments.even else f", memories {memory_current * 1000:.1f} mA"))
    print(f"{'part':<34} {'mV':>7} {'share':>7}")
    for name, drop in parts:
        print(f"{name:<34} {drop * 1000:7.2f} {drop * 1000 / limit:7.1%}")
    total = sum(drop for _, drop in parts) * 1000
    print(f"{'sum':<34} {total:7.2f} {total / limit:7.1%}")
    print(f"{'limit':<34} {limit:7.2f}")


if __name__ == "__main__":
    main()
