#!/usr/bin/env python3
# ============================================================================
# check_gate.py : final slack and router markers against open items
# ============================================================================
import re
import sys
from pathlib import Path

# Open items
pending = {}
for name in ("signoff/pending", "tb/pending"):
    path = Path(name)
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key = line.split()[0]
                pending[key] = line

failed = []
for level in sys.argv[1:]:
    reports = Path("build") / level / "layout" / "reports"
    figures_file = reports / "final_figures.txt"
    if not figures_file.is_file():
        failed.append(f"{level}: {figures_file} is missing")
        continue

    figures = {}
    for line in figures_file.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            failed.append(f"{level}: unreadable line '{line}' in {figures_file}")
            continue
        figures[fields[0]] = float(fields[1])

    # Slack
    slack_names = [name for name in figures if re.fullmatch(r"(setup|hold)_\w+_ps", name)]
    if not slack_names:
        failed.append(f"{level}: no slack figure in {figures_file}")
    for name in slack_names:
        if figures[name] < 0:
            listed = f"{level}:slack" in pending or any(key.startswith(f"{level}:slack:") for key in pending)
            verdict = "listed" if listed else "NOT LISTED"
            print(f"{level}: {name} = {figures[name]} ps, {verdict} in pending")
            if not listed:
                failed.append(f"{level}: {name} = {figures[name]} ps")

    # Router markers
    for stage in ("9_route", "10_eco"):
        report = reports / f"{stage}_drc.rpt"
        if not report.is_file():
            failed.append(f"{level}: {report} is missing")
            continue
        markers = len(re.findall(r"(?m)^\s*violation type", report.read_text()))
        text = report.read_text().strip()
        if text and markers == 0:
            failed.append(f"{level}: {report} has text but no readable marker")
        if stage == "10_eco" and markers:
            failed.append(f"{level}: {markers} router markers after the ECO")
    # Floorplan check, whose every failed item must be an open item
    floorplan_log = Path("build") / level / "layout" / "check_floorplan.log"
    if not floorplan_log.is_file():
        failed.append(f"{level}: {floorplan_log} is missing")
    else:
        text = floorplan_log.read_text()
        if not re.search(rf"(?m)^check_floorplan {level}: ", text):
            failed.append(f"{level}: the floorplan check did not finish")
        for item in re.findall(r"(?m)^FAIL\s+(\S+)", text):
            key = f"{level}_floorplan_{item}"
            verdict = "listed" if key in pending else "NOT LISTED"
            print(f"{level}: floorplan item {item} failed, {verdict} in pending")
            if key not in pending:
                failed.append(f"{level}: floorplan item {item}")

    print(f"{level}: " + ", ".join(f"{name} {figures[name]:g}" for name in sorted(slack_names)))

for line in failed:
    print(f"FAIL {line}")
print("gate " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
