#!/usr/bin/env python3
# ============================================================================
# table_signoff.py : power, IR drop and clock arrival from sign-off reports
# ============================================================================

import argparse
import math
import os
import re
import tomllib

from table_common import Tables, TableError, grid, read_json, read_text, run, sha256, shown_path, source

GENERATOR = "flow/table_signoff.py"
CORNERS = ("SS", "TT", "FF")


def read_report(path, name, layout):
    """A sign-off report, held to the layout that the tables describe."""
    report = read_json(path, f"{name} sign-off report")
    if report.get("name") != name:
        raise TableError(f"{path} is the report of {report.get('name')}, not {name}")
    if report.get("verdict") is None:
        raise TableError(f"{path} has no verdict")

    # An ECO's report also lists the database it started from, so the DEF is
    # matched by its path as well as its checksum.
    inputs = report.get("inputs", {})
    listed = shown_path(layout)
    if listed not in inputs:
        named = [key for key in inputs if key.endswith(".def")]
        raise TableError(f"{path} was made from {', '.join(named) or 'no DEF'}, not {listed}")
    if inputs[listed] != sha256(layout):
        raise TableError(f"{path} was made from another {listed} than the current one; "
                         f"run the sign-off on this layout first")
    return report


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        raise TableError(f"{path} has no figure {name}")
    return value


def item(report, path, check, name):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry
    raise TableError(f"{path} has no item {name} in check {check}")


def drop(report, path, net):
    entry = item(report, path, "ir", f"drop/{net}")
    found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", entry.get("text", ""))
    if not found:
        raise TableError(f"{path}: drop/{net} not read: {entry.get('text')}")
    return float(found.group(1)), float(found.group(2)), float(found.group(3)), entry.get("status")


def power_notes(report, path):
    notes = report.get("checks", {}).get("power", {}).get("notes")
    if notes is None:
        raise TableError(f"{path} has no power check")
    return notes


def own_run_power(report, path, block):
    """The power that the sign-off gave each instance of a hardened block, from its own run."""
    for note in power_notes(report, path):
        found = re.fullmatch(rf"each {re.escape(block)} counts with the ([\d.eE+-]+) mW of its own run", note)
        if found:
            return float(found.group(1))
    raise TableError(f"{path} does not count {block} with the power of its own run; "
                     f"its sign-off report was not found beside this run")


def liberty_power(report_path):
    """Liberty power of each macro instance, in mW, from the power check's instance table."""
    path = os.path.join(os.path.dirname(report_path), "power", "instances.tsv")
    lines = read_text(path, "power instance table").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise TableError(f"{path} does not begin with the instance table's header")
    cells = {}
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            raise TableError(f"{path}: line not read: {line}")
        if not (words[1].startswith("fakeram_") or words[1] == "rr_tile"):
            continue
        try:
            watts = float(words[5])
        except ValueError:
            watts = math.nan
        if not math.isfinite(watts) or watts < 0:
            raise TableError(f"{path}: no power for {words[0]}: {words[5]}")
        cells.setdefault(words[1], {})[words[0]] = 1e3 * watts
    return path, cells


def macro_count(layout):
    """Placed instances of each SRAM and of the tile, from the DEF's components."""
    counts = {}
    with open(layout) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"] and (words[2].startswith("fakeram_") or words[2] == "rr_tile"):
                    counts[words[2]] = counts.get(words[2], 0) + 1
    tiles = counts.pop("rr_tile", 0)
    if not counts or not tiles:
        raise TableError(f"{layout} places no SRAM or no rr_tile")
    return counts, tiles


def run_name(report, level, layout_source):
    return (f"sign-off run of {level} (verdict {report['verdict']}) on final.def "
            f"{layout_source['sha256'][:12]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--core-report", required=True)
    parser.add_argument("--tile-name", default="rr_tile", help="name of the tile's sign-off run")
    parser.add_argument("--core-name", default="rr_core", help="name of the core's sign-off run")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--core-limits", required=True)
    parser.add_argument("--ir-limit", type=float, required=True, help="static drop of both levels, %%")
    parser.add_argument("--power-out", required=True)
    parser.add_argument("--ir-out", required=True)
    parser.add_argument("--arrival-out", required=True)
    args = parser.parse_args()
    tables = Tables()

    tile = read_report(args.tile_report, args.tile_name, args.tile_def)
    core = read_report(args.core_report, args.core_name, args.core_def)
    limits = tomllib.loads(read_text(args.core_limits, "sign-off limits"))
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise TableError(f"{args.core_limits} gives no SRAM power estimate (power.macro_mw)")
    srams, tile_count = macro_count(args.core_def)
    if set(srams) != set(estimates):
        raise TableError(f"the layout places {sorted(srams)}, and {args.core_limits} estimates {sorted(estimates)}")

    tile_def, core_def = source(args.tile_def), source(args.core_def)
    inputs = [source(args.tile_report), source(args.core_report), tile_def, core_def]
    runs = f"Figures of the {run_name(tile, args.tile_name, tile_def)} and the {run_name(core, args.core_name, core_def)}."

    # Power at TT on the workload
    entry = item(core, args.core_report, "power", "total")
    if "corner TT" not in entry.get("text", ""):
        raise TableError(f"{args.core_report}: the power total is not at TT: {entry.get('text')}")
    total = figure(core, args.core_report, "power_mw")
    macro_total = figure(core, args.core_report, "macro_power_mw")
    top = sum(figure(core, args.core_report, f"{part}_power_mw")
              for part in ("clock", "sequential", "combinational", "pad"))
    tile_power = figure(tile, args.tile_report, "power_mw")
    counted = own_run_power(core, args.core_report, "rr_tile")
    if abs(counted - tile_power) > 5e-4 * tile_power:
        raise TableError(f"{args.core_report} counts rr_tile with {counted} mW, and "
                         f"{args.tile_report} gives {tile_power:.4f} mW")

    instances_path, liberty = liberty_power(args.core_report)
    tiles = liberty.get("rr_tile", {})
    if len(tiles) != tile_count:
        raise TableError(f"{instances_path} lists {len(tiles)} rr_tile instances, and the layout places {tile_count}")
    found = {name: len(liberty.get(name, {})) for name in srams}
    if found != srams:
        raise TableError(f"{instances_path} lists SRAMs {found}, and the layout places {srams}")
    tile_row = len(tiles) * tile_power + sum(tiles.values())
    sram_liberty = sum(sum(liberty[name].values()) for name in srams)
    if sram_liberty <= 0:
        raise TableError(f"{instances_path} gives the SRAMs no Liberty power")
    sram_estimate = sum(srams[name] * float(estimates[name]) for name in srams)

    # The rows must add up to the report's own figures, or the basis is not
    # the one that the table states.
    if abs(tile_row + sram_liberty + sram_estimate - macro_total) > 0.01:
        raise TableError(f"tiles {tile_row:.3f}, SRAM Liberty {sram_liberty:.3f} and estimates "
                         f"{sram_estimate:.3f} mW do not add up to the macro figure {macro_total:.3f} mW "
                         f"of {args.core_report}")
    if abs(top + macro_total - total) > 0.01:
        raise TableError(f"top cells {top:.3f} and macros {macro_total:.3f} mW do not add up to "
                         f"the total {total:.3f} mW of {args.core_report}")

    tile_basis = f"{tile_power:.3f} mW each, the tile's own workload run"
    if sum(tiles.values()) >= 5e-4:
        tile_basis += f", with {sum(tiles.values()):.3f} mW from its Liberty view"
    sram_names = " and ".join(f"{srams[name]} {name}" for name in sorted(srams))
    rows = [
        ["rr_core, top cells", f"{top:.3f}", "clock, sequential and combinational cells"],
        [f"rr_tile, {len(tiles)} instances", f"{tile_row:.3f}", tile_basis],
        ["SRAMs, Liberty", f"{sram_liberty:.3f}", f"Liberty models of {sram_names}"],
    ]
    for name in sorted(srams):
        rows.append([f"{name}, estimate", f"{srams[name] * float(estimates[name]):.3f}",
                     f"{float(estimates[name]):.3f} mW each for {srams[name]}, {args.core_limits}"])
    rows.append(["rr_core, total", f"{total:.3f}", "sum of the rows above"])
    header = ["Part", "Power (mW)", "Basis"]
    tables.add(args.power_out, GENERATOR, inputs + [source(instances_path), source(args.core_limits)],
          grid(header, rows, align={1}), note=runs)

    # Static IR drop
    rows = []
    worst = {}
    for level, report, path in (("rr_tile", tile, args.tile_report), ("rr_core", core, args.core_report)):
        for net in ("VDD", "VSS"):
            percent, limit, millivolts, status = drop(report, path, net)
            worst[level] = max(worst.get(level, (0.0, 0.0)), (percent, millivolts))
            rows.append([level, net, f"{percent:.2f}", f"{millivolts:.1f}", f"{limit:g}", str(status).upper()])
    percent = worst["rr_tile"][0] + worst["rr_core"][0]
    millivolts = worst["rr_tile"][1] + worst["rr_core"][1]
    rows.append(["both levels", "worse of each", f"{percent:.2f}", f"{millivolts:.1f}", f"{args.ir_limit:g}",
                 "PASS" if percent <= args.ir_limit else "FAIL"])
    header = ["Level", "Net", "Drop (%)", "Drop (mV)", "Limit (%)", "Check"]
    tables.add(args.ir_out, GENERATOR, inputs, grid(header, rows, align={2, 3, 4}), note=runs)

    # Mean register clock arrival, the reference of the port budgets
    rows = []
    for clock in ("core_clk", "hclk"):
        rows.append([clock] + [f"{1000 * figure(core, args.core_report, f'clock_arrival_{clock}_func_{corner}_ns'):.1f}"
                               for corner in CORNERS])
    header = ["Clock", "Mean arrival SS (ps)", "Mean arrival TT (ps)", "Mean arrival FF (ps)"]
    tables.add(args.arrival_out, GENERATOR, inputs[1:2] + [core_def], grid(header, rows, align={1, 2, 3}),
          note=f"Figures of the {run_name(core, args.core_name, core_def)}.")


    tables.write_all()


if __name__ == "__main__":
    run(GENERATOR, main)
