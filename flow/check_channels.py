# ============================================================================
# check_channels.py : channel widths between the top's tile instances
# ============================================================================

import argparse

from check_def import CheckError, Layout, read_lef, run, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--master", default="rr_tile")
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--limit", type=float, default=10.0)
    args = parser.parse_args()
    macros, sites = read_lef(args.lef)
    if args.master not in macros:
        raise CheckError(f"{args.master} not in the LEF")
    width, height, kind = macros[args.master]

    boxes = {}
    for name, master, x, y, orient in Layout(args.def_file).components:
        if master != args.master:
            continue
        if x is None:
            raise CheckError(f"{name} is not placed")
        turned = orient in ("E", "W", "FE", "FW")
        boxes[name] = (x, y, x + (height if turned else width), y + (width if turned else height))
    if len(boxes) != args.tiles:
        raise CheckError(f"{len(boxes)} {args.master} instances, {args.tiles} expected")

    # Neighbours face each other over a shared span with no third tile between.
    def between(low, high, axis, one, other):
        for box in boxes.values():
            if axis == "x":
                inside = box[0] >= low and box[2] <= high
                facing = min(box[3], one[3], other[3]) > max(box[1], one[1], other[1])
            else:
                inside = box[1] >= low and box[3] <= high
                facing = min(box[2], one[2], other[2]) > max(box[0], one[0], other[0])
            if inside and facing:
                return True
        return False

    channels = []
    for first, one in boxes.items():
        for second, other in boxes.items():
            if other[0] >= one[2] and min(one[3], other[3]) > max(one[1], other[1]) \
                    and not between(one[2], other[0], "x", one, other):
                channels.append((other[0] - one[2], first, second, "vertical"))
            if other[1] >= one[3] and min(one[2], other[2]) > max(one[0], other[0]) \
                    and not between(one[3], other[1], "y", one, other):
                channels.append((other[1] - one[3], first, second, "horizontal"))
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
                and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
    if not channels:
        raise CheckError("no pair of neighbouring tiles found")

    passed = True
    for kind in ("vertical", "horizontal"):
        found = sorted(channel for channel in channels if channel[3] == kind)
        if not found:
            continue
        widest = found[-1]
        passed &= verdict(widest[0] <= args.limit and not overlaps,
                          f"{kind:10s} channels {len(found):2d}, {found[0][0]:.2f} to {widest[0]:.2f} um "
                          f"(limit {args.limit:.2f} um), widest between {widest[1]} and {widest[2]}"
                          + (f", {len(overlaps)} overlapping pairs" if overlaps else ""))
    return passed


run(main)
