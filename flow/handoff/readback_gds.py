#!/usr/bin/env python3
# ============================================================================
# readback_gds.py : hand-off GDS against the placed components
# ============================================================================
import argparse
import collections
import sys

import klayout.db as kdb


def def_components(path):
    counts = collections.Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return counts
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"unread component line in {path}: {line.strip()}")
                counts[fields[2]] += 1
    raise ValueError(f"no complete COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    expected = def_components(args.def_file)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL  {args.top} gds: top cells {tops}, expected {args.top} alone")
        return 1

    # Placed instances of each master in the top cell, arrays counted whole
    found = collections.Counter()
    for instance in layout.cell(args.top).each_inst():
        found[instance.cell.name] += instance.size()

    failed = 0
    for master, count in sorted(expected.items()):
        if layout.cell(master) is None:
            failed += 1
            print(f"FAIL  {args.top} gds: no cell {master} ({count} placed in the DEF)")
        elif found[master] != count:
            failed += 1
            print(f"FAIL  {args.top} gds: {found[master]} instances of {master}, {count} in the DEF")
    if failed:
        return 1
    print(f"PASS  {args.top} gds: top cell {args.top} with {sum(expected.values())} instances "
          f"of {len(expected)} masters, as in the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
