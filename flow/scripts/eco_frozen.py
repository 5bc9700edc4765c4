#!/usr/bin/env python3
"""What an ECO keeps of its start: die, macros, supply wires, clock tree."""
import argparse
import collections
import re
import sys


def read_lefs(paths):
    classes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and pin is None:
                classes[macro] = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return classes, outputs


def read_def(path):
    design = {"die": None, "components": {}, "special": {}, "clock_nets": {}}
    section = None
    special = None
    with open(path) as lines:
        pending = []
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    design["die"] = stripped
                for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "SPECIALNETS":
                # the wires of each supply net, without its connections
                if stripped.startswith("- "):
                    special = stripped.split()[1]
                    design["special"][special] = collections.Counter()
                    continue
                shape = re.sub(r"^\+ (ROUTED|FIXED|COVER|SHIELD)\s+|^NEW\s+", "", stripped).rstrip(" ;")
                if shape and not shape.startswith("+ USE"):
                    design["special"][special][" ".join(shape.split())] += 1
                continue
            pending.append(line)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(part.strip() for part in pending)
            pending = []
            if section == "COMPONENTS":
                fields = statement.split()
                if len(fields) < 3 or fields[0] != "-":
                    continue
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                design["components"][fields[1]] = (fields[2], place.groups() if place else None)
            elif section == "NETS" and "+ USE CLOCK" in statement:
                name = statement.split()[1]
                head = statement.split("+", 1)[0]
                design["clock_nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return design


def tree(design, outputs):
    # each clock net by its driver, with the sinks that it feeds
    cells = {}
    sinks = {}
    for net, pins in design["clock_nets"].items():
        driver = None
        loads = set()
        for inst, pin in pins:
            if inst == "PIN":
                driver = ("port", pin)
                continue
            master = design["components"].get(inst, ("?", None))[0]
            if pin in outputs.get(master, ()):
                driver = (inst, pin)
                cells[inst] = design["components"][inst]
            else:
                loads.add((inst, pin))
        sinks[driver] = loads
    return cells, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    classes, outputs = read_lefs(arguments.lef)
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    failed = 0

    def verdict(name, problems, passed):
        nonlocal failed
        if problems:
            failed += 1
            print(f"FAIL frozen {name}: {len(problems)} differences, such as {'; '.join(problems[:5])}")
        else:
            print(f"PASS frozen {name}: {passed}")

    verdict("die", [] if start["die"] == final["die"] else [f"{start['die']} against {final['die']}"],
            start["die"])

    macros = {name: entry for name, entry in start["components"].items() if classes.get(entry[0]) == "BLOCK"}
    problems = []
    for name, entry in sorted(macros.items()):
        if final["components"].get(name) != entry:
            problems.append(f"{name} {entry} against {final['components'].get(name)}")
    added = [name for name, entry in final["components"].items()
             if classes.get(entry[0]) == "BLOCK" and name not in macros]
    problems += [f"{name} added" for name in added]
    verdict("macros", problems, f"{len(macros)} macros in the same places and orientations")

    problems = []
    if not start["special"]:
        problems.append("no supply net in the start")
    for net in sorted(set(start["special"]) | set(final["special"])):
        before = start["special"].get(net, collections.Counter())
        after = final["special"].get(net, collections.Counter())
        lost = before - after
        gained = after - before
        problems += [f"{net} lost {shape}" for shape in list(lost)[:3]]
        problems += [f"{net} gained {shape}" for shape in list(gained)[:3]]
    shapes = sum(sum(counter.values()) for counter in start["special"].values())
    verdict("grid", problems, f"{shapes} wires and vias of {', '.join(sorted(start['special']))} unchanged")

    start_cells, start_sinks = tree(start, outputs)
    final_cells, final_sinks = tree(final, outputs)
    problems = []
    if not start_cells:
        problems.append("no clock tree in the start")
    for name, entry in sorted(start_cells.items()):
        if final_cells.get(name) != entry:
            problems.append(f"{name} {entry} against {final_cells.get(name)}")
    problems += [f"{name} added" for name in sorted(set(final_cells) - set(start_cells))]
    verdict("clock tree cells", problems, f"{len(start_cells)} buffers and gates in the same places")

    # Every start sink stays on its net; new sinks are cells that the start
    # does not have.
    problems = []
    joined = 0
    for driver, loads in sorted(start_sinks.items(), key=str):
        now = final_sinks.get(driver, set())
        problems += [f"{inst}/{pin} left {driver[0]}" for inst, pin in sorted(loads - now)]
        for inst, pin in sorted(now - loads):
            if inst in start["components"]:
                problems.append(f"{inst}/{pin} moved to {driver[0]}")
            else:
                joined += 1
    verdict("clock sinks", problems, f"every start sink on its leaf, {joined} new registers joined")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
