#!/usr/bin/env python3
# ============================================================================
# table_views.py : hand-off view files of rr_core with checksums
# ============================================================================

import argparse
import os

from table_common import TableError, grid, run, sha256, shown_path, source, write

GENERATOR = "flow/table_views.py"
CORNERS = (("slow", "SS"), ("typ", "TT"), ("fast", "FF"))

VIEWS = [("GDS", "one", None), ("LEF", "one", "rr_core.lef"), ("Netlist", "one", "rr_core.v")]
VIEWS += [("Liberty", name, f"rr_core_{corner}.lib") for corner, name in CORNERS]
VIEWS += [("SPEF", name, f"rr_core_{corner}.spef") for corner, name in CORNERS]
VIEWS += [("SDC", mode, f"rr_core_{mode}.sdc") for mode in ("func", "shift")]


def files(views, gds):
    found = []
    for view, corner, name in VIEWS:
        path = gds if name is None else os.path.join(views, name)
        if not os.path.isfile(path):
            raise TableError(f"the {view} view {path} is missing")
        found.append((view, corner, path))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reference-views", help="views of an earlier release to compare with")
    parser.add_argument("--reference-gds")
    parser.add_argument("--reference-name", default="release 1.0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.reference_views) != bool(args.reference_gds):
        raise TableError("--reference-views and --reference-gds go together")

    current = files(args.views, args.gds)
    reference = files(args.reference_views, args.reference_gds) if args.reference_views else None

    rows = []
    for index, (view, corner, path) in enumerate(current):
        digest = sha256(path)
        row = [view, corner, shown_path(path), f"{os.path.getsize(path):,}", digest[:16]]
        if reference:
            row.append("same" if sha256(reference[index][2]) == digest else "changed")
        rows.append(row)

    header = ["View", "Corner or mode", "File", "Bytes", "SHA-256, first 16"]
    note = None
    if reference:
        header.append(f"Against {args.reference_name}")
        note = (f"Compared byte for byte with the files of {args.reference_name} in "
                f"{shown_path(args.reference_views)} and {shown_path(args.reference_gds)}.")
    write(args.out, GENERATOR, [source(path) for _, _, path in current], grid(header, rows, align={3}), note=note)


if __name__ == "__main__":
    run(GENERATOR, main)
