# ============================================================================
# check_slvt.py : SLVT share of cells at each level and overall
# ============================================================================

import argparse

from check_def import CheckError, Layout, read_lef, run, verdict


def count(path, macros, tile_master):
    """Logic cells and SLVT cells of a level, and its tile instances."""
    cells = slvt = tiles = 0
    for name, master, x, y, orient in Layout(path).components:
        if master not in macros:
            raise CheckError(f"{path}: {master} of {name} not in the LEF")
        kind = macros[master][2]
        if master == tile_master:
            tiles += 1
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            cells += 1
            slvt += master.endswith("_SL")
    return cells, slvt, tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile-master", default="rr_tile")
    parser.add_argument("--limit", type=float, default=28.0)
    args = parser.parse_args()
    macros, sites = read_lef(args.lef)

    tile_cells, tile_slvt, _ = count(args.tile_def, macros, args.tile_master)
    core_cells, core_slvt, tiles = count(args.core_def, macros, args.tile_master)
    if not tiles:
        raise CheckError(f"{args.core_def}: no {args.tile_master} instance")
    levels = (("rr_tile", tile_cells, tile_slvt),
              ("rr_core", core_cells, core_slvt),
              (f"overall ({tiles} tiles)", tiles * tile_cells + core_cells, tiles * tile_slvt + core_slvt))

    passed = True
    for level, cells, slvt in levels:
        if not cells:
            raise CheckError(f"{level}: no logic cells")
        share = 100.0 * slvt / cells
        passed &= verdict(share <= args.limit,
                          f"{level:18s} SLVT {share:5.2f}% of cells, {slvt} of {cells} (limit {args.limit:.0f}%)")
    return passed


run(main)
