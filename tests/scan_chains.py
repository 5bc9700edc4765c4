#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv\w*")


def read_netlist(path):
    text = open(path).read()
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(CONNECTION.findall(body))
        for pin, net in pins.items():
            loads[net.strip()].append((master, name, pin))
        outputs[name] = pins
    for target, source in ASSIGN.findall(text):
        loads[source.strip()].append(("assign", target.strip(), "A"))
        outputs[target.strip()] = {"X": target.strip()}
    return loads, outputs


def next_links(net, loads, outputs, port):
    # scan inputs and the port reached through buffers, each with its inversions
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == port:
            found.append((None, inversions))
            continue
        for master, name, pin in loads.get(net, []):
            if pin == "SCD":
                found.append((name, inversions))
            elif pin == "A" and (master == "assign" or BUFFER.fullmatch(master)):
                pending.append((outputs[name].get("X"), inversions))
            elif pin == "A" and INVERTER.fullmatch(master):
                pending.append((outputs[name].get("Y"), inversions + 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    loads, outputs = read_netlist(arguments.netlist)

    plusargs = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        while True:
            found = next_links(net, loads, outputs, port)
            if len(found) != 1:
                sys.exit(f"chain {chain}: {len(found)} successors after {len(flops)} flops")
            flop, step = found[0]
            inversions += step
            if flop is None:
                break
            if len(flops) > len(outputs):
                sys.exit(f"chain {chain} loops")
            flops.append(flop)
            net = outputs[flop].get("Q")
        if not flops:
            sys.exit(f"chain {chain} holds no flop")
        plusargs += [f"+chain_length{chain}={len(flops)}", f"+chain_inverted{chain}={inversions % 2}"]
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
