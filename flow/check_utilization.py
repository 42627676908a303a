# ============================================================================
# check_utilization.py : routed utilization of tile and top
# ============================================================================

import argparse
import re

from check_def import CheckError, Layout, read_lef, run, verdict


def plan_figure(path, heading):
    """Utilization of a level as its floorplan section of the plan gives it."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    section = re.search(rf"^{re.escape(heading)}\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n)", text, re.S | re.M)
    found = section and re.search(r"(\d+(?:\.\d+)?)%\s+utilization", section.group(1))
    if not found:
        raise CheckError(f"{path}: no utilization under '{heading}'")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args()
    macros, sites = read_lef(args.lef)

    passed = True
    for level, path, heading in (("rr_tile", args.tile_def, "10.1 Tile"),
                                 ("rr_core", args.core_def, "10.2 Top")):
        layout = Layout(path)
        left, bottom, right, top = layout.core_box(sites)
        core_area = (right - left) * (top - bottom)
        areas = {"cells": 0.0, "blocks": 0.0}
        unplaced = 0
        for name, master, x, y, orient in layout.components:
            if master not in macros:
                raise CheckError(f"{path}: {master} of {name} not in the LEF")
            width, height, kind = macros[master]
            if x is None:
                unplaced += 1
            if kind.startswith("BLOCK"):
                areas["blocks"] += width * height
            elif kind != "CORE SPACER":
                areas["cells"] += width * height

        # The tile counts its standard cells, the top also its SRAMs and tiles.
        used = areas["cells"] + (areas["blocks"] if level == "rr_core" else 0.0)
        figure = 100.0 * used / core_area
        planned = plan_figure(args.plan, heading)
        passed &= verdict(abs(figure - planned) <= args.tolerance and unplaced == 0,
                          f"{level:8s} utilization {figure:5.1f}%, plan {planned:.1f}% "
                          f"within {args.tolerance:.1f} points, "
                          f"{used:.0f} of {core_area:.0f} um2 (cells {areas['cells']:.0f}, "
                          f"blocks {areas['blocks']:.0f}), {unplaced} unplaced")
    return passed


run(main)
