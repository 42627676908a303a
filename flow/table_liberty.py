#!/usr/bin/env python3
# ============================================================================
# table_liberty.py : port timing of the rr_core Liberty views
# ============================================================================

import argparse
import re
from bisect import bisect_right

from table_common import Tables, TableError, grid, read_text, run, source

GENERATOR = "flow/table_liberty.py"
CORNERS = [("slow", "SS"), ("typ", "TT"), ("fast", "FF")]

# Interfaces in the order of the interface specification, by port name
INTERFACES = [
    ("Mask",        r"^mask_"),
    ("Output",      r"^out_"),
    ("AHB-Lite",    r"^(h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata)|hresetn)\b"),
    ("Core reset",  r"^core_rst_n$"),
    ("Scan",        r"^scan_"),
]
CLOCKS = ("core_clk", "hclk")

# Inputs without an arc of a kind: scan_in setup is false in func, the
# reset's hold is false, and the slave never reads htrans[0].
NO_SETUP = [r"^scan_in\[", r"^htrans\[0\]$"]
NO_HOLD  = [r"^core_rst_n$", r"^htrans\[0\]$"]


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse(path):
    text = read_text(path, "Liberty view")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    words = TOKEN.findall(text)
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(words):
            raise TableError(f"{path}: ends early")
        word = words[at]
        if expected is not None and word != expected:
            raise TableError(f"{path}: '{expected}' expected near token {at}, '{word}' found")
        at += 1
        return word

    def body(group):
        while at < len(words) and words[at] != "}":
            name = take()
            if words[at] == ":":
                take(":")
                value = []
                while words[at] != ";":
                    value.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(value)
                continue
            take("(")
            args = []
            while words[at] != ")":
                word = take()
                if word != ",":
                    args.append(word.strip('"'))
            take(")")
            if at < len(words) and words[at] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if at < len(words) and words[at] == ";":
                    take(";")
                group.attributes.setdefault(name, args)

    root = Group("file", [])
    try:
        body(root)
    except IndexError:
        raise TableError(f"{path}: ends inside a group")
    if at != len(words):
        raise TableError(f"{path}: a '}}' closes no group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise TableError(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def evaluate(table, templates, point, path):
    """The table's value at a point {variable: value}, interpolated as a timer does."""
    rows = [numbers(row) for row in table.attributes["values"]]
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return rows[0][0]
    template = templates.get(name)
    if template is None:
        raise TableError(f"{path}: no template {name}")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if index is None:
            raise TableError(f"{path}: template {name} has no index_{number}")
        kind = "load" if "capacitance" in variable else "slew"
        axes.append((numbers(index[0]), point[kind]))

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        if value < index[0] or value > index[-1]:
            raise TableError(f"{path}: {value} lies outside the table index {index[0]} to {index[-1]}")
        upper = min(max(bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        share = (value - index[lower]) / (index[upper] - index[lower])
        return [(lower, 1.0 - share), (upper, share)]

    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(weight * line[i] for i, weight in weights(*axes[0]))
    return sum(w1 * w2 * rows[i][j] for i, w1 in weights(*axes[0]) for j, w2 in weights(*axes[1]))


def pins(cell):
    found = list(cell.find("pin"))
    for bus in cell.find("bus"):
        found += bus.find("pin")
    return found


def interface(name):
    for label, pattern in INTERFACES:
        if re.match(pattern, name):
            return label
    return None


# ----------------------------------------------------------------------------
# Worst figures of one corner
# ----------------------------------------------------------------------------
def corner_figures(path, point):
    library = parse(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].args != ["rr_core"]:
        raise TableError(f"{path} does not hold the one cell rr_core")
    figures = {}
    clocks = {}

    def keep(key, value, pin, worst):
        if key not in figures or (value > figures[key][0] if worst == "max" else value < figures[key][0]):
            figures[key] = (value, pin)

    for pin in pins(cells[0]):
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if name in CLOCKS:
            for arc in pin.find("timing"):
                kind = arc.attributes.get("timing_type")
                # Every register and SRAM takes the rising edge, so only the
                # rising tree path counts.
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    rising = [table for table in arc.groups if table.kind == "cell_rise"]
                    if len(rising) != 1:
                        raise TableError(f"{path}: {name} {kind} has {len(rising)} rising tables")
                    clocks[(name, kind)] = evaluate(rising[0], templates, point, path)
                elif kind == "minimum_period":
                    clocks[(name, kind)] = max(evaluate(table, templates, point, path) for table in arc.groups)
            clocks[(name, "capacitance")] = float(pin.attributes["capacitance"])
            continue
        label = interface(name)
        if label is None:
            raise TableError(f"{path}: port {name} belongs to no interface")
        kinds = set()
        for arc in pin.find("timing"):
            kind = arc.attributes.get("timing_type")
            clock = arc.attributes.get("related_pin")
            if clock not in CLOCKS:
                raise TableError(f"{path}: {name} has an arc to {clock}")
            values = [evaluate(table, templates, point, path) for table in arc.groups
                      if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            if not values:
                raise TableError(f"{path}: {name} has a {kind} arc without a table")
            if kind in ("setup_rising", "hold_rising"):
                figure = kind.split("_")[0]
                keep((label, "in", clock, figure), max(values), name, "max")
            elif kind == "rising_edge":
                # The early arcs are the ones with an sdf_cond.
                if "sdf_cond" in arc.attributes:
                    keep((label, "out", clock, "min"), min(values), name, "min")
                else:
                    keep((label, "out", clock, "max"), max(values), name, "max")
            else:
                raise TableError(f"{path}: {name} has an arc of type {kind}")
            kinds.add(kind)
        if direction == "input":
            for kind, exempt in (("setup_rising", NO_SETUP), ("hold_rising", NO_HOLD)):
                if kind not in kinds and not any(re.match(pattern, name) for pattern in exempt):
                    raise TableError(f"{path}: input {name} has no {kind} arc")
        elif direction == "output":
            if "rising_edge" not in kinds:
                raise TableError(f"{path}: output {name} has no clock-to-output arc")
        else:
            raise TableError(f"{path}: port {name} has direction {direction}")
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path", "minimum_period"):
            if (clock, kind) not in clocks:
                raise TableError(f"{path}: {clock} has no {kind} arc")
    return figures, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of rr_core_{slow,typ,fast}.lib")
    parser.add_argument("--slew", type=float, required=True, help="clock and data transition, ps")
    parser.add_argument("--load", type=float, required=True, help="output load, fF")
    parser.add_argument("--inputs-out", required=True)
    parser.add_argument("--outputs-out", required=True)
    parser.add_argument("--clocks-out", required=True)
    args = parser.parse_args()
    tables = Tables()

    point = {"slew": args.slew, "load": args.load}
    paths = {corner: f"{args.views}/rr_core_{corner}.lib" for corner, _ in CORNERS}
    results = {corner: corner_figures(path, point) for corner, path in paths.items()}
    sources = [source(paths[corner]) for corner, _ in CORNERS]
    labels = [label for label, _ in INTERFACES]

    def cell(corner, key, absent):
        figures = results[corner][0]
        if key in figures:
            return f"{figures[key][0]:.1f}"
        return absent

    # Inputs
    keys = sorted({key[:3] for corner, _ in CORNERS for key in results[corner][0] if key[1] == "in"},
                  key=lambda key: (labels.index(key[0]), CLOCKS.index(key[2])))
    rows = []
    for key in keys:
        row = [key[0], key[2]]
        for figure in ("setup", "hold"):
            for corner, _ in CORNERS:
                row.append(cell(corner, key + (figure,), "none"))
        rows.append(row)
    header = ["Interface", "Clock"] + [f"Setup {name}" for _, name in CORNERS] + \
             [f"Hold {name}" for _, name in CORNERS]
    note = f"Worst over the ports of each interface, in ps, at {args.slew:g} ps of clock and data transition."
    tables.add(args.inputs_out, GENERATOR, sources, grid(header, rows, align=set(range(2, 8))), note=note)

    # Outputs
    keys = sorted({key[:3] for corner, _ in CORNERS for key in results[corner][0] if key[1] == "out"},
                  key=lambda key: (labels.index(key[0]), CLOCKS.index(key[2])))
    rows = []
    for key in keys:
        row = [key[0], key[2]]
        for figure in ("max", "min"):
            for corner, _ in CORNERS:
                text = cell(corner, key + (figure,), None)
                if text is None:
                    raise TableError(f"{paths[corner]}: {key[0]} outputs have no {figure} clock-to-output arc")
                row.append(text)
        rows.append(row)
    header = ["Interface", "Clock"] + [f"Latest {name}" for _, name in CORNERS] + \
             [f"Earliest {name}" for _, name in CORNERS]
    note = (f"Clock-to-output from the clock port, in ps, latest and earliest over the ports of each "
            f"interface, at {args.slew:g} ps of clock transition and {args.load:g} fF of load.")
    tables.add(args.outputs_out, GENERATOR, sources, grid(header, rows, align=set(range(2, 8))), note=note)

    # Clock ports
    rows = []
    for clock in CLOCKS:
        row = [clock, f"{results['slow'][1][(clock, 'capacitance')]:.2f}"]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            row += [f"{results[corner][1][(clock, kind)]:.1f}" for corner, _ in CORNERS]
        row.append(f"{results['slow'][1][(clock, 'minimum_period')]:.1f}")
        rows.append(row)
    header = ["Clock", "Capacitance (fF)"] + [f"Min tree {name}" for _, name in CORNERS] + \
             [f"Max tree {name}" for _, name in CORNERS] + ["Min period SS"]
    note = (f"Rising clock tree paths and the minimum period in ps, at {args.slew:g} ps of clock "
            f"transition.")
    tables.add(args.clocks_out, GENERATOR, sources, grid(header, rows, align=set(range(1, 9))), note=note)


    tables.write_all()


if __name__ == "__main__":
    run(GENERATOR, main)
