#!/usr/bin/env python3
# ============================================================================
# table_signoff.py : power, IR drop and clock arrival from sign-off reports
# ============================================================================

import argparse
import re
import tomllib

from table_common import Tables, TableError, grid, read_json, read_text, run, sha256, source

GENERATOR = "flow/table_signoff.py"
CORNERS = ("SS", "TT", "FF")


def read_report(path, level, layout):
    """A sign-off report of one level, held to the layout that the tables describe."""
    report = read_json(path, f"{level} sign-off report")
    if report.get("name") != level:
        raise TableError(f"{path} is the report of {report.get('name')}, not {level}")
    if report.get("verdict") is None:
        raise TableError(f"{path} has no verdict")
    digest = sha256(layout)
    named = {name: value for name, value in report.get("inputs", {}).items() if name.endswith("final.def")}
    if digest not in named.values():
        raise TableError(f"{path} was made from {', '.join(named) or 'no DEF'} with another checksum "
                         f"than {layout}; run the sign-off on this layout first")
    return report


def figure(report, path, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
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


def sram_count(layout):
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
                if words[:1] == ["-"] and words[2].startswith("fakeram_"):
                    counts[words[2]] = counts.get(words[2], 0) + 1
    if not counts:
        raise TableError(f"{layout} places no SRAM")
    return counts


def run_name(report, level, layout_source):
    return (f"sign-off run of {level} (verdict {report['verdict']}) on final.def "
            f"{layout_source['sha256'][:12]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--core-report", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--core-def", required=True)
    parser.add_argument("--core-limits", required=True)
    parser.add_argument("--ir-limit", type=float, required=True, help="static drop of both levels, %%")
    parser.add_argument("--power-out", required=True)
    parser.add_argument("--ir-out", required=True)
    parser.add_argument("--arrival-out", required=True)
    args = parser.parse_args()
    tables = Tables()

    tile = read_report(args.tile_report, "rr_tile", args.tile_def)
    core = read_report(args.core_report, "rr_core", args.core_def)
    limits = tomllib.loads(read_text(args.core_limits, "sign-off limits"))
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise TableError(f"{args.core_limits} gives no SRAM power estimate (power.macro_mw)")
    srams = sram_count(args.core_def)
    if set(srams) != set(estimates):
        raise TableError(f"the layout places {sorted(srams)}, and {args.core_limits} estimates {sorted(estimates)}")

    tile_def, core_def = source(args.tile_def), source(args.core_def)
    inputs = [source(args.tile_report), source(args.core_report), tile_def, core_def]
    runs = f"Figures of the {run_name(tile, 'rr_tile', tile_def)} and the {run_name(core, 'rr_core', core_def)}."

    # Power at TT on the workload
    entry = item(core, args.core_report, "power", "total")
    if "corner TT" not in entry.get("text", ""):
        raise TableError(f"{args.core_report}: the power total is not at TT: {entry.get('text')}")
    tile_power = figure(tile, args.tile_report, "power_mw")
    rows = [
        ["rr_tile, each of 12", f"{tile_power:.3f}", "own workload run"],
        ["rr_core, top cells", f"{sum(figure(core, args.core_report, name) for name in ('clock_power_mw', 'sequential_power_mw', 'combinational_power_mw')):.3f}",
         "clock, sequential and combinational"],
        ["rr_core, macros", f"{figure(core, args.core_report, 'macro_power_mw'):.3f}", "12 tiles and 17 SRAMs"],
        ["rr_core, total", f"{figure(core, args.core_report, 'power_mw'):.3f}", "tiles and SRAMs included"],
    ]
    for name in sorted(srams):
        rows.append([f"{name}, each of {srams[name]}", f"{float(estimates[name]):.3f}",
                     f"estimate in {args.core_limits}"])
    header = ["Part", "Power (mW)", "Basis"]
    tables.add(args.power_out, GENERATOR, inputs + [source(args.core_limits)],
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
          note=f"Figures of the {run_name(core, 'rr_core', core_def)}.")


    tables.write_all()


if __name__ == "__main__":
    run(GENERATOR, main)
