#!/usr/bin/env python3
"""Fold copies of a clock gate onto the gate that they copy, in a flat gate-level netlist.

A copy is an instance named NAME_copyN beside an instance NAME of the same cell. Every
input pin of the copy must be on the same net as the same pin of NAME, so that both
drive the same gated clock; otherwise the script stops. The copy is removed, and every
pin on its output net is moved to NAME's output net. The output net of a copy may appear
only in pin connections, or the script stops.

usage: fold_gate_copies.py IN.v OUT.v [CELL_PREFIX]
CELL_PREFIX, by default ICG, selects the clock gate cells. Ends with a line
'fold_gate_copies: PASS (...)' or 'fold_gate_copies: FAIL (...)'.
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*(?:,|$))", re.S)


def fail(message):
    print(f"fold_gate_copies: FAIL ({message})")
    return 1


def name_of(raw):
    raw = raw.strip()
    return raw[1:] if raw.startswith("\\") else raw


def main(argv):
    if len(argv) not in (3, 4):
        return fail("usage: fold_gate_copies.py IN.v OUT.v [CELL_PREFIX]")
    source, target = argv[1], argv[2]
    prefix = argv[3] if len(argv) == 4 else "ICG"
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        return fail(f"cannot read {source}: {error.strerror}")

    gates = {}
    for match in INSTANCE.finditer(text):
        cell, raw_name, body = match.group(2), match.group(3), match.group(4)
        if not cell.startswith(prefix):
            continue
        pins = {}
        for pin in PIN.finditer(body.strip()):
            pins[pin.group(1)] = pin.group(2)
        if not pins:
            return fail(f"instance {name_of(raw_name)} of {cell} has no pin that can be read")
        gates[name_of(raw_name)] = (cell, pins, match)
    if not gates:
        return fail(f"no instance of a {prefix} cell in {source}")

    outputs = ("GCLK",)
    copies = {}
    for name, (cell, pins, match) in gates.items():
        found = re.match(r"^(.*)_copy\d+$", name)
        if not found:
            continue
        original = found.group(1)
        if original not in gates:
            return fail(f"{name} copies {original}, which is not in the netlist")
        original_cell, original_pins, _ = gates[original]
        if original_cell != cell:
            return fail(f"{name} is a {cell}, {original} a {original_cell}")
        if set(pins) != set(original_pins):
            return fail(f"{name} and {original} have different pins")
        for pin, net in pins.items():
            if pin in outputs:
                continue
            if net != original_pins[pin]:
                return fail(f"{name}/{pin} is on {net}, {original}/{pin} on {original_pins[pin]}")
        for pin in outputs:
            if pin not in pins:
                return fail(f"{name} has no {pin} pin")
        copies[name] = original

    # the output net of each copy goes to its original's output net
    moves = {}
    for name, original in copies.items():
        moves[gates[name][1]["GCLK"]] = gates[original][1]["GCLK"]

    removed = {gates[name][2].span() for name in copies}
    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    moved = 0
    for old, new in moves.items():
        pattern = re.compile(r"(\.\w+\(\s*)" + re.escape(old) + r"(\s*\))")
        text, count = pattern.subn(lambda m: m.group(1) + new + m.group(2), text)
        moved += count
        # anything left other than the declaration is a use that the script does not move
        rest = [line for line in text.splitlines()
                if re.search(r"(?<![\w$\\])" + re.escape(old) + r"(?![\w$])", line)
                and not re.match(r"^\s*wire\b", line)]
        if rest:
            return fail(f"net {old} of a copy is also used outside a pin: {rest[0].strip()}")

    with open(target, "w") as handle:
        handle.write(text)
    originals = len(set(copies.values()))
    print(f"fold_gate_copies: PASS ({len(copies)} copies folded onto {originals} gates, "
          f"{moved} pins moved, {len(gates) - len(copies)} gates left)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
