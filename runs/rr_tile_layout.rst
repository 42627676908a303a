.. ==========================================================================
.. rr_tile_layout.rst : rr_tile from placement to routed views
.. ==========================================================================

=====================================
Layout of rr_tile to the routed views
=====================================

1 Setup
=======

The tile was laid out from the synthesized netlist of section 1 of the
trial synthesis record, with LANES at 8, on the work tree over commit
dabb0b6. The flow runs one stage a session, each saving a database and a
DEF under ``build/rr_tile/layout/``. Scan chains are stitched by location
after placement, the clock tree is built and balanced, the tile is routed
on M2 to M6 with pin access on M1, and a scripted ECO stage mends what the
route leaves. The final database, the GDS and the hand-off views follow.

The results were made and checked with these commands::

    make -o build/rr_tile/synth/rr_tile.v tile-final tile-clock-check tile-picture
    make -f Makefile -f tools/scan.mk -o build/rr_tile/synth/rr_tile.v tile-scan tile-scan-swapped
    signoff run signoff/rr_tile.toml --out build/rr_tile/signoff

2 Results
=========

The table gives the figures of each stage. Setup is the worst slack at SS
and hold the worst at FF, both in func mode. Before the clock tree the
clocks are ideal, and from the route on the wires are extracted.

=================  =========  =========  ========  ========  =====================
Stage              Setup SS   Hold FF    Cells     Util.     Other
=================  =========  =========  ========  ========  =====================
6_place            +43.7 ps   ideal      23,374    56.5%
8_cts              +22.1 ps   +10.0 ps                       placement estimate
9_route            +19.3 ps   +7.2 ps                        0 overflow, 0 DRC
10_eco, final      +19.3 ps   +10.6 ps   26,206    60.6%     0 router violations
=================  =========  =========  ========  ========  =====================

Hold at SS is +35.8 ps and setup at FF +300.8 ps. TNS is 0 at both
corners. Cells leave out taps and fillers, and utilization counts every cell
but the fillers over the core of 6,992.7 um2.

3 Clock tree
============

3.1 Cause
---------

Synthesis instantiates the x2 RVT clock gate of the wrapper, and 3,712 of
the 5,122 flops sit behind one of the 141 gates. At SS the gate and the
buffer behind it took about 120 ps, and the tree builder left the gated
branches 70 ps behind the free ones::

    [INFO CTS-0901]  Latency 195.2 - 268.3 ps, skew 73.0 ps, largest slew at a register 61.0 ps
    [WARNING CTS-0927] core_clk reaches a clock gate or divider 165.4 ps before its last register.

Smaller sink clusters, a tighter slew aim and a tree built without timing
gave 54 to 79 ps and were dropped.

3.2 Fix
-------

Every clock gate is resized to ICGx4 LVT ahead of the tree, which brought
the builder's own figure to 40.5 ps. The spread left lies inside leaf nets,
so the early flops of each leaf net are moved behind a delay buffer at their
middle, and a buffer that takes any flop past the latest one is taken out
and the next faster one is tried. Balanced on the placement estimate alone,
the routed tile still failed the clock check::

    slow    5122 flops, earliest 176.7 ps at g_weight[1].weight[9]$_DFF_P_/CLK
    FAIL  slow   skew         43.6 ps, limit 40.0 ps

The placement estimate missed the routed arrivals by up to 15 ps at a flop,
so the same balance now runs again on the global routes. The table shows
the clock at SS and FF on the routed and extracted tile, from the late
arrivals with the SDC's derates.

================================  ================  ==============  ===========
Tree                              Insertion SS      Skew SS         Skew FF
================================  ================  ==============  ===========
ICGx2 RVT, builder alone          268 ps (est.)     73 ps (est.)
ICGx4 LVT, balanced at placement  220.3 ps          43.6 ps
ICGx4 LVT, balanced twice         228.4 ps          37.2 ps         25.2 ps
================================  ================  ==============  ===========

Insertion at FF is 136.4 ps. The clock check was also run with the skew
limit set to 20 ps, and it failed at SS with exit code 1, as it should.

4 Hold in func mode
===================

The stages before the ECO repair hold with scan_en free, so that the shift
paths into SI are covered. With scan_en held at 0, as sign-off reads func
mode, some hold checks of the scan flops read worse, and the routed tile had
7.2 ps at FF against 8.8 ps with scan_en free. The ECO stage now judges
func and shift mode apart, each with scan_en held, and repairs hold in the
mode that misses 10 ps. It added hold buffers on 243 nets, which routed
again with no violation, and hold at FF came to 10.6 ps.

5 Scan
======

The two chains hold 2,561 flops each and both invert from scan_in to
scan_out. scan_en drives 5,263 loads through 318 leaf buffers, 27 trunk
buffers and a root at the port. The shift bench loads a pattern, checks
every flop by name against the chain report, runs one capture cycle with
reset asserted, and unloads and flushes both chains::

    scan: capture changed 1221 flops
    scan: chain 0 length 2561, inverting
    scan: chain 1 length 2561, inverting
    scan: PASS

On a copy of the netlist with positions 100 and 101 of chain 0 swapped, the
bench failed, as it should::

    scan: load: chain 0 position 100 holds 0, expected 1
    scan: load: chain 0 position 101 holds 1, expected 0
    scan: unload: chain 0 shift 2460 shows 0, expected 1

6 Sign-off
==========

The sign-off run ended in FAIL. Placement, grid, routing, drc, lvs, slack,
clocks, electrical, corners, parasitics, equivalence and the RTL check
passed, with setup +22.8 ps at SS, hold +9.7 ps at FF, a clock skew of
39.1 ps, a port skew of 11.9 ps and a clock slew of 41.3 ps. The checks
below failed.

=============  ==============================================================
Check          Cause
=============  ==============================================================
design         rr_core instantiates rr_tile with a LANES override (12 places)
mutants        the bench does not build, for the same override
gatesim        the bench does not build, for the same override
power          the bench does not build, for the same override
ir             no activity, since the bench does not build
sdc            the configuration has no port entries for the tile's budgets,
               drivers and loads in func and shift mode
record         no row for rr_tile in the sign-off record yet
=============  ==============================================================

7 Unchecked
===========

The skew at SS keeps only 2.8 ps under its limit. The three SPEF files are
the same apart from their names, because the kit has one set of extraction
rules. The capture cycle is checked for a change and for X, and not against
a model of the tile. The floorplan check stops at the wire layers of a
routed DEF, so the routed layers were judged by sign-off's routing check
alone.
