#!/usr/bin/env python3
import argparse
import difflib
import hashlib
import os
import re
import sys

import klayout.db as db

CORNERS = {"slow": "1.12", "typ": "1", "fast": "0.88"}
MODES = {"func": "", "shift": "_shift"}

parser = argparse.ArgumentParser(description="check the hand-off views of one revision")
parser.add_argument("--dir", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--keepout", required=True, nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--sources", required=True, nargs="+", help="the revision's layout files")
parser.add_argument("--manifest", required=True)
args = parser.parse_args()

top = args.top
logs = os.path.join(args.dir, "logs")
failures = []


def view(name):
    return os.path.join(args.dir, name)


def report(ok, what, text):
    print(f"{'PASS' if ok else 'FAIL'} {what}: {text}")
    if not ok:
        failures.append(what)


def expand(names, widths):
    bits = set()
    for name in names:
        if name in widths:
            high, low = widths[name]
            bits |= {f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)}
        else:
            bits.add(name)
    return bits


def verilog_ports(path):
    with open(path) as handle:
        text = handle.read(200000)
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        return None
    names = [name.strip() for name in header.group(1).split(",")]
    directions = {}
    widths = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);", text, re.M):
        directions[name] = direction
        if high:
            widths[name] = (int(high), int(low))
    ports = {}
    for name in names:
        for bit in expand([name], widths):
            ports[bit] = directions.get(name, "?")
    return ports


# every view there and not empty
views = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_pg.v"]
views += [f"{top}_{corner}.lib" for corner in CORNERS] + [f"{top}_{corner}.spef" for corner in CORNERS]
views += [f"{top}{suffix}.sdc" for suffix in MODES.values()]
missing = [name for name in views if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
report(not missing, "views", f"{len(views) - len(missing)} of {len(views)} present and not empty"
       + (f"; missing or empty: {', '.join(missing)}" if missing else ""))
if missing:
    sys.exit(1)

# netlists
ports = verilog_ports(view(f"{top}.v"))
supplied = verilog_ports(view(f"{top}_pg.v"))
if ports is None or supplied is None:
    report(False, "netlist", f"no module {top} in {top}.v or {top}_pg.v")
    sys.exit(1)
supplies = {name for name, direction in supplied.items() if direction == "inout"}
report(set(supplied) - supplies == set(ports) and supplies == {"VDD", "VSS"}, "netlist",
       f"{len(ports)} signal ports in {top}.v; {top}_pg.v adds {', '.join(sorted(supplies)) or 'no supplies'}")

# abstract: pins against the netlist, supplies, sides, keep-out
with open(view(f"{top}.lef")) as handle:
    lef = handle.read()
size = re.search(rf"MACRO {re.escape(top)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef, re.S)
width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.M | re.S):
    use = re.search(r"USE (\w+)", body)
    layers = re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]*;\s*)+)", body)
    rects = [(layer, [float(value) for value in rect.split()])
             for layer, block in layers for rect in re.findall(r"RECT\s+([^;]*);", block)]
    pins[name] = (use.group(1) if use else "SIGNAL", rects)
signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
extra = sorted(signals - set(ports))
absent = sorted(set(ports) - signals)
report(not extra and not absent, "abstract pins",
       f"{len(signals)} signal pins against {len(ports)} netlist ports"
       + (f"; not in the netlist: {', '.join(extra[:5])}" if extra else "")
       + (f"; not in the abstract: {', '.join(absent[:5])}" if absent else ""))
power = {name: {layer for layer, _ in rects} for name, (use, rects) in pins.items() if use in ("POWER", "GROUND")}
report(set(power) == {"VDD", "VSS"} and all(layers == {"TopMetal1"} for layers in power.values()), "abstract supplies",
       ", ".join(f"{name} on {'/'.join(sorted(layers))}" for name, layers in sorted(power.items())) or "none")

sides = {}
for name in sorted(signals):
    edges = set()
    for layer, (x1, y1, x2, y2) in pins[name][1]:
        edges |= {side for side, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                             ("south", y1 <= 0), ("north", y2 >= height)) if touches}
    group = re.sub(r"\[\d+\]$", "", name)
    sides.setdefault(group, set()).update(edges or {"inside"})
by_side = {}
for group, edges in sides.items():
    by_side.setdefault("/".join(sorted(edges)), []).append(group)
inside = by_side.get("inside", [])
report(not inside, "abstract sides", "; ".join(f"{side}: {' '.join(sorted(groups))}" for side, groups in sorted(by_side.items())))

x1, y1, x2, y2 = args.keepout
obstruction = re.search(r"^  OBS\n(.*?)^  END$", lef, re.M | re.S)
crossing = []
for layer, block in re.findall(r"LAYER (\S+) ;\s*((?:RECT [^;]*;\s*)+)", obstruction.group(1) if obstruction else ""):
    for rect in re.findall(r"RECT\s+([^;]*);", block):
        left, bottom, right, upper = (float(value) for value in rect.split())
        if layer in ("Metal1", "Metal2", "Metal3", "Metal4") and left < x2 and right > x1 and bottom < y2 and upper > y1:
            crossing.append(layer)
report(obstruction is not None and not crossing, "abstract keep-out",
       f"no obstruction on Metal1 to Metal4 inside ({x1:g}, {y1:g}) to ({x2:g}, {y2:g})"
       if not crossing else f"obstructions on {', '.join(sorted(set(crossing)))} inside the keep-out")

# layout
layout = db.Layout()
layout.read(view(f"{top}.gds"))
cells = layout.top_cells()
box = cells[0].dbbox() if len(cells) == 1 else None
report(len(cells) == 1 and cells[0].name == top and box is not None
       and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3, "layout",
       f"top cell {', '.join(cell.name for cell in cells)}, {box.width() if box else 0:g} x {box.height() if box else 0:g} um "
       f"against the abstract's {width:g} x {height:g} um")

# timing views: pins, and clock-to-output falling from slow to fast
clock_to_output = {}
for corner in CORNERS:
    listing = os.path.join(logs, f"{top}_{corner}.pins")
    model = {}
    if os.path.isfile(listing):
        with open(listing) as handle:
            model = dict(line.split() for line in handle if line.strip())
    wrong = sorted(name for name in set(model) | set(ports) if model.get(name) != ports.get(name))
    report(bool(model) and not wrong, f"liberty {corner} pins",
           f"{len(model)} pins, names and directions as the netlist's ports"
           if model and not wrong else f"differ from the netlist at {', '.join(wrong[:5]) or 'every pin'}")
    with open(view(f"{top}_{corner}.lib")) as handle:
        text = handle.read()
    delays = {}
    for name, body in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : output;(.*?)\n    \}', text, re.S):
        arc = re.search(r'related_pin : "clk";\s*timing_type : rising_edge;.*?cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)', body, re.S)
        if arc:
            delays[name] = float(arc.group(1))
    clock_to_output[corner] = delays
common = set.intersection(*(set(delays) for delays in clock_to_output.values()))
ordered = [name for name in common if clock_to_output["fast"][name] < clock_to_output["typ"][name] < clock_to_output["slow"][name]]
if common:
    name = max(common, key=lambda name: clock_to_output["slow"][name])
    sample = f"{name}: " + ", ".join(f"{corner} {clock_to_output[corner][name]:.3f} ns" for corner in CORNERS)
else:
    sample = "no clk arc found"
report(bool(common) and len(ordered) == len(common), "liberty corners",
       f"clock to output of {len(ordered)} of {len(common)} outputs on clk falls from slow to fast ({sample})")

# parasitics: one extraction, with the corner's capacitance unit
for corner, unit in CORNERS.items():
    with open(view(f"{top}_{corner}.spef")) as handle:
        head = handle.read(2000)
    found = re.search(r"^\*C_UNIT (\S+) PF$", head, re.M)
    design = re.search(r'^\*DESIGN "(\S+)"', head, re.M)
    report(bool(found) and found.group(1) == unit and bool(design) and design.group(1) == top, f"spef {corner}",
           f"design {design.group(1) if design else '?'}, capacitance unit {found.group(1) if found else '?'} pF (expected {unit})")

# constraints: stand-alone, and equal to the project's in every constraint
# but the reference pin, which the project's file finds in its own session
for mode, suffix in MODES.items():
    with open(view(f"{top}{suffix}.sdc")) as handle:
        text = handle.read()
    outside = [word for word, pattern in (("source", r"^\s*source\s"), ("::env", r"^[^#]*::env"),
                                          ("the sign-off's helper", r"^[^#]*(at_mean_arrival|mean_clock_arrival|/opt/)"))
               if re.search(pattern, text, re.M)]
    report(not outside, f"sdc {mode} stands alone", "no source, environment or helper" if not outside
           else f"uses {', '.join(outside)}")
    dumps = {}
    for which in ("slow", "signoff"):
        stem = os.path.join(logs, f"check_{mode}_{which}")
        if not (os.path.isfile(stem + ".setup") and os.path.isfile(stem + ".sdc")):
            dumps[which] = None
            continue
        with open(stem + ".setup") as handle:
            setup = handle.read()
        with open(stem + ".sdc") as handle:
            written = handle.read()
        references = len(re.findall(r"-reference_pin", written))
        written = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", written)
        dumps[which] = (setup, written, references)
    if None in dumps.values():
        report(False, f"sdc {mode} against the project's", "a check session left no dump")
        continue
    handoff, signoff = dumps["slow"], dumps["signoff"]
    changes = difflib.unified_diff(signoff[1].splitlines(), handoff[1].splitlines(), n=0, lineterm="")
    lines_off = sum(1 for line in changes if line[:1] in "+-" and line[:3] not in ("+++", "---"))
    report(handoff[0] == signoff[0], f"sdc {mode} check_setup",
           (f"same report as the project's ({len(handoff[0].splitlines())} lines)" if handoff[0] == signoff[0]
            else f"{len(handoff[0].splitlines())} lines against the project's {len(signoff[0].splitlines())}"))
    report(lines_off == 0 and handoff[2] == signoff[2] > 0, f"sdc {mode} constraints",
           f"{len(handoff[1].splitlines())} lines as written back, {lines_off} lines added or removed against the project's; "
           f"{handoff[2]} port delays with a reference pin, {signoff[2]} in the project's")

if failures:
    sys.exit(1)

# manifest
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


lines = [f"revision {args.revision}"]
lines += [f"source {path} {digest(path)}" for path in args.sources]
lines += [f"view {name} {os.path.getsize(view(name))} {digest(view(name))}" for name in views]
with open(args.manifest, "w") as handle:
    handle.write("\n".join(lines) + "\n")
