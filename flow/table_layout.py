#!/usr/bin/env python3
# ============================================================================
# table_layout.py : outline, layer, pin, supply and bump tables
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

from table_common import Tables, TableError, grid, read_text, run, source

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "rr_core"))
import bump_sources

GENERATOR = "flow/table_layout.py"
LEVELS = ("rr_tile", "rr_core")

# Interfaces by port name, in the order of the interface specification
INTERFACES = {
    "rr_tile": [("Clock", r"^core_clk$"), ("Channel inputs", r"^(rst_n|tap_|pix_|par_)"),
                ("Results", r"^res_"), ("Scan", r"^scan_")],
    "rr_core": [("Mask", r"^mask_"), ("Output", r"^out_"), ("AHB-Lite", r"^h"),
                ("Core reset", r"^core_rst_n$"), ("Core clock", r"^core_clk$"), ("Scan", r"^scan_")],
}
SUPPLY = ("VDD", "VSS")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def routing_layers(path):
    text = read_text(path, "technology LEF")
    layers = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING ;\s*\n\s*DIRECTION (\S+) ;", text, re.M)
    if not layers:
        raise TableError(f"{path} has no routing layer")
    return [(name, direction.lower()) for name, direction in layers]


def read_abstract(path, level):
    """Size, class, pins with their shapes, and obstructions of one block LEF."""
    text = read_text(path, f"{level} LEF")
    macro = re.search(rf"^MACRO {level}\s*\n(.*?)^END {level}\s*$", text, re.S | re.M)
    if not macro:
        raise TableError(f"{path} holds no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS (\S+) ;", body, re.M)
    if not size or not kind:
        raise TableError(f"{path}: {level} has no SIZE or CLASS")
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\s*\n(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        if not direction or not shapes:
            raise TableError(f"{path}: pin {name} has no direction or shape")
        pins[name] = {"direction": direction.group(1).lower(), "shapes": shapes}
    blocked = {}
    obstruction = re.search(r"^  OBS\s*\n(.*?)^  END\s*$", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                blocked.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1),
            "pins": pins, "blocked": blocked}


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+)(?: \d+)?(?: \+ [A-Z]+ \w+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                     r"\( (\*|-?\d+) (\*|-?\d+)")


def read_layout(path):
    """Die, row box, macros, pins and wire per layer of one routed DEF."""
    die = None
    units = None
    rows = []
    masters = {}
    pins = {}
    signal = {}
    supply = {}
    section = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"cannot read layout {path}: {error.strerror}")
    with handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]), int(words[4]), int(words[7]), float(words[11])))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith("SPECIALNETS "):
                    section = "special"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                words = line.split()
                if words[:1] == ["-"]:
                    masters[words[2]] = masters.get(words[2], 0) + 1
            elif section == "pins":
                found = re.match(r"\s*- (\S+) \+ NET", line)
                if found:
                    pin = pins.setdefault(found.group(1), {"layers": set(), "at": None})
                elif pin is not None and "+ LAYER" in line:
                    pin["layers"].add(line.split()[2])
                elif pin is not None and re.search(r"\+ (PLACED|FIXED)", line):
                    values = re.findall(r"-?\d+", line)
                    pin["at"] = (int(values[0]), int(values[1]))
            else:
                found = SEGMENT.search(line)
                if not found:
                    continue
                layer = found.group(1)
                x1, y1 = int(found.group(2)), int(found.group(3))
                x2 = x1 if found.group(4) == "*" else int(found.group(4))
                y2 = y1 if found.group(5) == "*" else int(found.group(5))
                table = signal if section == "nets" else supply
                table[layer] = table.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
    if units is None or die is None or not rows or not pins:
        raise TableError(f"{path}: no units, die area, rows or pins")
    scale = 1.0 / units
    left = min(row[0] for row in rows) * scale
    bottom = min(row[1] for row in rows) * scale
    top = max(row[1] for row in rows) * scale
    right = max(row[0] + row[2] * row[3] for row in rows) * scale
    return {"die": (die[2] * scale - die[0] * scale, die[3] * scale - die[1] * scale),
            "rows": (left, bottom, right, top), "masters": masters, "pins": pins,
            "signal": {layer: value * scale for layer, value in signal.items()},
            "supply": {layer: value * scale for layer, value in supply.items()}}


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def side(shape, size):
    layer, x1, y1, x2, y2 = shape
    width, height = size
    edges = {"west": x1 <= 0.001, "east": x2 >= width - 0.001,
             "south": y1 <= 0.001, "north": y2 >= height - 0.001}
    touched = [name for name, touches in edges.items() if touches]
    if len(touched) != 1:
        raise TableError(f"pin shape {shape} touches {touched or 'no edge'}")
    return touched[0]


def interface_of(level, name):
    for label, pattern in INTERFACES[level]:
        if re.match(pattern, name):
            return label
    raise TableError(f"{level} port {name} belongs to no interface")


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_rows(level, abstract, layout):
    signal_pins = {name: pin for name, pin in abstract["pins"].items() if name not in SUPPLY}
    placed = {name for name in layout["pins"] if name not in SUPPLY}
    if set(signal_pins) != placed:
        extra = sorted(set(signal_pins) ^ placed)[:5]
        raise TableError(f"{level}: the LEF and DEF pins differ, for example {extra}")
    groups = {}
    for name, pin in sorted(signal_pins.items()):
        if len(pin["shapes"]) != 1:
            raise TableError(f"{level} pin {name} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        if {shape[0]} != layout["pins"][name]["layers"]:
            raise TableError(f"{level} pin {name} is on {shape[0]} in the LEF and "
                             f"{sorted(layout['pins'][name]['layers'])} in the DEF")
        edge = side(shape, abstract["size"])
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        key = (interface_of(level, name), edge, shape[0], pin["direction"])
        entry = groups.setdefault(key, {"ports": set(), "bits": 0, "along": []})
        entry["ports"].add(base(name))
        entry["bits"] += 1
        entry["along"].append(along)
    order = [label for label, _ in INTERFACES[level]]
    rows = []
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[3], key[1])):
        entry = groups[key]
        axis = "y" if key[1] in ("west", "east") else "x"
        rows.append([level, key[0], key[3], entry["bits"], key[1], key[2],
                     f"{axis} {min(entry['along']):.3f} to {max(entry['along']):.3f}"])
    return rows


def pin_list(abstract):
    rows = []
    for name, pin in sorted(abstract["pins"].items(), key=lambda item: (re.sub(r"\[\d+\]", "", item[0]),
                                                                       int(re.search(r"\[(\d+)\]", item[0]).group(1))
                                                                       if "[" in item[0] else -1)):
        if name in SUPPLY:
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        rows.append([name, pin["direction"], side(pin["shapes"][0], abstract["size"]), layer,
                     f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}"])
    return rows


# ----------------------------------------------------------------------------
# Supply pins and bumps
# ----------------------------------------------------------------------------
def supply_rows(level, abstract):
    rows = []
    for net in SUPPLY:
        pin = abstract["pins"].get(net)
        if pin is None:
            raise TableError(f"{level} LEF has no {net} pin")
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            raise TableError(f"{level} {net} pin lies on {sorted(layers)}")
        shapes = pin["shapes"]
        vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
        widths = {round((shape[3] - shape[1]) if vertical else (shape[4] - shape[2]), 3) for shape in shapes}
        centres = sorted(((shape[1] + shape[3]) / 2) if vertical else ((shape[2] + shape[4]) / 2)
                         for shape in shapes)
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        span = (min(shape[2] for shape in shapes), max(shape[4] for shape in shapes)) if vertical else \
               (min(shape[1] for shape in shapes), max(shape[3] for shape in shapes))
        rows.append([level, net, layers.pop(), len(shapes), "north-south" if vertical else "east-west",
                     "/".join(f"{width:g}" for width in sorted(widths)),
                     "/".join(f"{step:g}" for step in steps) if steps else "one",
                     f"{centres[0]:.3f} to {centres[-1]:.3f}",
                     f"{span[0]:.3f} to {span[1]:.3f}"])
    return rows


def bump_rows(bumps_path, die):
    config = tomllib.loads(read_text(bumps_path, "bump feed points"))
    sources = config.get("power", {}).get("sources", {})
    columns, bump_rows_count, x_first, y_first = bump_sources.bump_array(die)
    half = bump_sources.PAD / 2.0
    rows = []
    for parity, net in enumerate(SUPPLY):
        points = sources.get(net)
        if not points:
            raise TableError(f"{bumps_path} has no feed points of {net}")
        bumps = 0
        straps = []
        used = 0
        for row in range(bump_rows_count):
            for column in range(columns):
                if (row + column) % 2 != parity:
                    continue
                x_centre = x_first + column * bump_sources.BUMP_PITCH
                y_centre = y_first + row * bump_sources.BUMP_PITCH
                under = [point for point in points
                         if abs(point[1] - x_centre) <= half and abs(point[2] - y_centre) <= half]
                if not under:
                    raise TableError(f"{bumps_path}: no {net} feed point under the bump at "
                                     f"({x_centre:.2f}, {y_centre:.2f}); the file is older than the die")
                bumps += 1
                used += len(under)
                straps.append(len({point[1] for point in under}))
        if used != len(points):
            raise TableError(f"{bumps_path}: {len(points) - used} {net} feed points lie under no bump")
        rows.append([net, bumps, f"{bump_sources.PAD:g}", f"{bump_sources.BUMP_PITCH:g}",
                     f"{x_first + parity * bump_sources.BUMP_PITCH:.3f}, {y_first:.3f}",
                     f"{min(straps)} to {max(straps)}" if min(straps) != max(straps) else min(straps),
                     len(points)])
    return rows


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--core-lef", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--outline-out", required=True)
    parser.add_argument("--layers-out", required=True)
    parser.add_argument("--pins-out", required=True)
    parser.add_argument("--pin-list-out", required=True)
    parser.add_argument("--supply-out", required=True)
    parser.add_argument("--bumps-out", required=True)
    args = parser.parse_args()
    tables = Tables()

    layers = routing_layers(args.tech_lef)
    abstracts = {"rr_tile": read_abstract(args.tile_lef, "rr_tile"),
                 "rr_core": read_abstract(args.core_lef, "rr_core")}
    layouts = {"rr_tile": read_layout(args.tile_def), "rr_core": read_layout(args.core_def)}
    inputs = {"rr_tile": [source(args.tile_def), source(args.tile_lef)],
              "rr_core": [source(args.core_def), source(args.core_lef)]}
    everything = inputs["rr_tile"] + inputs["rr_core"]

    # Outline
    rows = []
    for level in LEVELS:
        abstract, layout = abstracts[level], layouts[level]
        if any(abs(a - b) > 0.0005 for a, b in zip(abstract["size"], layout["die"])):
            raise TableError(f"{level}: LEF size {abstract['size']} differs from the DEF die {layout['die']}")
        left, bottom, right, top = layout["rows"]
        width, height = abstract["size"]
        blocks = sum(count for master, count in layout["masters"].items()
                     if master == "rr_tile" or master.startswith("fakeram_"))
        rows.append([level, abstract["class"], f"{width:.3f} x {height:.3f}", f"{width * height:,.1f}",
                     f"{left:.3f}, {bottom:.3f}, {right:.3f}, {top:.3f}", blocks])
    header = ["Level", "Class", "Outline (um)", "Area (um2)", "Row area, x1 y1 x2 y2 (um)", "Blocks inside"]
    tables.add(args.outline_out, GENERATOR, everything, grid(header, rows, align={3, 5}))

    # Layers
    rows = []
    for name, direction in layers:
        row = [name, direction]
        for level in LEVELS:
            layout = layouts[level]
            wire = layout["signal"].get(name, 0.0)
            row.append(f"{wire:,.0f}" if wire else "no")
            row.append(f"{layout['supply'][name]:,.0f}" if layout["supply"].get(name) else "no")
            if level == "rr_core":
                width, height = abstracts[level]["size"]
                covered = any(x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height
                              for x1, y1, x2, y2 in abstracts[level]["blocked"].get(name, []))
                row.append("whole outline" if covered else
                           ("in part" if name in abstracts[level]["blocked"] else "no"))
        rows.append(row)
    header = ["Layer", "Direction", "rr_tile signal (um)", "rr_tile supply (um)",
              "rr_core signal (um)", "rr_core supply (um)", "rr_core LEF blockage"]
    tables.add(args.layers_out, GENERATOR, everything, grid(header, rows, align={2, 3, 4, 5}),
          note="Wire lengths are summed over the routed segments of the DEF.")

    # Signal pins by interface
    rows = []
    for level in LEVELS:
        rows += pin_rows(level, abstracts[level], layouts[level])
    header = ["Level", "Interface", "Direction", "Pins", "Side", "Layer", "Centres along the edge (um)"]
    tables.add(args.pins_out, GENERATOR, everything, grid(header, rows, align={3}))

    header = ["Port", "Direction", "Side", "Layer", "x (um)", "y (um)"]
    tables.add(args.pin_list_out, GENERATOR, inputs["rr_core"], grid(header, pin_list(abstracts["rr_core"]),
                                                                 align={4, 5}))

    # Supply pins and bumps
    rows = []
    for level in LEVELS:
        rows += supply_rows(level, abstracts[level])
    header = ["Level", "Net", "Layer", "Straps", "Run", "Width (um)", "Pitch (um)", "Centres (um)",
              "Extent (um)"]
    tables.add(args.supply_out, GENERATOR, everything, grid(header, rows, align={3}))

    rows = bump_rows(args.bumps, abstracts["rr_core"]["size"])
    header = ["Net", "Bumps", "Pad (um)", "Pitch (um)", "First centre, x y (um)", "M9 straps a pad",
              "Feed points"]
    tables.add(args.bumps_out, GENERATOR, [source(args.bumps)] + inputs["rr_core"][1:],
          grid(header, rows, align={1, 2, 3, 6}))


    tables.write_all()


if __name__ == "__main__":
    run(GENERATOR, main)
