.. ==========================================================================
.. integration.rst : Daroca-RR chip integration notes
.. ==========================================================================

=================================
Daroca-RR integration notes
=================================

1 Design
========

``rr_core`` is the reference render core of the inspection ASIC, built in
ASAP7 for 1.35 GHz at the slow corner. It is handed over as a hard block
with its own power grid, clock trees, scan chains and timing views. Inside
it twelve hardened tiles ``rr_tile`` stand in an array of four columns by
three rows, with 17 SRAM macros of the kit around them. The chip places the
block, feeds its grid from bumps over it, balances core_clk with the
rasterizer and comparator partitions, and connects the mask input, the
output stream, the AHB-Lite slave and the scan ports.

The ports and their function are given in the Daroca-RR interface
specification, section 1, and the function of the core in the Daroca-RR
specification. This document gives what the chip needs to place, connect,
time and power the block. Every figure measured on the layout stands in a
generated table, which names the build files and the sign-off run that it
was made from (section 11).

Sections 2 to 10 describe release 1.0, commit 65537ee, and their tables are
made from its build. Release 1.1 adds the read-only register CLIPPED, made
as a functional ECO on the routed 1.0 top. What changes for the chip with
release 1.1 is given in section 12, with tables made from the ECO's build.
Release 1.2 adds clusters of spare cells to both levels for later
metal-only fixes, and section 13 gives where they are and how they are
used.

2 Outline and layers
====================

2.1 Outline
-----------

Both levels are rectangular blocks. The outline of each, its row area and
the number of hard blocks inside it are given below. The tile is placed
only inside the core and is listed for reference.

.. include:: generated/outline.rst

2.2 Layers
----------

The core routes its signals on M1 to M7 and its power grid on M8 and M9
(Daroca-RR specification, sections 10.2 and 10.3). The tile uses M1 to M6.
The table gives the routed wire on each layer, read from the final DEF of
each level, and the blockage that the core's abstract sets on it.

.. include:: generated/layers.rst

The abstract blocks every layer up to M9 over the whole outline, so chip
signals and the chip's own grid must be routed around the block. Only the
layers above M9 stay free. The bumps land on the core's M9 straps directly
(section 4.2).

3 Pins
======

Signal pins stand on the edges of the outline, one shape a pin. They are
grouped by interface below, with their edge and layer. Coordinates are in
the block's own frame, with the origin at the lower-left corner of the
outline.

.. include:: generated/pins.rst

Every signal pin of ``rr_core`` with its position is listed in appendix A.
Every input must be driven. ``htrans[0]`` is not read, because the slave
decodes ``htrans[1]`` alone, and it carries no timing arc, but it must not
float either.

4 Power
=======

4.1 Supply pins
---------------

The block has one supply, VDD, and one ground, VSS. Their pins are the M9
straps of the grid, VDD and VSS alternating, and the tile's pins are its M6
straps, which the core's M7 straps join (Daroca-RR specification, section
10.3). Both are given below.

.. include:: generated/supply_pins.rst

4.2 Bumps
---------

The grid is built for flip-chip bumps on a checkerboard of nine columns by
nine rows centred on the outline, VDD where the row and column numbers,
counted from the lower-left bump, add up to an even number (Daroca-RR
specification, section 10.3). Every pad must
cover at least two M9 straps of its own net. The sign-off IR analysis feeds
each such strap at three points under its pad. These feed points are
generated from the grid and are checked against it by ``make
bump-sources-check``. The bump pattern and the feed points that the
analysis used are given below.

.. include:: generated/bumps.rst

A bump pattern with another pitch or fewer pads invalidates the IR figures
of section 4.3, and the analysis must be run again with its feed points.

4.3 IR drop
-----------

The static IR drop limit of 3% is shared between the levels: 0.5% inside a
tile and 2.5% in the top (Daroca-RR specification, section 11). The drop at
the bumps and in the package is not included and must be budgeted by the
chip. The drops found by the sign-off runs are given below. The last row adds
the worse net of each level, because a tile's drop adds to the drop at its
supply pins.

.. include:: generated/ir_drop.rst

4.4 Power
---------

The power of the block was found at TT on the workload run of the
testbench, which renders passes back to back at full rate with core_clk at
0.74 ns and hclk at 2 ns. Each tile is counted with the power of its own
run. To the power that the SRAMs' Liberty models give, the sign-off
configuration adds the estimates of the Daroca-RR specification, section 11,
given as rows of their own. The table gives the tiles, the top's own cells,
the SRAMs' Liberty power and the estimates as separate rows, which add up
to the total, and the IR drop of section 4.3 rests on that total. Each
SRAM thus counts with both its Liberty power and its estimate, so the
SRAMs' share of the total is conservative.

.. include:: generated/power.rst

Glitch power is not included, because the activity comes from a simulation
without cell delays.

5 Clocks
========

5.1 core_clk
------------

Inside the block the tree of core_clk is balanced over the twelve tile
clock pins. The top's own registers and the SRAM clock pins hang on a
register tree that is delayed to match a tile pin's latency plus the tile's
internal latency, so that every flip-flop of the block sees about the same
insertion. The insertion from the core_clk pin to the earliest and latest
flip-flop, measured on the routed top with every tile's parasitics, is given
below with the skew over all flip-flops and the limits of the Daroca-RR
specification, section 11.

.. include:: generated/clock_insertion.rst

The rasterizer and comparator partitions share core_clk with the block.
The port budgets of section 6 count from the mean clock arrival at the
block's registers, which the table below gives. A partition whose port
registers are clocked at that latency meets the budgets as stated. An
earlier or later clock at the partner shifts the budget by the difference.

.. include:: generated/clock_arrival.rst

The Liberty views carry the same tree as clock tree path arcs on the clock
pins, so a chip-level timer sees the insertion without the block's netlist.
Their rising paths, with the pin capacitance and the minimum period, are
given below. They differ from the clock check above, which takes the late
arrival at every flip-flop with the derates of the constraints, while the
views give the earliest and latest path of the model at one clock
transition. Chip timing uses the views, and the check gives the spread over
the flip-flops.

.. include:: generated/liberty_clocks.rst

5.2 hclk
--------

hclk is the AHB-Lite clock of the fabric, 2.0 ns in func mode. It is
asynchronous to core_clk. Inside the block the only paths between the two
clocks cross a four-phase handshake with held data, bounded to 700 ps
without clock latency. The chip must treat the clocks as asynchronous
(no timing between them beyond the block's own bounds), and hclk needs no
balancing with core_clk. Its tree serves only the AHB slave and the hclk
side of the crossing, and its latency is in the table above.

6 Port timing
=============

6.1 Budgets
-----------

Each port may take the share of its cycle given below outside the block,
counted from the mean clock arrival at the block's registers (section 5.1).
For an input it is the latest arrival after that clock edge. For an output
it is the time that the chip's logic takes from the pin to its register
before the next edge. The minimum delays are 0 both ways, so an input must
not change before that clock edge, and the chip must not need an output to
be held beyond it.

==========================  ========  =============  ============  ===========
Ports                       Clock     func (ps)      shift (ps)    Source
==========================  ========  =============  ============  ===========
``mask_*``, each way        core_clk  300            3,000         budget
``out_*``, each way         core_clk  370            3,000         budget
AHB-Lite, hresetn included  hclk      900            3,000         budget
scan_en, chains 0 to 29     core_clk  222.2          3,000         tester 30%
chains 30 and 31            hclk      600            3,000         tester 30%
==========================  ========  =============  ============  ===========

The shift figures are 30% of the 10 ns tester period. hresetn is also
synchronized into core_clk, and that path is bounded to its 900 ps budget
plus the 700 ps crossing bound. core_rst_n is asynchronous. It is bounded to
740 ps from the pin to the first stages of its two synchronizers, and has no
hold check.

In func mode the setup paths from ``scan_in`` and to ``scan_out`` are false
(section 8.3), and their hold checks stay.

6.2 Figures of the Liberty views
--------------------------------

The Liberty views give the block's port timing as seen at its pins. They are
written from the func constraints with scan_en left free, so they hold the
arcs of both modes, with the func-mode exceptions. For the inputs they give
setup and hold constraints against the clock pin. The worst of each
interface is given below. A negative setup means that the data may arrive
after the clock edge at the pin, because the block's clock insertion delays
the capture. A hold constraint far above zero means the same insertion
requires the data to stay stable well after the edge at the pin. Both are
met when the partner's clock is balanced to the block as section 5.1
describes.

.. include:: generated/liberty_inputs.rst

The AHB-Lite row in core_clk is the path of hresetn into its core_clk
synchronizer. The scan interface has no setup arc from ``scan_in`` in these
views, so its setup figure is that of scan_en. core_rst_n carries no hold
arc.

For the outputs they give the clock-to-output delay from the clock pin. The
latest and the earliest of each interface are given below.

.. include:: generated/liberty_outputs.rst

7 Resets
========

Both resets are active low and every reset inside the block is synchronous,
so both clocks must run while a reset is low. core_rst_n resets the render
logic, the register block, the core side of the clock crossing and, through
a pipeline of three stages, the tiles. It may be asserted at any time and
is synchronized into both clocks. hresetn resets the hclk side of the slave.
It must be asserted and released on an hclk edge, meeting the AHB-Lite
budget of section 6.1.

At power-up both resets are asserted together. Each must be held low for at
least 8 cycles of core_clk and 8 cycles of hclk. Because the effect of each
reset alone is defined, they can be released in either order. After
core_rst_n rises, AHB accesses get ERROR for the window given in the
Daroca-RR interface specification, section 6.1, ``mask_ready`` and
``out_valid`` stay 0 until at least the third core_clk edge, and the
settings hold their reset values. The kernel grid and the weight map are not cleared by either reset.

A reset of one domain alone is allowed. A core reset alone stops a run,
empties both mask buffers and both result slots, and drops the rest of a
strip that was being sent, while the hclk side keeps running. A fabric reset
alone abandons the AHB transfer in its data phase and leaves rendering, the
streams and the settings untouched. The exact windows, the outcome of
accesses in flight and the latencies are given in the Daroca-RR interface
specification, section 6.

8 Scan
======

8.1 Chains
----------

Scan is full and mux-D. The block has 32 chains, each with its own input
and output port. Chains 0 to 23 are the tiles' chains (tile ``t``, chain
``h`` on port ``2t + h``), chains 24 to 29 are the top's core_clk chains and
chains 30 and 31 its hclk chains. No chain mixes clocks. The chains as
stitched, with the tile each one passes through, are given below. The tile
chains are read from the tile's own report and their ports are traced
through the routed netlist of the top.

.. include:: generated/scan_chains.rst

A chain marked inverting delivers the complement of the shifted data at its
output.

8.2 Modes and scan_en
---------------------

scan_en is static in each mode, and the constraints of each mode set it as
a constant. In func mode it is 0 and must be held at 0 by the chip's test
controller. In shift mode it is 1 and both clocks run at 10 ns from the
tester. scan_en reaches every scan flip-flop and the test enable of every
clock gate through buffers alone, and it is not registered at the tile
pins.

8.3 Scan ports in func mode
---------------------------

In func mode scan_en is 0, so every scan flip-flop takes its D input and no
value on ``scan_in`` reaches a register, and ``scan_out`` carries only chain
data that nothing reads. The top's constraints therefore declare the setup
paths from ``scan_in`` and to ``scan_out`` false in func mode, and keep the
hold checks in both modes and the setup checks in shift mode (Daroca-RR
specification, section 12.1). The chip may leave ``scan_out`` open and tie
or drive ``scan_in`` freely in func mode.

The exception rests on three premises that the scan port check (``make
scan-ports``) proves on the routed netlists of both levels: every SE pin
carries scan_en through buffers alone, every load reached from a ``scan_in``
port is an SI pin or a tile's scan_in pin, and every ``scan_out`` port is
driven through buffers by a scan flip-flop or a tile's scan_out pin. Its
findings on the current layouts are given below.

.. include:: generated/scan_port_check.rst

9 Register file
===============

Each tile reads its pixels from a register file built from flip-flops and
standard cells, with no latches and no timing exceptions on its read paths
(Daroca-RR specification, section 7.2). Its cell area and its worst
read-path slack at SS and FF were found in every one of the twelve tile
instances, on a flat run of the routed top with every tile's netlist and
parasitics. The setup slack at SS and the hold slack at FF are the figures
that the specification requires. The others are given for completeness.

.. include:: generated/regfile.rst

10 Views
========

10.1 Views handed over
----------------------

The block is handed over with the views below. ``make handoff`` builds them
from the final routed database and reads each one back once in a fresh
session of the timer or the layout viewer, so that a view that cannot be
read fails the target.

=============  =====================  =================================================
View           Corners or modes       Content
=============  =====================  =================================================
GDS            one                    the block with the tiles' GDS merged in, SRAM
                                      cells empty
LEF            one                    abstract with pins, supply pins and blockages
Liberty        SS, TT, FF             timing model of the routed block, extracted
                                      parasitics of its corner
Netlist        one                    routed netlist without physical cells
SPEF           SS, TT, FF             parasitics of the routed top, one a corner
SDC            func, shift            constraints of each mode
=============  =====================  =================================================

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C. The files of release 1.0 are listed below with
their checksums.

.. include:: generated/views.rst

The timing views hold the arcs of both modes, because they are written with
the case on scan_en lifted and the scan ports' func-mode false paths taken
back. The SDCs carry no driving cells on the ports, like the views, and
their port budgets count from a reference register inside the level, so
they apply to the netlist rather than to the Liberty view alone. The top's
Liberty view, placed in a wrapper under the top's constraints, gives the
worst slack of every interface within 10 ps of flat timing of the routed
netlists, setup at SS and hold at FF in both modes.

10.2 Estimates
--------------

Some figures of the views rest on estimates, because the kit ships the SRAM
macros with timing at the typical corner only and without layout.

* Paths through an SRAM are timed with its typical figures at every corner,
  derated by 10% each way in the constraints. Their slack at SS and FF is
  an estimate.
* The SRAM cells are empty in the GDS. Their layout must be supplied at
  chip level, and DRC and LVS inside them are not checked here.
* The SRAM power is an estimate (section 4.4), and so are the total power
  and the IR drop.

11 Making the tables again
==========================

The tables of this document are generated by the scripts in ``flow/``
named in each table, from the final layouts, views, checks and sign-off
reports of a build. The tables of release 1.0 are made again with

    make integration-tables

which reads the sign-off reports given by ``TILE_SIGNOFF_REPORT`` and
``CORE_SIGNOFF_REPORT`` (``build/signoff/rr_tile/report.json`` and
``build/signoff/rr_core/report.json`` by default). The tables of release 1.1
are made into ``doc/generated/1v1`` with

    make integration-tables-1v1

from the ECO's layout, views and own checks under ``build/eco``, the
sign-off report ``ECO_TABLES_REPORT``
(``build/signoff/rr_core-eco/report.json`` by default) and the tile of
release 1.0. The output folder (``GENERATED``, ``ECO_TABLES_OUT``) and each
input (``TABLES_CORE_LAYOUT``, ``TABLES_CORE_CHECKS``, ``TABLES_CORE_REPORT``)
can be set on the command line, for example to try the tables of a new
build in a folder of their own.

The sign-off figures are taken only from a report whose layout has the path
and the checksum of the current final DEF, so the sign-off must be run on
the new layout first. The power rows are read from the instance table that
the sign-off writes beside its report, and they must add up to the report's
macro and total figures. The Liberty tables are read at a 40 ps transition
on the clock and data pins and the 5 fF load of the constraints
(``LIBERTY_SLEW_PS``, ``LIBERTY_LOAD_FF``). A missing input or figure fails
its generator, which then leaves its tables as they were. ``make
integration-tables-bad`` and ``make integration-tables-bad-1v1`` run every
generator once on a broken copy of one input of each build and pass only
when each of them fails.

12 Release 1.1
==============

12.1 Changes
------------

Release 1.1 is release 1.0 with the read-only register CLIPPED added. It is
made as a functional ECO on the routed 1.0 database of the top. The patch's
cells are placed in free sites with every 1.0 cell locked in place, its
flip-flops join the nearest core_clk scan chains, and the router completes
its nets around the 1.0 wiring. The tile, the outline, the pins, the
blockages and the SRAMs are those of release 1.0. The text of sections 2 to
10 applies to release 1.1 as well, and the figures that the ECO changes are
given in this section. The routed wire of the ECO's database on each layer
is given below, in the form of section 2.2.

.. include:: generated/1v1/layers.rst

The register-file check of section 9 gives the same figures on the ECO's
top as on that of release 1.0.

12.2 Register map
-----------------

Offset 0x000C of the register range, reserved in release 1.0, holds CLIPPED
in release 1.1. Both are given below.

=======  =======  ========  ======  =====  ===============================================
Offset   Release  Name      Access  Reset  Fields
=======  =======  ========  ======  =====  ===============================================
0x000C   1.0      reserved  none    0      reads 0
0x000C   1.1      CLIPPED   RO      0      bits 14:0, count of the intensities of the
                                           current or last run that left the core at full
                                           scale (0xFFFF)
=======  =======  ========  ======  =====  ===============================================

A write to 0x000C has no effect in either release. Release 1.0 answers it
OKAY, as a reserved offset, and release 1.1 answers it with ERROR, as a
write to ID is answered. Bits 31:15 read 0. The count is cleared by the START that begins a run and by
core reset, and a fabric reset leaves it unchanged. Whenever DONE reads 1,
CLIPPED holds the final count of the run. The exact counting, its latency
behind the output port and the outcome of a read while beats are accepted
are given in the Daroca-RR interface specification, sections 2.2, 5 and 6.
The ID register is the same in both releases, so software cannot tell them
apart by it, and on release 1.0 the offset reads 0.

12.3 Scan
---------

The ECO adds 17 flip-flops: the 15 bits of the count and two full-scale
strobe flops beside the output port registers. Each is stitched into the
nearest of the top's core_clk chains, so the count joins chain 24 and the
strobes join chain 29. The chains of the ECO's database are given below.

.. include:: generated/1v1/scan_chains.rst

Chain 24 changes parity with the ECO, so test patterns of release 1.0 must
be made again for chains 24 and 29. The ports, clocks and the other 30
chains are those of release 1.0. The scan port check holds on the ECO's
routed netlist as well, so the func-mode exceptions of section 8.3 still
apply.

.. include:: generated/1v1/scan_port_check.rst

12.4 Clock
----------

The new flip-flops are sinks on existing leaves of the core_clk tree, and
the ECO changes no cell of the tree. The insertion and skew measured on
the ECO's routed top with every tile's parasitics are given below.

.. include:: generated/1v1/clock_insertion.rst

12.5 Power
----------

The power, the static IR drop and the mean clock arrivals of release 1.1
are those of the sign-off run of the ECO configuration, on the basis of
section 4.4. The power table gives the tiles, the SRAMs' Liberty power and
the SRAM estimates as rows of their own, which add up to the total. The
ECO adds 21.7 um2 of cells to the top and changes the total by less than
0.1 mW.

.. include:: generated/1v1/power.rst

.. include:: generated/1v1/ir_drop.rst

.. include:: generated/1v1/clock_arrival.rst

12.6 Views
----------

Release 1.1 is handed over with the views of section 10.1, made by the
same scripts from the ECO's final database. The files are listed below
against those of release 1.0.

.. include:: generated/1v1/views.rst

The LEF and both SDCs equal those of release 1.0, so the block is placed,
connected and constrained as before. The GDS, the netlist, the Liberty
views and the SPEFs must be taken again. The port timing and the clock
tree paths of the release 1.1 Liberty views are given below, in the form of
sections 6.2 and 5.1. Against release 1.0, the latest clock-to-output of
the output interface and the minimum period of core_clk are later at SS,
so the chip's timing must be run again with these views.

.. include:: generated/1v1/liberty_inputs.rst

.. include:: generated/1v1/liberty_outputs.rst

.. include:: generated/1v1/liberty_clocks.rst

13 Release 1.2 spare cells
==========================

13.1 Clusters
-------------

Release 1.2 adds 18 clusters of spare cells to the tile and 38 to the top.
They were placed as an ECO on the routed databases with every existing cell
locked, the tile's on the routed 1.0 tile and the top's on the routed 1.1
ECO. The contents of a cluster, the placement rules and the threshold
flavours are given in the Daroca-RR specification, section 10.4. Each
spare is named ``spare_<cluster>_<cell>`` (``spare_c05_nand0``) and every
input of a cluster is on the net ``spare_<cluster>_tie_low``. Inside a tile
the spares are reached through the tile's instance
(``u_tile_6/spare_c02_flop0``). The cell list of the spare stage,
``reports/spare_cells.txt`` beside the final DEF of each level, gives each
cluster's centre and flavour and each cell's master and location.

The spare cells are counted apart from the design's cells, as given below
from the final figures and the cell lists of the spare stage. The twelve
tiles carry the same spares, so a fix inside the tile is made in all of
them.

==================  ========  ==========  ==========  ==========
Figure              rr_tile   12 tiles    Top         Whole core
==================  ========  ==========  ==========  ==========
Design cells        25,891    310,692     45,094      355,786
Spare cells         252       3,024       570         3,594
Spare area (um2)    27.29     327.48      71.47       398.95
==================  ========  ==========  ==========  ==========

The clusters of both levels are marked below on the final layouts of
release 1.2, with every other standard cell and the signal wiring left out.
Each mark is a square at the cluster's centre, 4 um wide in the tile and
12 um at the top, and is not to scale with the cluster. The grey boxes in
the tile are its fences. The register file's is the large one at
mid-height, west of the shared unit's.

.. figure:: images/rr_tile_spares.png
   :width: 180

   Spare clusters of rr_tile, drawn by ``make spare-pictures`` from the
   current build.

.. figure:: images/rr_core_spares.png
   :width: 450

   Spare clusters of rr_core among the tiles and the SRAMs, drawn by
   ``make spare-pictures`` from the current build.

13.2 Clusters and distances
---------------------------

The own spare check (``make spare-checks-tile spare-checks-core``) lists
every cluster with the logic cells to which it is the nearest, and ``make
spare-tables`` copies its tables here. The cells of the top's tile
channels, which no cluster may stand in, are not held to the radius and
are listed by channel with their distance to the nearest cluster. A fix on
a column feed or another cell in a tile channel therefore needs new base
layers.

.. include:: generated/spare_clusters_rr_tile.rst

.. include:: generated/spare_clusters_rr_core.rst

13.3 Fixes
----------

A fix is made in the metal layers by connecting spares of the nearest
cluster in place of their tie net. The kinds of fix that a cluster can
and cannot take are given below.

==========================================================  ==========
Fix                                                         Cluster
==========================================================  ==========
Gate fix with the cluster's gates, up to a drive of x2      can take
Register fix with one new flop (tile) or two (top)          can take
Clock-gated enable built from the cluster's gates and flop  can take
Fix that needs an integrated clock gate                     cannot
Fix that needs a drive larger than x2                       cannot
More new flops in one place than the cluster holds          cannot
Fix that needs SLVT speed                                   cannot
Fix on a cell in a tile channel                             cannot
==========================================================  ==========

No ICG cell is among the spares, and every spare is L or R. A spare flop
is connected in four steps.

1. Its CLK is moved from the tie net to the nearest leaf net of its clock
   tree.
2. It is stitched into the nearest scan chain of that clock, between two of
   the chain's flops.
3. Its SE is moved from the tie net to scan_en.
4. Its D is driven by the fix, and its output drives the fix's loads.

The scan port check and the tile's clock check leave a spare flop out only
while both its CLK and SE are tied. A used flop is therefore held to
scan_en and to the clock limits like any other, and a flop with only one
of the two moved fails the tile's clock check. The stitched chain changes
length, so its test patterns must be made again, as for release 1.1
(section 12.3).

14 Release 1.3 OUT_STALL
=======================

14.1 Change
-----------

Release 1.3 adds one STATUS bit, OUT_STALL at bit 21, which tells the image
computer whether the output port was held off during a run. Its latency,
its clear by a write of 1 and its resets are given in the Daroca-RR
interface specification, section 2.2, and the requests that can meet it in
section 5 there. The bit is made in metal only on the routed release 1.2
top: 17 spare cells of seven clusters are wired into it, every instance keeps
its master and place, and M8 and M9 are unchanged. The tile is that of
release 1.2, and its views are unchanged. The ECO's flow, its figures and
its masks are given in the release 1.3 record.

The spares that release 1.3 uses are marked below by cluster, with the
number of cells each cluster has left. A cell used as another function
(a NOR2x1 wired as an inverter, an AOI22x1 with its B inputs on the tie net
as a NAND2) is named with the function that it stands for.

.. include:: generated/stall_spares_rr_core.rst

The patch's wiring and the used spares are drawn below on the final layout
of release 1.3, with every other signal wire and standard cell left out.
The stall register stands at the output unit (north-east), the relay half
way along the north strip and the flag beside the register block, between
the SRAM columns, with two spare buffers as repeaters on each half.

.. figure:: images/rr_core_stall.png
   :width: 450

   Wiring of the OUT_STALL patch on rr_core, drawn by ``make stall-picture``
   from the current build.

14.2 Scan
---------

Each of the three new flops is stitched into the nearest core_clk chain,
ahead of the nearest chain flop, so chains 24, 26 and 29 each become one
flop longer and change parity. The other 29 chains, the ports and the
clocks are those of release 1.2.

=====  ===========  ===========  ==============  ==========================
Chain  Length 1.2   Length 1.3   Parity 1.3      New flop
=====  ===========  ===========  ==============  ==========================
24     1858         1859         inverting       ``spare_c18_flop0`` (flag)
26     1840         1841         inverting       ``spare_c34_flop0`` (relay)
29     1843         1844         non-inverting   ``spare_c35_flop0`` (stall)
=====  ===========  ===========  ==============  ==========================

The test patterns of chains 24, 26 and 29 must be made again. The chain
report beside the final DEF (``reports/scan_chains.txt``) gives every
chain's order with the new flops in place.

14.3 Clock
----------

The new flops are sinks on leaves of the ungated core_clk tree, reached
from the port through buffers alone, and no cell of the tree changes. The
leaves and the arrival at their sinks (SS, func, on the flow's extraction)
are given below.

=================  ==========================  =====  ===============  ==============
Flop               Leaf                        Sinks  Arrival 1.2 (ps)  Arrival 1.3 (ps)
=================  ==========================  =====  ===============  ==============
spare_c18_flop0    clknet_leaf_129_core_clk    20     560.9            561.4
spare_c34_flop0    clknet_leaf_263_core_clk    19     567.7            568.2
spare_c35_flop0    clknet_leaf_223_core_clk    18     558.3            558.7
=================  ==========================  =====  ===============  ==============

14.4 Views
----------

Release 1.3 is handed over with the views of section 10.1, made by the same
scripts from the 1.3 database (``make handoff``), with the tile's views of
release 1.2. The LEF and both SDCs of the top equal those of release 1.2, so
the block is placed, connected and constrained as before. The GDS, the
netlist, the Liberty views and the SPEFs must be taken again.

The tables of section 10 for release 1.3 are made into
``doc/generated/1v3`` with ``make integration-tables-1v3``, from the 1.3
layout and own checks under ``build/stall``, the 1.3 top's sign-off report
(``build/signoff/rr_core-stall/report.json``) and the 1.2 tile's
(``build/signoff/rr_tile-spares/report.json``). The 1.2 tile keeps the
scan chains of the 1.0 tile, since its spare flops join none. The power,
drop, clock and view tables of release 1.3 are:

.. include:: generated/1v3/power.rst

.. include:: generated/1v3/ir_drop.rst

.. include:: generated/1v3/clock_insertion.rst

.. include:: generated/1v3/views.rst

Appendix A Pin list
===================

The signal pins of ``rr_core`` are listed below, with the centre of each
pin shape.

.. include:: generated/core_pin_list.rst
