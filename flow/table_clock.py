#!/usr/bin/env python3
# ============================================================================
# table_clock.py : core_clk insertion table from the clock check
# ============================================================================

import argparse
import re

from table_common import TableError, grid, read_text, run, source, write

GENERATOR = "flow/table_clock.py"
CORNERS = {"slow": "SS", "fast": "FF"}

MACROS = re.compile(r"^(slow|fast)\s+(\d+) SRAM clock pins from ([\d.]+) to ([\d.]+) ps\s*$")
FLOP = re.compile(r"^(slow|fast)\s+(\d+) flops, (earliest|latest)\s+([\d.]+) ps at (\S+)\s*$")
VERDICT = re.compile(r"^(PASS|FAIL)\s+(slow|fast)\s+(insertion|skew)\s+([\d.]+) ps, limit ([\d.]+) ps\s*$")


def unit(pin):
    """The top-level instance that holds a clock pin, or the top itself."""
    first = re.split(r"[/.]", pin, maxsplit=1)[0]
    return first if first.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = {}
    for line in read_text(args.report, "clock report").splitlines():
        for pattern in (MACROS, FLOP, VERDICT):
            found = pattern.match(line)
            if not found:
                continue
            if pattern is MACROS:
                figures[(found.group(1), "macros")] = (int(found.group(2)), float(found.group(3)),
                                                        float(found.group(4)))
            elif pattern is FLOP:
                figures[(found.group(1), found.group(3))] = (int(found.group(2)), float(found.group(4)),
                                                             unit(found.group(5)))
            else:
                figures[(found.group(2), found.group(3))] = (found.group(1), float(found.group(4)),
                                                             float(found.group(5)))

    rows = []
    for corner, name in CORNERS.items():
        needed = ["earliest", "latest", "macros", "insertion", "skew"]
        missing = [figure for figure in needed if (corner, figure) not in figures]
        if missing:
            raise TableError(f"{args.report} has no {', '.join(missing)} at {name}")
        flops, earliest, early_unit = figures[(corner, "earliest")]
        _, latest, late_unit = figures[(corner, "latest")]
        macros, macro_first, macro_last = figures[(corner, "macros")]
        insertion_verdict, insertion, insertion_limit = figures[(corner, "insertion")]
        skew_verdict, skew, skew_limit = figures[(corner, "skew")]
        if abs(insertion - latest) > 0.05:
            raise TableError(f"{args.report}: insertion {insertion} at {name} is not the latest flop {latest}")
        verdict = "PASS" if insertion_verdict == skew_verdict == "PASS" else "FAIL"
        rows.append([name, f"{flops:,}", f"{earliest:.1f} ({early_unit})", f"{latest:.1f} ({late_unit})",
                     f"{skew:.1f}", f"{macro_first:.1f} to {macro_last:.1f}", macros,
                     f"{insertion_limit:.0f}, {skew_limit:.0f}", verdict])

    header = ["Corner", "Flops", "Earliest flop (ps)", "Latest flop (ps)", "Skew (ps)",
              "SRAM clock pins (ps)", "SRAMs", "Limits (ps)", "Check"]
    write(args.out, GENERATOR, [source(args.report)], grid(header, rows, align={1, 4, 6}))


if __name__ == "__main__":
    run(GENERATOR, main)
