#!/usr/bin/env python3
# fan-in cone of registers in a mapped netlist, back to registers, ports and constants,
# as the list of gates from which a change's edits are written
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
netlist, registers = sys.argv[1], sys.argv[2:]

cells = {}
driver = {}
text = open(netlist).read()
for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net.strip()] = name


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


for register in registers:
    matches = [name for name in cells if register in name and is_register(cells[name][0])]
    for name in matches:
        master, pins = cells[name]
        print(f"{name} {master} D={pins.get('D')}")
        seen = set()
        frontier = [pins.get("D", "").strip()]
        while frontier:
            net = frontier.pop()
            if net in seen or net not in driver:
                if net not in seen:
                    print(f"  {net}: port or constant")
                seen.add(net)
                continue
            seen.add(net)
            gate = driver[net]
            gate_master, gate_pins = cells[gate]
            inputs = {pin: value.strip() for pin, value in gate_pins.items() if pin not in OUTPUTS}
            if is_register(gate_master):
                print(f"  {net}: {gate_master} {gate}")
                continue
            print(f"  {net} = {gate_master} {gate} {inputs}")
            frontier.extend(inputs.values())
