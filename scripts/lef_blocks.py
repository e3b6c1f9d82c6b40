#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lef_blocks.py : two abstracts equal but for the order of their pins
# -----------------------------------------------------------------------------
"""Usage: lef_blocks.py FIRST.lef SECOND.lef

Exits 0 when both files hold the same lines outside their PIN blocks, in the
same order, and the same PIN blocks in any order; else prints what differs
and exits 1."""
import sys


def split(path):
    other, pins, block = [], {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if block is None and len(words) == 2 and words[0] == "PIN":
                block = [words[1], [line]]
                continue
            if block is not None:
                block[1].append(line)
                if words == ["END", block[0]]:
                    if block[0] in pins:
                        sys.exit(f"lef_blocks: pin {block[0]} twice in {path}")
                    pins[block[0]] = "".join(block[1])
                    block = None
                continue
            other.append(line)
    if block is not None:
        sys.exit(f"lef_blocks: pin {block[0]} not closed in {path}")
    return other, pins


if len(sys.argv) != 3:
    sys.exit(__doc__)
first_other, first_pins = split(sys.argv[1])
second_other, second_pins = split(sys.argv[2])
faults = []
if first_other != second_other:
    faults.append("lines outside the pins differ")
for name in sorted(set(first_pins) | set(second_pins)):
    if first_pins.get(name) != second_pins.get(name):
        faults.append(f"pin {name} differs")
for fault in faults[:20]:
    print(f"FAIL lef_blocks: {fault}")
sys.exit(1 if faults else 0)
