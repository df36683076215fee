#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_ansi_model, read_cell_models, read_netlist  # noqa: E402

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t)_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")


class Library:
    def __init__(self, modules, cells, macros):
        self.modules = modules
        self.cells = cells
        self.macros = macros

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        if cell in self.macros:
            return self.macros[cell][1].get(pin)
        match = FLAVOUR.match(cell)
        model = f"{match.group(1)}_R" if match else cell
        if cell in self.cells:
            model = cell
        if model not in self.cells:
            raise KeyError(f"no pin directions for cell {cell}")
        return self.cells[model][1].get(pin)


class Nets:
    # Connectivity of one module, with nets joined through assign statements

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.driver = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                direction = library.direction(instance.cell, pin)
                for index, bit in enumerate(bits):
                    net = self.find(bit)
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        self.inputs = {self.find(bit): bit for bit in module.port_bits("input")}
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        a = self.find(left)
        b = self.find(right)
        if a != b:
            # Keep the constant or the port name as the representative
            if b.startswith("const"):
                a, b = b, a
            self.parent[b] = a

    def net(self, instance, pin):
        return self.find(instance.pins[pin][0])


class ModuleChains:
    # Trace every chain of one module from its scan_in ports

    def __init__(self, module, library, inner):
        self.module = module
        self.library = library
        self.inner = inner
        self.nets = Nets(module, library)
        self.chains = []

    def clock_root(self, net, depth=0):
        if net in self.nets.inputs:
            return self.nets.inputs[net]
        if depth > 200:
            return "loop"
        if net not in self.nets.driver:
            return "undriven"
        instance, pin = self.nets.driver[net]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            return self.clock_root(self.nets.net(instance, "A"), depth + 1)
        if CLOCK_GATE.match(instance.cell):
            return self.clock_root(self.nets.net(instance, "CLK"), depth + 1)
        return f"{instance.cell} {instance.name}"

    def next_links(self, net):
        # Follow buffers and inverters to every scan input that the net reaches
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.nets.outputs.get(current, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, parity))
            for instance, pin in self.nets.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif instance.cell in self.inner and pin in self.inner[instance.cell].starts:
                    found.append(("macro", (instance, pin), parity))
                elif BUFFER.match(instance.cell) and pin == "A":
                    pending.append((self.nets.net(instance, "Y"), parity))
                elif INVERTER.match(instance.cell) and pin == "A":
                    pending.append((self.nets.net(instance, "Y"), parity ^ 1))
        return found

    def trace(self, start):
        chain = {"start": start, "end": None, "length": 0, "parity": 0, "clocks": set(), "broken": None}
        visited = set()
        net = self.nets.find(start)
        while True:
            links = self.next_links(net)
            if len(links) != 1:
                where = "the chain input" if chain["length"] == 0 else f"after {chain['length']} flops"
                if not links:
                    chain["broken"] = f"{where} reaches no scan input or scan output"
                else:
                    names = ", ".join(describe(link) for link in links[:4])
                    chain["broken"] = f"{where} fans out to {len(links)} scan inputs ({names})"
                return chain
            kind, item, parity = links[0]
            chain["parity"] ^= parity
            if kind == "port":
                chain["end"] = item
                return chain
            if kind == "flop":
                if item.name in visited:
                    chain["broken"] = f"loops back to flop {item.name}"
                    return chain
                visited.add(item.name)
                chain["length"] += 1
                chain["parity"] ^= 1
                chain["clocks"].add(self.clock_root(self.nets.net(item, "CLK")))
                self.on_chain.add(item.name)
                net = self.nets.net(item, "QN")
                continue
            instance, pin = item
            key = (instance.name, pin)
            if key in visited:
                chain["broken"] = f"loops back to {instance.name}/{pin}"
                return chain
            visited.add(key)
            inner = self.inner[instance.cell].starts[pin]
            if inner["broken"]:
                chain["broken"] = f"inside {instance.name}: {inner['broken']}"
                return chain
            chain["length"] += inner["length"]
            chain["parity"] ^= inner["parity"]
            for clock in inner["clocks"]:
                if clock in instance.pins:
                    chain["clocks"].add(self.clock_root(self.nets.net(instance, clock)))
                else:
                    chain["clocks"].add(f"{instance.name}/{clock}")
            self.on_chain.add(instance.name)
            net = self.nets.net(instance, inner["end"])

    def run(self):
        self.on_chain = set()
        self.starts = {}
        for bit in self.module.port_bits("input"):
            if bit.startswith("scan_in"):
                chain = self.trace(bit)
                self.starts[bit] = chain
                self.chains.append(chain)
        self.flops = [i for i in self.module.instances if SCAN_FLOP.match(i.cell)]
        self.plain = [i for i in self.module.instances if PLAIN_FLOP.match(i.cell)]
        self.off_chain = [i.name for i in self.flops if i.name not in self.on_chain]
        self.macros_off_chain = [i.name for i in self.module.instances
                                 if i.cell in self.inner and i.name not in self.on_chain]
        return self


def describe(link):
    kind, item, _ = link
    if kind == "port":
        return f"port {item}"
    if kind == "flop":
        return f"flop {item.name}"
    return f"{item[0].name}/{item[1]}"


def chain_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--models", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--own", nargs="*", default=[], help="cell models of the project")
    parser.add_argument("--macro", nargs="*", default=[], help="SystemVerilog models of macros without chains")
    parser.add_argument("--chains", required=True, help="file written for the scan bench, one chain a line")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    # Read the netlists and the pin directions
    modules = {}
    for path in options.netlists:
        print(f"scan_chains: reading {path}", flush=True)
        modules.update(read_netlist(path))
    if options.top not in modules:
        print(f"scan_chains: FAIL, module {options.top} is not in the netlists", flush=True)
        return 1
    cells = read_cell_models(sorted(Path(options.models).glob("asap7sc7p5t_*.v")) + options.own)
    macros = dict(read_ansi_model(path) for path in options.macro)
    library = Library(modules, cells, macros)

    # Trace the inner modules first
    inner = {}
    used = {i.cell for i in modules[options.top].instances}
    for name in sorted(used & set(modules)):
        print(f"scan_chains: tracing {name}", flush=True)
        result = ModuleChains(modules[name], library, {}).run()
        for chain in result.chains:
            chain["end"] = chain["end"] or ""
        inner[name] = result
    print(f"scan_chains: tracing {options.top}", flush=True)
    top = ModuleChains(modules[options.top], library, inner).run()

    # Report every chain
    failures = 0
    lines = []
    print(f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'end':<14}  clock", flush=True)
    for chain in sorted(top.chains, key=lambda c: chain_index(c["start"])):
        index = chain_index(chain["start"])
        clocks = ", ".join(sorted(chain["clocks"])) or "-"
        end = chain["end"] or "-"
        print(f"{index:>5}  {chain['length']:>6}  {chain['parity']:>6}  {end:<14}  {clocks}", flush=True)
        expected_end = chain["start"].replace("scan_in", "scan_out")
        if chain["broken"]:
            print(f"scan_chains: FAIL, chain {index} is broken: {chain['broken']}", flush=True)
            failures += 1
            lines.append(f"{index} -1 0")
            continue
        if chain["end"] != expected_end:
            print(f"scan_chains: FAIL, chain {index} ends at {chain['end']}, not {expected_end}", flush=True)
            failures += 1
        if len(chain["clocks"]) != 1:
            print(f"scan_chains: FAIL, chain {index} mixes clocks: {clocks}", flush=True)
            failures += 1
        strange = sorted(chain["clocks"] - set(top.module.port_bits("input")))
        if strange:
            print(f"scan_chains: FAIL, chain {index} has flops clocked from {', '.join(strange)}", flush=True)
            failures += 1
        lines.append(f"{index} {chain['length']} {chain['parity']}")

    # Check that every scan flop is on a chain
    inner_flops = sum(len(inner[i.cell].flops) for i in top.module.instances if i.cell in inner)
    total = len(top.flops) + inner_flops
    print(f"scan_chains: {total} scan flops, {len(top.flops)} in {options.top} itself", flush=True)
    for name, result in inner.items():
        if result.off_chain:
            print(f"scan_chains: FAIL, {len(result.off_chain)} scan flops of {name} are on no chain"
                  f" (first {result.off_chain[0]})", flush=True)
            failures += 1
    if top.macros_off_chain:
        print(f"scan_chains: FAIL, {len(top.macros_off_chain)} macros with chains are on no chain of"
              f" {options.top} (first {top.macros_off_chain[0]})", flush=True)
        failures += 1
    if top.off_chain:
        print(f"scan_chains: FAIL, {len(top.off_chain)} scan flops of {options.top} are on no chain"
              f" (first {top.off_chain[0]})", flush=True)
        failures += 1
    plain = len(top.plain) + sum(len(r.plain) for r in inner.values())
    if plain:
        print(f"scan_chains: FAIL, {plain} flops or latches have no scan input", flush=True)
        failures += 1

    Path(options.chains).write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {len(lines)} chains written to {options.chains}", flush=True)
    if failures:
        print(f"scan_chains: FAIL, {failures} problems", flush=True)
        return 1
    print("scan_chains: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
