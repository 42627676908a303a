.. ==========================================================================
.. outline_closure.rst : both levels closed at the specification's outline
.. ==========================================================================

=============================================
Closure at the specification's outline
=============================================

1 Outline
=========

Both levels had passed sign-off at outlines larger than the specification
allows: the routed tile filled 60.6% of its core and the top 59.4%, against
66% and 62%. The sign-off limits now hold the die area as a goal, at most
6,800 um2 for rr_tile and 179,000 um2 for rr_core, and the utilization
check holds each level to its planned figure within one point. On the
layouts of the earlier sign-off runs (commits 56e215e and 9850dd3) the new
check fails on both levels::

    FAIL  rr_tile  utilization  60.6%, plan 66.0% within 1.0 points, 4235 of 6993 um2 (cells 4235, blocks 0), 0 unplaced
    FAIL  rr_core  utilization  59.4%, plan 62.0% within 1.0 points, 113924 of 191873 um2 (cells 8660, blocks 105264), 0 unplaced

The tile's core is now sized from its measured growth to the routed stage,
and the top's die from its utilization (plan sections 13.1 and 13.2). Every
run below was made with ``make tile-final`` and ``make core-final
LAYOUT_THREADS=6`` (the tile at 8 threads) from the stage that the change
touched.

2 Tile
======

The first tile at the new outline grew 1.125 times from the scan-mapped
area, in a core of 56.97 x 113.94 um, and routed at 65.9%. Its clock tree
had taken a sixth level, 30 ps later at every flop, and the balance could
not bring the spread under 29 ps, so routing left 41.0 ps of skew at SS
against the tile's 40 ps budget. With clusters of 32 flops rather than 24
the tree kept five levels, but the routed tile then held fewer clock delay
buffers and fell to 64.3%, so the core was derived again with the measured
growth of 1.09. The latency figures below are the earliest and latest flop
at SS on the extracted layout, read without the clock port's driving cell;
the tile's clock check, which keeps the driver, gives 249.2 ps and 34.6 ps
for the last layout.

============================  ===============  ===============  ===============
Figure                        56.97 um, 24     56.97 um, 32     56.16 um, 32
============================  ===============  ===============  ===============
Tree levels                   6                5                5
Utilization, routed           65.9%            64.3%            66.4%
Setup at SS, flow             +23.2 ps         +20.5 ps         +28.0 ps
Hold at FF, flow              +7.9 ps          +9.7 ps          +10.0 ps
Flops at SS                   236.6-277.6 ps   180.2-211.3 ps   200.2-234.7 ps
Skew at SS                    41.0 ps          31.1 ps          34.5 ps
Router violations             0                0                0
============================  ===============  ===============  ===============

3 Top
=====

The top's floorplan was redrawn from the data flow: the mask band moved from
a row along the north edge into the west macro columns above the kernel
grid, next to the strip from which the tile columns are fed, and the die
became nearly square (plan section 10.2). The first arrangement left a
26 um strip north of the array. Placement met setup (+13.2 ps at SS), but
the output unit and the channel-head stages filled the strip above the
third column. Global routing began with 30,301 tracks of overflow, ended
clean only after it had dropped the non-default rule of 266 clock nets, and
detailed routing stood at 8,596 violations after its sixth pass, 7,684 of
them in one 25 um square at the head of the channel between the third and
fourth columns::

    [INFO GRT-9011] Tightest area (330.6, 377.3) (332.9, 379.6) um: 125% of what detailed routing can fill
    [INFO DRT-0199]   Number of violations = 8596.

That run was stopped. The north strip was deepened to 40 um and the east
margin widened to 24 um, out of the width of the west region, whose host
strip had stayed nearly empty. Global routing then began with 9,186 tracks
of overflow and ended with 6 tracks on 3 gcell edges, which detailed
routing cleared.

The table gives both arrangements at placement and global route (SS setup
and FF hold with ideal clocks at placement, propagated on global routes).

=================================  ========================  ========================
Figure                             26 um strip, 12 um east   40 um strip, 24 um east
=================================  ========================  ========================
Core                               429.19 x 397.44 um        413.48 x 412.56 um
Setup at SS, placement             +13.2 ps                  +0.3 ps
Utilization, placement             61.3%                     61.3%
Overflow, first global routes      30,301 tracks             9,186 tracks
Overflow, last global routes       0, after 266 clock NDRs   6 tracks on 3 edges
                                   were dropped
Setup at SS, global routes         +6.5 ps                   +1.3 ps
Hold at FF, global routes          -7.6 ps                   +10.0 ps
Detailed routing                   8,596 after 6 passes,     0
                                   stopped
=================================  ========================  ========================

The worst endpoints at placement moved from the output unit's fill flags
(+13.2 ps) to the column feeds of the bottom-row tiles (+0.3 ps on
u_tile_8/par_data), whose wire runs from the head of the channel down the
whole array. Both met setup after the tree and its repair.

A first routed layout of this arrangement stacked the band macros 2.208 um
above the kernel-grid macros, because the step to the track grid rounded a
whole multiple up. The floorplan check failed on those gaps, which its
blockages did not cover, and the rounding was corrected.

4 Sign-off of the new layouts
=============================

A whole sign-off run of rr_core on the layout of commit da89940, with the
tile's run beside it, passed every check of the layout, timing, bench,
coverage and mutants (setup +9.3 ps at SS, hold +8.7 ps at FF, die
174,172 um2 against the 179,000 um2 goal). It failed only on ``levels``,
because the tile's own run had failed on ``record``, and on ``record``,
whose areas, wire length and power were those of the old outline. The
figures of both levels were then written again with ``--record`` from runs
of the checks that give them, at the same commit.

A dry run of ``make signoff`` (``make -n``) ran the own checks' summary for
real, because its recipe calls make. It deleted the check results and
reported every check as passed with nothing run. The summary now fails a
check that printed no PASS line.

5 Final figures
===============

The final figures come from the release run of commit 65537ee, whose
layouts are those of commit da89940 (Sign-off runs of the core, section 9). The
table gives them by class of violation, as counted by the sign-off command
and the project's own checks.

============================  ======================  ======================
Class                         rr_tile                 rr_core
============================  ======================  ======================
Setup at SS, both modes       0 (+31.6 ps)            0 (+9.3 ps)
Hold at FF, both modes        0 (+9.1 ps)             0 (+8.7 ps)
Flat setup, hold                                      0 (+9.2 ps, +10.0 ps)
Slew, capacitance, fanout     0                       0
Router violations             0                       0
DRC beyond stock rules        0                       0
LVS shorts, opens             0, 0                    0, 0
IR drop over the limit        0 (0.43%)               0 (1.94%)
Clock insertion, skew         0 (249.2, 34.6 ps)      0 (607.2, 74.9 ps)
Utilization within 1 point    66.4%                   61.6%
Die area goal                 6,552.8 of 6,800 um2    174,172 of 179,000 um2
============================  ======================  ======================

The top's tree reaches the tile clock pins at 325.6 to 366.0 ps at SS, up
to 46 ps over the 320 ps share that the plan gives the top, while the tile
takes 249.2 ps of its 280. Only the whole-core limit of 650 ps is checked,
and it holds.

