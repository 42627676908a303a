#!/usr/bin/env python3
# ============================================================================
# table_regfile.py : register file table of the twelve tile instances
# ============================================================================

import argparse
import re

from table_common import TableError, grid, read_text, run, source, write

GENERATOR = "flow/table_regfile.py"
TILES = [f"u_tile_{index}" for index in range(12)]
CORNERS = {"slow": "SS", "fast": "FF"}

AREA = re.compile(r"^(PASS|FAIL)\s+(slow|fast)\s+(u_tile_\d+)\s+area\s+([\d.]+) um2 in (\d+) cells "
                  r"\((\d+) read logic, (\d+) write logic\), (\d+) latches\s*$")
SLACK = re.compile(r"^(PASS|FAIL)\s+(slow|fast)\s+(u_tile_\d+)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ps "
                   r"over (\d+) of (\d+) pixel bits")
VERDICT = re.compile(r"^(PASS|FAIL)\s+(slow|fast)\s+(u_tile_\d+)\s+(area|setup|hold)\b")


def read_report(path):
    figures = {}
    for line in read_text(path, "register file report").splitlines():
        found = AREA.match(line)
        if found:
            verdict, corner, tile = found.group(1, 2, 3)
            figures[(tile, corner, "area")] = {
                "verdict": verdict, "area": float(found.group(4)), "cells": int(found.group(5)),
                "latches": int(found.group(8))}
            continue
        found = SLACK.match(line)
        if found:
            verdict, corner, tile, check = found.group(1, 2, 3, 4)
            figures[(tile, corner, check)] = {
                "verdict": verdict, "slack": float(found.group(5)),
                "bits": (int(found.group(6)), int(found.group(7)))}
            continue
        found = VERDICT.match(line)
        if found:
            raise TableError(f"{path}: {found.group(3)} {found.group(4)} at {found.group(2)} "
                             f"has no figure: {line.strip()}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_report(args.report)
    rows = []
    for tile in TILES:
        needed = [(tile, corner, check) for corner in CORNERS for check in ("area", "setup", "hold")]
        missing = [f"{check} at {CORNERS[corner]}" for _, corner, check in needed
                   if (tile, corner, check) not in figures]
        if missing:
            raise TableError(f"{args.report} has no {', '.join(missing)} for {tile}")
        area = figures[(tile, "slow", "area")]
        if figures[(tile, "fast", "area")]["area"] != area["area"]:
            raise TableError(f"{tile}: the area differs between the corners in {args.report}")
        for key in needed:
            if "bits" in figures[key] and figures[key]["bits"][0] != figures[key]["bits"][1]:
                raise TableError(f"{tile}: {key[2]} at {CORNERS[key[1]]} timed {figures[key]['bits'][0]} "
                                 f"of {figures[key]['bits'][1]} pixel bits")
        verdict = "PASS" if all(figures[key]["verdict"] == "PASS" for key in needed) else "FAIL"
        rows.append([tile, f"{area['area']:.1f}", f"{area['cells']:,}", area["latches"],
                     f"{figures[(tile, 'slow', 'setup')]['slack']:+.1f}",
                     f"{figures[(tile, 'fast', 'hold')]['slack']:+.1f}",
                     f"{figures[(tile, 'slow', 'hold')]['slack']:+.1f}",
                     f"{figures[(tile, 'fast', 'setup')]['slack']:+.1f}",
                     verdict])

    header = ["Instance", "Area (um2)", "Cells", "Latches", "Setup SS (ps)", "Hold FF (ps)",
              "Hold SS (ps)", "Setup FF (ps)", "Check"]
    body = grid(header, rows, align={1, 2, 3, 4, 5, 6, 7})
    write(args.out, GENERATOR, [source(args.report)], body)


if __name__ == "__main__":
    run(GENERATOR, main)
