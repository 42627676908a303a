#!/usr/bin/env python3
# ============================================================================
# mask_changes.py : wiring layers that differ between two DEFs
# ============================================================================
"""Lists, for each routing and via layer, how many wire segments and vias
of the regular nets were added or removed between a start DEF and an ECO
DEF, and which nets they belong to. Special nets (the grid) are compared
whole. A DEF without a NETS section stops the script.
"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def wiring(path, section):
    nets = collections.defaultdict(set)
    found = False
    inside = False
    name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(section + " "):
                inside = found = True
                continue
            if inside and line.startswith("END " + section):
                break
            if not inside:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"-\s+(\S+)", text)
            if not match:
                continue
            name = match.group(1)
            for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\s+NEW\s+", text)[1:]:
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                rest = " ".join(words[1:])
                rest = rest.split(" + ")[0].rstrip(" ;")
                points = POINT.findall(rest)
                tail = POINT.sub("", rest).split()
                x = y = None
                coordinates = []
                for px, py in points:
                    x = x if px == "*" else px
                    y = y if py == "*" else py
                    coordinates.append((x, y))
                shape = [c for c in coordinates]
                if len(coordinates) >= 2 or not tail:
                    nets[name].add((layer, tuple(shape), ""))
                if tail and tail[0] not in ("RECT", "MASK", "VIRTUAL"):
                    via = tail[0]
                    nets[name].add((via, tuple(coordinates[-1:]), "via"))
                elif tail and tail[0] == "RECT":
                    nets[name].add((layer, tuple(shape) + tuple(tail), "rect"))
    if not found:
        sys.exit(f"mask_changes: no {section} section in {path}")
    return nets


def via_layer(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if match:
        return f"V{match.group(1)}"
    return name


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("eco")
parser.add_argument("--net-layers", help="also write the layers and wire length of each changed net's new wiring")
arguments = parser.parse_args()

changes = collections.defaultdict(lambda: [0, 0, set()])
changed_nets = {}
for section in ("NETS", "SPECIALNETS"):
    before = wiring(arguments.start, section)
    after = wiring(arguments.eco, section)
    for net in set(before) | set(after):
        if before.get(net, set()) != after.get(net, set()):
            changed_nets[net] = after.get(net, set())
    for net in set(before) | set(after):
        old = before.get(net, set())
        new = after.get(net, set())
        for shape in old - new:
            layer = via_layer(shape[0]) if shape[2] == "via" else shape[0]
            changes[layer][1] += 1
            changes[layer][2].add(net)
        for shape in new - old:
            layer = via_layer(shape[0]) if shape[2] == "via" else shape[0]
            changes[layer][0] += 1
            changes[layer][2].add(net)

order = [f"M{k}" for k in range(1, 10)] + [f"V{k}" for k in range(0, 10)]
print(f"{'layer':<6} {'added':>7} {'removed':>8} {'nets':>5}")
for layer in sorted(changes, key=lambda name: (order.index(name) if name in order else 99, name)):
    added, removed, nets = changes[layer]
    print(f"{layer:<6} {added:>7} {removed:>8} {len(nets):>5}")
unchanged = [layer for layer in order if layer not in changes]
print("unchanged " + " ".join(unchanged))

if arguments.net_layers:
    with open(arguments.net_layers, "w") as table:
        table.write(f"{'net':<32} {'length_um':>9}  layers of the new wiring\n")
        for net in sorted(changed_nets):
            length = 0.0
            layers = collections.Counter()
            for layer, shape, kind in changed_nets[net]:
                if kind:
                    continue
                points = [(int(x), int(y)) for x, y in shape if x is not None and y is not None]
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    length += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
                    layers[layer] += (abs(x1 - x0) + abs(y1 - y0)) / 1000.0
            used = " ".join(f"{layer} {value:.1f}" for layer, value in sorted(layers.items()))
            table.write(f"{net:<32} {length:9.1f}  {used}\n")
