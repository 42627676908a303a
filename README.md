# Daroca-RR reference render core

Daroca-RR is the reference render core of a die-to-database photomask
inspection ASIC. It predicts the image that the inspection optics form from
the rasterized mask with six coherent 11x11 complex kernels, blended per
sensor column between two field samples, squared, weighted and summed. It is
built in ASAP7 for 1.35 GHz as a top level `rr_core` with twelve hardened
tiles `rr_tile` of 8 lanes and 17 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), and
the review findings and their fixes are in
[doc/design_review.rst](doc/design_review.rst).

<img src="doc/images/rr_core_routed.png" alt="rr_core after routing" width="360">

## Status

The design is **not signed off**. The hardened tile rr_tile is signed off
(SIGNOFF PASS, whole run at commit 3850714). Both levels are routed at full
size with GDS and hand-off views, and the RTL is frozen at commit c3c3a08
(see section 14 of the plan). The rr_core whole sign-off run fails only on
setup slack, on paths between the scan ports and the scan chains in the
functional mode and on 14 functional endpoints by up to 25.9 ps; its levels
check, open in that run, passed in a run of its own once the tile had
passed. The open items, each
with its figure, are listed in [signoff/pending](signoff/pending).

The table gives the targets against the measured figures. The rr_core
figures come from its whole sign-off run started at commit 1bf1218 on the
layout built by the scripts of commit 3aace30, and from the project's own
checks on that layout. The rr_tile figures come from its whole sign-off run
at commit 3850714 on the tile layout of commit dabb0b6, whose RTL is
unchanged since.

| Target | Limit | rr_tile | rr_core | Source |
|---|---|---|---|---|
| Setup slack at SS, func | >= 0 | +22.8 ps | -43.5 ps (scan ports, channel feeds) | sign-off `slack` |
| Hold slack at FF | >= 0 | +9.7 ps | +12.3 ps | sign-off `slack` |
| Setup slack at SS, shift | >= 0 | met | +90.0 ps | sign-off `slack` |
| Flat setup and hold across the hierarchy, SS and FF | >= 0 | | -58.8 ps setup (func, scan ports), +10.6 ps hold | flow/check_hierarchy_timing.tcl |
| Clock insertion, core_clk pin to any flop | 650 ps | 228.4 ps (tile budget 280) | 589.8 ps, tiles included | flow/check_clock_hierarchy.tcl |
| Clock skew over every flop | 120 ps | 37.2 ps (tile budget 40) | 67.5 ps | flow/check_clock_hierarchy.tcl |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | 0.44% | 2.41%; 2.85% over both levels | sign-off `ir`, flow/check_ir_sum.py |
| Pass period, sustained workload | 1,452 cycles | 1,452 | 1,452 | bench `test=workload` |
| Line and branch coverage | 90% | 99.7%, 95.8% | 99.5%, 98.8% | sign-off `coverage` |
| Mutants caught | 85% | 30 of 30, 20 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Bench time, all runs | 40 s | 64 s | 72 s | sign-off `bench` note (missed) |
| DRC, LVS, router violations | 0 | pass, pass, 0 | pass, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Placed cells (planned about 340,000) | | 26,206 a tile | 53,416 top, 367,888 in all | final stage reports |
| Utilization | 66% tile, 62% top | 60.6% | 59.4% | flow/check_utilization.py |
| SLVT share of cells | 28% | 0% | 0%, 0% overall | flow/check_slvt.py |
| Register file, each tile | no exceptions | 616.1 um2, read paths +170.5 ps SS, +73.6 ps hold FF | | flow/check_regfile.tcl |
| Scan shift through every chain | pass | 2 chains pass | 32 chains pass | make tile-scan, core-scan |
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | FAIL: slack only (levels open) | `signoff run` |

The SRAMs have typical-only timing views and no layout in the kit, so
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

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: `common` (package, wrappers), `tile`, `top` |
| tb/ | testbenches, macro and clock-gate simulation models, pending misses |
| model/ | bit-exact reference model and test-case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC of both levels, both modes |
| flow/ | layout scripts, one a stage, and the project's checks |
| signoff/, designs/, design.json | sign-off configuration, locked limits, open items |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, pictures |
| tools/ | tool-specific make includes, synthesis script, hooks |
