#!/usr/bin/env python3

import argparse
import glob
import gzip
import json
import math
import os
import re
import sys
import tomllib

GROUPS = (
    ("clock", "clock tree buffers and clock gates"),
    ("register", "registers"),
    ("logic", "other logic"),
    ("hold", "hold cells"),
    ("memory", "memories"),
    ("spare", "spare cells"),
    ("fill", "fill, decap and taps"),
)
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
CLOCK_GATE = re.compile(r"^\s*clock_gating_integrated_cell\s*:")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"power_groups: FAIL ({message})")
    return 1


def open_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "")


# views
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"class": "", "outputs": set()}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not masters[macro]["class"]:
                    masters[macro]["class"] = " ".join(words[1:])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


def read_liberty(paths):
    kinds = {}
    for path in paths:
        cell = None
        with open_text(path) as handle:
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    kinds.setdefault(cell, "combinational")
                elif cell is None:
                    continue
                elif CLOCK_GATE.match(line):
                    kinds[cell] = "clock_gate"
                elif SEQUENTIAL.match(line) and kinds[cell] != "clock_gate":
                    kinds[cell] = "sequential"
    return kinds


# layout: components, and the pins of clock nets
def read_def(path):
    components = {}
    clock_pins = []
    declared = {}
    section = None
    statement = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                declared[section] = int(words[1])
                counted = 0
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if counted != declared[section]:
                    raise Unreadable(f"{path} declares {declared[section]} {section.lower()} and holds {counted}")
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                if statement is not None:
                    raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
                counted += 1
                statement = {"pins": [], "clock": False, "open": True}
                if section == "COMPONENTS":
                    if len(words) < 3:
                        raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
                    components[plain(words[1])] = words[2]
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif statement is None:
                raise Unreadable(f"{path} line {number} not understood: {line.strip()}")
            else:
                text = line
            if section == "NETS":
                if statement["open"]:
                    head = text.split("+")[0]
                    statement["pins"] += [(plain(inst), pin) for inst, pin in PIN.findall(head) if inst != "PIN"]
                    statement["open"] = "+" not in text and not text.rstrip().endswith(";")
                if re.search(r"\+\s*USE\s+CLOCK\b", text):
                    statement["clock"] = True
            if line.rstrip().endswith(";"):
                if statement["clock"]:
                    clock_pins += statement["pins"]
                statement = None
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise Unreadable(f"{path} has no {section} section")
    return components, clock_pins


def read_power(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unreadable(f"{path} line 1 is not the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number} not understood: {line.strip()[:120]}")
            if fields[0] in rows:
                raise Unreadable(f"{path} line {number} repeats instance {fields[0]}")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Unreadable(f"{path} lists no instance")
    return rows


def classify(name, master, lef, liberty, clock_drivers):
    view = lef.get(master)
    if view is None:
        return None
    if view["class"] == "BLOCK":
        return "memory"
    if view["class"].startswith(FILL_CLASSES):
        return "fill"
    if re.match(r"spare_\d+_", name):
        return "spare"
    if name.startswith("hold"):
        return "hold"
    kind = liberty.get(master)
    if kind is None:
        return None
    if kind == "clock_gate":
        return "clock"
    if kind == "sequential":
        return "register"
    if name in clock_drivers:
        return "clock"
    return "logic"


def platform_views(platform):
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for kind in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise Unreadable(f"no {kind} {vt} SS library in {platform}")
            libs += found
    for memory in ("fakeram7_256x256", "fakeregfile_64x64"):
        lefs.append(os.path.join(platform, "lef", f"{memory}.lef"))
        libs.append(os.path.join(platform, "lib", "NLDM", f"{memory}.lib"))
    return lefs, libs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        lefs, libs = platform_views(args.platform)
        lef = read_lef(lefs)
        liberty = read_liberty(libs)
        components, clock_pins = read_def(args.def_file)
        power = read_power(args.power)
        with open_text(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        with open_text(args.limits) as handle:
            estimates = tomllib.loads(handle.read()).get("power", {}).get("macro_mw", {})
    except Unreadable as error:
        return fail(str(error))
    except (json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        return fail(f"cannot read {args.report} or {args.limits}: {error}")
    signoff = {}
    for figure in ("power_mw", "macro_power_mw"):
        value = figures.get(figure)
        if not isinstance(value, (int, float)):
            return fail(f"{args.report} has no figure {figure}")
        signoff[figure] = value

    # clock tree: the cells that drive a clock net
    clock_drivers = set()
    for inst, pin in clock_pins:
        master = components.get(inst)
        if master in lef and pin in lef[master]["outputs"]:
            clock_drivers.add(inst)

    # groups
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group, _ in GROUPS}
    clock_parts = {"buffers": [0, 0.0], "clock gates": [0, 0.0]}
    memories = {}
    for name, (cell, values) in power.items():
        master = components.get(name)
        if master is None:
            return fail(f"instance {name} of the power report is not in {args.def_file}")
        if master != cell:
            return fail(f"instance {name} is {cell} in the power report and {master} in {args.def_file}")
        group = classify(name, master, lef, liberty, clock_drivers)
        if group is None:
            return fail(f"instance {name} ({master}) cannot be classified: its cell has no LEF or Liberty view")
        row = sums[group]
        row[0] += 1
        for index, value in enumerate(values):
            row[index + 1] += value * 1e3
        if group == "clock":
            part = clock_parts["clock gates" if liberty.get(master) == "clock_gate" else "buffers"]
            part[0] += 1
            part[1] += values[3] * 1e3
        if group == "memory":
            memories[master] = memories.get(master, 0) + 1
    missing = sorted(set(components) - set(power))
    if missing:
        return fail(f"{len(missing)} instances of {args.def_file} are not in the power report, first {missing[0]}")

    # memory estimates that sign-off adds to the memories' Liberty power
    estimate = sum(count * float(estimates.get(master, 0.0)) for master, count in memories.items())
    listed = sum(row[4] for row in sums.values())
    total = listed + estimate
    memory_total = sums["memory"][4] + estimate

    lines = [f"power of {args.def_file} by group, from {args.power}",
             "the clock tree is the clock gates and the cells that drive a net marked USE CLOCK",
             "",
             f"{'':84} {'share of':>17}",
             f"{'group':36} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'report':>7} {'total':>9}",
             f"{'':36} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'%':>7} {'%':>9}"]
    for group, label in GROUPS:
        count, internal, switching, leakage, group_total = sums[group]
        with_estimate = group_total + (estimate if group == "memory" else 0.0)
        lines.append(f"{label:36} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {group_total:9.3f} "
                     f"{100 * group_total / listed:7.1f} {100 * with_estimate / total:9.1f}")
        if group == "clock":
            for part, (part_count, part_total) in clock_parts.items():
                lines.append(f"  {part:34} {part_count:7d} {'':9} {'':9} {'':9} {part_total:9.3f} "
                             f"{100 * part_total / listed:7.1f} {100 * part_total / total:9.1f}")
    totals = [sum(row[index] for row in sums.values()) for index in range(5)]
    lines.append(f"{'per-instance report':36} {totals[0]:7d} {totals[1]:9.3f} {totals[2]:9.3f} {totals[3]:9.3f} "
                 f"{totals[4]:9.3f} {100.0:7.1f} {100 * listed / total:9.1f}")
    lines.append(f"{'memory estimates':36} {'':7} {'':9} {'':9} {'':9} {estimate:9.3f} {'':7} {100 * estimate / total:9.1f}")
    lines.append(f"{'total with estimates':36} {'':7} {'':9} {'':9} {'':9} {total:9.3f} {'':7} {100.0:9.1f}")
    lines.append("")
    lines.append(f"memory estimates from {args.limits}, which sign-off adds to the memories' own power: " + ", ".join(
        f"{count} {master} at {float(estimates.get(master, 0.0)):.1f} mW" for master, count in sorted(memories.items())))
    lines.append(f"sign-off's power_mw {signoff['power_mw']:.3f} mW and macro_power_mw {signoff['macro_power_mw']:.3f} mW, "
                 f"here {total:.3f} mW and {memory_total:.3f} mW")
    text = "\n".join(lines)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    for figure, value in (("power_mw", total), ("macro_power_mw", memory_total)):
        if abs(value - signoff[figure]) > 0.001 + 1e-5 * abs(signoff[figure]):
            return fail(f"{figure} is {value:.3f} mW here and {signoff[figure]:.3f} mW in {args.report}, "
                        "so the power report and the sign-off figures are not of one run")
    print(f"power_groups: PASS ({len(power)} instances in {sum(1 for row in sums.values() if row[0])} groups)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
