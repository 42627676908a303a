#!/usr/bin/env python3
# ============================================================================
# check_gate.py : final slack and router markers against open items
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# Routed databases
# Each has its folder under the build folder and the router's check of its
# final wiring. The floorplan check runs on the levels of release 1.0 only.
LAYOUTS = {
    "rr_tile":        ("rr_tile/layout",        ["10_eco_drc.rpt", "10_eco_check.rpt"], True),
    "rr_core":        ("rr_core/layout",        ["10_eco_drc.rpt", "10_eco_check.rpt"], True),
    "rr_core-eco":    ("eco/layout",            ["eco_3_check.rpt"],                    False),
    "rr_tile-spares": ("spares/rr_tile/layout", ["spare_2_check.rpt"],                  False),
    "rr_core-spares": ("spares/rr_core/layout", ["spare_2_check.rpt"],                  False),
    "rr_core-stall":  ("stall/layout",          ["stall_2_check.rpt"],                  False),
}

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build", help="build folder")
parser.add_argument("layouts", nargs="+", choices=sorted(LAYOUTS))
args = parser.parse_args()

# Open items
pending = {}
for name in ("signoff/pending", "tb/pending"):
    path = Path(name)
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key = line.split()[0]
                pending[key] = line


# A final slack below zero passes only while it is no worse than the figure
# that its row gives, the first number in picoseconds of the reason, so that
# a listed miss cannot grow unseen.
def listed_slack(name, kind, value):
    row = pending.get(f"{name}_final_{kind}")
    if row is None:
        return "NOT LISTED"
    match = re.search(r"(-?\d+(?:\.\d+)?) ps\b", row)
    if not match:
        return "listed with no figure"
    if value < float(match.group(1)):
        return f"worse than the {match.group(1)} ps listed"
    return "listed"


failed = []
for name in args.layouts:
    folder, marker_reports, floorplan = LAYOUTS[name]
    layout = Path(args.build) / folder
    reports = layout / "reports"

    # Slack
    figures_file = reports / "final_figures.txt"
    figures = {}
    if not figures_file.is_file():
        failed.append(f"{name}: {figures_file} is missing")
    else:
        for line in figures_file.read_text().splitlines():
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                figures[fields[0]] = float(fields[1])
            except ValueError:
                failed.append(f"{name}: unreadable line '{line}' in {figures_file}")
    slack_names = sorted(figure for figure in figures if re.fullmatch(r"(setup|hold)_\w+_ps", figure))
    if figures_file.is_file() and not slack_names:
        failed.append(f"{name}: no slack figure in {figures_file}")
    for figure in slack_names:
        if figures[figure] < 0:
            verdict = listed_slack(name, figure.split("_")[0], figures[figure])
            print(f"{name}: {figure} = {figures[figure]} ps, {verdict} in pending")
            if verdict != "listed":
                failed.append(f"{name}: {figure} = {figures[figure]} ps")

    # Router markers
    markers = {}
    for report_name in marker_reports:
        report = reports / report_name
        if not report.is_file():
            failed.append(f"{name}: {report} is missing")
            continue
        text = report.read_text()
        count = len(re.findall(r"(?m)^\s*violation type", text))
        if text.strip() and count == 0:
            failed.append(f"{name}: {report} has text but no readable marker")
            continue
        markers[report_name] = count
        if count:
            verdict = "listed" if f"{name}_final_routing" in pending else "NOT LISTED"
            print(f"{name}: {count} router markers in {report_name}, {verdict} in pending")
            if verdict != "listed":
                failed.append(f"{name}: {count} router markers in {report_name}")
    if floorplan:
        route_report = reports / "9_route_drc.rpt"
        if not route_report.is_file():
            failed.append(f"{name}: {route_report} is missing")
        elif route_report.read_text().strip() and not re.search(r"(?m)^\s*violation type", route_report.read_text()):
            failed.append(f"{name}: {route_report} has text but no readable marker")

    # Floorplan check, whose every failed item must be an open item
    if floorplan:
        floorplan_log = layout / "check_floorplan.log"
        if not floorplan_log.is_file():
            failed.append(f"{name}: {floorplan_log} is missing")
        else:
            text = floorplan_log.read_text()
            if not re.search(rf"(?m)^check_floorplan {name}: ", text):
                failed.append(f"{name}: the floorplan check did not finish")
            for item in re.findall(r"(?m)^FAIL\s+(\S+)", text):
                key = f"{name}_floorplan_{item}"
                verdict = "listed" if key in pending else "NOT LISTED"
                print(f"{name}: floorplan item {item} failed, {verdict} in pending")
                if key not in pending:
                    failed.append(f"{name}: floorplan item {item}")

    print(f"{name}: " + ", ".join([f"{figure} {figures[figure]:g}" for figure in slack_names]
                                  + [f"{report} {count} markers" for report, count in markers.items()]))

for line in failed:
    print(f"FAIL {line}")
print("gate " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
