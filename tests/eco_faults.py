#!/usr/bin/env python3
# ==========================================================================
# eco_faults.py : CLIPPED faults for the release 1.1 testbench
# ==========================================================================

import argparse
import glob
import os
import shutil
import subprocess
import sys

ECO_SRC = "build/eco/src"
FAULT_ROOT = "build/eco/faults"
AHB_SLAVE = "rtl/top/rr_ahb_slave.sv"
OUTPUT_UNIT = "rtl/top/rr_output_unit.sv"
REGISTER_BLOCK = "rtl/top/rr_register_block.sv"
HOST_UNIT = ["rtl/common/rr_pkg.sv", "rtl/common/rr_sync.sv", "rtl/common/rr_clock_gate.sv", "rtl/top/rr_reset.sv",
             "rtl/top/rr_ahb_slave.sv", "rtl/top/rr_register_block.sv", "rtl/top/rr_host.sv"]
HOST_UNIT_BENCH = ["tb/models/ICGx2_ASAP7_75t_R.v", "tb/host/rr_host_unit_tb.sv"]

TESTS = ["workload", "straddle", "row_end", "core_reset", "shift", "stall", "blocks", "ahb",
         "fabric_reset", "reset_min", "reset_in_transfer", "clipped", "clipped_clear"]

COUNT = "clipped <= clipped + 15'(clip_strobe[0]) + 15'(clip_strobe[1]);"
CLEAR = "if (!core_reset_n || start_accept) begin"
CLIPPED_DECODE = "| identifier_write\n                      | clipped_write;"
REFUSED = "(start_request & !(start_settings_valid & !busy)));"

# Name, what it does, whether the ports can show it, and its edits as
# (file, text, replacement). The static decode refuses a write to CLIPPED
# before the register block sees it, so write_loads lets the write through
# and refuses it in the register block instead. Only the load then differs
# from the patched RTL, and write_okay covers the response alone.
FAULTS = [
    ("half_twice", "the low half is counted for the high half too", True,
     [(OUTPUT_UNIT, "(&port_data[31:16])", "(&port_data[15:0])")]),
    ("waiting_beat", "a beat is counted in every cycle it is offered", True,
     [(OUTPUT_UNIT, "port_valid && out_ready && (&port_data[15:0])", "port_valid && (&port_data[15:0])"),
      (OUTPUT_UNIT, "port_valid && out_ready && (&port_data[31:16])", "port_valid && (&port_data[31:16])")]),
    ("no_start_clear", "START leaves the count", True,
     [(REGISTER_BLOCK, CLEAR, "if (!core_reset_n) begin")]),
    ("fabric_clear", "fabric reset clears the count", True,
     [(REGISTER_BLOCK, CLEAR, "if (!core_reset_n || !fabric_reset_core_n || start_accept) begin")]),
    ("refused_start_clear", "a refused START clears the count", True,
     [(REGISTER_BLOCK, CLEAR, "if (!core_reset_n || (register_write && start_request)) begin")]),
    ("no_core_reset_clear", "core reset leaves the count", True,
     [(REGISTER_BLOCK, CLEAR, "if (start_accept) begin")]),
    ("write_loads", "a write to CLIPPED loads the count", True,
     [(AHB_SLAVE, CLIPPED_DECODE, "| identifier_write;"),
      (REGISTER_BLOCK, REFUSED,
       "(start_request & !(start_settings_valid & !busy))\n                             | (register_index == INDEX_CLIPPED));"),
      (REGISTER_BLOCK, "    end else begin\n      " + COUNT,
       "    end else if (register_write && register_index == INDEX_CLIPPED) begin\n"
       "      clipped <= request_write_data[14:0];\n    end else begin\n      " + COUNT)]),
    ("write_okay", "a write to CLIPPED is answered OKAY", True,
     [(AHB_SLAVE, CLIPPED_DECODE, "| identifier_write;")]),
    ("both_once", "a beat with both halves at full scale adds 1", True,
     [(REGISTER_BLOCK, COUNT, "clipped <= clipped + 15'(clip_strobe[0] | clip_strobe[1]);")]),
    ("narrow_count", "the count wraps at 256", True,
     [(REGISTER_BLOCK, COUNT,
       "clipped <= {7'd0, 8'(clipped[7:0] + 8'(clip_strobe[0]) + 8'(clip_strobe[1]))};")]),
    ("late_count", "the count lags the port by two cycles", False,
     [(REGISTER_BLOCK, "  logic [14:0] clipped;\n",
       "  logic [14:0] clipped;\n  logic [1:0]  clip_late;\n\n"
       "  always_ff @(posedge core_clk) begin\n    clip_late <= clip_strobe;\n  end\n"),
      (REGISTER_BLOCK, COUNT, "clipped <= clipped + 15'(clip_late[0]) + 15'(clip_late[1]);")]),
]


def make_copy(name, edits):
    """Copies the patched RTL, applies the fault as a patch and returns the RTL files."""
    folder = os.path.join(FAULT_ROOT, name)
    shutil.rmtree(folder, ignore_errors=True)
    for side in ("a", "b"):
        shutil.copytree(os.path.join(ECO_SRC, "rtl"), os.path.join(folder, side, "rtl"))
    for path, text, replacement in edits:
        target = os.path.join(folder, "b", path)
        with open(target) as handle:
            source = handle.read()
        if source.count(text) != 1:
            sys.exit("%s: %r is not found once in %s" % (name, text, path))
        with open(target, "w") as handle:
            handle.write(source.replace(text, replacement))

    # The fault as a patch, applied to a copy of its own
    diff = subprocess.run(["diff", "-ru", "a/rtl", "b/rtl"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "fault.patch"), "w") as handle:
        handle.write(diff.stdout)
    shutil.rmtree(os.path.join(folder, "b"))
    shutil.move(os.path.join(folder, "a"), os.path.join(folder, "src"))
    subprocess.run(["patch", "-s", "-p1", "-F", "0", "-d", os.path.join(folder, "src"),
                    "-i", os.path.abspath(os.path.join(folder, "fault.patch"))], check=True)
    files = []
    for level in ("common", "tile", "top"):
        level_dir = os.path.join(folder, "src", "rtl", level)
        files += [os.path.join(level_dir, f) for f in sorted(os.listdir(level_dir)) if f.endswith(".sv")]
    return folder, files


def run_bench(folder, files, rule, tests):
    """Returns the tests that failed, and those whose run ended without a verdict."""
    subprocess.run(["make", "-s", "eco-bench-" + rule, "ECO_BENCH_DIR=" + folder,
                    "ECO_BENCH_RTL=" + " ".join(files), "ECO_BENCH_RUNS=" + " ".join(tests)],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    failed = []
    broken = []
    for test in tests:
        logs = glob.glob(os.path.join(folder, "*", "run.%s.log" % test))
        text = open(logs[0]).read() if logs else ""
        if "BENCH FAIL" in text:
            failed.append(test)
        elif "BENCH PASS" not in text:
            broken.append(test)
    return failed, broken


def run_host_unit(folder):
    """PASS or FAIL of the host unit bench on the copy, or None without a verdict."""
    sources = [os.path.join(folder, "src", path) for path in HOST_UNIT] + \
              [os.path.join(ECO_SRC, path) for path in HOST_UNIT_BENCH]
    subprocess.run(["make", "-s", "host-unit", "HOST_UNIT_DIR=" + os.path.join(folder, "unit"),
                    "HOST_UNIT_SOURCES=" + " ".join(sources)],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = os.path.join(folder, "unit", "run.log")
    text = open(log).read() if os.path.exists(log) else ""
    if "BENCH FAIL" in text:
        return "FAIL"
    return "PASS" if "BENCH PASS" in text else None


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on copies of the patched RTL with a CLIPPED fault.")
    parser.add_argument("--rule", default="simulator", help="bench rule, bench-RULE (default simulator)")
    parser.add_argument("--tests", nargs="+", default=TESTS, choices=TESTS)
    parser.add_argument("faults", nargs="*", help="faults to run (default all)")
    args = parser.parse_args()

    lines = []
    missed = []
    for name, text, visible, edits in FAULTS:
        if args.faults and name not in args.faults:
            continue
        folder, files = make_copy(name, edits)
        failed, broken = run_bench(folder, files, args.rule, args.tests)
        unit = run_host_unit(folder)
        caught = ", ".join(failed) if failed else "not caught"
        if broken:
            caught += "; no verdict from " + ", ".join(broken)
        line = "%-20s %-46s host unit %-4s  bench %s" % (name, text, unit or "none", caught)
        print(line, flush=True)
        lines.append(line)
        if broken or unit is None or (visible and not failed):
            missed.append(name)

    with open(os.path.join(FAULT_ROOT, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if missed:
        sys.exit("faults with a run that gave no verdict or caught by no test: " + ", ".join(missed))


if __name__ == "__main__":
    main()
