#!/usr/bin/env python3
# Patch logic cell list

import json
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    module = json.load(open(source))["modules"]["lane_hold_logic"]

    # Name every bit after its port, or as an inner net
    bit_names = {}
    for port, entry in module["ports"].items():
        width = len(entry["bits"])
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                raise SystemExit(f"port {port} bit {index} is the constant {bit}")
            name = port if width == 1 else f"{port}[{index}]"
            if bit in bit_names and entry["direction"] == "output":
                raise SystemExit(f"output {name} is wired straight to {bit_names[bit]}")
            bit_names.setdefault(bit, name)

    # Write one line a cell and one a pin
    lines = []
    for count, (name, cell) in enumerate(sorted(module["cells"].items()), 1):
        lines.append(f"cell {count} {cell['type']}")
        for pin, bits in cell["connections"].items():
            if len(bits) != 1 or isinstance(bits[0], str):
                raise SystemExit(f"cell {name} pin {pin} is not one net bit")
            net = bit_names.get(bits[0], f"inner:{bits[0]}")
            lines.append(f"pin {count} {pin} {cell['port_directions'][pin]} {net}")
    with open(target, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    cells = sum(1 for line in lines if line.startswith("cell"))
    print(f"LOGIC {cells} cells written to {target}")


if __name__ == "__main__":
    main()
