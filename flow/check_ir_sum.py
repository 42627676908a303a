# ============================================================================
# check_ir_sum.py : static IR drop of tile and top together
# ============================================================================

import argparse
import hashlib
import json

from check_def import CheckError, run, verdict


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


def level_drop(level, report, layout):
    """The sign-off report's drop of one level, when it was made from this layout."""
    try:
        data = json.load(open(report))
    except OSError as error:
        raise CheckError(f"{level}: cannot read {report}: {error.strerror}")
    except ValueError:
        raise CheckError(f"{level}: {report} is not JSON")
    # A configuration of a level is named after it, as rr_core-eco is.
    name = str(data.get("name"))
    if name != level and not name.startswith(level + "-"):
        raise CheckError(f"{level}: {report} is the report of {data.get('name')}")
    drop = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)):
        raise CheckError(f"{level}: {report} has no ir_drop_pct figure")

    # The report names its layout by checksum, so a report of an older layout
    # is not summed with a newer one.
    inputs = {path: digest for path, digest in data.get("inputs", {}).items() if path.endswith(".def")}
    if layout and sha256(layout) not in inputs.values():
        raise CheckError(f"{level}: {report} was made from {', '.join(inputs) or 'no DEF'}, not from {layout}")
    return drop


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--core-report", required=True)
    parser.add_argument("--tile-def", default="")
    parser.add_argument("--core-def", default="")
    parser.add_argument("--limit", type=float, default=3.0)
    args = parser.parse_args()

    drops = {}
    misses = []
    for level, report, layout in (("rr_tile", args.tile_report, args.tile_def),
                                  ("rr_core", args.core_report, args.core_def)):
        try:
            drops[level] = level_drop(level, report, layout)
            verdict(True, f"{level}: IR drop {drops[level]:.3f}% in {report}")
        except CheckError as error:
            misses.append(str(error))
            verdict(False, str(error))
    if misses:
        return False

    total = drops["rr_tile"] + drops["rr_core"]
    return verdict(total <= args.limit,
                   f"IR drop {total:.3f}% = tile {drops['rr_tile']:.3f}% + top {drops['rr_core']:.3f}% "
                   f"(limit {args.limit:.1f}%)")


run(main)
