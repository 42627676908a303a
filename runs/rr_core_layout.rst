.. ==========================================================================
.. rr_core_layout.rst : rr_core from placement to routed views
.. ==========================================================================

=====================================
Layout of rr_core to the routed views
=====================================

1 Setup
=======

The top was laid out from the synthesized top netlist with LANES at 8 and
the tile's routed views, on the work tree over commit b12195d. Scan chains
are stitched by location after placement, the clock tree is built over the
tiles, the top's registers and the SRAMs, the top is routed on M2 to M7
with pin access on M1 and the grid on M8 and M9, and a scripted ECO stage
mends what the route leaves. The final database, the GDS merged with the
tile's GDS and the hand-off views follow.

The results were made with these commands::

    make -o build/rr_tile/synth/rr_tile.v -o build/rr_core/synth/rr_core.v core-final core-picture
    make core-checks
    signoff run signoff/rr_core.toml --out build/rr_core/signoff

2 Results
=========

The table gives the figures of each stage. Setup is the worst slack at SS
and hold the worst at FF, both in func mode with scan_en held at 0. Before
the clock tree the clocks are ideal, and from the route on the wires are
extracted.

=================  =========  ==========  ========  ========  =====================
Stage              Setup SS   Hold FF     Cells     Util.     Other
=================  =========  ==========  ========  ========  =====================
6_place            -58.4 ps   ideal       39,109    58.8%
8_cts              -147.4 ps  +4.8 ps                         placement estimate
9_route            -50.5 ps   +4.8 ps                         0 overflow, 0 DRC
10_eco, final      -62.9 ps   +10.5 ps    53,683    59.5%     0 router violations
=================  =========  ==========  ========  ========  =====================

TNS at SS is -374.4 ps in the final database. Hold at SS is +37.6 ps. In
shift mode setup is +81.2 ps at SS and hold +10.5 ps at FF. Cells leave out
taps, fillers, tiles and SRAMs, and utilization counts every instance but
the fillers over the core of 191,873 um2. Global routing used at most 8.4%
of any layer (M3), and the tightest spot reached 119% of what detailed
routing can fill over 0.3% of the die, which routed clean.

3 Setup misses
==============

Every endpoint left below zero at SS in func mode is a scan port path or a
tile input in the north-east corner. The scan ports keep the tester's 30%
of the period in func mode as well, and the tile chains run from the ports
on the south edge to the tile pins without a register. To the top row of
tiles that is about 400 um of repeated wire::

    scan_in[7] -> u_tile_3/scan_in[1]              -43.1 ps
    u_output_unit...result[1] -> scan_out[28]      -62.9 ps
    scan_out[5], scan_out[7], scan_out[1]          -33 to -28 ps (route stage)
    u_tile_10/pix_we1, par_data[0], tap_base[4]    -18 to -7 ps (route stage)

The repeated wire alone takes about 280 ps, and the tile's own share of
the period leaves 222 ps outside the tile in each direction, so skew cannot
mend both the input and the output of the same tile. The last flop of the
top's chain 28 also lies far from its port. The repair at global route and
the ECO stage did not close these paths.

4 Clock tree
============

4.1 Cause
---------

The tree builder balances each tile's clock pin against the top's registers
with the clock tree latency of the tile's timing view. With the SRAM clock
pins hung straight on a leaf net of the register tree, one leaf came out
60 ps later than the others, and the balance, which raises early sinks to
the latest one, took every flop with it::

    clock: earliest 552.4 ps at u_tile_6/core_clk, latest 690.1 ps at
      u_memories.g_mask_band[7].u_sram.u_macro/clk

4.2 Fix
-------

Each SRAM clock pin now gets a buffer of its own beside the buffer that
drives its nearest ungated leaf net, fed from the same net. The SRAM pins
are balanced with the flops but never set the latest arrival. Tile clock
pins count with the tile's routed latency at SS (191.2 ps to its earliest
flop and 228.4 ps to its latest). The balance runs after the tree and again
on the global routes.

=================================  ================  ==============
core_clk at SS, every flop         Earliest          Latest
=================================  ================  ==============
SRAMs on a leaf net, balanced      620.2 ps          690.1 ps
SRAMs on own buffers, placement    508.8 ps          584.3 ps
Same, extracted after routing      488.6 ps          562.3 ps
=================================  ================  ==============

The extracted spread is 73.7 ps against the 120 ps limit and the latest
flop 562.3 ps against 650 ps, tiles included. The tile clock pins arrive
between 297 and 334 ps (late arrival), against the 320 ps of the plan.
hclk has a tree of its own, 115.9 to 129.4 ps at placement.

5 Kernel-grid SRAMs
===================

The first route left 10 router violations, spacing and shorts on M4 where
two kernel-grid SRAMs stood flush one above the other: the top pin of each
macro touches its edge and was shorted to the macro above. A gap of one
row pair (2.16 um) is now left between stacked macros, and the route came
out clean.

6 Scan
======

The top's six core_clk chains hold 1,840 to 1,843 flops each and the two
hclk chains 47 each. The five synchronizers each keep their first stage
directly ahead of their second stage, so no chain ends on a first stage and
a first stage drives only its own second stage. scan_en drives 11,400 loads
through 808, 113 and 23 buffers by level and a root at the port. Repair ran
with scan_en held at 0 for setup and free for hold, because with it free
the scan_en tree reads as a crossing into hclk.

7 Hold
======

Hold repair added about 2,600 buffers after the tree, 2,000 at global route
and 2,800 in the ECO stage, most on the SI inputs of the output unit and
the band writer. The ECO stage judged each mode with scan_en held and
mended hold in func and shift mode, which routed again with no violation.

8 Checks across the hierarchy
=============================

The flat timing and clock checks read the top's final netlist and SPEF
together with the tile's routed netlist and the tile's SPEF under each of
the 12 tile instances.

Neither check has been run yet, on the layout or on a bad input, so both
stand unchecked.

9 Sign-off
==========

The sign-off run was started on this layout and had not ended when this
record was written. The checks below had failed by then.

=============  ==============================================================
Check          Cause
=============  ==============================================================
structure      htrans[0] is an unread input not listed under [[allow]]
equiv, rtl     the RTL and the synthesized netlist changed after this layout
               was placed (u_sequencer.start_ok, 88 registers, mask_ready
               and out_valid)
gatesim        the same change: mask_ready and out_valid differ in reset
crossings      hresetn reaches u_host.u_ahb_slave.hreadyout and hresp as if
               they were synchronizer first stages
drc            M4.S.2 (680), M6.W.2 (673) and V7.M7.EN.1 (169) at the grid's
               M5 to M8 connections and beside the mask-band SRAMs
ir             6.4% on VDD and 8.6% on VSS at the north edge, against 2.5%
=============  ==============================================================

Placement, grid, power, lvs, macros and mutants passed.

10 Unchecked
============

The setup misses of section 3 are left open. The SRAMs have no layout in
the kit, so they stand as empty cells in the GDS. The routed picture is
392 KB, drawn before its width was reduced, and has not been drawn again.
