#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import re
import sys

WEST = ["smp_*", "dsc_*"]
EAST = ["res_*"]
NORTH = ["apb_*", "clk", "pclk", "rst_n", "presetn", "scan_*", "test_mode"]
KEEPOUT_SIZE = 160.0
KEEPOUT_AT = (0.57, 0.20)
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
# macro and cell area over the core, after placement (specification, Floorplan:
# 46%); the lower bound catches a floorplan far larger than the design
UTILIZATION_PCT = (42.0, 46.0)
MACRO_COUNT = 14
PIN_CHANNEL = 20.0
CHAINS = 8
CLK_CHAINS = 7
MAX_FANOUT = 8
SCAN_FLOPS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
PLAIN_FLOPS = ("sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2")
NOT_COUNTED = re.compile(r"sg13g2_(fill|decap)_")
KEEPOUT_HALO = 10.0
MACRO_HALO = 5.0
MACRO_PIN_HALO = 10.0

# spare clusters by region: the unit's cells, the fewest clusters and the
# farthest any of its cells may lie from the nearest cluster, in um
SPARE_REGIONS = {
    "arbiter": ("u_capture.u_arbiter/", 2, 100.0),
    "capture": ("u_capture.", 4, 450.0),
    "apb": ("u_regs.", 6, 250.0),
    "fft_a": ("u_fft_a.u_control.", 3, 300.0),
    "fft_b": ("u_fft_b.u_control.", 3, 300.0),
}
SPARE_GRID_CLUSTERS = 25
SPARE_REACH = 500.0
SPARE_MIX = {
    "flop": "sg13g2_sdfrbpq_1", "diode": "sg13g2_antennanp",
    "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "a21oi_0": "sg13g2_a21oi_1", "o21ai_0": "sg13g2_o21ai_1", "a22oi_0": "sg13g2_a22oi_1", "xnor2_0": "sg13g2_xnor2_1",
    "tie_0": "sg13g2_tielo", "tie_1": "sg13g2_tielo", "tie_2": "sg13g2_tielo",
}
SPARE_NAME = re.compile(r"spare_(arbiter|capture|apb|fft_a|fft_b|grid)_(\d+)_(\w+)$")


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        text = open(path).read()
        for name, kind in re.findall(r"^LAYER (\S+)\s+TYPE\s+(\w+)", text, re.M):
            if kind == "ROUTING" and name not in layers:
                layers.append(name)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = dict(re.findall(r"PIN (\S+).*?DIRECTION (\w+)", body, re.S))
            masters[name] = {"class": kind.group(1), "width": float(size.group(1)),
                             "height": float(size.group(2)), "pins": pins}
    return masters, layers


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else ""


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [(float(x) / scale, float(y) / scale, int(count), float(step) / scale)
                      for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"- (\S+) (\S+)(?: .*?)?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[plain(name)] = {"master": master, "status": status, "x": float(x) / scale,
                                       "y": float(y) / scale, "orient": orient}
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            components[plain(name)] = {"master": master, "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not found or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[plain(found.group(1))] = {"net": plain(found.group(2)), "layer": layer.group(1) if layer else None,
                                       "direction": direction.group(1) if direction else None,
                                       "at": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None}
    design["pins"] = pins

    obstructions = collections.defaultdict(list)
    placement = []
    for entry in section(text, "BLOCKAGES").split(";"):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not rect:
            continue
        box = [float(value) / scale for value in rect.groups()]
        layer = re.search(r"- LAYER (\S+)", entry)
        if layer:
            obstructions[layer.group(1)].append(box)
        elif "PLACEMENT" in entry:
            placement.append(box)
    design["obstructions"] = obstructions
    design["placement_blockages"] = placement

    vias = {name: layers.split() for name, layers in re.findall(r"- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", section(text, "VIAS"))}
    design["signal_wires"] = wires_of(section(text, "NETS"), scale, vias)
    design["wires"] = wires_of(section(text, "SPECIALNETS"), scale, vias)
    for layer, boxes in design["signal_wires"].items():
        design["wires"][layer] += boxes
    nets = {}
    for entry in section(text, "NETS").split(" ;\n"):
        found = re.search(r"- (\S+)", entry)
        if not found:
            continue
        nets[plain(found.group(1))] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)
                                       if not re.match(r"[-\d*]+$", inst)]
    design["nets"] = nets
    return design


def wires_of(text, scale, vias):
    # wires and vias as boxes, signal wires without their width
    boxes = collections.defaultdict(list)
    for x, y, via in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) (\w+)", text):
        for layer in vias.get(via, [])[::2]:
            boxes[layer].append([float(x) / scale, float(y) / scale, float(x) / scale, float(y) / scale])
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+)(?: (\d+))?(?: \+ SHAPE \S+)? ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", text):
        half = float(width or 0) / 2 / scale
        coords = []
        for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            last = coords[-1] if coords else (0.0, 0.0)
            coords.append((last[0] if x == "*" else float(x) / scale, last[1] if y == "*" else float(y) / scale))
        for (x1, y1), (x2, y2) in zip(coords, coords[1:]):
            boxes[layer].append([min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half])
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        boxes[layer].append([float(x1) / scale, float(y1) / scale, float(x2) / scale, float(y2) / scale])
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b):
    return a[0] <= b[0] and a[1] <= b[1] and a[2] >= b[2] and a[3] >= b[3]


def outline(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def middle(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def reach(points, targets):
    # Manhattan distance from each point to the nearest target
    return [min(abs(x - tx) + abs(y - ty) for tx, ty in targets) for x, y in points]


def percentile(distances, share):
    ordered = sorted(distances)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


class Checks:
    """Verdicts by name. A failed check whose name the pending list holds as
    a row of its own is printed as OPEN with the row's reason, and does not
    fail the run; a listed check that passes fails it, so that no stale row
    stays."""

    def __init__(self, pending=None):
        self.failed = 0
        self.open = 0
        self.pending = {}
        if pending:
            for line in open(pending):
                fields = line.split(None, 1)
                if fields and not fields[0].startswith("#"):
                    self.pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

    def report(self, name, passed, detail):
        key = name.split(" ")[0]
        if not passed and key in self.pending:
            print(f"OPEN {name}: {detail} (pending: {self.pending[key]})")
            self.open += 1
            return
        if passed and key in self.pending:
            print(f"FAIL {name}: {detail}, but the pending list still holds '{key}'")
            self.failed += 1
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed


class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.nets = design["nets"]
        self.net_of = {}
        self.driver = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                    self.driver[net] = ("PIN", pin)
                elif inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.components[inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.components.get(inst, {}).get("master"), {})
        return master.get("pins", {}).get(pin)

    def is_buffer(self, inst):
        return re.match(r"sg13g2_(buf|inv|dlygate)", self.master(inst)) is not None

    def is_gate(self, inst):
        return re.match(r"sg13g2_s?lgcp_1", self.master(inst)) is not None

    def clock_source(self, inst):
        net = self.net_of.get((inst, "CLK"))
        while net is not None:
            source, pin = self.driver.get(net, (None, None))
            if source == "PIN":
                return pin
            if source is None:
                return None
            if self.is_gate(source):
                net = self.net_of.get((source, "CLK"))
            elif self.is_buffer(source):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    def source(self, inst, pin):
        net = self.net_of.get((inst, pin))
        while net is not None:
            source, pin = self.driver.get(net, (None, None))
            if source is None or source == "PIN" or not self.is_buffer(source):
                return source
            net = self.net_of.get((source, "A"))
        return None

    def first_stage(self, inst):
        # data from another clock, or a constant behind a reset straight from
        # a port (the reset synchronizers)
        source = self.source(inst, "D")
        if source is None or source == "PIN":
            return False
        if self.master(source).startswith("sg13g2_tie"):
            return self.source(inst, "RESET_B") == "PIN"
        return self.master(source) in SCAN_FLOPS and self.clock_source(source) != self.clock_source(inst)

    def next_in_chain(self, net):
        # the scan inputs and port that a net reaches through buffers and
        # inverters, each with the number of inversions on the way
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, inversions))
                elif pin == "SCD":
                    found.append((inst, pin, inversions))
                elif pin == "A" and self.is_buffer(inst):
                    inverting = self.master(inst).startswith("sg13g2_inv")
                    output = self.net_of.get((inst, "Y" if inverting else "X"))
                    if output is not None:
                        pending.append((output, inversions + inverting))
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="the project's pending list, whose own rows hold a check open")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    masters, layers = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    checks = Checks(arguments.pending)
    components = design["components"]

    # outline
    die = design["die"]
    wanted = [float(value) for value in settings["DIE_AREA"].split()]
    checks.report("die", all(abs(a - b) < 1.0 for a, b in zip(die, wanted)),
                  f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, flow asks {settings['DIE_AREA']}")
    core = [min(x for x, _, _, _ in design["rows"]), min(y for _, y, _, _ in design["rows"]),
            max(x + count * step for x, _, count, step in design["rows"]),
            max(y for _, y, _, _ in design["rows"]) + masters["sg13g2_inv_1"]["height"]]
    wanted = [float(value) for value in settings["CORE_AREA"].split()]
    checks.report("core", all(abs(a - b) < 5.0 for a, b in zip(core, wanted)),
                  f"rows span ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), flow asks {settings['CORE_AREA']}")

    # placement and utilization
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    checks.report("placed", not unplaced, f"{len(unplaced)} unplaced cells{', such as ' + unplaced[0] if unplaced else ''}")
    macros = {name: component for name, component in components.items()
              if masters[component["master"]]["class"] == "BLOCK"}
    cell_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                    for component in components.values()
                    if component["master"] not in [macro["master"] for macro in macros.values()]
                    and not NOT_COUNTED.match(component["master"]))
    macro_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"] for component in macros.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    checks.report("utilization", UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
                  f"{utilization:.1f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros over {core_area:.0f} um2),"
                  f" target {UTILIZATION_PCT[0]:.0f} to {UTILIZATION_PCT[1]:.0f}%")

    # macros
    checks.report("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} macros, {MACRO_COUNT} planned")
    turned = [f"{name} {component['orient']}" for name, component in macros.items() if component["orient"] not in ("N", "FS")]
    checks.report("macro orientation", not turned, "R0 or MX only" + (f", not {', '.join(turned)}" if turned else ""))
    loose = [name for name, component in macros.items() if component["status"] not in ("FIXED", "FIRM")]
    checks.report("macros fixed", not loose, f"{len(loose)} macros not fixed")
    boxes = {name: outline(component, masters) for name, component in macros.items()}
    outside = [name for name, box in boxes.items() if not covers(core, box)]
    checks.report("macros in core", not outside, f"{len(outside)} outside the core")
    crossing = [f"{a} and {b}" for a in boxes for b in boxes if a < b and overlap(boxes[a], boxes[b])]
    checks.report("macro overlap", not crossing, f"{len(crossing)} overlapping pairs")
    blocked = []
    for name, box in boxes.items():
        if macros[name]["orient"] == "N":
            channel = [box[0], box[1] - PIN_CHANNEL, box[2], box[1]]
        else:
            channel = [box[0], box[3], box[2], box[3] + PIN_CHANNEL]
        if any(overlap(channel, other) for other_name, other in boxes.items() if other_name != name) or not covers(core, channel):
            blocked.append(name)
    checks.report("macro pin edges", not blocked,
                  f"{PIN_CHANNEL:.0f} um beyond every pin edge free of macros" + (f", not at {', '.join(blocked)}" if blocked else ""))

    # keep-out
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = [die[0] + KEEPOUT_AT[0] * width, die[1] + KEEPOUT_AT[1] * height]
    keepout += [keepout[0] + KEEPOUT_SIZE, keepout[1] + KEEPOUT_SIZE]
    inside = [name for name, component in components.items() if component["status"] != "UNPLACED"
              and overlap(outline(component, masters), keepout)]
    checks.report("keep-out cells", not inside, f"{len(inside)} cells in ({keepout[0]:.1f}, {keepout[1]:.1f}) to ({keepout[2]:.1f}, {keepout[3]:.1f})")
    checks.report("keep-out blockage", any(covers(box, keepout) for box in design["placement_blockages"]),
                  "a placement blockage covers it")
    for layer in KEEPOUT_LAYERS:
        obstructed = any(covers(box, keepout) for box in design["obstructions"][layer])
        wires = [box for box in design["wires"][layer] if overlap(box, keepout)]
        checks.report(f"keep-out {layer}", obstructed and not wires,
                      f"{'obstructed' if obstructed else 'not obstructed'}, {len(wires)} wires and vias inside")

    # pins
    wrong = []
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        for wanted, patterns in (("west", WEST), ("east", EAST), ("north", NORTH)):
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                if side != wanted:
                    wrong.append(f"{name} {side}")
                break
        else:
            wrong.append(f"{name} has no side")
    checks.report("pin sides", not wrong, f"{len(design['pins'])} pins" + (f", wrong: {', '.join(wrong[:8])}" if wrong else ""))

    # routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    checks.report("routing layers", (low, high) == ("Metal1", "Metal5"), f"flow routes on {low} to {high}")
    allowed = layers[layers.index(low):layers.index(high) + 1]
    above = [name for name, pin in design["pins"].items() if pin["layer"] not in allowed]
    above += [f"wires on {layer}" for layer, boxes in design["signal_wires"].items() if boxes and layer not in allowed]
    checks.report("signal layers", not above, f"pins and wires on {low} to {high}" + (f", not {', '.join(above[:8])}" if above else ""))

    # scan
    netlist = Netlist(design, masters)
    plain_flops = [name for name, component in components.items() if component["master"] in PLAIN_FLOPS]
    checks.report("scan flops", not plain_flops, f"{len(plain_flops)} flops without scan")
    flops = {name for name, component in components.items() if component["master"] in SCAN_FLOPS}
    chained = collections.Counter()
    for chain in range(CHAINS):
        net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        problem = None
        inverted = 0
        while net is not None:
            found = netlist.next_in_chain(net)
            if len(found) != 1:
                problem = f"branches to {len(found)} places after {len(members)} flops"
                break
            inst, pin, inversions = found[0]
            inverted += inversions % 2
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problem = f"ends at {pin}"
                break
            if inst in members:
                problem = "loops"
                break
            members.append(inst)
            net = netlist.net_of.get((inst, "Q"))
        else:
            problem = f"stops after {len(members)} flops"
        clock = "clk" if chain < CLK_CHAINS else "pclk"
        others = [member for member in members if netlist.clock_source(member) != clock]
        last_first = bool(members) and netlist.first_stage(members[-1])
        chained.update(members)
        checks.report(f"scan chain {chain}", problem is None and not others and not last_first and members,
                      f"{len(members)} flops on {clock}" + (f", {inverted} links inverted" if inverted else "")
                      + (f", {problem}" if problem else "")
                      + (f", {len(others)} on another clock" if others else "")
                      + (", ends on a first synchronizer stage" if last_first else ""))
    missing = flops - set(chained)
    twice = [name for name, count in chained.items() if count > 1]
    checks.report("scan coverage", not missing and not twice, f"{len(flops)} scan flops, {len(missing)} in no chain, {len(twice)} in two")

    sinks = [pin for pin in design["nets"].get(design["pins"]["scan_en"]["net"], []) if pin[0] != "PIN"]
    checks.report("scan_en buffered", len(sinks) <= MAX_FANOUT, f"the port drives {len(sinks)} pins")

    # spare clusters
    spares = [name for name in components if name.startswith("spare_")]
    clusters = collections.defaultdict(dict)
    strays = []
    for name in spares:
        found = SPARE_NAME.match(name)
        if found and found.group(3) in SPARE_MIX:
            clusters[(found.group(1), int(found.group(2)))][found.group(3)] = name
        else:
            strays.append(name)
    counts = collections.Counter(region for region, _ in clusters)
    fewest = {region: least for region, (_, least, _) in SPARE_REGIONS.items()}
    fewest["grid"] = SPARE_GRID_CLUSTERS
    short = [region for region, least in fewest.items() if counts[region] < least]
    spare_area = sum(masters[components[name]["master"]]["width"] * masters[components[name]["master"]]["height"]
                     for name in spares)
    checks.report("spare clusters", not short,
                  ", ".join(f"{region} {counts[region]} (at least {least})" for region, least in fewest.items())
                  + f", {len(spares)} cells of {spare_area:.0f} um2 with ties, {100.0 * spare_area / core_area:.2f}% of the core"
                  + (f", too few in {', '.join(short)}" if short else ""))

    incomplete = [f"{name} has no role" for name in strays]
    for (region, number), cells in sorted(clusters.items()):
        missing = [role for role in SPARE_MIX if role not in cells]
        if missing:
            incomplete.append(f"spare_{region}_{number} lacks {' '.join(missing)}")
        incomplete += [f"{name} is {components[name]['master']}" for role, name in sorted(cells.items())
                       if components[name]["master"] != SPARE_MIX[role]]
    checks.report("spare mix", not incomplete, f"{len(clusters)} clusters of {len(SPARE_MIX)} cells each"
                  + (f", {len(incomplete)} faults: {'; '.join(incomplete[:8])}" if incomplete else ""))

    loose = [f"{name} {components[name]['status']}" for name in spares if components[name]["status"] != "FIXED"]
    checks.report("spare fixed", bool(spares) and not loose, f"{len(spares) - len(loose)} of {len(spares)} spare cells fixed"
                  + (f", not {', '.join(loose[:8])}" if loose else ""))

    # The keep-out takes its halo here, as the floorplan's placement
    # blockage does, and each macro its halo, wider on the pin edge.
    guarded = [keepout[0] - KEEPOUT_HALO, keepout[1] - KEEPOUT_HALO, keepout[2] + KEEPOUT_HALO, keepout[3] + KEEPOUT_HALO]
    halos = {}
    for name, box in boxes.items():
        bottom, top = (MACRO_PIN_HALO, MACRO_HALO) if macros[name]["orient"] == "N" else (MACRO_HALO, MACRO_PIN_HALO)
        halos[name] = [box[0] - MACRO_HALO, box[1] - bottom, box[2] + MACRO_HALO, box[3] + top]
    placed_spares = {name: outline(components[name], masters) for name in spares if components[name]["status"] != "UNPLACED"}
    inside = [name for name, box in placed_spares.items() if overlap(box, guarded)]
    checks.report("spare keep-out", not inside, f"{len(inside)} spare cells in ({guarded[0]:.1f}, {guarded[1]:.1f}) to"
                  f" ({guarded[2]:.1f}, {guarded[3]:.1f})" + (f": {', '.join(inside[:8])}" if inside else ""))
    crowded = [f"{name} at {macro}" for name, box in placed_spares.items() for macro, halo in halos.items() if overlap(box, halo)]
    checks.report("spare macro halos", not crowded, f"{len(crowded)} spare cells in a macro halo of {MACRO_HALO:.0f} um,"
                  f" {MACRO_PIN_HALO:.0f} um on the pin edge" + (f": {', '.join(crowded[:8])}" if crowded else ""))

    # inputs on the cluster's own ties, outputs and diode pins open
    untied = []
    loaded = []
    inputs = 0
    for (region, number), cells in sorted(clusters.items()):
        ties = {cells[role] for role in cells if role.startswith("tie_")}
        tie_net = re.compile(rf"spare_{region}_{number}_low_\d+$")
        for role, name in sorted(cells.items()):
            if role.startswith("tie_"):
                continue
            for pin, direction in masters[components[name]["master"]]["pins"].items():
                net = netlist.net_of.get((name, pin))
                others = [member for member in design["nets"].get(net, []) if member != (name, pin)]
                if role == "diode" or (direction == "OUTPUT" and role != "flop"):
                    if others:
                        loaded.append(f"{name}/{pin} drives {net}")
                elif direction == "INPUT" and (role != "flop" or pin == "D"):
                    inputs += 1
                    source = netlist.driver.get(net, (None, None))
                    if net is None or not tie_net.match(net) or source[0] not in ties or source[1] != "L_LO":
                        untied.append(f"{name}/{pin} on {net or 'no net'}")
    checks.report("spare inputs tied", inputs > 0 and not untied, f"{inputs - len(untied)} of {inputs} gate inputs and flop D pins"
                  " on the cluster's tie nets" + (f", not {', '.join(untied[:8])}" if untied else ""))
    checks.report("spare outputs open", not loaded, f"{len(loaded)} gate outputs or diode pins with a load"
                  + (f": {', '.join(loaded[:8])}" if loaded else ""))

    # distance from each unit's cells to the nearest cluster
    centres = []
    for key, cells in sorted(clusters.items()):
        shapes = [placed_spares[name] for name in cells.values() if name in placed_spares]
        if shapes:
            centres.append(middle([min(box[0] for box in shapes), min(box[1] for box in shapes),
                                   max(box[2] for box in shapes), max(box[3] for box in shapes)]))
    points = {name: middle(outline(component, masters)) for name, component in components.items()
              if not name.startswith("spare_") and component["status"] != "UNPLACED"
              and masters[component["master"]]["class"] == "CORE" and not NOT_COUNTED.match(component["master"])}
    limits = [(region, prefix, limit) for region, (prefix, _, limit) in SPARE_REGIONS.items()] + [("block", "", SPARE_REACH)]
    for region, prefix, limit in limits:
        members = [point for name, point in points.items() if name.startswith(prefix)]
        if not members or not centres:
            checks.report(f"spare reach {region}", False, f"{len(members)} cells and {len(centres)} clusters to measure")
            continue
        distances = reach(members, centres)
        beyond = sum(distance > limit for distance in distances)
        checks.report(f"spare reach {region}", not beyond,
                      f"{len(members)} cells, nearest cluster at most {max(distances):.1f} um away and within"
                      f" {percentile(distances, 0.9):.1f} um for 90%, limit {limit:.0f} um"
                      + (f", {beyond} cells beyond it" if beyond else ""))

    print(f"{'FAIL' if checks.failed else 'PASS'}: {checks.failed} of the checks failed"
          + (f", {checks.open} open on the pending list" if checks.open else ""))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
