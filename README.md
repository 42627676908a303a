# Daroca-RR reference render core

Daroca-RR is the reference render core of a die-to-database photomask
inspection ASIC. It predicts the image that the inspection optics form from
the rasterized mask with six coherent 11x11 complex kernels, blended per
sensor column between two field samples, squared, weighted and summed. It is
built in ASAP7 for 1.35 GHz as a top level `rr_core` with twelve hardened
tiles `rr_tile` and 17 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst).

![rr_core after placement](doc/images/rr_core_placed.png)

## Status

The design is **not signed off**. FIGURES_TABLE

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's unit tests, the tile and host unit benches
and every run of the top-level testbench. `make synth`, `make tile-place`
and `make core-place` build the netlists and the placed databases under
`build/`. `make signoff` runs the sign-off command on every level.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD, KLayout, Verilator, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts. The tools that synthesize, place and route, simulate
and prove equivalence, and the steps that each runs, are listed in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: `common` (package, wrappers), `tile`, `top` |
| tb/ | testbenches, macro and clock-gate simulation models, pending misses |
| model/ | bit-exact reference model and test-case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC of both levels, both modes |
| flow/ | layout scripts, one a stage, and the floorplan check |
| signoff/, designs/, design.json | sign-off configuration and locked limits |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, pictures |
| tools/ | tool-specific make includes, synthesis script, hooks |
