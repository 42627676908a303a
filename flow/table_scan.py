#!/usr/bin/env python3
# ============================================================================
# table_scan.py : scan chain table of rr_core with the tile chains
# ============================================================================

import argparse
import re

from check_def import CheckError
from check_scan_ports import Netlist, Parser, index_pins, lef_directions, trace_back, trace_forward
from table_common import Tables, TableError, grid, read_text, run, source

GENERATOR = "flow/table_scan.py"
CHAINS = 32
TILE_CHAINS = 2

PREMISE = re.compile(r"^(PASS|FAIL)  (rr_tile|rr_core) (enable|inputs|outputs): (.*?)\s*$")
PREMISES = ("enable", "inputs", "outputs")

ROW = re.compile(r"^(\d+)\s+(?:(\S+)\s+)?(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(inverting|non-inverting)\s*$")


def read_chains(path, level):
    """The summary at the head of a stitch report: chain, clock, ports, length, parity."""
    chains = {}
    lines = read_text(path, f"{level} scan chain report").splitlines()
    if not lines or not lines[0].split()[:1] == ["chain"]:
        raise TableError(f"{path} does not begin with the chain summary")
    for line in lines[1:]:
        if not line.strip():
            break
        found = ROW.match(line)
        if not found:
            raise TableError(f"{path}: chain line not read: {line.strip()}")
        chain = int(found.group(1))
        chains[chain] = {"clock": found.group(2) or "core_clk", "scan_in": found.group(3),
                         "scan_out": found.group(4), "length": int(found.group(5)),
                         "parity": found.group(6)}
    if not chains:
        raise TableError(f"{path} lists no chain")
    return chains


def port_check(path):
    """The premises of the func-mode scan exceptions, as the scan port check found them."""
    found = {}
    overall = None
    for line in read_text(path, "scan port check").splitlines():
        match = PREMISE.match(line)
        if match:
            found[(match.group(2), match.group(3))] = (match.group(1), match.group(4))
        elif re.match(r"^(PASS|FAIL)  scan ports\s*$", line):
            overall = line.split()[0]
    rows = []
    for level in ("rr_tile", "rr_core"):
        for premise in PREMISES:
            if (level, premise) not in found:
                raise TableError(f"{path} has no {premise} verdict for {level}")
            verdict, finding = found[(level, premise)]
            rows.append([level, premise, finding.split(";")[0], verdict])
    if overall is None:
        raise TableError(f"{path} has no overall verdict")
    return rows, overall


def tile_ports(netlist_path, lefs):
    """Which tile pin each core scan port reaches in the routed netlist."""
    try:
        directions = lef_directions(lefs)
        modules = Parser(netlist_path).modules()
    except CheckError as error:
        raise TableError(str(error))
    if "rr_core" not in modules:
        raise TableError(f"{netlist_path} holds no module rr_core")
    module = modules["rr_core"]
    try:
        netlist = Netlist(module, directions)
    except CheckError as error:
        raise TableError(str(error))
    pins = index_pins(module)
    reached = {}
    for chain in range(CHAINS):
        loads = trace_forward(netlist, pins, f"scan_in[{chain}]")
        tiles = {(name, pin) for cell, name, pin in loads if cell == "rr_tile"}
        driver, _, _ = trace_back(netlist, pins, f"scan_out[{chain}]")
        if driver is not None and driver[0] == "rr_tile":
            tiles.add((driver[1], driver[2]))
        reached[chain] = tiles
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--core-chains", required=True)
    parser.add_argument("--core-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--port-check", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-out", required=True)
    args = parser.parse_args()

    check_rows, check_verdict = port_check(args.port_check)
    tile = read_chains(args.tile_chains, "rr_tile")
    core = read_chains(args.core_chains, "rr_core")
    if sorted(tile) != list(range(TILE_CHAINS)):
        raise TableError(f"{args.tile_chains} lists chains {sorted(tile)}, not 0 to {TILE_CHAINS - 1}")
    reached = tile_ports(args.core_netlist, args.lef)

    rows = []
    flops = 0
    for chain in range(CHAINS):
        tiles = sorted(reached[chain])
        if chain in core:
            if tiles:
                raise TableError(f"chain {chain} of {args.core_chains} reaches tile pins {tiles}")
            entry = core[chain]
            holder = "top"
        else:
            names = {name for name, _ in tiles}
            pins = {re.sub(r"^scan_(in|out)", "", pin) for _, pin in tiles}
            if len(names) != 1 or len(pins) != 1 or len(tiles) != 2:
                raise TableError(f"scan_in[{chain}] and scan_out[{chain}] reach {tiles or 'no tile pin'}, "
                                 f"not one tile chain")
            name = names.pop()
            tile_chain = int(pins.pop().strip("[]"))
            entry = dict(tile[tile_chain])
            holder = f"{name} chain {tile_chain}"
        if entry["scan_in"] != f"scan_in[{chain}]" and holder == "top":
            raise TableError(f"chain {chain} of {args.core_chains} starts at {entry['scan_in']}")
        flops += entry["length"]
        rows.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", entry["clock"], holder,
                     f"{entry['length']:,}", entry["parity"]])

    tables = Tables()
    header = ["Chain", "Input", "Output", "Clock", "Flops in", "Length", "Parity"]
    note = f"The chains hold {flops:,} flip-flops in all."
    tables.add(args.out, GENERATOR,
               [source(args.tile_chains), source(args.core_chains), source(args.core_netlist)],
               grid(header, rows, align={0, 5}), note=note)
    header = ["Level", "Premise", "Finding on the routed netlist", "Check"]
    tables.add(args.check_out, GENERATOR, [source(args.port_check)], grid(header, check_rows),
               note=f"Overall verdict of the check: {check_verdict}.")
    tables.write_all()


if __name__ == "__main__":
    run(GENERATOR, main)
