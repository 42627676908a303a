# ============================================================================
# check_scan_ports_bad.py : the scan port check on three broken tile netlists
# ============================================================================
#
# Writes three copies of the routed tile netlist, each breaking one premise
# of the scan port check, runs the check on each with the routed top, and
# passes only when each copy fails on the premise that it breaks:
#
#   inputs   a scan flip-flop's D pin is tied to scan_in[1];
#   enable   a scan flip-flop's SE pin is tied to its own D net;
#   outputs  scan_out[0] and a logic gate's output swap nets.

import argparse
import os
import re
import subprocess
import sys


FLOP = re.compile(r"^ (SDF\S+) (\S+) +\((.*?)\);", re.M | re.S)


def first_flop(text):
    match = FLOP.search(text)
    if not match:
        raise SystemExit("FAIL  no scan flip-flop in the tile netlist")
    return match


def tie_d_to_scan_in(text):
    match = first_flop(text)
    body = re.sub(r"\.D\([^)]*\)", ".D(scan_in[1])", match.group(3), count=1)
    return text[:match.start(3)] + body + text[match.end(3):]


def tie_se_to_d(text):
    match = first_flop(text)
    d_net = re.search(r"\.D\(([^)]*)\)", match.group(3)).group(1)
    body = re.sub(r"\.SE\([^)]*\)", f".SE({d_net})", match.group(3), count=1)
    return text[:match.start(3)] + body + text[match.end(3):]


def swap_scan_out(text):
    port = ".Y(scan_out[0])"
    if text.count(port) != 1:
        raise SystemExit("FAIL  scan_out[0] has no single driver in the tile netlist")
    gate = re.search(r"^ (AND2x2\S+) \S+ +\([^;]*?\.Y\(([^)]*)\)\);", text, re.M | re.S)
    if not gate:
        raise SystemExit("FAIL  no AND2x2 gate in the tile netlist")
    net = gate.group(2)
    text = text.replace(port, ".Y(swapped_scan_out)")
    start, end = gate.span()
    text = text[:start] + gate.group(0).replace(f".Y({net})", port) + text[end:]
    return text.replace(".Y(swapped_scan_out)", f".Y({net})")


CASES = (
    ("inputs", tie_d_to_scan_in, "rr_tile inputs:"),
    ("enable", tie_se_to_d, "rr_tile enable:"),
    ("outputs", swap_scan_out, "rr_tile outputs:"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--core", required=True)
    parser.add_argument("--dir", required=True, help="folder for the broken copies")
    args = parser.parse_args()

    text = open(args.tile).read()
    os.makedirs(args.dir, exist_ok=True)
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_scan_ports.py")
    ok = True
    for name, breaks, line in CASES:
        broken = breaks(text)
        if broken == text:
            print(f"FAIL  {name}: the copy is unchanged")
            ok = False
            continue
        path = os.path.join(args.dir, f"rr_tile_{name}.v")
        with open(path, "w") as handle:
            handle.write(broken)
        command = [sys.executable, check, "--tile", path, "--core", args.core]
        for lef in args.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        failed = [row for row in result.stdout.splitlines() if row.startswith("FAIL  " + line)]
        caught = result.returncode == 1 and failed
        print(f"{'PASS' if caught else 'FAIL'}  {name}: exit {result.returncode}, "
              + (failed[0] if failed else "no FAIL line on that premise"))
        ok &= bool(caught)
    print("PASS  broken copies fail" if ok else "FAIL  broken copies")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
