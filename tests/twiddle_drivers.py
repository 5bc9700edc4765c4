#!/usr/bin/env python3
"""Driver flops and clock of every twiddle macro pin, traced in a flattened Yosys JSON netlist."""

import argparse
import json
import re
import sys

SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
STORAGE = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2",
           "$fsm", "$anyinit", "$anyconst", "$anyseq", "$allconst", "$allseq", "$ff"}

SYNC_GATE = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFE_[NP][NP][01][NP]|SDFFCE_[NP][NP][01][NP])_$")
ASYNC_GATE = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|DFFSRE?_[NP]+|ALDFFE?_[NP]+)_$")
LATCH_GATE = re.compile(r"^\$_(DLATCH|DLATCHSR|SR)_")


def kind_of(cell_type):
    if cell_type in SYNC_FLOPS or SYNC_GATE.match(cell_type):
        return "flop"
    if cell_type in ASYNC_FLOPS or ASYNC_GATE.match(cell_type):
        return "async flop"
    if cell_type in LATCHES or LATCH_GATE.match(cell_type):
        return "latch"
    if cell_type in STORAGE:
        return "storage"
    if cell_type.startswith("$"):
        return "logic"
    return "cell"


def clock_gate_cells(liberty_files):
    names = set()
    for path in liberty_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end >= 0 else len(text)]
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                names.add(match.group(1))
    return names


def port_direction(design, cell, port):
    directions = cell.get("port_directions", {})
    if port in directions:
        return directions[port]
    module = design["modules"].get(cell["type"])
    if module and port in module.get("ports", {}):
        return module["ports"][port]["direction"]
    return None


def build(design, top):
    module = design["modules"][top]
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                if isinstance(bit, int):
                    drivers[bit] = ("port", name)
    unknown = []
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = port_direction(design, cell, port)
            if direction is None:
                unknown.append(f"{name}.{port}")
                continue
            if direction in ("output", "inout"):
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", name)
    names = {}
    for net, info in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int) and bit not in names:
                label = net if len(info["bits"]) == 1 else f"{net}[{index}]"
                names[bit] = (label, info.get("hide_name", 0))
    return module, drivers, names, unknown


def flop_label(module, names, cell_name):
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    cell = module["cells"][cell_name]
    bits = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)]
    labels = [names[bit][0] for bit in bits if bit in names]
    if labels:
        return re.sub(r"\[\d+\]$", "", labels[0])
    return cell_name


def trace(design, module, drivers, bits):
    reached = {"flop": set(), "async flop": set(), "latch": set(), "storage": set(), "cell": set(),
               "port": set(), "undriven": set(), "flop bits": set()}
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit not in drivers:
            reached["undriven"].add(bit)
            continue
        source, name = drivers[bit]
        if source == "port":
            reached["port"].add(name)
            continue
        cell = module["cells"][name]
        kind = kind_of(cell["type"])
        if kind != "logic":
            reached[kind].add(name)
            if kind in ("flop", "async flop"):
                reached["flop bits"].add(bit)
            continue
        for port, port_bits in cell["connections"].items():
            if port_direction(design, cell, port) == "input":
                stack.extend(bit for bit in port_bits if isinstance(bit, int))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened design written by write_json")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", required=True, help="cell type of the twiddle macro")
    parser.add_argument("--count", type=int, required=True, help="expected number of macro instances")
    parser.add_argument("--clock-pin", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that define the clock gate cells")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        design = json.load(handle)
    gates = clock_gate_cells(arguments.liberty)
    failures = []

    if not gates:
        failures.append("no clock gate cell found in the libraries")
    if arguments.top not in design["modules"]:
        print(f"FAIL top {arguments.top} not in {arguments.netlist}")
        return 1
    module, drivers, names, unknown = build(design, arguments.top)
    for item in unknown:
        failures.append(f"pin {item} has no known direction")

    macros = sorted(name for name, cell in module["cells"].items() if cell["type"] == arguments.macro)
    print(f"clock gate cells: {' '.join(sorted(gates)) or 'none'}")
    print(f"{arguments.macro} instances: {len(macros)} of {arguments.count} expected")
    if len(macros) != arguments.count:
        failures.append(f"{len(macros)} instances of {arguments.macro}, {arguments.count} expected")

    for macro in macros:
        cell = module["cells"][macro]
        print(f"macro {macro}")
        if arguments.clock_pin not in cell["connections"]:
            failures.append(f"{macro}: no clock pin {arguments.clock_pin}")
        for pin in sorted(cell["connections"], key=lambda pin: (pin != arguments.clock_pin, pin)):
            if port_direction(design, cell, pin) != "input":
                continue
            bits = cell["connections"][pin]
            if not any(isinstance(bit, int) for bit in bits):
                print(f"  {pin}: constant")
                continue
            reached = trace(design, module, drivers, bits)
            gate_cells = sorted(name for name in reached["cell"] if module["cells"][name]["type"] in gates)
            other_cells = sorted(name for name in reached["cell"] if name not in gate_cells)
            flops = sorted(reached["flop"] | reached["async flop"])
            if pin == arguments.clock_pin:
                summary = f"ports {' '.join(sorted(reached['port'])) or 'none'}"
                if gate_cells:
                    summary += f", clock gates {' '.join(gate_cells)}"
                print(f"  {pin}: clock from {summary}")
                for name in gate_cells:
                    failures.append(f"{macro} {pin}: clocked through clock gate {name} ({module['cells'][name]['type']})")
                for name in flops:
                    failures.append(f"{macro} {pin}: clocked from flop {flop_label(module, names, name)}")
                if not reached["port"] and not gate_cells:
                    failures.append(f"{macro} {pin}: no clock port reached")
            else:
                registers = ", ".join(flop_label(module, names, name) for name in flops)
                print(f"  {pin}: {len(reached['flop bits'])} driver flops in {len(flops)} registers ({registers}), "
                      f"{len(reached['async flop'])} with asynchronous clear or set")
                for name in sorted(reached["async flop"]):
                    failures.append(f"{macro} {pin}: flop {flop_label(module, names, name)} "
                                    f"({module['cells'][name]['type']}) has an asynchronous clear or set")
                for name in gate_cells:
                    failures.append(f"{macro} {pin}: driven from clock gate {name}")
                for name in sorted(reached["port"]):
                    failures.append(f"{macro} {pin}: driven from port {name}, not from a flop")
                if not flops:
                    failures.append(f"{macro} {pin}: empty trace, no driver flop reached")
            for name in sorted(reached["latch"]):
                failures.append(f"{macro} {pin}: latch {name} ({module['cells'][name]['type']}) in the fan-in")
            for name in sorted(reached["storage"]):
                failures.append(f"{macro} {pin}: unclassified {module['cells'][name]['type']} {name} in the fan-in")
            for name in other_cells:
                failures.append(f"{macro} {pin}: cell {name} ({module['cells'][name]['type']}) in the fan-in")
            if reached["undriven"]:
                failures.append(f"{macro} {pin}: {len(reached['undriven'])} undriven bits in the fan-in")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"FAIL twiddle drivers: {len(failures)} faults")
        return 1
    print(f"PASS twiddle drivers: {len(macros)} macros, every pin from flops without asynchronous clear or set, "
          f"clock not gated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
