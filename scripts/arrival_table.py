#!/usr/bin/env python3

import argparse
import csv
import json
import os
import re
import sys

STAGES = ["4_cts", "5_1_grt", "5_route", "6_final"]
CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}
STEP_LINE = re.compile(r"^port register (\S+): ([0-9.]+) ps (off the mean, moved to (\S+)|early, on (\S+) of its own) \(([0-9.]+) ps\)")


def fail(message):
    print(f"arrival table: {message}", file=sys.stderr)
    sys.exit(1)


def read_stage(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    means = {}
    rows = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "mean":
            means[fields[1]] = float(fields[2])
    body = [line for line in lines if not line.startswith("mean\t")]
    for row in csv.DictReader(body, delimiter="\t"):
        rows[row["register"]] = row
    if not rows:
        fail(f"{path} has no register")
    return means, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--log", required=True, help="the tree stage's log, with the port register step's lines")
    parser.add_argument("--signoff", required=True, help="a sign-off run's report.json")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--registers", default="", help="more registers to trace, comma-separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the step's own estimate: the worse of slow and fast, before and after its edit
    if not os.path.exists(args.log):
        fail(f"{args.log} is missing")
    step = {}
    with open(args.log) as handle:
        for line in handle:
            match = STEP_LINE.match(line)
            if match:
                name, before, _, net, master, after = match.groups()
                step[name] = (float(before), float(after), f"to {net}" if net else f"own {master}")
    if not step:
        fail(f"{args.log} has no line of the port register step")

    with open(args.signoff) as handle:
        report = json.load(handle)
    signoff_items = {}
    for check in (report["checks"].values() if isinstance(report["checks"], dict) else report["checks"]):
        for item in check.get("items", []):
            if item["name"].startswith("port_skew/func/"):
                signoff_items[item["name"]] = item["text"]

    data = {}
    for corner in CORNERS:
        for stage in ["3_6_place_repair_timing"] + STAGES:
            data[stage, corner] = read_stage(os.path.join(args.dir, f"{stage}_{corner}.tsv"))

    traced = list(step)
    for name in filter(None, args.registers.split(",")):
        if name not in data["6_final", "slow"][1]:
            fail(f"{name} is no port register of the routed block")
        traced.append(name)
    for corner in CORNERS:
        rows = data["6_final", corner][1]
        worst = sorted(rows, key=lambda name: -abs(float(rows[name]["offset"])))[: args.worst]
        traced += [name for name in worst if name not in traced]

    out = open(args.out, "w")
    out.write("offset from the clock's mean arrival (ps), by stage\n")
    for corner, label in CORNERS.items():
        out.write(f"\n{label}: means " + ", ".join(
            f"{stage} " + " ".join(f"{clock} {mean:.1f}" for clock, mean in sorted(data[stage, corner][0].items()))
            for stage in STAGES) + "\n")
        out.write(f"{'register':58} {'step':>16} " + " ".join(f"{stage:>8}" for stage in STAGES) + "\n")
        for name in traced:
            if name in step:
                before, after, edit = step[name]
                estimate = f"{before:.1f}->{after:.1f}"
            else:
                estimate = "no line"
            offsets = []
            for stage in STAGES:
                rows = data[stage, corner][1]
                if name not in rows:
                    fail(f"{name} is missing from {stage} at {corner}")
                offsets.append(f"{float(rows[name]['offset']):+8.1f}")
            out.write(f"{name:58} {estimate:>16} " + " ".join(offsets) + "\n")
        for key, text in sorted(signoff_items.items()):
            if f"/{label}/" in key:
                out.write(f"  sign-off {key}: {text}\n")

    # where each register and its leaf stand, and how its arrival splits
    out.write("\nleaf of each register by stage (slow corner): net, sinks, buffer, buffer input arrival,"
              " buffer delay, wire to the register, register and buffer location (um), hold cells in the leaf's box\n")
    for name in traced:
        out.write(f"\n{name}" + (f"  (step: {step[name][2]})" if name in step else "") + "\n")
        before = data["3_6_place_repair_timing", "slow"][1].get(name)
        if before:
            out.write(f"  {'placed':8} {before['leaf_net']:28} register at {before['x']}, {before['y']}\n")
        for stage in STAGES:
            row = data[stage, "slow"][1][name]
            buffer_delay = float(row["driver_out"]) - float(row["driver_in"]) if row["driver_in"] != "-" else float("nan")
            wire = float(row["arrival"]) - float(row["driver_out"])
            out.write(f"  {stage:8} {row['leaf_net']:28} {row['sinks']:>3} {row['driver_master']:20} in {row['driver_in']:>8}"
                      f" buffer {buffer_delay:6.1f} wire {wire:5.1f}  at {row['x']}, {row['y']}"
                      f"  buffer {row['driver_x']}, {row['driver_y']}  hold {row['leaf_hold_cells']}\n")
    out.close()


if __name__ == "__main__":
    main()
