#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    sys.exit(f"scan shift: {message}")


def verilog_name(name):
    name = name.replace("\\", "")
    if SIMPLE_NAME.match(name):
        return name
    return "\\" + name + " "


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 5:
                    fail(f"{path}:{number}: chain line needs INDEX CLOCK LENGTH INVERSION")
                chains.append({
                    "index": int(words[1]),
                    "clock": words[2],
                    "length": int(words[3]),
                    "inversion": int(words[4]),
                    "cells": [],
                })
            elif len(words) == 2 and chains and words[1] in ("0", "1"):
                chains[-1]["cells"].append((words[0], int(words[1])))
            else:
                fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if not chains:
        fail(f"{path} holds no chains")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['cells'])} flops for a length of {chain['length']}")
    indexes = [chain["index"] for chain in chains]
    if len(set(indexes)) != len(indexes):
        fail(f"{path} repeats a chain index")
    return chains


def apply_case(chains, path):
    by_index = {chain["index"]: chain for chain in chains}
    with open(path) as case_file:
        for number, line in enumerate(case_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] in ("swap", "invert") and int(words[1]) not in by_index:
                fail(f"{path}:{number}: no chain {words[1]}")
            if words[0] == "swap" and len(words) == 4:
                chain = by_index[int(words[1])]
                first, second = int(words[2]), int(words[3])
                cells = chain["cells"]
                (name_first, inversion_first), (name_second, inversion_second) = cells[first], cells[second]
                cells[first] = (name_second, inversion_first)
                cells[second] = (name_first, inversion_second)
            elif words[0] == "invert" and len(words) == 2:
                chain = by_index[int(words[1])]
                chain["inversion"] ^= 1
            else:
                fail(f"{path}:{number}: unknown case line: {line.strip()}")


def read_netlist(path, top):
    with open(path) as netlist_file:
        text = netlist_file.read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, re.M):
        direction, _, high, low = match.group(1), match.group(2), match.group(3), match.group(4)
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in match.group(5).split(","):
            ports.append((direction, name.strip(), width, high, low))
    instances = set()
    scan_flops = set()
    for statement in body.split(";"):
        match = re.match(r"\s*[A-Za-z_][A-Za-z0-9_$]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", statement)
        if match:
            name = match.group(1).lstrip("\\")
            instances.add(name)
            if re.search(r"\.SI\s*\(", statement):
                scan_flops.add(name)
    return text, ports, instances, scan_flops


def map_cells(text, maps):
    for old, new in maps:
        text = re.sub(r"(\w)" + re.escape(old) + r"\b", r"\1" + new, text)
    return text


def testbench(top, ports, chains, period, clock_offset, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    clocks = sorted({chain["clock"] for chain in chains})
    port_names = {name for _, name, _, _, _ in ports}
    for name in clocks + ["scan_en", "scan_in", "scan_out"]:
        if name not in port_names:
            fail(f"{top} has no port {name}")
    scan_in_width = next(width for _, name, width, _, _ in ports if name == "scan_in")
    for chain in chains:
        if chain["index"] >= scan_in_width:
            fail(f"chain {chain['index']} has no scan_in bit")

    for direction, name, width, high, low in ports:
        vector = f"[{high}:{low}] " if high is not None else ""
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _, _, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    lines.append("  // clocks")
    for number, clock in enumerate(clocks):
        lines += [
            "  initial begin",
            f"    #{number * clock_offset};",
            f"    forever #{period / 2} {clock} = ~{clock};",
            "  end",
        ]
    lines += ["", "  integer errors = 0;", ""]

    for chain in chains:
        index, length, clock = chain["index"], chain["length"], chain["clock"]
        mask = "".join(str(inversion) for _, inversion in reversed(chain["cells"]))
        state = ",\n    ".join(f"dut.{verilog_name(name)}.QN" for name, _ in reversed(chain["cells"]))
        lines += [
            f"  // chain {index}",
            f"  logic [{length - 1}:0] history_{index} = '0;",
            f"  integer edges_{index} = 0;",
            f"  integer checks_{index} = 0;",
            f"  wire [{length - 1}:0] state_{index} = {{",
            f"    {state}}};",
            f"  wire [{length - 1}:0] expected_{index} = history_{index} ^ {length}'b{mask};",
            "",
            f"  always @(posedge {clock}) begin",
            f"    history_{index} <= (history_{index} << 1) | scan_in[{index}];",
            f"    edges_{index} <= edges_{index} + 1;",
            "  end",
            "",
            f"  always @(negedge {clock}) begin",
            f"    if (edges_{index} >= {length}) begin",
            f"      checks_{index} = checks_{index} + 1;",
            f"      if (state_{index} !== expected_{index}) begin",
            "        errors = errors + 1;",
            "        if (errors <= 20)",
            f"          $error(\"chain {index}: flop %0d holds %b, expected %b, after %0d shifts\", "
            f"first_difference(state_{index}, expected_{index}), "
            f"state_{index}[first_difference(state_{index}, expected_{index})], "
            f"expected_{index}[first_difference(state_{index}, expected_{index})], edges_{index});",
            "      end",
            f"      if (scan_out[{index}] !== (history_{index}[{length - 1}] ^ 1'b{chain['inversion']})) begin",
            "        errors = errors + 1;",
            "        if (errors <= 20)",
            f"          $error(\"chain {index}: scan_out is %b, expected %b, after %0d shifts\", "
            f"scan_out[{index}], history_{index}[{length - 1}] ^ 1'b{chain['inversion']}, edges_{index});",
            "      end",
            "    end",
            f"    scan_in[{index}] <= $urandom;",
            "  end",
            "",
        ]

    widest = max(chain["length"] for chain in chains)
    enough = " && ".join(f"checks_{chain['index']} >= {chain['length']}" for chain in chains)
    lines += [
        f"  function automatic integer first_difference(input logic [{widest - 1}:0] observed, input logic [{widest - 1}:0] expected);",
        f"    for (integer position = 0; position < {widest}; position = position + 1)",
        "      if (observed[position] !== expected[position])",
        "        return position;",
        "    return 0;",
        "  endfunction",
        "",
        "  initial begin",
        f"    #({cycles} * {period});",
        f"    if (errors == 0 && {enough})",
        f"      $display(\"SCAN SHIFT PASS: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops, {cycles} cycles\");",
        "    else",
        "      $error(\"SCAN SHIFT FAIL: %0d errors\", errors);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench of a stitched netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the testbench, the netlist copy and the file list")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, referenced in place")
    parser.add_argument("--map", nargs="*", default=[], metavar="OLD=NEW", help="cell name suffixes to rename in the netlist copy")
    parser.add_argument("--case", help="changes to the chain file, for a bad input")
    parser.add_argument("--period", type=float, default=10.0)
    args = parser.parse_args()
    for path in [args.netlist, args.chains] + args.models + ([args.case] if args.case else []):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    chains = read_chains(args.chains)
    if args.case:
        apply_case(chains, args.case)
    text, ports, instances, scan_flops = read_netlist(args.netlist, args.top)
    missing = [name for chain in chains for name, _ in chain["cells"] if name.replace("\\", "") not in instances]
    if missing:
        fail(f"{len(missing)} chain flops are not in the netlist, such as {missing[0]}")
    listed = sum(chain["length"] for chain in chains)
    chained = {name.replace("\\", "") for chain in chains for name, _ in chain["cells"]}
    if len(chained) != listed:
        fail("a flop is listed twice")
    unchained = scan_flops - chained
    if unchained:
        fail(f"{len(unchained)} scan flops of the netlist are in no chain, such as {sorted(unchained)[0]}")

    os.makedirs(args.out, exist_ok=True)
    netlist_copy = os.path.join(args.out, "netlist.v")
    with open(netlist_copy, "w") as out:
        out.write(map_cells(text, [pair.split("=", 1) for pair in args.map]))
    cycles = 2 * max(chain["length"] for chain in chains) + 16
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(args.top, ports, chains, args.period, 3, cycles))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        for path in args.models + [netlist_copy, bench]:
            out.write(os.path.abspath(path) + "\n")
    print(f"scan shift: {len(chains)} chains, {listed} flops, {cycles} cycles, testbench in {bench}")


if __name__ == "__main__":
    main()
