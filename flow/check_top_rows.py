#!/usr/bin/env python3
# ============================================================================
# check_top_rows.py : no logic cell in the core's top row pair
# ============================================================================
"""Lists the logic cells placed in the two top rows of a DEF's core.

The VDD rail of the top row pair is fed from below only, so the plan keeps
those rows free of logic. Fillers, taps and blocks may stand there. A DEF
without rows or components fails the check.
"""

import argparse
import re
import sys

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--logic-masters", default="_ASAP7_75t_",
                        help="text that every standard-cell master name contains")
    args = parser.parse_args()

    rows = set()
    cells = []
    in_components = False
    with open(args.def_path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                rows.add(int(match.group(2)))
                continue
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components:
                match = COMPONENT.match(line)
                if match:
                    cells.append((match.group(1), match.group(2), int(match.group(4))))
    if len(rows) < 2 or not cells:
        print(f"FAIL  top rows: no rows or no placed components read from {args.def_path}")
        sys.exit(1)

    pair = sorted(rows)[-2]
    found = [(name, master) for name, master, y in cells
             if y >= pair and args.logic_masters in master and not master.startswith(PHYSICAL)]
    for name, master in found[:20]:
        print(f"      {name} {master}")
    if found:
        print(f"FAIL  top rows: {len(found)} logic cells in the top row pair (rows from y = {pair} dbu)")
        sys.exit(1)
    print(f"PASS  top rows: no logic cell in the top row pair (rows from y = {pair} dbu), "
          f"{len(cells)} placed components read")


if __name__ == "__main__":
    main()
