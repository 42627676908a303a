#!/usr/bin/env python3
# ============================================================================
# table_stall.py : spare cells used by the release 1.3 ECO
# ============================================================================
"""Writes the integration notes' table of the top's spare clusters with the
cells that release 1.3 uses marked, from the ECO's patch list and the 1.2
cluster list. A list that can't be read stops the script with no table.
"""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--list", required=True)
parser.add_argument("--clusters", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

cells = []
centres = {}
for line in open(arguments.clusters):
    words = line.split()
    if words[:1] == ["cell"]:
        cells.append(words[1])
    elif words[:1] == ["cluster"]:
        centres[words[1]] = (float(words[2]), float(words[3]))
if not cells or not centres:
    sys.exit(f"table_stall: no cells or clusters in {arguments.clusters}")

used = {}
for line in open(arguments.list):
    if not line.startswith("spare_"):
        continue
    words = line.split()
    cluster, cell = words[0].split("_", 2)[1:]
    used.setdefault(cluster, []).append(cell if "=" not in words[1] else f"{cell} as {words[1].split('=')[0]}")
if not used:
    sys.exit(f"table_stall: no spare read from {arguments.list}")

rows = []
for cluster in sorted(centres):
    x, y = centres[cluster]
    marked = used.get(cluster, [])
    rows.append((cluster, f"{x:.1f}, {y:.1f}", ", ".join(sorted(marked)) or "-", str(len(cells) - len(marked))))

widths = [max(len(row[k]) for row in rows + [("Cluster", "Centre (um)", "Cells used by release 1.3", "Left")])
          for k in range(4)]
rule = "  ".join("=" * width for width in widths)
with open(arguments.out, "w") as table:
    table.write(rule + "\n")
    table.write("  ".join(text.ljust(width) for text, width in
                          zip(("Cluster", "Centre (um)", "Cells used by release 1.3", "Left"), widths)).rstrip() + "\n")
    table.write(rule + "\n")
    for row in rows:
        table.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    table.write(rule + "\n")
