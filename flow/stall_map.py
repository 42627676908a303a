#!/usr/bin/env python3
# ============================================================================
# stall_map.py : patch netlist onto spare cells of the routed top
# ============================================================================
"""Maps each cell of a synthesized patch onto a spare of the nearest
cluster with one free, and writes the patch list and a Tcl cell list.

Cells are first spread by the places of what they connect to, the bound
nets' pins and each other, then taken in turn, registers first, by the
nearest free spare of their function. A register placed "between" goes to
the cluster that splits its path most evenly. A patch net that runs further
than the repeater step gets spare buffers at even steps.
"""

import argparse
import math
import re
import sys
import tomllib

# Patch masters and the spare cells that stand for them. The plain flop
# maps onto the spare scan flop, whose scan pins are wired later.
SPARE_OF = {
    "INVx1": ["inv0", "inv1"],
    "BUFx2": ["buf"],
    "NAND2x1": ["nand0", "nand1"],
    "NOR2x1": ["nor0", "nor1"],
    "AOI22x1": ["aoi22"],
    "OAI22x1": ["oai22"],
    "XOR2x1": ["xor"],
    "AO21x1": ["ao21"],
    "DFFHQNx1": ["flop0", "flop1"],
}
OUTPUTS = {"Y", "QN", "H"}

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True)
parser.add_argument("--rules", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--verilog", required=True)
parser.add_argument("--clusters", required=True)
parser.add_argument("--list", required=True)
parser.add_argument("--tcl", required=True)
arguments = parser.parse_args()

rules = tomllib.load(open(arguments.rules, "rb"))


def stop(message):
    sys.exit(f"stall_map: {message}")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_cells(path):
    cells = {}
    for master, name, body in CELL.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (master, {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)})
    return cells


def base_master(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


# Cells of several patch modules keep their module's name as a prefix, and
# so do their internal nets. A port that no rule binds joins the modules.
patch = {}
for path in arguments.netlist:
    module = re.search(r"^module\s+(\w+)", open(path).read(), re.M)
    if not module:
        stop(f"no module in {path}")
    cells = read_cells(path)
    if not cells:
        stop(f"no cells read from {path}")
    for name, (master, pins) in cells.items():
        wiring = {pin: (f"{module.group(1)}/{net}" if re.fullmatch(r"_\d+_", net) else net)
                  for pin, net in pins.items()}
        patch[f"{module.group(1)}/{name}"] = (master, wiring)
for name, (master, pins) in patch.items():
    if base_master(master) not in SPARE_OF:
        stop(f"{name} is a {master}, which no spare stands for")

top = read_cells(arguments.verilog)
net_pins = {}
for name, (master, pins) in top.items():
    for pin, net in pins.items():
        net_pins.setdefault(net, []).append((name, pin))

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Cell origins from the DEF, in um. Pins are taken at their cell's origin.
place = {}
in_components = False
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000.0
for line in open(arguments.def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = COMPONENT.match(line)
        if match and not match.group(2).startswith(("FILLER", "DECAP", "TAPCELL")):
            place[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)

clusters = {}
for line in open(arguments.clusters):
    words = line.split()
    if words and words[0] == "cluster":
        clusters[words[1]] = (float(words[2]), float(words[3]))

free = {}
for cluster in clusters:
    for stems in SPARE_OF.values():
        for stem in stems:
            instance = f"spare_{cluster}_{stem}"
            if instance not in place:
                stop(f"{instance} is not in the DEF")
            free.setdefault(cluster, set()).add(stem)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_points(net):
    points = [place[cell] for cell, pin in net_pins.get(net, []) if cell in place]
    if not points:
        stop(f"net {net} has no placed pin")
    return points


# ----------------------------------------------------------------------------
# Bindings
# ----------------------------------------------------------------------------
ports = rules["ports"]
outputs = {}
for port, target in rules.get("outputs", {}).items():
    cell, pin = target.rsplit("/", 1)
    if cell not in top or pin not in top[cell][1]:
        stop(f"output {port}: no pin {target}")
    outputs[port] = (cell, pin)
for port, net in ports.items():
    if net not in net_pins:
        stop(f"port {port}: no net {net} in the top")

patch_nets = {}
for name, (master, pins) in patch.items():
    for pin, net in pins.items():
        patch_nets.setdefault(net, []).append((name, pin))
joins = set()
for net, pins in patch_nets.items():
    if net == "clk" or net in ports or net in outputs or re.fullmatch(r"\w+/_\d+_", net):
        continue
    masters = [patch[cell][0] for cell, pin in pins]
    if len(pins) >= 2:
        joins.add(net)
        continue
    stop(f"patch net {net} is neither bound nor internal")


def fixed_points(net, here):
    if net in ports:
        return [min(net_points(ports[net]), key=lambda point: distance(point, here))]
    if net in outputs:
        return [place[outputs[net][0]]]
    return []


# ----------------------------------------------------------------------------
# Spread
# ----------------------------------------------------------------------------
register_rule = {}
for name, (master, pins) in patch.items():
    if base_master(master) == "DFFHQNx1":
        register = name.split("/", 1)[1].split("$")[0]
        register_rule[name] = rules["registers"].get(register)
        if register_rule[name] is None:
            stop(f"register {register} has no place rule")

position = {}
for name, (master, pins) in patch.items():
    points = [point for net in pins.values() if net != "clk" for point in fixed_points(net, (200.0, 200.0))]
    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
        if points else (200.0, 200.0)

for sweep in range(200):
    moved = {}
    for name, (master, pins) in patch.items():
        points = []
        for net in pins.values():
            if net == "clk":
                continue
            points += fixed_points(net, position[name])
            points += [position[other] for other, pin in patch_nets.get(net, []) if other != name]
        if points:
            moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    position.update(moved)

# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------
assigned = {}
used = {}


# A two-input gate or an inverter may also take another spare of the
# cluster, wired to the same function: NAND2 as OAI22 with its inputs
# paired, or as AOI22 with its B inputs left on the tie net; NOR2 as AOI22
# with its inputs paired, or last as OAI22 with its B inputs on the
# cluster's TIEHI, which then counts as an added cell; an inverter as NAND2
# or NOR2 with both inputs on one net.
STAND_IN = {
    "NAND2x1": [("oai22", "OAI22x1", {"A": ["A1", "A2"], "B": ["B1", "B2"]}),
                ("aoi22", "AOI22x1", {"A": ["A1"], "B": ["A2"]})],
    "NOR2x1": [("aoi22", "AOI22x1", {"A": ["A1", "A2"], "B": ["B1", "B2"]}),
               ("oai22", "OAI22x1", {"A": ["A1"], "B": ["A2"], "TIEHI": ["B1", "B2"]})],
    "INVx1": [("nand0", "NAND2x1", {"A": ["A", "B"]}), ("nand1", "NAND2x1", {"A": ["A", "B"]}),
              ("nor0", "NOR2x1", {"A": ["A", "B"]}), ("nor1", "NOR2x1", {"A": ["A", "B"]})],
}
stand_in = {}


def options(master):
    base = base_master(master)
    found = [(stem, base, None) for stem in SPARE_OF[base]]
    return found + STAND_IN.get(base, [])


def take(name, cluster, master):
    for stem, spare_master, pin_map in options(master):
        if stem in free[cluster]:
            free[cluster].discard(stem)
            assigned[name] = f"spare_{cluster}_{stem}"
            used.setdefault(cluster, []).append(stem)
            position[name] = place[assigned[name]]
            if pin_map is not None:
                stand_in[name] = (spare_master, pin_map)
            return
    stop(f"cluster {cluster} has no free {master}")


def has_free(cluster, master):
    return any(stem in free[cluster] for stem, spare_master, pin_map in options(master))


def nearest_cluster(point, master):
    choices = [cluster for cluster in clusters if has_free(cluster, master)]
    if not choices:
        stop(f"no free spare for {master}")
    return min(choices, key=lambda cluster: distance(clusters[cluster], point))


registers = sorted(register_rule, key=lambda name: register_rule[name].startswith("between"))
for name in registers:
    master = patch[name][0]
    if register_rule[name] == "near_ports":
        # Bound nets alone place it, its own or those of the gates next to
        # it, where there are any.
        points = [point for net in patch[name][1].values() if net != "clk"
                  for point in fixed_points(net, position[name])]
        if not points:
            for net in patch[name][1].values():
                for other, pin in patch_nets.get(net, []):
                    if other == name or other in register_rule:
                        continue
                    points += [point for other_net in patch[other][1].values()
                               for point in fixed_points(other_net, position[name])]
        if points:
            position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        take(name, nearest_cluster(position[name], master), master)
        continue
    words = register_rule[name].split()
    if words[0] != "between" or len(words) != 3:
        stop(f"{name}: unknown place rule {register_rule[name]}")
    ends = []
    for register in words[1:]:
        found = [other for other in assigned if other.split("/", 1)[1].split("$")[0] == register]
        if not found:
            stop(f"{name}: register {register} is not placed before it")
        ends.append(position[found[0]])
    start, end = ends[0], ends[-1]
    choices = [cluster for cluster in clusters if has_free(cluster, master)]
    best = min(choices, key=lambda c: max(distance(start, clusters[c]), distance(clusters[c], end)))
    take(name, best, master)

for sweep in range(200):
    for name, (master, pins) in patch.items():
        if name in assigned:
            continue
        points = []
        for net in pins.values():
            points += fixed_points(net, position[name])
            points += [position[other] for other, pin in patch_nets.get(net, []) if other != name]
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# Gates are then taken one at a time, the one with the most connections to
# what is already placed first, each to the cluster with the least wire to
# those connections.
def placed_points(name, net):
    points = fixed_points(net, position[name])
    points += [place[assigned[other]] for other, pin in patch_nets.get(net, []) if other != name and other in assigned]
    return points


# Where the wire is the same either way, a gate leans to the anchor
# register, so that the decode side stays short.
anchor_name = [name for name in assigned if name.split("/", 1)[1].split("$")[0] == rules["route"]["anchor"]]
if not anchor_name:
    stop(f"anchor register {rules['route']['anchor']} is not placed")
anchor = position[anchor_name[0]]
anchor_weight = rules["route"]["anchor_weight"]

while len(assigned) < len(patch):
    waiting = [name for name in patch if name not in assigned]

    def known(name):
        return sum(1 for net in patch[name][1].values() if net != "clk" and placed_points(name, net))

    name = max(sorted(waiting), key=known)
    master = patch[name][0]
    choices = [cluster for cluster in clusters if has_free(cluster, master)]
    if not choices:
        stop(f"no free spare for {master}")

    def cost(cluster):
        total = 0.0
        for net in patch[name][1].values():
            points = placed_points(name, net) if net != "clk" else []
            if points:
                total += min(distance(clusters[cluster], point) for point in points)
        if total == 0.0:
            total = distance(clusters[cluster], position[name])
        return total + anchor_weight * distance(clusters[cluster], anchor)

    take(name, min(choices, key=cost), master)

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Internal nets take the prefix stall_, bound ports their net in the top.
# A register's output net takes the register's name in the RTL, so that the
# equivalence checks can pair the spare flop, whose own name stays, with the
# register that it carries.
register_net = {}
for name, (master, pins) in patch.items():
    if base_master(master) == "DFFHQNx1":
        register = name.split("/", 1)[1].split("$")[0]
        rtl_name = rules.get("register_nets", {}).get(register)
        if rtl_name:
            register_net[pins["QN"]] = rtl_name


def top_net(net):
    if net in register_net:
        return register_net[net]
    if net in ports:
        return ports[net]
    if net in outputs or net in joins:
        return f"stall_{net}"
    module, local = net.split("/", 1)
    prefix = "stall_flag" if module == "rr_out_stall_eco" else "stall_read"
    return f"{prefix}_net{local.strip('_')}"


entries = []
tie_highs = []
for name, (master, pins) in patch.items():
    connections = {pin: top_net(net) for pin, net in pins.items() if net != "clk"}
    function = base_master(master)
    if name in stand_in:
        spare_master, pin_map = stand_in[name]
        connections = {spare_pin: net for pin, net in connections.items()
                       for spare_pin in (pin_map.get(pin, [pin]) if pin != "Y" else ["Y"])}
        function = f"{function}={spare_master}"
        if "TIEHI" in pin_map:
            cluster = assigned[name].split("_")[1]
            high = f"spare_{cluster}_tie_high"
            for spare_pin in pin_map["TIEHI"]:
                connections[spare_pin] = high
            tie_highs.append([f"spare_{cluster}_tiehi", "TIEHIx1", f"tie_high_{assigned[name]}", {"H": high}])
    entries.append([assigned[name], function, name, connections])

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
step = rules["route"]["repeater_um"]
repeaters = []
for entry in list(entries):
    instance, master, name, connections = entry
    for pin, net in connections.items():
        if pin not in OUTPUTS or net in ports.values():
            continue
        loads = [(other, other_pin) for other, m, n, c in entries for other_pin, other_net in c.items()
                 if other_net == net and other_pin not in OUTPUTS]
        load_points = [place[other] for other, other_pin in loads]
        if net.startswith("stall_") and net[6:] in outputs:
            load_points.append(place[outputs[net[6:]][0]])
        if not load_points:
            continue
        far = max(load_points, key=lambda point: distance(place[instance], point))
        length = distance(place[instance], far)
        count = math.ceil(length / step) - 1
        if count <= 0:
            continue
        source = place[instance]
        previous = net
        driver_pin = pin
        for k in range(1, count + 1):
            fraction = k / (count + 1)
            point = (source[0] + (far[0] - source[0]) * fraction, source[1] + (far[1] - source[1]) * fraction)
            buffer_name = f"repeater_{net}_{k}"
            patch[buffer_name] = ("BUFx2_ASAP7_75t_R", {})
            take(buffer_name, nearest_cluster(point, "BUFx2_ASAP7_75t_R"), "BUFx2_ASAP7_75t_R")
            output = f"{net}_r{k}"
            repeaters.append([assigned[buffer_name], "BUFx2", buffer_name, {"A": previous, "Y": output}])
            previous = output
        # The loads move to the last repeater's output.
        for other in entries:
            for other_pin, other_net in list(other[3].items()):
                if other_net == net and other_pin not in OUTPUTS:
                    other[3][other_pin] = previous
        if net.startswith("stall_") and net[6:] in outputs:
            for output_port in outputs:
                if net == f"stall_{output_port}":
                    stop(f"a repeated output net ({net}) is not supported")
entries += repeaters + tie_highs

# ----------------------------------------------------------------------------
# Patch list and cell list
# ----------------------------------------------------------------------------
with open(arguments.list, "w") as listing:
    listing.write(f"# Generated by flow/stall_map.py from {arguments.netlist} and {arguments.rules}\n")
    listing.write(f"{'spare':<20} {'function':<9} {'patch cell':<34} {'x_um':>8} {'y_um':>8}  connections\n")
    for instance, master, name, connections in sorted(entries):
        x, y = place[instance]
        wiring = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
        listing.write(f"{instance:<20} {master:<9} {name:<34} {x:8.2f} {y:8.2f}  {wiring}\n")
    listing.write("\n# Spares used and left by cluster\n")
    for cluster in sorted(clusters):
        taken = " ".join(sorted(used.get(cluster, []))) or "-"
        left = len(free[cluster])
        listing.write(f"{cluster:<5} used {taken:<30} left {left}\n")
    for port, (cell, pin) in outputs.items():
        listing.write(f"\n# {cell}/{pin} moves to stall_{port}\n")

with open(arguments.tcl, "w") as tcl:
    tcl.write(f"# Generated by flow/stall_map.py from {arguments.netlist} and {arguments.rules}\n")
    tcl.write("set stall_cells {\n")
    for instance, master, name, connections in sorted(entries):
        wiring = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
        role = "register" if master.startswith("DFFHQNx1") else "gate"
        tcl.write(f"  {{{instance} {role} {{{name}}} {{{wiring}}}}}\n")
    tcl.write("}\n")
    tcl.write("set stall_moved_pins {\n")
    for port, (cell, pin) in outputs.items():
        tcl.write(f"  {{{{{cell}}} {pin} stall_{port}}}\n")
    tcl.write("}\n")

print(f"stall_map: {len(entries)} spares, {len(repeaters)} of them repeaters")
