# Daroca-RR reference render core

Daroca-RR is the reference render core of a die-to-database photomask
inspection ASIC. It predicts the image that the inspection optics form from
the rasterized mask with six coherent 11x11 complex kernels, blended per
sensor column between two field samples, squared, weighted and summed. It is
built in ASAP7 for 1.35 GHz as a top level `rr_core` with twelve hardened
tiles `rr_tile` of 8 lanes and 17 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), and
the review findings and their fixes are in
[doc/design_review.rst](doc/design_review.rst). What chip integration needs
(outline, pins, power, clocks, port timing, resets, scan and views) is in
[doc/integration.rst](doc/integration.rst), whose tables `make
integration-tables` makes from the current layouts and sign-off reports.

<img src="doc/images/rr_core_routed.png" alt="rr_core after routing" width="360">

## Status

Both levels are **signed off**: rr_tile and rr_core each ended in SIGNOFF
PASS in a whole sign-off run started at commit 56e215e (tile) and 9850dd3
(core), on the layouts that `make` builds from those commits, and the
project's own checks across the hierarchy pass on the same layouts. The RTL
is frozen at commit c3c3a08 (see section 14 of the plan). Items that stay
open, each with its figure and reason, are listed in
[signoff/pending](signoff/pending): the cell count above the planned
340,000, the 2.16 um gaps between stacked kernel-grid SRAMs, and four
top-level mutants that survive with a written argument.

The table gives the targets against the measured figures. The figures come
from the two whole sign-off runs named above and from the project's own
checks and stage reports on the layouts of commit 9850dd3 (core) and the
unchanged tile layout.

| Target | Limit | rr_tile | rr_core | Source |
|---|---|---|---|---|
| Setup slack at SS, func | >= 0 | +22.8 ps | +9.7 ps | sign-off `slack` |
| Hold slack at FF | >= 0 | +9.7 ps | +8.8 ps | sign-off `slack` |
| Setup slack at SS after placement | >= -37 ps | +43.7 ps | +50.5 ps | placement stage report |
| Flat setup and hold across the hierarchy, SS and FF | >= 0 | | +0.3 ps setup, +10.1 ps hold | flow/check_hierarchy_timing.tcl |
| Clock insertion, core_clk pin to any flop | 650 ps | 228.4 ps (tile budget 280) | 568.8 ps, tiles included | flow/check_clock_hierarchy.tcl |
| Clock skew over every flop | 120 ps | 37.2 ps (tile budget 40) | 88.0 ps | flow/check_clock_hierarchy.tcl |
| Port register skew against the mean arrival | 37 ps | pass | 24.8 ps | sign-off `clocks` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | 0.44% | 2.34%; 2.78% over both levels | sign-off `ir`, flow/check_ir_sum.py |
| Power, workload at TT | | 7.535 mW | 242.4 mW, tiles included | sign-off `power` |
| Pass period, sustained workload | 1,452 cycles | 1,452 | 1,452 | bench `test=workload` |
| Line and branch coverage | 90% | 99.7%, 95.8% | 99.5%, 98.8% | sign-off `coverage` |
| Mutants caught | 85% | 30 of 30, 20 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Bench time, all runs | 40 s | 26.8 s | 31.9 s | sign-off `bench`, commit eaa5d25 (Sign-off runs of the core, section 8) |
| DRC, LVS, router violations | 0 | pass, pass, 0 | pass, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Placed cells (planned about 340,000) | | 26,206 a tile | 49,719 top, 364,191 in all | final stage reports |
| Utilization | 66% tile, 62% top | 60.6% | 59.4% | flow/check_utilization.py |
| SLVT share of cells | 28% | 0% | 0%, 0% overall | flow/check_slvt.py |
| Register file, each tile | no exceptions | 616.1 um2, read paths +170.5 ps SS, +73.6 ps hold FF | | flow/check_regfile.tcl |
| Scan shift through every chain | pass | 2 chains pass | 32 chains pass | make tile-scan, core-scan |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff run` |

The scan ports are timed for setup in shift mode only, because no
flip-flop reads SI while scan_en is 0 (plan, section 12.1); the scan port
check proves this on both routed netlists. The SRAMs have typical-only timing views and no layout in the kit, so
figures on paths through them are estimates, and their cells are empty in
the GDS. The core's IR figures rest on the SRAM power estimates of the
specification (5 mW and 3 mW a macro).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's unit tests, the tile and host unit benches,
every run of the top-level testbench in Verilator and in the four-state
simulator, and the four-state reset check, and ends with a tally line.
`make synth`, `make tile-final` and `make core-final` build the netlists,
the routed databases, the GDS and the views under `build/`; `make ci-flow`
is the flow that CI runs, and `make signoff` runs the sign-off command on
both levels and then `make core-own-checks`, the project's own checks
across the hierarchy (flat timing, clock, register file, utilization,
channels, SLVT share, IR sum, and the scan port check behind the scan
ports' func-mode exceptions). `make tile-scan core-scan` simulate a shift
through every scan chain of both levels.

The project needs the installed `signoff` command, which is the project's
sign-off, with OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts. The tools that synthesize, place and
route, simulate and prove equivalence, and the step that each runs, are
listed in [tools/README.rst](tools/README.rst).

## Hand-off

`make handoff` builds the hand-off set of both levels under
`build/handoff/` (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and
an SDC for each mode, func and shift), reads every view back once in a fresh
session, and times the top from its own Liberty view against flat timing of
the routed netlists, within 10 ps by interface. `make handoff-broken` shows
the read-back failing on five broken copies. The views are described in
section 10 of the integration notes, and the read-back and the comparison
in [runs/handoff.rst](runs/handoff.rst).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: `common` (package, wrappers), `tile`, `top` |
| tb/ | testbenches, macro and clock-gate simulation models, pending misses |
| model/ | bit-exact reference model and test-case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC of both levels, both modes |
| flow/ | layout scripts, one a stage, the project's checks, and the generators of the integration tables |
| signoff/, designs/, design.json | sign-off configuration, locked limits, open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, integration notes and their generated tables, pictures |
| tools/ | tool-specific make includes, synthesis script, hooks |
