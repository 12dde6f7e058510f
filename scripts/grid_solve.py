#!/usr/bin/env python3
"""Resistive solve of the routed power grid, with the memories' supply strips joined or apart.

Runs OpenROAD's static drop analysis on a copy of the routed block in which each memory view
may give its supply strips pins of their own, fed only at the block's supply pins. Cell power
is sign-off's per-instance power; each memory gets the specification's estimate on top.

Cases:
  joined  the memory views as delivered, all strips of a rail one node (as sign-off reads them)
  even    each strip a node of its own, the memory's current spread evenly over its strips
  worst   half of the memory's current on the quarter of its strips nearest the die's middle
          row, the rest on the other strips in groups of up to three neighbours

With --reference, the joined case is compared with another analysis's voltage and current
files over the whole map, against the limits given. Exits non-zero when a solve fails, when
its current does not balance, or when the comparison misses a limit.
"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

import numpy as np
import pandas as pd

MEMORY_MASTERS = ("fakeram7_256x256", "fakeregfile_64x64")
RAILS = ("VDD", "VSS")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True, help="derived platform folder")
    parser.add_argument("--power", required=True, help="per-instance power at SS (instance, cell, ..., total_w)")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--cases", default="joined,even,worst")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--sram-mw", type=float, default=6.0, help="added to each 256x256 memory")
    parser.add_argument("--regfile-mw", type=float, default=1.5, help="added to each 1R1W memory")
    parser.add_argument("--limit-mv", type=float, default=18.9)
    parser.add_argument("--goal-mv", type=float, default=None, help="the block's share of the limit")
    parser.add_argument("--reference", help="folder with NET.voltage.csv and NET.current.csv to compare a case with")
    parser.add_argument("--compare-case", default="joined", help="the case compared with the reference")
    parser.add_argument("--pin-mv", type=float, default=0.5)
    parser.add_argument("--pin-share", type=float, default=0.99)
    parser.add_argument("--memory-mv", type=float, default=0.5)
    parser.add_argument("--end-current-pct", type=float, default=5.0)
    parser.add_argument("--fill-missing", action="store_true",
                        help="give an instance of the layout that the power list lacks the mean power of its cell in the list (trial layouts)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=6)
    return parser.parse_args()


# memory views

def read_lef_macro(path):
    with open(path) as lef:
        return lef.read()


def supply_strips(text, pin):
    """RECT lines of a supply pin, in the order of their y."""
    match = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (pin, pin), text, re.S | re.M)
    if not match:
        raise SystemExit("no pin %s in the memory view" % pin)
    body = match.group(1)
    layers = set(re.findall(r"LAYER (\S+) ;", body))
    if len(layers) != 1:
        raise SystemExit("pin %s has shapes on %s, expected one layer" % (pin, sorted(layers)))
    rects = [tuple(float(v) for v in m) for m in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)]
    rects.sort(key=lambda r: r[1])
    return match, layers.pop(), rects


def pin_text(name, use, layer, rects):
    lines = ["  PIN %s" % name, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT", "      LAYER %s ;" % layer]
    lines += ["      RECT %.3f %.3f %.3f %.3f ;" % r for r in rects]
    lines += ["    END", "  END %s" % name, ""]
    return "\n".join(lines)


def strip_groups(count, case, quarter_end):
    """Lists of strip indices (in order of y), one list a pin."""
    if case == "even":
        return [[i] for i in range(count)]
    quarter = math.ceil(count / 4)
    if quarter_end == "low":
        single = list(range(quarter))
        rest = list(range(quarter, count))
    else:
        single = list(range(count - quarter, count))
        rest = list(range(count - quarter))
    groups = [[i] for i in single]
    # the other strips in as many pins as the quarter has, so each half of the current
    # goes to one side
    bounds = np.linspace(0, len(rest), quarter + 1).round().astype(int)
    groups += [rest[bounds[k]:bounds[k + 1]] for k in range(quarter) if bounds[k + 1] > bounds[k]]
    return groups


def split_view(text, case, quarter_end):
    for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        match, layer, rects = supply_strips(text, pin)
        pins = []
        for number, group in enumerate(strip_groups(len(rects), case, quarter_end)):
            name = pin if number == 0 else "%s_%d" % (pin, number)
            pins.append(pin_text(name, use, layer, [rects[i] for i in group]))
        text = text[:match.start()] + "".join(pins) + text[match.end():]
    return text


def memory_placements(def_file):
    """Instance, master, orientation and y of each memory, and the die's height."""
    placements = []
    die_y = None
    pattern = re.compile(r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)" % "|".join(MEMORY_MASTERS))
    with open(def_file) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die_y = (numbers[1], numbers[3])
            match = pattern.match(line)
            if match:
                placements.append((match.group(1), match.group(2), match.group(5), int(match.group(4))))
            if line.startswith("END COMPONENTS"):
                break
    return placements, die_y


def quarter_ends(placements, die_y, sizes, dbu=1000):
    """For each memory master, the end of its strips (in the view's own y) facing the die's middle row."""
    middle = (die_y[0] + die_y[1]) / 2
    ends = {}
    for name, master, orient, y in placements:
        centre = y + sizes[master] * dbu / 2
        south_faces_middle = centre > middle
        flipped = orient in ("S", "FS")
        end = "low" if south_faces_middle != flipped else "high"
        if ends.setdefault(master, end) != end:
            ends[master] = None
    return ends


def write_views(platform, out, case, ends):
    paths = []
    for master in MEMORY_MASTERS:
        text = read_lef_macro(os.path.join(platform, "lef", master + ".lef"))
        if case != "joined":
            text = split_view(text, case, ends[master])
        path = os.path.join(out, "lef", master + ".lef")
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as lef:
            lef.write(text)
        paths.append(path)
    return paths


def view_size(platform, master):
    text = read_lef_macro(os.path.join(platform, "lef", master + ".lef"))
    return float(re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).group(2))


# power list

def layout_instances(def_file):
    """Instance name (without escapes) and cell of each component of the DEF."""
    names, cells = [], []
    pattern = re.compile(r"^\s*- (\S+) (\S+)")
    with open(def_file) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line) if inside else None
            if match:
                names.append(match.group(1).replace("\\", ""))
                cells.append(match.group(2))
    return pd.DataFrame({"instance": names, "cell": cells})


def write_power(power_file, def_file, out, sram_mw, regfile_mw, fill_missing):
    table = pd.read_csv(power_file, sep="\t")
    for column in ("instance", "cell", "total_w"):
        if column not in table.columns:
            raise SystemExit("%s has no column %s" % (power_file, column))
    table = table[["instance", "cell", "total_w"]]
    substituted = 0.0
    layout = layout_instances(def_file)
    missing = layout[~layout["instance"].isin(table["instance"])]
    if len(missing) and fill_missing:
        means = table.groupby("cell")["total_w"].mean()
        filled = missing.assign(total_w=missing["cell"].map(means).fillna(0.0))
        substituted = float(filled["total_w"].sum())
        table = pd.concat([table[table["instance"].isin(layout["instance"])], filled], ignore_index=True)
        print("power list: %d instances of the layout missing, given %.2f mW by their cells' means; %d listed instances not in the layout"
              % (len(missing), substituted * 1e3, int((~table["instance"].isin(layout["instance"])).sum())))
    elif len(missing):
        raise SystemExit("%d instances of the layout are not in %s, first %s" % (len(missing), power_file, missing["instance"].iloc[0]))
    extra = {"fakeram7_256x256": sram_mw * 1e-3, "fakeregfile_64x64": regfile_mw * 1e-3}
    watts = table["total_w"] + table["cell"].map(extra).fillna(0.0)
    table = table.assign(watts=watts)
    path = os.path.join(out, "power.txt")
    with open(path, "w") as listing:
        for name, value in zip(table["instance"], table["watts"]):
            listing.write("{%s} %.6e\n" % (name, value))
    memories = table[table["cell"].isin(MEMORY_MASTERS)]
    return path, float(watts.sum()), float(memories["watts"].sum())


# solves

def solve(args, case, net, lefs, power_path):
    folder = os.path.join(args.out, case)
    stem = os.path.join(folder, net)
    env = dict(os.environ)
    tech = os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")
    cells = [os.path.join(args.platform, "lef", name) for name in sorted(os.listdir(os.path.join(args.platform, "lef")))
             if name.startswith("asap7sc7p5t_") and name.endswith(".lef")]
    env.update(GRID_LEFS=" ".join([tech] + cells + lefs), GRID_DEF=os.path.abspath(args.def_file),
               GRID_RC=os.path.join(args.platform, "setRC.tcl"), GRID_POWER=power_path,
               GRID_VOLTS=str(args.volts), GRID_NET=net, GRID_OUT=stem)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "grid_solve.tcl")
    with open(stem + ".log", "w") as log:
        result = subprocess.run([args.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.abspath(script)],
                                stdout=log, stderr=subprocess.STDOUT, env=env, cwd=folder)
    return case, net, result.returncode, stem


def read_voltages(stem, net, volts):
    table = pd.read_csv(stem + ".voltage.csv")
    table.columns = [c.strip() for c in table.columns]
    nominal = volts if net == "VDD" else 0.0
    table["drop_mv"] = (nominal - table["Voltage"]).abs() * 1e3
    return table


def read_currents(stem):
    table = pd.read_csv(stem + ".current.csv")
    table.columns = ["layer0", "x0", "y0", "layer1", "x1", "y1", "current"]
    return table


def supply_pin_boxes(def_file, net):
    """M7 supply pins of the net, one box (x0, y0, x1, y1) in um for each strap end."""
    ends = {}
    with open(def_file) as text:
        inside = False
        current = None
        shapes = []
        middle = None
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                middle = (numbers[1] + numbers[3]) / 2
            if line.startswith("PINS"):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
            if match:
                current = match.group(2)
                shapes = []
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and current == net:
                if match.group(1) != "M7":
                    raise SystemExit("supply pin of %s on %s" % (net, match.group(1)))
                shapes.append([int(v) for v in match.groups()[1:]])
            match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and current == net:
                x, y = int(match.group(1)), int(match.group(2))
                if match.group(3) != "N":
                    raise SystemExit("supply pin with orientation %s" % match.group(3))
                for shape in shapes:
                    box = (x + shape[0], y + shape[1], x + shape[2], y + shape[3])
                    key = (box[0], box[2], box[1] < middle)
                    old = ends.get(key, box)
                    ends[key] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
                shapes = []
    return [tuple(v / 1000 for v in box) for _, box in sorted(ends.items())]


def end_currents(currents, boxes):
    """Current into each supply pin: the sum over the wires that leave its box."""
    def inside(x, y, box):
        return (x >= box[0] - 1e-6) & (x <= box[2] + 1e-6) & (y >= box[1] - 1e-6) & (y <= box[3] + 1e-6)
    result = []
    top = currents[(currents["layer0"] == "M7") | (currents["layer1"] == "M7")]
    for box in boxes:
        in0 = inside(top["x0"], top["y0"], box)
        in1 = inside(top["x1"], top["y1"], box)
        result.append(float(top.loc[in0 != in1, "current"].abs().sum()))
    return np.array(result)


def summarise(args, case, net, stem, boxes, total_w):
    voltages = read_voltages(stem, net, args.volts)
    currents = read_currents(stem)
    ends = end_currents(currents, boxes)
    supplied = ends.sum()
    expected = total_w / args.volts
    balance = abs(supplied - expected) / expected
    memory = voltages[voltages["Instance"].str.contains("u_macro$", regex=True)]
    memory = memory[memory["Instance"].map(lambda name: not re.search(r"u_macro_\d+$", name))]
    worst = voltages.loc[voltages["drop_mv"].idxmax()]
    return {
        "case": case, "net": net, "rows": len(voltages),
        "worst_mv": float(worst["drop_mv"]), "worst_at": "%s (%.1f, %.1f)" % (worst["Instance"], worst["X location"], worst["Y location"]),
        "p99_mv": float(np.percentile(voltages["drop_mv"], 99)),
        "memory_max_mv": float(memory["drop_mv"].max()) if len(memory) else float("nan"),
        "memory_min_mv": float(memory["drop_mv"].min()) if len(memory) else float("nan"),
        "supplied_ma": supplied * 1e3, "expected_ma": expected * 1e3, "balance": balance,
        "end_max_ma": float(ends.max() * 1e3), "end_min_ma": float(ends.min() * 1e3),
    }, voltages, ends


def compare(args, net, voltages, ends, boxes, reference):
    ref_v = read_voltages(os.path.join(reference, net), net, args.volts)
    key = ["Instance", "Terminal", "Layer", "X location", "Y location"]
    merged = voltages.merge(ref_v, on=key, suffixes=("", "_ref"), how="outer", indicator=True)
    unmatched = int((merged["_merge"] != "both").sum())
    both = merged[merged["_merge"] == "both"]
    difference = (both["Voltage"] - both["Voltage_ref"]).abs() * 1e3
    is_memory = both["Instance"].str.contains(r"u_macro$", regex=True)
    cells = difference[~is_memory]
    memories = difference[is_memory]
    ref_ends = end_currents(read_currents(os.path.join(reference, net)), boxes)
    relative = np.abs(ends - ref_ends) / np.maximum(ref_ends, 1e-12)
    checks = [
        ("%s rows in one map only" % net, unmatched, unmatched == 0),
        ("%s cell pins within %.1f mV" % (net, args.pin_mv), float((cells <= args.pin_mv).mean()), float((cells <= args.pin_mv).mean()) >= args.pin_share),
        ("%s largest cell pin difference (mV)" % net, float(cells.max()), True),
        ("%s largest memory node difference (mV)" % net, float(memories.max()) if len(memories) else float("nan"),
         len(memories) > 0 and float(memories.max()) <= args.memory_mv),
        ("%s largest strap-end current difference (%%)" % net, float(relative.max() * 100), float(relative.max() * 100) <= args.end_current_pct),
    ]
    return checks


def main():
    args = parse_args()
    args.platform = os.path.abspath(args.platform)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    cases = args.cases.split(",")
    placements, die_y = memory_placements(args.def_file)
    if len(placements) == 0:
        raise SystemExit("no memory in %s" % args.def_file)
    sizes = {master: view_size(args.platform, master) for master in MEMORY_MASTERS}
    ends = quarter_ends(placements, die_y, sizes)
    mixed = sorted(master for master, end in ends.items() if end is None)
    if "worst" in cases and mixed:
        raise SystemExit("memories of %s face the middle with different ends, so the worst case has no one view for them"
                         % " and ".join(mixed))
    power_path, total_w, memory_w = write_power(args.power, args.def_file, args.out, args.sram_mw, args.regfile_mw, args.fill_missing)
    print("power %.2f mW, of which memories %.2f mW; worst-case quarter of strips: %s"
          % (total_w * 1e3, memory_w * 1e3, ", ".join("%s %s y" % (m, e or "mixed") for m, e in sorted(ends.items()))))

    jobs = []
    for case in cases:
        folder = os.path.join(args.out, case)
        os.makedirs(folder, exist_ok=True)
        lefs = write_views(args.platform, folder, case, ends)
        for net in RAILS:
            jobs.append((case, net, lefs))
    failed = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(solve, args, case, net, lefs, power_path) for case, net, lefs in jobs]
        for future in concurrent.futures.as_completed(futures):
            case, net, code, stem = future.result()
            log = open(stem + ".log").read()
            if code != 0 or "grid solve finished" not in log or not os.path.exists(stem + ".voltage.csv"):
                failed.append("%s %s: exit %d, see %s.log" % (case, net, code, stem))
            results[(case, net)] = stem
    if failed:
        print("\n".join(failed))
        return 1

    status = 0
    summaries = {}
    lines = ["case    net  worst(mV)  p99(mV)  memory nodes(mV)  supplied/expected(mA)  strap end(mA)  worst at"]
    for case in cases:
        for net in RAILS:
            boxes = supply_pin_boxes(args.def_file, net)
            if not boxes:
                print("no supply pins of %s in %s" % (net, args.def_file))
                return 1
            summary, voltages, end = summarise(args, case, net, results[(case, net)], boxes, total_w)
            summaries[(case, net)] = summary
            lines.append("%-7s %-4s %9.2f %8.2f  %6.2f to %6.2f  %9.2f / %7.2f   %5.2f to %5.2f  %s" % (
                case, net, summary["worst_mv"], summary["p99_mv"], summary["memory_min_mv"], summary["memory_max_mv"],
                summary["supplied_ma"], summary["expected_ma"], summary["end_min_ma"], summary["end_max_ma"], summary["worst_at"]))
            if summary["balance"] > 0.005:
                lines.append("  current does not balance: %.2f%% of the cells' current unaccounted" % (summary["balance"] * 100))
                status = 1
            if case == args.compare_case and args.reference:
                for name, value, passed in compare(args, net, voltages, end, boxes, args.reference):
                    lines.append("  %-48s %10.4f  %s" % (name, value, "pass" if passed else "FAIL"))
                    if not passed:
                        status = 1
    if args.goal_mv is not None and "even" in cases:
        worst = max(summaries[("even", net)]["worst_mv"] for net in RAILS)
        lines.append("even spread: worst %.2f mV against the block's share of %.2f mV, %s"
                     % (worst, args.goal_mv, "met" if worst <= args.goal_mv else "missed"))
    report = "\n".join(lines)
    print(report)
    with open(os.path.join(args.out, "summary.txt"), "w") as summary_file:
        summary_file.write(report + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
