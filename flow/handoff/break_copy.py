#!/usr/bin/env python3
# ============================================================================
# break_copy.py : hand-off set with one deliberate fault
# ============================================================================
import argparse
import os
import re
import shutil
import sys

import klayout.db as kdb


def netlist_master(source, target):
    text = open(source).read()
    match = re.search(r"^\s+([A-Za-z]\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no cell instance found in {source}")
    start, end = match.span(1)
    open(target, "w").write(text[:start] + match.group(1) + "_RENAMED" + text[end:])
    return f"instance {match.group(2)} given master {match.group(1)}_RENAMED"


def netlist_pin(source, target):
    text = open(source).read()
    match = re.search(r"^\s+[A-Za-z]\w*_ASAP7_75t_\w+\s+(\S+)\s*\(\s*\.(\w+)\(", text, re.M)
    if not match:
        raise ValueError(f"no cell instance found in {source}")
    start, end = match.span(2)
    open(target, "w").write(text[:start] + match.group(2) + "_RENAMED" + text[end:])
    return f"pin {match.group(2)} of instance {match.group(1)} renamed"


def spef_net(source, target):
    text = open(source).read()
    match = re.search(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"no *D_NET section in {source}")
    open(target, "w").write(text[:match.start()] + text[match.end():])
    name = match.group(1)
    mapped = re.search(r"^%s (\S+)$" % re.escape(name), text, re.M) if name.startswith("*") else None
    return f"net {mapped.group(1) if mapped else name} deleted"


def sdc_port(source, target):
    text = open(source).read()
    match = re.search(r"get_ports \{(\w+)", text)
    if not match:
        raise ValueError(f"no get_ports in {source}")
    start, end = match.span(1)
    open(target, "w").write(text[:start] + match.group(1) + "_renamed" + text[end:])
    return f"port {match.group(1)} renamed in the first get_ports"


def gds_cell(source, target):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    children = [layout.cell(index) for index in top.each_child_cell()]
    cells = [cell for cell in children if "_ASAP7_" in cell.name]
    if not cells:
        raise ValueError(f"no standard cell under {top.name} in {source}")
    child = cells[0]
    name = child.name
    layout.rename_cell(child.cell_index(), name + "_RENAMED")
    layout.write(target)
    return f"cell {name} renamed"


FAULTS = {
    "netlist_master": (".v", netlist_master),
    "netlist_pin": (".v", netlist_pin),
    "spef_net": ("_slow.spef", spef_net),
    "sdc_port": ("_func.sdc", sdc_port),
    "gds_cell": (".gds", gds_cell),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="hand-off folder of one level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    suffix, breaker = FAULTS[args.fault]
    broken = args.design + suffix
    for name in os.listdir(args.source):
        if name != broken:
            os.symlink(os.path.abspath(os.path.join(args.source, name)), os.path.join(args.out, name))
    print(breaker(os.path.join(args.source, broken), os.path.join(args.out, broken)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
