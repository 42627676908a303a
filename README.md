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

The design is **not signed off**. Both levels are routed at full size with
GDS and hand-off views, and every run of the testbench passes. The open
items, each with its figure, are listed in [signoff/pending](signoff/pending).

The table gives the targets against the measured figures. The layout
figures come from the flow at commit dabb0b6 (tile) and b12195d
(top), the bench figures from `make test` and the sign-off
command at commit e001e30.

| Target | Limit | rr_tile | rr_core | Source |
|---|---|---|---|---|
| Setup slack at SS, func | >= 0 | +19.3 ps | -62.9 ps (scan ports in func) | final stage reports, runs/ |
| Hold slack at FF, func | >= 0 | +10.6 ps | +10.5 ps | final stage reports |
| Setup slack at SS, shift | >= 0 | met | +81.2 ps | final stage reports |
| Clock insertion, core_clk pin to any flop | 650 ps | 228.4 ps (tile budget 280) | 562.3 ps, tiles included | clock checks, runs/ |
| Clock skew over every flop | 120 ps | 37.2 ps (tile budget 40) | 73.7 ps | clock checks, runs/ |
| Pass period, sustained workload | 1,452 cycles | | 1,452 | bench `test=workload` |
| Router violations, overflow | 0 | 0, 0 | 0, 0 | route and ECO stages |
| Placed cells (planned about 340,000) | | 26,206 a tile | 53,683 top, 368,155 in all | final stage reports |
| Utilization | 66% tile, 62% top | 60.6% | 59.5% | final stage reports |
| SLVT share of cells | 28% | 0% | 0% | synthesis counts |
| Static IR drop | 0.5% tile, 2.5% top | within 0.5% (PASS) | 6.40% VDD, 8.64% VSS | sign-off `ir` |
| Sign-off verdict | SIGNOFF PASS | FAIL: mutants 25 of 30 only | FAIL (run ended after corners) | `signoff run` |

A clean rebuild of both levels from commit e001e30, as CI runs it, gave the top
+16.5 ps of setup slack at SS and +12.0 ps of hold at FF after routing, so
the scan-port misses above belong to the older layout that the whole run
read. The core clock meets its period in the tile and in the top's register
paths. The top misses by up to 62.9 ps only on paths between the scan ports
and the tile and top chains, which keep the tester's share of the period in
the functional mode too. The GDS of each level holds the kit's SRAMs as
abstract cells, so the figures that rest on the SRAMs' typical-only timing
views are estimates.

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's unit tests, the tile and host unit benches,
every run of the top-level testbench in Verilator and in the four-state
simulator, and the four-state reset check, and ends with a tally line.
`make synth`, `make tile-final` and `make core-final` build the netlists,
the routed databases, the GDS and the views under `build/`; `make ci-flow`
is the flow that CI runs, and `make signoff` runs the sign-off command on
both levels.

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
