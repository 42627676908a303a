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
commit b12195d. Only LVT and RVT cells were mapped, and synthesis aimed at 93% of
the period. The 52 ps left over pay for the scan multiplexers added after
the floorplan and for the loss in placement. The top was synthesized with
rr_tile as a box, timed by the tile's slow-corner view from its first
placement, and with the 17 SRAMs as macros. The tool settings are described
in ``tools/README.rst``.

The results were made and checked with the following commands::

    make synth-tile synth-core equivalence-tile equivalence-core counts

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
Cells                22,778     22,901
Flip-flops           5,122      11,140
Clock gates          141        249
Cell area (um2)      3,465.6    4,528.0
LVT cells            5,971      836
RVT cells            16,807     22,065
SLVT share           0%         0%
Estimated slack      +60 ps     +30 ps
Ideal WNS            +14.2 ps   -109.8 ps
===================  =========  =========

In the tile the latest path runs through the blend and cross products of
the shared unit. In the top the estimate's latest path runs from the second
stage of the core_clk reset synchronizer to out_valid, which the top gates
with the synchronized reset. It misses the aim by 20 ps and meets the
period. In layout that path crosses the die, from the reset synchronizers at
the west edge to the output pins at the east edge, inside the 370 ps left by
the output budget. mask_ready is gated the same way. Driving both ports
straight from registers would remove these paths.

The worst path of the ideal timer runs from out_ready to the output unit's
port registers. out_ready drives about 70 register enables, which the
netlist leaves unbuffered. The estimate, with a buffer tree, meets it with
122 ps to spare.

Both netlists were proved equivalent to their RTL. In the top, the tiles and
SRAMs are boxes compared at their pins. The proof was also run on the tile
netlist with one AND2 changed to OR2, and it failed as expected on
res_data[15]. The log lines are kept in ``tools/synthesis_log.txt``.

Both constraint files passed the early constraint check of sign-off in the
func and shift modes, on the netlists of commit dabb0b6. That check needs
port entries in each level's configuration that the locked limits do not
give: the tile's channel and scan budgets, and the top's scan ports in func.

3 Sizing
========

The figures below come from one synthesis of each level at each LANES, with
the settings of section 1. The rows other than LANES = 8 were made with the
top-level RTL of the work tree before commit 64e906e, which gave the top 16
cells fewer at LANES = 8. The total counts twelve tiles and the top.

=====  ===========  ==========  ===========
LANES  rr_tile      rr_core     Total
=====  ===========  ==========  ===========
4      15,627       20,244      207,768
5      17,582       21,022      232,006
6      19,361       21,644      253,976
7      20,628       22,354      269,890
8      22,778       22,901      296,237
9      25,197       23,600      325,964
10     26,221       24,170      338,822
=====  ===========  ==========  ===========

Every level met its aim at every LANES. The routed tile at LANES = 8 holds
26,206 cells against 22,778 synthesized, a growth of 15% from scan, port
buffers, taps, the clock tree and repair. With the same growth at the top,
LANES = 8 gives about 340,000 placed cells and LANES = 9 about 375,000.

4 Open points
=============

- Hold is not timed in synthesis. It is first seen after the clock tree.
- The ideal WNS of the top stays negative until layout buffers out_ready.
- out_valid and mask_ready are gated by the synchronized core reset.
- rr_core passes LANES to each rr_tile instance as a parameter. The timing
  view of the tile ignores it, so a tile synthesized at another LANES must
  not be mixed with a top at this one.
- The counts were made while the RTL was still changing, and are redone by
  ``make counts`` at each change.
