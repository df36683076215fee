# Bad text inputs for the layout checks

import argparse
import csv
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser(description="Write a deliberately bad copy of a netlist, parasitics or IR result.")
commands = parser.add_subparsers(dest="command", required=True)
slvt = commands.add_parser("slvt", help="move a share of the cells of a netlist to SLVT")
slvt.add_argument("netlist")
slvt.add_argument("out")
slvt.add_argument("--share", type=float, default=0.4)
clock = commands.add_parser("clock", help="put extra buffers in front of one tile's clock pin")
clock.add_argument("views", help="folder with layout/final.v and parasitics/CORNER.spef of the top")
clock.add_argument("out")
clock.add_argument("--tile", default="lane[5].tile")
clock.add_argument("--buffers", type=int, default=6)
clock.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
ir = commands.add_parser("ir", help="raise the drop at one cell of a sign-off IR result")
ir.add_argument("folder", help="sign-off output folder of one level")
ir.add_argument("out")
ir.add_argument("--rail", default="VDD")
ir.add_argument("--drop-volts", type=float, default=0.021)
args = parser.parse_args()

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def header(path, text):
    return f"// {text}, written by tests/layout/bad_text.py from {path}\n"


if args.command == "slvt":
    # Move every cell whose index falls in the share to its SLVT twin
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    lines = open(args.netlist).read().splitlines(keepends=True)
    index = 0
    moved = 0
    with open(args.out, "w") as out:
        out.write(header(args.netlist, f"{100 * args.share:.0f}% of the cells moved to SLVT"))
        for line in lines:
            match = INSTANCE.match(line)
            if match and match.group(1).endswith("_ASAP7_75t_L"):
                index += 1
                if (index * args.share) % 1 < args.share:
                    line = line.replace(match.group(1), match.group(1)[:-2] + "_SL", 1)
                    moved += 1
            out.write(line)
    print(f"BAD moved {moved} of {index} LVT cells to SLVT in {args.out}")

elif args.command == "clock":
    # Break the tile's clock pin off its net and feed it through a chain
    os.makedirs(f"{args.out}/layout", exist_ok=True)
    os.makedirs(f"{args.out}/parasitics", exist_ok=True)
    netlist = open(f"{args.views}/layout/final.v").read()
    escaped = "\\" + args.tile + " "
    start = netlist.index(escaped)
    end = netlist.index(");", start)
    block = netlist[start:end]
    match = re.search(r"\.dac_clk\(([^)]*)\)", block)
    if match is None:
        sys.exit(f"BAD no dac_clk connection on {args.tile}")
    clock_net = match.group(1).strip()
    names = [f"extra_clock_{index}" for index in range(args.buffers)]
    block = block.replace(match.group(0), f".dac_clk({names[-1]})")
    netlist = netlist[:start] + block + netlist[end:]
    wires = "".join(f" wire {name};\n" for name in names)
    first_wire = netlist.index(" wire ")
    netlist = netlist[:first_wire] + wires + netlist[first_wire:]
    chain = ""
    for index, name in enumerate(names):
        source = clock_net if index == 0 else names[index - 1]
        chain += f" {args.cell} extra_clock_buffer_{index} (.A({source}),\n    .Y({name}));\n"
    cut = netlist.rindex("endmodule")
    netlist = netlist[:cut] + chain + netlist[cut:]
    with open(f"{args.out}/layout/final.v", "w") as out:
        out.write(header(f"{args.views}/layout/final.v", f"{args.buffers} extra buffers in front of {args.tile}/dac_clk"))
        out.write(netlist)
    print(f"BAD {args.tile}/dac_clk now hangs on {args.buffers} x {args.cell} from {clock_net}")

    # Move the tile pin's node onto the first buffer and add the chain's nets
    spef_pin = args.tile.replace("[", "\\[").replace("]", "\\]") + ":dac_clk"
    for name in sorted(os.listdir(f"{args.views}/parasitics")):
        if not name.endswith(".spef"):
            continue
        text = open(f"{args.views}/parasitics/{name}").read()
        if text.count(spef_pin) < 1:
            sys.exit(f"BAD {spef_pin} is not in {name}")
        text = text.replace(f"*I {spef_pin} I *D farrow_tile", f"*I extra_clock_buffer_0:A I *D {args.cell}")
        text = text.replace(spef_pin, "extra_clock_buffer_0:A")
        for index, net in enumerate(names):
            load = f"extra_clock_buffer_{index + 1}:A" if index + 1 < len(names) else spef_pin
            master = args.cell if index + 1 < len(names) else "farrow_tile"
            text += (f"\n*D_NET {net} 0.5\n*CONN\n*I extra_clock_buffer_{index}:Y O *D {args.cell}\n"
                     f"*I {load} I *D {master}\n*CAP\n1 {load} 0.5\n*RES\n1 extra_clock_buffer_{index}:Y {load} 0.01\n*END\n")
        with open(f"{args.out}/parasitics/{name}", "w") as out:
            out.write(text)
        print(f"BAD wrote {args.out}/parasitics/{name}")

elif args.command == "ir":
    # Copy the level's results and lower the voltage at one cell
    os.makedirs(f"{args.out}/layout", exist_ok=True)
    if os.path.exists(f"{args.folder}/report.json"):
        shutil.copy(f"{args.folder}/report.json", f"{args.out}/report.json")
    shutil.copy(f"{args.folder}/layout/final.v", f"{args.out}/layout/final.v")
    shutil.copytree(f"{args.folder}/ir", f"{args.out}/ir", dirs_exist_ok=True)
    path = f"{args.out}/ir/{args.rail}.voltage.csv"
    rows = list(csv.DictReader(open(path)))
    fields = list(rows[0].keys())
    target = rows[len(rows) // 2]
    volts = float(target["Voltage"])
    target["Voltage"] = f"{volts - args.drop_volts if args.rail == 'VDD' else volts + args.drop_volts:.6f}"
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print(f"BAD {args.rail} at {target['Instance']} moved from {volts:.6f} to {target['Voltage']} V in {path}")
