#!/usr/bin/env python3
# Synthesized netlist difference

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")


def instances(path):
    text = open(path).read()
    return {name.lstrip("\\"): cell for cell, name in INSTANCE.findall(text) if cell not in ("module", "input", "output", "wire")}


def main():
    before, after = instances(sys.argv[1]), instances(sys.argv[2])
    registers_before = {name for name, cell in before.items() if SEQUENTIAL.match(cell)}
    registers_after = {name for name, cell in after.items() if SEQUENTIAL.match(cell)}
    print(f"DIFFERENCE cells {len(before)} before, {len(after)} after")
    print(f"DIFFERENCE registers and clock gates {len(registers_before)} before, {len(registers_after)} after")
    for name in sorted(registers_after - registers_before):
        print(f"DIFFERENCE added {after[name]} {name}")
    for name in sorted(registers_before - registers_after):
        print(f"DIFFERENCE removed {before[name]} {name}")
    logic_before = Counter(cell for name, cell in before.items() if not SEQUENTIAL.match(cell))
    logic_after = Counter(cell for name, cell in after.items() if not SEQUENTIAL.match(cell))
    print(f"DIFFERENCE logic cells {sum(logic_before.values())} before, {sum(logic_after.values())} after")


if __name__ == "__main__":
    main()
