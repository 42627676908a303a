.. ==========================================================================
.. synthesis.rst : trial synthesis of rr_tile and rr_core
.. ==========================================================================

======================================
Trial synthesis of rr_tile and rr_core
======================================

1 Setup
=======

Both levels were synthesized flat at the SS corner for core_clk at 740.7 ps,
with LANES at 8 unless stated. The RTL was that of the work tree on top of
commit 299e099, with the top-level RTL not yet committed. Only LVT and RVT
cells were mapped, and synthesis aimed at 93% of the period. The 52 ps left
over pay for the scan multiplexers added after the floorplan and for the
loss in placement. The top was synthesized with rr_tile as a box, timed by
the tile's slow-corner view from its first placement, and with the 17 SRAMs
as macros. The tool settings are described in ``tools/README.rst``.

The results were made and checked with the following commands::

    make synth-tile synth-core eqcheck-tile eqcheck-core counts

2 Results
=========

The table gives the figures of both netlists at LANES = 8. Cells exclude the
12 tiles and the 17 SRAMs of the top. The estimated slack counts wires, port
buffers, buffer trees on high-fanout nets and the clock tree. The ideal WNS
is that of a timer with ideal clocks and loads by fan-out, with every net
unbuffered.

===================  =========  =========
Figure               rr_tile    rr_core
===================  =========  =========
Cells                22,778     22,885
Flip-flops           5,122      11,139
Clock gates          141        249
Cell area (um2)      3,465.6    4,521.8
LVT cells            5,971      453
RVT cells            16,807     22,432
SLVT share           0%         0%
Estimated slack      +60 ps     +44 ps
Ideal WNS            +14.2 ps   -164.2 ps
===================  =========  =========

In the tile the latest path runs through the blend and cross products of
the shared unit. In the top it runs from out_ready to the output unit's
skid and port registers. out_ready enters with 370 ps used outside the core
and drives about 70 register enables, which the netlist leaves unbuffered.
The estimate, with a buffer tree, meets it with 29 ps to spare. That margin
is small for a port at the north-east corner, and registering out_ready at
the pin would remove the path.

Both netlists were proved equivalent to their RTL. In the top, the tiles and
SRAMs are boxes compared at their pins. The proof was also run on the tile
netlist with one AND2 changed to OR2, and it failed as expected on
res_data[15]. The log lines are kept in ``tools/synthesis_log.txt``.

Both constraint files passed the early constraint check of sign-off in the
func and shift modes, on these netlists. That check needs port entries in
each level's configuration that the locked limits do not give: the tile's
channel and scan budgets, and the top's scan ports in func.

3 Sizing
========

The figures below come from one synthesis of each level at each LANES, with
the settings of section 1. The total counts twelve tiles and the top.

=====  ===========  ==========  ===========
LANES  rr_tile      rr_core     Total
=====  ===========  ==========  ===========
4      15,627       20,244      207,768
5      17,582       21,022      232,006
6      19,361       21,644      253,976
7      20,628       22,354      269,890
8      22,778       22,885      296,221
9      25,197       23,600      325,964
10     26,221       24,170      338,822
=====  ===========  ==========  ===========

Every level met its aim at every LANES. The tile's first placement at
LANES = 8 held 24,690 instances against 22,676 synthesized cells, so
placement with scan, port buffers and taps added 8.9%. Clock tree and hold
repair come on top of that. With 15% growth in all, LANES = 8 gives about
340,000 placed cells, and LANES = 9 about 375,000.

4 Open points
=============

- Hold is not timed in synthesis. It is first seen after the clock tree.
- The ideal WNS of the top stays negative until layout buffers out_ready.
- rr_core passes LANES to each rr_tile instance as a parameter. The timing
  view of the tile ignores it, so a tile synthesized at another LANES must
  not be mixed with a top at this one.
- The counts were made while the RTL was still changing, and are redone by
  ``make counts`` at each change.
