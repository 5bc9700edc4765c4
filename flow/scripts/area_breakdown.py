#!/usr/bin/env python3
"""Standard-cell area of a placed or routed layout, by class and by unit.

Reads the layout's DEF, the LEFs and the synthesized netlist. Every cell that
the utilization counts (fill and decap left out) falls in exactly one class,
and the classes add up to the floorplan check's cell area; the script stops
if they do not.

Classes: scan flops and clock gates by unit; the logic that synthesis wrote,
by unit and at its synthesized size; the area that sizing added to or took
from those cells; and the cells that the layout added, by the name that the
step gave them, the reset release trees of the flow's script among them. The unit of a logic cell is that of the first
register, macro or output port that it drives, found backwards from each.
"""
import argparse
import collections
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_floorplan import NOT_COUNTED, read_def, read_lefs  # noqa: E402

FLOP = re.compile(r"sg13g2_s?dfrb")
GATE = re.compile(r"sg13g2_s?lgcp")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")

# names that the layout's steps give the cells they add
ADDED = [
    ("reset release trees", re.compile(r"^u_rst_p?clk_reset_")),
    ("hold repair", re.compile(r"hold\d+$")),
    ("clock tree", re.compile(r"(clkbuf|clkload|clknet|cts)")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("repair: rebuffer", re.compile(r"rebuffer\d+$")),
    ("repair: split", re.compile(r"split\d+$")),
    ("repair: fanout", re.compile(r"fanout\d+$")),
    ("repair: slew", re.compile(r"load_slew\d+$")),
    ("repair: capacitance", re.compile(r"max_cap\d+$")),
    ("repair: wire length", re.compile(r"(wire|max_length)\d+$")),
    ("antenna diodes", re.compile(r"(ANTENNA|antenna)")),
    ("tie cells", re.compile(r".*")),  # placeholder, decided by master below
]


def unit_of(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else "top"


def synthesized(netlist):
    """Instance name and cell of every cell in the synthesized netlist. Cells
    of a module that synthesis kept apart are named as the layout names
    them, with the instance's path, a slash and the cell's own name."""
    modules = {}
    instances = []
    for module, body in re.findall(r"^module (\S+?)\s*\((.*?)^endmodule", open(netlist).read(), re.M | re.S):
        cells = {}
        for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", body, re.M):
            cells[name.lstrip("\\").replace("\\", "")] = master
        modules[module] = cells
    top = max(modules, key=lambda module: len(modules[module]))
    flat = {}
    for name, master in modules[top].items():
        if master in modules:
            for local, cell in modules[master].items():
                flat[f"{name}/{local}"] = cell
        elif master.startswith(("sg13g2_", "RM_")):
            flat[name] = master
    return flat


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--label", default="layout")
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    synth = synthesized(args.netlist)

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    counted = {name: comp for name, comp in components.items()
               if masters[comp["master"]]["class"] != "BLOCK" and not NOT_COUNTED.match(comp["master"])}

    # drivers and loads of each net, from the pin directions of the LEFs
    driver = {}
    loads = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            comp = components.get(inst)
            if comp is None:
                continue
            kind = masters[comp["master"]]["pins"].get(pin, "INPUT")
            if kind == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
                inputs_of[inst].append(net)

    # class of each cell
    cls = {}
    for name, comp in counted.items():
        master = comp["master"]
        if FLOP.match(master):
            cls[name] = ("scan flops", unit_of(name))
        elif GATE.match(master):
            cls[name] = ("clock gates", unit_of(name))
        elif TIE.match(master):
            cls[name] = ("tie cells", "")
        elif name in synth:
            cls[name] = ("synthesized logic", None)
        else:
            for label, pattern in ADDED[:-1]:
                if pattern.search(name):
                    cls[name] = (label, "")
                    break
            else:
                cls[name] = ("other added: " + re.sub(r"\d+$", "N", name)[:24], "")

    # unit of each synthesized logic cell: backwards from registers, macros
    # and output ports, breadth first, the first to reach a cell names it
    frontier = collections.deque()
    for name, comp in components.items():
        if FLOP.match(comp["master"]) or GATE.match(comp["master"]) or masters[comp["master"]]["class"] == "BLOCK":
            for net in inputs_of[name]:
                frontier.append((net, unit_of(name)))
    for net, node in [(net, node) for net, nodes in loads.items() for node in nodes if node[0] == "PIN"]:
        frontier.append((net, "top"))
    seen = set()
    logic_unit = {}
    while frontier:
        net, unit = frontier.popleft()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if not source or source[0] == "PIN":
            continue
        inst = source[0]
        if inst not in counted or FLOP.match(counted[inst]["master"]) or GATE.match(counted[inst]["master"]):
            continue
        if inst not in logic_unit:
            logic_unit[inst] = unit
        for upstream in inputs_of[inst]:
            frontier.append((upstream, unit))

    table = collections.defaultdict(lambda: [0, 0.0])
    sizing = [0, 0.0]
    for name, comp in counted.items():
        label, unit = cls[name]
        if label == "synthesized logic":
            unit = logic_unit.get(name, "unreached")
            key = (label, unit)
            table[key][0] += 1
            table[key][1] += area(synth[name])
            delta = area(comp["master"]) - area(synth[name])
            if delta:
                sizing[0] += 1
                sizing[1] += delta
            continue
        key = (label, unit)
        table[key][0] += 1
        table[key][1] += area(comp["master"])
    if sizing[0]:
        table[("sizing of synthesized logic (net)", "")] = sizing

    total = sum(area(comp["master"]) for comp in counted.values())
    listed = sum(value[1] for value in table.values())
    if abs(total - listed) > 1.0:
        sys.exit(f"FAIL breakdown: classes add up to {listed:.0f} um2, the layout holds {total:.0f} um2")

    print(f"Standard-cell area of {args.def_file} ({args.label}), fill and decap left out")
    print()
    rows = sorted(table.items(), key=lambda item: -item[1][1])
    by_class = collections.defaultdict(lambda: [0, 0.0])
    for (label, unit), (count, cell_area) in rows:
        by_class[label][0] += count
        by_class[label][1] += cell_area
    print(f"{'class':44s} {'cells':>8s} {'um2':>11s} {'share':>7s}")
    for label, (count, cell_area) in sorted(by_class.items(), key=lambda item: -item[1][1]):
        print(f"{label:44s} {count:8d} {cell_area:11.0f} {100 * cell_area / total:6.1f}%")
    print(f"{'total':44s} {len(counted):8d} {total:11.0f} {100.0:6.1f}%")
    print()
    print(f"{'class and unit':44s} {'cells':>8s} {'um2':>11s} {'share':>7s}")
    for (label, unit), (count, cell_area) in rows:
        if unit:
            print(f"{label + ', ' + unit:44s} {count:8d} {cell_area:11.0f} {100 * cell_area / total:6.1f}%")

if __name__ == "__main__":
    main()
