#!/usr/bin/env python3
# Simulation copy of a netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_netlist  # noqa: E402

INSTANCE_HEAD = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
MUTATIONS = ("scan-link", "scan-enable", "unreset-output", "lane-register")


def module_span(text, name):
    start = re.search(rf"^module {re.escape(name)}\b", text, re.M)
    if start is None:
        raise SystemExit(f"sim_netlist: FAIL, module {name} not found")
    end = text.index("endmodule", start.end())
    return start.start(), end


def statement_span(text, name, start, end):
    # Find the statement of one instance by its name
    pattern = re.compile(rf"^\s*[A-Za-z_]\w*\s+{re.escape(name)}\s*\(", re.M)
    match = pattern.search(text, start, end)
    if match is None:
        raise SystemExit(f"sim_netlist: FAIL, instance {name} not found")
    return match.start(), text.index(";", match.end()) + 1


def set_pin(text, module_name, instance_name, pin, expression):
    start, end = module_span(text, module_name)
    first, last = statement_span(text, instance_name, start, end)
    statement = text[first:last]
    pattern = re.compile(rf"\.{pin}\((\\\S+ |[^()]*)\)")
    match = pattern.search(statement)
    if match is None:
        raise SystemExit(f"sim_netlist: FAIL, pin {pin} of {instance_name} not found")
    old = match.group(1)
    statement = statement[:match.start()] + f".{pin}({expression})" + statement[match.end():]
    return text[:first] + statement + text[last:], old.strip()


def add_lines(text, module_name, lines):
    # Declare new nets and cells at the end of the module
    start, end = module_span(text, module_name)
    block = "".join(f" {line}\n" for line in lines)
    return text[:end] + block + text[end:]


def add_wires(text, module_name, wires):
    # Declare new nets ahead of the first port declaration, before any use
    start, end = module_span(text, module_name)
    header_end = text.index(";", start) + 1
    block = "".join(f"\n wire {wire};" for wire in wires)
    return text[:header_end] + block + text[header_end:]


def rename_clashes(text, module):
    # Rename instances that share a net's name, which Verilog forbids in one scope
    names = set(module.width) | set(module.ports)
    for instance in module.instances:
        for bits in instance.pins.values():
            names.update(bit.split("[")[0] for bit in bits)
    clashes = {i.name for i in module.instances if i.name in names}
    if not clashes:
        return text, 0
    start, end = module_span(text, module.name)
    lines = text[start:end].split("\n")
    for index, line in enumerate(lines):
        match = INSTANCE_HEAD.match(line)
        if match and match.group(3).strip() in clashes:
            renamed = f"{match.group(3).strip()}_cell"
            lines[index] = f"{match.group(1)}{match.group(2)} {renamed}{match.group(4)}" + line[match.end():]
    return text[:start] + "\n".join(lines) + text[end:], len(clashes)


def drop_physical(text):
    # Drop tap, filler and decap cells, which have no pins and no function
    pattern = re.compile(r"^[ \t]*(TAPCELL|FILLER|DECAP)\w*\s+(\\\S+ |\S+)\s*\(\s*\)\s*;\n", re.M)
    return pattern.subn("", text)


def chain_flop(module):
    # Pick a stitched flop half way along the instance list
    flops = [i for i in module.instances if i.cell.startswith("SDF")]
    drivers = {}
    for instance in flops:
        drivers[instance.pins["QN"][0]] = instance
    stitched = [i for i in flops if i.pins["SI"][0] in drivers and drivers[i.pins["SI"][0]] is not i]
    stitched = [i for i in stitched if i.pins["D"][0] != i.pins["SI"][0]]
    if not stitched:
        raise SystemExit(f"sim_netlist: FAIL, {module.name} has no stitched scan flop to mutate")
    return stitched[len(stitched) // 2]


def port_drivers(module, bits):
    # Find the cell output that drives each port bit, through assign statements
    alias = {}
    for left, right in module.assigns:
        alias[left] = right
    result = []
    for bit in bits:
        net = alias.get(bit, bit)
        found = None
        for instance in module.instances:
            for pin, connected in instance.pins.items():
                if pin in ("Y", "QN", "Q", "L", "H", "CON", "SN") and connected == [net]:
                    found = (instance, pin)
        if found is None:
            raise SystemExit(f"sim_netlist: FAIL, no cell drives {bit}")
        result.append(found)
    return result


def mutate(text, module, kind, lane, clock):
    if kind == "scan-link":
        flop = chain_flop(module)
        text, old = set_pin(text, module.name, flop.name, "SI", "1'b0")
        return text, f"scan input of {flop.name} cut from {old} and tied low"
    if kind == "scan-enable":
        flop = chain_flop(module)
        text, old = set_pin(text, module.name, flop.name, "SE", "1'b0")
        return text, f"scan enable of {flop.name} tied low instead of {old}"
    if kind == "unreset-output":
        (instance, pin), = port_drivers(module, ["ahb_hresp"])
        text, old = set_pin(text, module.name, instance.name, pin, "unreset_cut")
        text = add_wires(text, module.name, ["unreset_cut", "unreset_feedback"])
        text = add_lines(text, module.name, [
            f"SDFHx1_ASAP7_75t_L unreset_flop (.CLK({clock}), .D(unreset_feedback), .SE(1'b0), .SI(1'b0), .QN(unreset_feedback));",
            f"BUFx2_ASAP7_75t_L unreset_buffer (.A(unreset_feedback), .Y({old}));",
        ])
        return text, f"ahb_hresp driven by a flop without reset instead of {instance.name}/{pin}"
    if kind == "lane-register":
        bits = [f"dac_data[{12 * lane + b}]" for b in range(12)]
        wires = []
        cells = []
        for b, (instance, pin) in enumerate(port_drivers(module, bits)):
            text, old = set_pin(text, module.name, instance.name, pin, f"lane_delay_d{b}")
            wires += [f"lane_delay_d{b}", f"lane_delay_q{b}"]
            cells += [
                f"SDFHx1_ASAP7_75t_L lane_delay_flop{b} (.CLK({clock}), .D(lane_delay_d{b}), .SE(1'b0), .SI(1'b0), .QN(lane_delay_q{b}));",
                f"INVx1_ASAP7_75t_L lane_delay_inverter{b} (.A(lane_delay_q{b}), .Y({old}));",
            ]
        text = add_wires(text, module.name, wires)
        text = add_lines(text, module.name, cells)
        return text, f"one extra register on lane {lane} of dac_data"
    raise SystemExit(f"sim_netlist: FAIL, unknown mutation {kind}")


def main():
    parser = argparse.ArgumentParser(description="Write the simulation copy of a netlist")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--mutate", choices=MUTATIONS, help="damage the copy on purpose, to show that a check fails")
    parser.add_argument("--module", help="module that the mutation changes")
    parser.add_argument("--lane", type=int, default=5)
    parser.add_argument("--clock", default="dac_clk", help="net that clocks an added register")
    options = parser.parse_args()

    source = Path(options.input)
    if not source.is_file():
        print(f"sim_netlist: FAIL, {source} does not exist", flush=True)
        return 1
    print(f"sim_netlist: reading {source}", flush=True)
    text = source.read_text()
    modules = read_netlist(source)

    text, dropped = drop_physical(text)
    if dropped:
        print(f"sim_netlist: {dropped} tap, filler and decap cells left out", flush=True)

    # Rename clashing instance names
    for module in modules.values():
        text, count = rename_clashes(text, module)
        if count:
            print(f"sim_netlist: NOTE, {count} instances of {module.name} share the name of a net"
                  " and are renamed in the copy", flush=True)

    # Apply the requested damage
    if options.mutate:
        name = options.module or next(iter(modules))
        text, change = mutate(text, modules[name], options.mutate, options.lane, options.clock)
        print(f"sim_netlist: MUTATED, {change}", flush=True)

    Path(options.output).write_text(text)
    print(f"sim_netlist: wrote {options.output}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
