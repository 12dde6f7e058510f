#!/usr/bin/env python3
"""Movement of each unit's own cells from global placement to the routed block, and the
spare plan's cut derived from it."""

import argparse
import collections
import sys

BIN_AND_CLUSTER = 2.5


def read(path):
    cells, gates = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 5:
                cells[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "gate" and len(fields) == 5:
                gates[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                sys.exit(f"unit_movement: FAIL ({path} line {number} not understood)")
    if not cells:
        sys.exit(f"unit_movement: FAIL (no cell in {path})")
    return cells, gates


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed", help="cells of global placement")
    parser.add_argument("routed", help="cells of the routed block")
    parser.add_argument("--share", type=float, default=0.99)
    args = parser.parse_args()
    placed, placed_gates = read(args.placed)
    routed, _ = read(args.routed)

    moves = collections.defaultdict(list)
    landings = collections.defaultdict(list)
    for name, (master, x, y) in routed.items():
        if name not in placed or name.startswith("spare_") or "." not in name:
            continue
        unit = name.split(".")[0]
        if master.startswith("ICG"):
            if name in placed_gates:
                middle_x, middle_y = placed_gates[name]
                landings[unit].append(abs(x - middle_x) + abs(y - middle_y))
            continue
        moves[unit].append(abs(x - placed[name][1]) + abs(y - placed[name][2]))
    if not moves:
        sys.exit("unit_movement: FAIL (no unit's cell is in both layouts)")

    print(f"{'unit':16s} {'cells':>6s} {'p' + format(100 * args.share, 'g'):>7s} {'max':>7s} {'cut':>6s}"
          f" {'gates':>6s} {'landed':>7s} {'gate cut':>9s}")
    for unit in sorted(moves):
        share = percentile(moves[unit], args.share)
        landed = max(landings[unit]) if landings[unit] else 0.0
        print(f"{unit:16s} {len(moves[unit]):6d} {share:7.2f} {max(moves[unit]):7.2f} {BIN_AND_CLUSTER + share:6.1f}"
              f" {len(landings[unit]):6d} {landed:7.2f} {BIN_AND_CLUSTER + landed:9.1f}")
    print(f"unit_movement: PASS ({sum(len(values) for values in moves.values())} cells of {len(moves)} units)")


if __name__ == "__main__":
    main()
