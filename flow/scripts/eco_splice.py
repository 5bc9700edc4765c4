#!/usr/bin/env python3
"""Takes the wiring of the changed nets of a metal-only ECO into the start DEF.

Every other line of the start is kept, so that no neighbour, clock trunk or
reset net moves. The clock and reset nets of the result are then compared
with the start, and the router's own changes to the nets that it was to
hold are counted.
"""
import argparse
import collections
import re
import sys


def sections(path):
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    current = None
    lines = []
    for line in body.splitlines(keepends=True):
        match = re.match(r"\s*- (\S+)", line)
        if current is None:
            if not match:
                sys.exit(f"{path}: unexpected line in NETS: {line.strip()[:80]}")
            current = match.group(1)
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";"):
            entries[current] = "".join(lines)
            order.append(current)
            current = None
    if current is not None:
        sys.exit(f"{path}: net {current} is not closed")
    if len(entries) != int(start.group(1)):
        sys.exit(f"{path}: {len(entries)} nets read, NETS gives {start.group(1)}")
    return text[:start.start()], entries, order, text[end.start():]


def kind(entry, name):
    if "+ USE CLOCK" in entry:
        return "clock"
    if re.match(r"u_rst_", name.replace("\\", "")):
        return "reset"
    return "signal"


def wiring(entry):
    # the wires alone, whatever the router marked them
    return re.sub(r"\+ (FIXED|ROUTED|COVER) ", "+ WIRE ", entry)


def via_cuts(lef_paths, def_text):
    # the cut layer of every via, from the technology LEF and the DEF's own vias
    cuts = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            start = re.match(r"\s*VIA\s+(\S+)", line, re.I)
            if start:
                name = start.group(1)
                continue
            layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if name and layer and re.match(r"(Top)?Via|Cont", layer.group(1)):
                cuts[name] = layer.group(1)
            if name and re.match(rf"\s*END\s+{re.escape(name)}\b", line):
                name = None
    for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", def_text, re.M):
        cuts[match.group(1)] = match.group(2)
    return cuts


def shapes(entry, cuts):
    # wire, patch and via statements of a net, by the layer that draws them
    layers = collections.defaultdict(collections.Counter)
    for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", entry)[1:]:
        statement = " ".join(statement.replace(";", " ").split())
        statement = re.sub(r"\+ (SHAPE|NONDEFAULTRULE|USE)\b.*", "", statement).strip()
        words = statement.split()
        if not words:
            continue
        layers[words[0]][statement] += 1
        if words[-1] in cuts:
            layers[cuts[words[-1]]][statement] += 1
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--routed", required=True, help="DEF in which the changed nets were routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for the cut layers of vias")
    arguments = parser.parse_args()

    changed = [line.strip() for line in open(arguments.nets) if line.strip()]
    head, start, order, tail = sections(arguments.start)
    routed_head, routed, routed_order, routed_tail = sections(arguments.routed)

    def key(name):
        return name.replace("\\", "")

    routed_by_key = {key(name): name for name in routed}
    start_by_key = {key(name): name for name in start}
    spliced = dict(start)
    added = []
    for name in changed:
        source = routed_by_key.get(key(name))
        if source is None:
            sys.exit(f"changed net {name} is not in {arguments.routed}")
        if key(name) in start_by_key:
            spliced[start_by_key[key(name)]] = routed[source]
        else:
            spliced[source] = routed[source]
            added.append(source)
    if "+ ROUTED" not in "".join(routed[routed_by_key[key(name)]] for name in changed):
        sys.exit("no changed net has routed wire")

    with open(arguments.out, "w") as output:
        output.write(head)
        output.write(f"NETS {len(spliced)} ;\n")
        for name in order + added:
            output.write(spliced[name])
        output.write(tail)

    # the router's changes to the nets it was to hold, and the result's
    # clock and reset wiring against the start
    changed_keys = {key(name) for name in changed}
    moved = {"clock": 0, "reset": 0, "signal": 0}
    held = {"clock": 0, "reset": 0, "signal": 0}
    for name in order:
        if key(name) in changed_keys:
            continue
        group = kind(start[name], name)
        held[group] += 1
        other = routed_by_key.get(key(name))
        if other is None or wiring(routed[other]) != wiring(start[name]):
            moved[group] += 1
    _, result, _, _ = sections(arguments.out)
    faults = 0
    for group in ("clock", "reset"):
        same = sum(1 for name in order if kind(start[name], name) == group and key(name) not in changed_keys
                   and result.get(name) == start[name])
        print(f"{group} nets: {same} of {held[group]} as in the start, "
              f"{moved[group]} changed by the router and not taken")
        if same != held[group]:
            faults += 1
    print(f"signal nets held: {held['signal'] - moved['signal']} of {held['signal']} left as they were by the router")
    touched = [name for name in changed if kind(routed[routed_by_key[key(name)]], name) != "signal"]
    print(f"changed nets: {len(changed)} spliced ({len(added)} new), {len(touched)} of them clock or reset nets")
    if touched:
        print(f"FAIL splice: the change reaches clock or reset nets: {', '.join(touched[:10])}")
        faults += 1

    # layers whose drawing changes, and so their masks
    cuts = via_cuts(arguments.lef, open(arguments.start).read())
    changed_layers = collections.Counter()
    for name in changed:
        before = shapes(start[start_by_key[key(name)]], cuts) if key(name) in start_by_key else {}
        after = shapes(routed[routed_by_key[key(name)]], cuts)
        for layer in set(before) | set(after):
            if before.get(layer, collections.Counter()) != after.get(layer, collections.Counter()):
                changed_layers[layer] += 1
    order_key = {layer: index for index, layer in enumerate(
        ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
         "TopMetal1", "TopVia2", "TopMetal2"])}
    print("masks changed: " + ", ".join(f"{layer} ({count} nets)" for layer, count in
                                       sorted(changed_layers.items(), key=lambda item: order_key.get(item[0], 99))))
    if faults:
        sys.exit(1)
    print("PASS splice")


if __name__ == "__main__":
    main()
