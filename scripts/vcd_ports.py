#!/usr/bin/env python3

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(?:\[[^\]]+\])?\s*(\w+)")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"vcd_ports: FAIL ({message})", file=sys.stderr)
    return 1


def top_ports(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    start = re.search(rf"^\s*module\s+{module}\b", text, re.M)
    if not start:
        raise Unreadable(f"{path} has no module {module}")
    header = text[start.end():text.index(");", start.end())]
    ports = [match.group(2) for match in map(PORT.match, header.splitlines()) if match]
    if not ports:
        raise Unreadable(f"{path} declares no port of {module}")
    return ports


# The header is kept for the scope of the design alone, with only the variables
# that are its ports; value changes of every other variable are dropped. Clock
# gates of the kit are found by their pins, and their rising edges are counted.
def filter_vcd(source, sink, scope, ports):
    path = []
    kept = {}
    header = []
    timescale = None
    wanted = set(ports)
    gate_pins = {}
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += next(source).split()
            timescale = " ".join(words[1:words.index("$end")])
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            if not path:
                raise Unreadable(f"line {number}: $upscope outside any scope")
            path.pop()
        elif words[0] == "$var":
            if len(words) < 6 or words[-1] != "$end":
                raise Unreadable(f"line {number} not understood: {line.strip()[:80]}")
            if path == scope and words[4] in wanted:
                kept.setdefault(words[3], []).append(words[4])
                header.append(line.strip())
            if path[:len(scope)] == scope and len(path) > len(scope) and words[4] in ("CLK", "GCLK"):
                gate_pins.setdefault(".".join(path[len(scope):]), {})[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            break
    else:
        raise Unreadable("no $enddefinitions in the dump")

    gates = {name: pins for name, pins in gate_pins.items() if len(pins) == 2}
    counted = {code: 0 for pins in gates.values() for code in pins.values()}
    levels = {}

    found = {name for names in kept.values() for name in names}
    missing = [port for port in ports if port not in found]
    if missing:
        raise Unreadable(f"scope {'.'.join(scope)} lacks {len(missing)} ports, first {missing[0]}")
    if timescale is None:
        raise Unreadable("no $timescale in the dump")

    sink.write(f"$timescale {timescale} $end\n")
    for name in scope:
        sink.write(f"$scope module {name} $end\n")
    for line in header:
        sink.write(line + "\n")
    for name in scope:
        sink.write("$upscope $end\n")
    sink.write("$enddefinitions $end\n")

    stamp = None
    changes = 0
    for number, line in enumerate(source, number + 1):
        first = line[:1]
        if first == "#":
            stamp = line
            continue
        if first in "01xzXZ":
            code = line[1:].rstrip("\n")
        elif first in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                raise Unreadable(f"line {number} not understood: {line.strip()[:80]}")
            code = parts[1]
        elif first == "$" or not line.strip():
            if line.startswith(("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end", "$comment")):
                continue
            raise Unreadable(f"line {number} not understood: {line.strip()[:80]}")
        else:
            raise Unreadable(f"line {number} not understood: {line.strip()[:80]}")
        if code in counted:
            if first == "1" and levels.get(code) == "0":
                counted[code] += 1
            levels[code] = first
        if code in kept:
            if stamp is not None:
                sink.write(stamp)
                stamp = None
            sink.write(line)
            changes += 1
    if stamp is not None:
        sink.write(stamp)
    if changes == 0:
        raise Unreadable("no value change of a port")
    rates = {}
    for name, pins in gates.items():
        rises = counted[pins["CLK"]]
        if rises == 0:
            raise Unreadable(f"clock gate {name} has no clock edge")
        rates[name] = (rises, counted[pins["GCLK"]])
    return len(found), changes, rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="Verilog file of the top module")
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True, help="scope of the design in the dump, as tb.dut")
    parser.add_argument("--vcd", default="-")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gates", help="table of clock edges in and out of each clock gate")
    args = parser.parse_args()

    try:
        ports = top_ports(args.top, args.module)
        source = sys.stdin if args.vcd == "-" else open(args.vcd)
        with open(args.out, "w") as sink:
            count, changes, rates = filter_vcd(iter(source), sink, args.scope.split("."), ports)
    except OSError as error:
        return fail(f"cannot read {args.vcd}: {error.strerror}")
    except Unreadable as error:
        return fail(str(error))
    if args.gates:
        if not rates:
            return fail(f"no clock gate under {args.scope}")
        with open(args.gates, "w") as table:
            table.write("instance\tclock_rises\tgated_rises\n")
            for name in sorted(rates):
                table.write(f"{name}\t{rates[name][0]}\t{rates[name][1]}\n")
    print(f"vcd_ports: PASS ({count} ports of {args.scope}, {changes} value changes, {len(rates)} clock gates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
