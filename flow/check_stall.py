#!/usr/bin/env python3
# ============================================================================
# check_stall.py : spare connections of the metal-only ECO
# ============================================================================
"""Checks the spare cells of a DEF against the ECO's patch list.

Every spare in the list must have exactly the listed connections, and
every other spare input must still be on its cluster's tie net. One line
is printed for each finding, PASS or FAIL, and the exit status is 1 on a
failure or on a list or DEF that can't be read.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--list", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------
listed = {}
for line in open(arguments.list):
    if line.startswith("spare_"):
        words = line.split()
        wiring = dict(word.split("=", 1) for word in words[5:])
        listed[words[0]] = wiring
if not listed:
    sys.exit(f"FAIL  patch: no spare read from {arguments.list}")

# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
pins = {}
inside = False
current = None
with open(arguments.def_path) as handle:
    for line in handle:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            current = stripped.split()[1].replace("\\", "")
            text = stripped
        elif current is not None and stripped.startswith("("):
            text = stripped
        else:
            if stripped.startswith("+") or stripped.startswith("NEW"):
                current = current if not stripped.endswith(";") else None
            continue
        for instance, pin in PIN.findall(text):
            if instance.startswith("spare_"):
                pins.setdefault(instance, {})[pin] = current
        if stripped.endswith(";"):
            current = None
if not inside:
    sys.exit("FAIL  patch: the DEF has no NETS section")

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
failures = 0
for spare, wiring in sorted(listed.items()):
    found = pins.get(spare, {})
    wrong = [f"{pin}={net} (has {found.get(pin)})" for pin, net in wiring.items() if found.get(pin) != net]
    if wrong:
        failures += 1
        print(f"FAIL  patch: {spare} " + " ".join(wrong))

untouched = 0
for spare, found in sorted(pins.items()):
    if spare in listed or spare.endswith(("_tielo", "_tiehi")):
        continue
    cluster = spare.split("_")[1]
    loose = [f"{pin}={net}" for pin, net in found.items() if pin not in ("Y", "QN") and net != f"spare_{cluster}_tie_low"]
    if loose:
        failures += 1
        print(f"FAIL  patch: unused {spare} is off its tie net: " + " ".join(loose))
    else:
        untouched += 1

if failures:
    sys.exit(1)
print(f"PASS  patch: {len(listed)} spares wired as the patch list says")
print(f"PASS  patch: {untouched} unused spares with every input on their tie net")
