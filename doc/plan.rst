.. ==========================================================================
.. plan.rst : Daroca-RR specification and implementation plan
.. ==========================================================================

=====================================
Daroca-RR reference render core
=====================================

1 Design
========

Daroca-RR is the reference render core of a die-to-database photomask
inspection ASIC. It predicts the image that the inspection optics form from
the rasterized mask, using six coherent 11x11 complex kernels whose values
vary with the position along the scan. Each output pixel is the sum over the
kernels of a kernel weight times the squared magnitude of a blended complex
convolution. The convolution is evaluated at the two field samples that
bracket the sensor column and blended by a per-column weight.

The core is built in ASAP7 for 1.35 GHz at the slow corner. It is
hierarchical. The top level ``rr_core`` holds the host interface, the
sequencer, the memories and the streaming interfaces. Twelve identical
hardened tiles ``rr_tile`` do the arithmetic, one scan row each.

The core renders a strip of 12 scan rows by 2,048 sensor columns. A strip is
rendered in passes. A pass produces ``L`` consecutive columns (``L`` is the
sizing parameter ``LANES``) in each of the 12 rows, so 12 x ``L`` pixels.
When every column of a pass has the same bracket, a pass takes exactly 1,452
cycles of core_clk, and passes run back to back.

The sizing parameter ``LANES`` takes values 4 to 10. Its value for the
product is set in section 13 from the trial synthesis.

2 Function and number formats
=============================

2.1 Inputs
----------

The following formats are used throughout.

=====================  ================================================
Quantity               Format
=====================  ================================================
Mask pixel             unsigned 8 bits
Kernel tap             signed 10 bits real, signed 10 bits imaginary
Blend weight ``w``     unsigned 10 bits, 0 to 1,023
Sample index ``s``     unsigned 4 bits, 0 to 14 (15 is an error)
Kernel weight          unsigned 12 bits, one for each kernel
Output shift ``n``     unsigned 6 bits, 0 to 63
Output intensity       unsigned 16 bits
=====================  ================================================

2.2 Convolution
---------------

Kernel ``k`` (0 to 5) at field sample ``q`` (0 to 15) has 121 taps
``tap(k, q, dy, dx)`` for ``dy`` and ``dx`` from 0 to 10. The tap number is
``t = 11 * dy + dx``. The complex response at mask row ``y`` and mask column
``x`` is

    A(k, q, y, x) = sum over dy, dx of tap(k, q, dy, dx) * pixel(y + dy - 5, x + dx - 5)

computed separately for the real and the imaginary part. This is a
correlation, so the tap at ``dy = dx = 5`` is the centre and a tap at
``dy = dx = 0`` weighs the pixel five rows above and five columns left of the
output pixel. Convolution kernels from the optical model must be loaded
rotated by 180 degrees (tap ``t`` of the convolution kernel stored as tap
``120 - t``).

Each sum is exact. It lies between -121 x 255 x 512 and 121 x 255 x 511, so
26-bit signed accumulators never overflow and the blend below always fits 18
bits.

2.3 Blend, square and scale
---------------------------

Column ``x`` has a weight-map entry with blend weight ``w`` and sample index
``s``. If ``s`` is 15, the sticky error flag ``SAMPLE_ERR`` is set and ``s`` is
taken as 14. The blend of kernel ``k`` is, for the real and imaginary parts
separately,

    B = (w * A(k, s) + (1024 - w) * A(k, s + 1) + 2^16) >> 17

with an arithmetic shift (floor). This is rounding half up to an 18-bit
signed value, and the result always fits without saturation. The intensity
is

    I = sum over k of weight(k) * (B_re^2 + B_im^2)

which is unsigned and below 2^50, and the output pixel is

    out = sat16((I + 2^(n - 1)) >> n)   for n > 0
    out = sat16(I)                      for n = 0

where ``sat16(v)`` is ``v`` limited to 65,535. As an example, ``I = 3`` with
``n = 1`` gives 2.

2.4 Strip, rows and columns
---------------------------

A strip has 12 output rows (row ``r`` = 0 to 11) and 2,048 columns
(``c`` = 0 to 2,047). Output row ``r`` is mask row ``r`` of the strip, so the
strip needs mask rows -5 to 16 (22 band rows). Mask columns outside 0 to
2,047 are whatever the mask input supplies for them.

3 Passes, kernels and samples
=============================

3.1 Pass
--------

Pass ``p`` covers columns ``L * p`` to ``L * p + L - 1`` in all 12 rows. A
row takes ``ceil(2048 / L)`` passes. When ``L`` does not divide 2,048, the last
pass of the row has ``2048 mod L`` active lanes. Inactive lanes take no part
in the weight-map read, the brackets or the output stream.

The sample range of a pass runs from ``s_min``, the smallest ``s`` of its
active columns, to ``s_max + 1``, where ``s_max`` is the largest. The pass
steps through kernels 0 to 5 in order, within each kernel through samples
``s_min`` to ``s_max + 1`` in order, and within each sample through taps 0 to
120 in order, one tap a cycle. A pass therefore takes

    cycles = 6 * (s_max - s_min + 2) * 121

which is 1,452 cycles when every active column has the same ``s``, and 2,178
cycles when the columns straddle one sample boundary. Each column is blended
from its own bracket in every case.

3.2 Throughput
--------------

A pass, once started, never stalls. The next pass starts in the cycle after
the last tap of the previous one, provided that its mask band is loaded,
its weight-map entries have been read and a result slot is free. Otherwise it
starts as soon as these hold. Back-pressure on the output and a slow mask
input can only delay the start of a pass.

The rule for full throughput is that every pass has one bracket, which holds
when the sample boundaries of the weight map fall on multiples of ``L``
columns. The core then delivers 12 x ``L`` pixels every 1,452 cycles.

3.3 Blocks and runs
-------------------

A run renders one strip from pass ``FIRST_PASS`` to the last pass of the
row. The passes of a run are grouped into blocks of ``PASSES`` passes,
counted from ``FIRST_PASS``. The last block of the run takes the passes that
remain. ``PASSES`` is at most ``floor(326 / L)``.

A block covers columns ``c_start`` to ``c_end``, where ``c_start`` is the first
column of its first pass and ``c_end`` the last active column of its last
pass. Its mask band holds the 22 band rows over columns ``c_start - 5`` to
``c_start - 5 + 8 * W - 1``, where

    W = ceil((c_end - c_start + 1 + 10) / 8)

words a row (42 words at most). Band row ``m`` is mask row ``m - 5`` and
band column ``j`` is mask column ``c_start - 5 + j``.

4 Memories
==========

The core has 17 SRAM macros of the kit: nine fakeram_256x128 and eight
fakeram_256x64, each with one read/write port and no write mask. Each is
instantiated through a wrapper. The project supplies its own simulation
model of each macro, which overwrites the addressed word and registers read
data at the clock edge (read before write). The kit's behavioural models OR
each write into the stored word and cannot be used.

The organization of each memory is given below.

============  ============  =====================================================
Memory        Macros        Organization
============  ============  =====================================================
Kernel grid   8 x 256x128   Macro ``i`` holds samples ``2i`` and ``2i + 1``. Word
                            address ``{q[0], t[6:0]}``. Bits ``20k + 19 : 20k + 10``
                            hold the real part of kernel ``k`` and bits
                            ``20k + 9 : 20k`` the imaginary part. Bits 127:120 are
                            stored and unused.
Weight map    1 x 256x128   Word ``g`` holds columns ``8g`` to ``8g + 7``, 16 bits
                            each, column ``8g + i`` in bits ``16i + 15 : 16i``, with
                            ``w`` in bits 9:0 and ``s`` in bits 13:10. Bits 15:14
                            are unused.
Mask band     8 x 256x64    Band row ``m`` in macro ``m mod 8`` at word address
                            ``{b, 42 * floor(m / 8) + v}`` for word ``v`` of the row
                            and buffer ``b``. Two buffers, used by alternate blocks.
============  ============  =====================================================

The kernel grid and the weight map are written and read by the host over
AHB-Lite while the core is idle. A 32-bit write into a 128-bit word is a
read-modify-write of that word. The mask band is written only by the mask
input and read only by the pixel distribution.

5 Mask input
============

Mask beats carry 8 pixels in ``mask_data``, pixel ``i`` in bits
``8i + 7 : 8i``, for band columns ``8v`` to ``8v + 7`` of word ``v``. Each
block's band is sent row by row, rows 0 to 21, each row as its ``W`` words
in order, and the blocks of a run follow one another in order. ``mask_first``
is 1 on the first beat of a run (row 0, word 0 of its first block) and 0 on
every other beat. The core finds later block boundaries by counting words
from ``PASSES``, ``FIRST_PASS`` and ``L``.

Beats are accepted only while a run is active. At the start of a run the
band writer accepts and discards beats until one with ``mask_first`` set.
That beat and those following are stored. After the last beat of the run's
last block, ``mask_ready`` stays low until the next run. ``mask_first`` on a
later beat of a run is ignored, and the beat is stored as data.

A block is written into the buffer that is free. A buffer becomes free when
the last pass of the block stored in it has made its last band read. Reads
have priority over writes on each macro, and a small write queue holds beats
until a macro has a free cycle.

6 Output stream
===============

Each pass produces one burst on the output. The burst holds rows 0 to 11 in
order, and each row holds ``ceil(n / 2)`` beats for the pass's ``n`` active
columns. Beat ``i`` of row ``r`` carries column ``c0 + 2i`` in
``out_data[15:0]`` and column ``c0 + 2i + 1`` in ``out_data[31:16]``, which is 0
when that column is not active. ``out_last`` is 1 on the last beat of the
burst. Bursts leave in pass order. A burst starts once every result of its
pass has reached the output unit.

The output unit has two result slots. A pass reserves a slot at its start
and releases it after the last beat of its burst has been accepted.

From release 1.3 the core also records back-pressure on the output. A stall
is a core_clk edge at which a beat is offered and ``out_ready`` is 0. It is
registered beside the port registers and again about half way to the
register block, where it sets the sticky flag OUT_STALL in bit 21 of
STATUS. Writing 1 to that bit clears the flag. Its latency, clear rule and
reset behaviour are given in the Daroca-RR interface specification, section
2.2.

7 Tile
======

7.1 Function
------------

A tile renders one output row of a pass in ``L`` lanes. Lane ``j`` computes
column ``c0 + j``. Each lane is a complex multiply-accumulate of an 8-bit
pixel with a 10-bit complex tap, into two 26-bit signed accumulators.

7.2 Register file
-----------------

The lanes read a 64-entry register file of 8-bit pixels with ``L`` read ports
and two write ports. It is built from flip-flops and standard cells only,
with no latches and no timing exceptions on its read paths. It is used as a
ring. The top places each band row that a tile needs in ``L + 10``
consecutive entries (modulo 64), and the tap carries the read base. Lane
``j`` reads entry ``(tap_base + j) mod 64``.

The cell area and the worst read-path slack of the register file, setup at
SS and hold at FF, are found in each of the twelve tile instances on the
routed top. They are given in the Daroca-RR integration notes, section 9.

7.3 Pipeline
------------

The pipeline from the tile pins to the accumulator has six stages.

=====  =====================================================================
Stage  Work
=====  =====================================================================
T0     input registers at the tile pins
T1     per-lane copies of the tap and of the read address
T2     register-file read, 64 to 1 in each read port
T3     partial products
T4     product
T5     accumulate in one cycle (loads the product on the first tap of a
       sample)
=====  =====================================================================

A pixel write at the pins in cycle ``x`` is seen by every tap at the pins in
cycle ``x`` or later, and by none earlier.

7.4 Hold registers and shared unit
----------------------------------

At the last tap of each sample, a lane whose bracket is ``s`` copies its sums
into its first hold register when the sample is ``s``, and into its second
when the sample is ``s + 1``. After the second copy the lane waits for the
shared unit, which takes one lane a cycle. It blends with ``w`` and
``1024 - w``, squares, scales by the kernel weight and adds into the lane's
sum, which the unit clears at kernel 0. After kernel 5 it rounds, shifts and
saturates the sum as section 2.3 states and sends it to the top with the lane
number. Lanes with a lower ``s`` finish first, so results leave in any lane
order. Every lane has at least 121 cycles before its hold registers are
written again.

8 Top level
===========

The top contains these units.

====================  ======================================================
Unit                  Function
====================  ======================================================
AHB slave and CDC     AHB-Lite protocol in hclk. One access at a time is
                      passed to core_clk over a four-phase request and
                      acknowledge handshake with held data.
Register block        Configuration and status registers in core_clk, and
                      host access to the kernel grid and weight map.
Sequencer             Pass, kernel, sample and tap counters, block and strip
                      position, pass start conditions, sticky flags.
Kernel fetch          Reads one kernel-grid word a cycle, selects the tap of
                      the current kernel and drives the tap broadcast.
Band writer           Stores mask beats into the free buffer through a write
                      queue, counts block boundaries.
Pixel distribution    Reads band words on a fixed schedule and sends each tile
                      its own stream of two pixel writes a cycle.
Parameter broadcast   Reads the weight map for the next pass, finds its
                      sample range and sends the tiles the blend weights and
                      brackets, and at run start the kernel weights and the
                      output shift.
Output unit           Two result slots of 12 x ``L`` results, and the output
                      stream in row-major order.
Reset and scan        Reset synchronizers, the reset pipeline to the tiles,
                      scan ports.
====================  ======================================================

Every transfer from the top to the tiles crosses one register stage at the
head of each tile column's channel before the tile's own input registers.
Results return through one register stage in the channel east of the column.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are given below.

=========  ===============================  =========  ======================
Clock      Use                              Period     Uncertainty
=========  ===============================  =========  ======================
core_clk   render logic, memories, tiles    740.7 ps   25 ps setup, 10 ps hold
hclk       AHB-Lite side, asynchronous      2.0 ns     60 ps setup, 10 ps hold
=========  ===============================  =========  ======================

Each clock may run at any frequency up to its rated one, at any ratio and
phase to the other. Both clocks run at 100 MHz in scan shift. The slow corner is SS, 0.63 V,
100 C, with 5% on-chip variation early and late on cells and nets. Hold is
also met at FF.

9.2 Resets
----------

Both resets are active low. The kit's scan flip-flops have no asynchronous
reset, so every reset inside the core is synchronous, and only control state
is reset. Datapath registers are qualified by valid bits.

=============  =============================================================
Reset          Use
=============  =============================================================
core_rst_n     Core reset. Synchronized into core_clk (two stages) and into
               hclk (two stages). Resets the render logic, the register
               block, the core side of the CDC and, through a pipeline of
               three stages, the tiles.
hresetn        Fabric reset, released on an hclk edge. Used directly as the
               synchronous reset of the hclk side. Synchronized into core_clk
               (two stages), where it resets only the core side of the CDC.
=============  =============================================================

The behaviour of each reset alone, its minimum length and the latency of its
effects are given in the Daroca-RR interface specification, section 6.

9.3 Modes
---------

The core has two modes. In ``func`` scan_en is 0. In ``shift`` scan_en is 1
and both clocks run at 10 ns from the tester. Clock gates are the kit's ICG
cells behind a wrapper, with their test enable on scan_en.

10 Floorplan
============

10.1 Tile
---------

The tile is a 1:2 rectangle (width to height) at 66% utilization, routed on
M1 to M6 with its supply pins on M6. Its size is derived from the
scan-mapped cell area times its growth to the routed tile, at 66%
(section 13.1). The input registers sit at the middle of the
west edge, the register file at the centre with half the lanes above and half
below, and the shared unit at the middle of the east edge beside the result
pins. The register file region gets a lower placement density. Inputs are on
the west edge, results on the east edge and the clock pin at the middle of
the west edge.

10.2 Top
--------

The top is routed on M1 to M7, with its power grid on M8 and M9, at 62%
utilization counted as standard cells, macros and tiles over the core area.
The floorplan follows the data flow from west to east. Mask beats and the
AHB-Lite bus enter at the west edge, where the host strip holds the AHB
slave, the clock-domain crossing and the band writer's input side. The 17
SRAMs stand in three columns east of it, stacked from the south edge: the
kernel grid and the weight map at the south, and the mask band above them,
nearest the north strip from which the tile columns are fed. The first
column faces east and the second west across the kernel channel, where the
kernel fetch, the register block and the band writer sit. The third stands
flush behind the second and faces the approach to the array, which holds the
pixel distribution and the parameter broadcast.

The tiles form an array of 4 columns by 3 rows in one orientation, with plain
channels of at most 10 um between them, east of the approach. Each tile
column is fed down the channel to its west from a register stage at the
channel's head, in the strip north of the array, and returns results up the
channel to its east to a second stage there. The output unit sits at the
north-east corner beside the output pins. Macro columns face their pins to a
logic channel and stand flush with a neighbour or the core edge. Stacked
macros stand one row pair (2.16 um) apart under a placement blockage,
because the top signal pin of each reaches within 0.05 um of the macro's
edge, and the router shorted it to the macro above when they were flush.

=========================  =========================  =====
Interface                  Ports                      Side
=========================  =========================  =====
Mask pixels in             ``mask_*``                 west
AHB-Lite                   ``h*``, hresetn            west
Core reset                 core_rst_n                 west
Intensities out            ``out_*``                  east
Core clock                 core_clk                   north
Scan                       scan_en, ``scan_*``        south
=========================  =========================  =====

10.3 Power grid
---------------

The core is fed by flip-chip bumps on a 50 um checkerboard centred on the
die, VDD and VSS alternating, each with a 16 um pad. The array holds as many
columns and rows as fit with every pad on the die, nine by nine on the
current die.
The top's grid is built from the layers below.

======  ========  ========  ==================================================
Layer   Width     Pitch     Use
======  ========  ========  ==================================================
M1, M2  0.018 um  row       cell rails
M5      0.12 um   5.4 um    rails up to M8 over the logic
M5      0.312 um  2.16 um   over the SRAMs, across their M4 supply pins
M7      0.544 um  5.4 um    over the tiles, joined to their M6 supply pins
M8      1.8 um    8 um      distribution east and west
M9      1.8 um    7 um      distribution north and south, fed by the bumps
======  ========  ========  ==================================================

M8 and M9 carry the bumps' current across the die, so they are as wide as
the 2 um width limit allows with a margin. At a 7 um pitch at least two M9
straps of each net lie under every pad, and the sign-off IR analysis is fed
at three points on each of them. A first grid with 1.6 um straps at a 20 um
pitch, fed at one strap under each bump, dropped 6.4% on VDD and 8.6% on VSS
at the north edge and over the SRAM columns (sign-off run on the layout of
commit b12195d).

A via stack from a 0.12 um M5 strap to a 1.8 um M8 strap would leave M6 and
M7 landing pads as tall as the M8 strap, above the 0.64 um width limit of M6,
so these stacks are cut to five rows of vias. Each M8 to M9 crossing takes a
4 x 4 array. The VDD rail at the top of the core is fed from below only, so
the two top cell rows carry no logic (2.52% of drop there with cells,
2.34% at worst without, in the sign-off runs of commits 56e215e and
9850dd3). The SRAM macros appear in the GDS without layout, as the kit
ships none.

10.4 Spare cells
----------------

Release 1.2 adds clusters of spare cells to both levels, so that later
fixes can be made in the metal layers alone. They are placed as an ECO
with every existing cell locked. The tile's spares go into a database of
its own, started from the routed 1.0 tile, and the top's into the routed
1.1 ECO, which then reads the 1.2 tile's views. The figures of this
section are those of the spare stage's cell list.

Every cluster holds the cells below. A top cluster has one scan flop more
than a tile cluster.

==============  =============  ====  ====
Cell            Master         Tile  Top
==============  =============  ====  ====
inv0, inv1      INVx1          2     2
buf             BUFx2          1     1
nand0, nand1    NAND2x1        2     2
nor0, nor1      NOR2x1         2     2
aoi22           AOI22x1        1     1
oai22           OAI22x1        1     1
xor             XOR2x1         1     1
ao21            AO21x1         1     1
flop0, flop1    SDFHx1         1     2
tielo           TIELOx1        1     1
tiehi           TIEHIx1        1     1
Cells                          14    15
Area (um2)                     1.52  1.88
==============  =============  ====  ====

Each spare is named ``spare_<cluster>_<cell>``, with clusters numbered
c00 upwards, and is dont_touch. Every input of a cluster, the flop's CLK,
SE, SI and D included, is on the output of its TIELOx1 (net
``spare_<cluster>_tie_low``), and every output, that of the TIEHIx1
included, is open. The flops' SE is not put on scan_en, because the
scan_en tree already runs near its slew limit. Spares are counted apart
from the design's cells, so the cell figures of the layouts do not change.

The counts and the cover at each level are given below. The radius is the
Manhattan distance from a logic cell's centre to the nearest cluster
centre.

=======  ========  ===========  ===========  ======  ============
Level    Clusters  Spare cells  Area (um2)   Radius  Worst cell
=======  ========  ===========  ===========  ======  ============
rr_tile  18        252          27.29        20 um   18.95 um
rr_core  38        570          71.47        40 um   39.87 um
=======  ========  ===========  ===========  ======  ============

The twelve tiles hold 3,024 spare cells, and the core 3,594 in all.

The cluster sites are chosen from the placed cells of the routed layout,
first to cover every logic cell within the radius and then drawn towards
the logic round them. In the tile no cluster stands inside the register
file's fence, because its read multiplexers are the tile's congestion
point. The register file's cells are reached from clusters on the west
and east sides of the fence at mid-height and on its north and south
edges.

At the top the clusters are spread by logic density over the host strip,
the kernel channel, the approach, the north strip, the output unit and the
south margin, which holds the scan port buffers. None stands in the areas
below.

* the top row pair, which carries no logic (section 10.3)
* the tile channels, and the 20 um spans at the channel heads where the
  column register stages sit, because the column feeds there set the top's
  least slack
* the rows of the output port registers, beside out_ready, for the same
  reason
* a macro

Every top logic cell outside the tile channels is within the radius. With
36 or 37 clusters the best cover found left cells 41.7 and 41.2 um from a
centre, so the top has 38. The cells in the tile channels are not held to
the radius. Their distance to the nearest cluster is listed instead, and a
fix on a column feed needs new base layers.

Each cluster takes the threshold flavour (L or R) that is most common among
the logic cells within half the radius of its centre. SLVT is never chosen,
because the SLVT share is capped at 28% (section 11) and stays as synthesis
set it. Two tile clusters (c06 and c10) and one top cluster (c27) are L,
and the others R.

A metal-only fix that needs a register uses a spare flop. Its CLK is taken
from the nearest leaf of its clock tree, it is stitched into the nearest
scan chain of that clock, and its SE is moved from the tie net to scan_en.
D is then driven by the fix. A spare flop is left out of the scan port
check and the tile's clock check only while both its CLK and SE are tied,
so a used flop is held to scan_en and to the clock limits like any other.

11 Budgets
==========

The clock and IR-drop limits are shared between the levels as follows.

======================  ========  ========  ==================
Figure                  Tile      Top       Whole core
======================  ========  ========  ==================
Static IR drop          0.5%      2.5%      3%
Clock insertion         280 ps              650 ps at any flop
Clock skew              40 ps               120 ps
SLVT share of cells     28%       28%       28%
Signal layers           M1 to M6  M1 to M7
======================  ========  ========  ==================

The top's clock tree is balanced over the 12 tile clock pins. The top's own
registers and the SRAM clock pins hang on the register tree and are delayed
to match a tile pin's latency plus the tile's internal latency. The first
split gave the top 320 ps to the tile clock pins and the tile 280 ps, with
50 ps of margin. The routed top of release 1.0 reaches the tile clock pins
at 325.6 to 366.0 ps at SS, so the split is now taken from the measured
figures of its release run (commit 65537ee). The top takes up to 366.0 ps
to the tile pins and the tile 249.2 ps from its pin to its latest flop,
615.2 ps in all, which leaves 34.8 ps under the 650 ps limit. Measured at
the flops themselves, with every tile's parasitics, the latest flop of the
core is at 607.2 ps, 42.8 ps under the limit. The tile keeps the 280 ps and
40 ps limits that it was signed off against, and only the whole-core limits
are checked on the top.

The split is given below at SS. Release 1.1 changes the top by an ECO on
the routed 1.0 database, which hangs 17 new flops on existing leaves of the
core_clk tree and leaves the tile as it is. Its figures come from the same
clock check, run on the ECO's routed top built from commit 279bff8, and
again in the release 1.1 run from commit 3eed8f6, which rebuilt that top
byte for byte and gave the same figures. The sum
of a tile pin and the tile latency is the layout flow's own figure for the
latest clock sink of each layout. The clock check measures flops only, so
the ECO's tile pin arrivals are not given.

======================================  =================  =================
Figure at SS                            Release 1.0        Release 1.1 ECO
======================================  =================  =================
Top, core_clk pin to tile clock pins    325.6 to 366.0 ps
Tile, clock pin to latest flop          249.2 ps           249.2 ps
Latest tile pin plus tile latency       615.2 ps           615.2 ps
Latest flop of the core                 607.2 ps           607.2 ps
Margin under 650 ps                     42.8 ps            42.8 ps
Skew over every flop, limit 120 ps      74.9 ps            74.9 ps
======================================  =================  =================

The layout flow repairs setup at the top to a margin of 25 ps, because
sign-off's extraction read the column feeds in the channels up to 23 ps
slower than the flow's own (sign-off run on the layout of commit 56e215e).
On the release layout the flow read +8.3 ps and sign-off +9.3 ps at SS,
because the repair could not reach the margin on the bottom-row column
feeds. The tile keeps 10 ps of setup and hold margin.

Port budgets at the top count from the mean clock arrival at the registers:
300 ps each way on the mask interface, 370 ps on the output interface and
900 ps on AHB-Lite, hresetn included.

The SRAM power figures for the IR analysis are estimates of 5 mW for each
256x128 and 3 mW for each 256x64 macro. The top's analysis is fed at the bump
footprints and loaded with the tiles' own power from their workload.

12 Scan
=======

Scan is full and mux-D. Every flip-flop is replaced by its scan form after
the floorplan, and the chains are stitched by location after the first
global placement. Each tile has two chains. The top brings each tile chain
to its own core port (24 ports) and has eight chains of its own, six in
core_clk and two in hclk. No chain mixes clock domains or ends on a
synchronizer's first stage. core_clk, scan_en and scan_in are not registered
at the tile pins.

12.1 Scan ports in func mode
----------------------------

The tester uses the scan ports only in shift mode (interface, section 1). In
func mode scan_en is 0, so that every scan flip-flop takes D and no value on
SI reaches a register; scan_out is then not read. The top's constraints
therefore declare the setup paths from ``scan_in`` and to ``scan_out`` false
in func mode, and keep their hold checks and both checks in shift mode. The
tile keeps its scan ports at the tester's 30% in both modes.

The scan port check proves the premises on the routed netlists of both
levels: every SE pin of a scan flip-flop and every tile's scan_en pin is
reached from the scan_en port through buffers alone, so that each SE pin
carries scan_en itself; every load reached from a scan_in port is an SI pin,
a tile's scan_in pin, or a buffer on the way to one; and every scan_out port
is driven through buffers alone by a scan flip-flop's output or a tile's
scan_out pin. With scan_en at 0 the mux of each scan flip-flop selects D,
so no scan_in path is observed at any register, and the scan_out ports
carry only chain data.

13 Sizing
=========

``LANES`` is set to 8. The trial synthesis at 740.7 ps gave the cell counts
below (the tile alone, and the top at L = 8 with the tiles as boxes).

=====  ===========  ======  ===========================================
L      Tile cells   Flops   Twelve tiles and the top (22,885 cells)
=====  ===========  ======  ===========================================
4      15,627       3,478   210,409
6      19,361       4,300   255,217
8      22,778       5,122   296,221
10     26,221       5,944   337,537
=====  ===========  ======  ===========================================

The tile grows by about 14% in cells from synthesis to its routed layout
and the top by about 75% (scan, long-wire buffers and hold buffers at the
SRAM inputs). The design's size at L = 8 is therefore about 360,000 routed
cells: 12 tiles of about 26,000 and a top of about 50,000, rather than the
340,000 first estimated. L = 7 would come nearer that estimate, but it
delivers 84 pixels every 1,452 cycles, below the 96 that the core must
deliver, and L = 9 moves further above it. L = 8 is the only value that
meets the throughput and comes nearest the estimate.

13.1 Tile outline
-----------------

The tile's core is derived from its cell area at the routed stage. The
scan-mapped cell area of the tile is 3,839 um2, and the routed tile holds
1.09 times that (4,185 um2 of cells and taps). At 66% this gives a core of
6,340 um2, which is laid out at 1:2 on the site grid, rounded down to
56.16 x 112.32 um, in a die of 57.24 x 114.48 um (6,553 um2). The register
file is fenced in the middle at 58% density, lanes 0 to 3 above it and
lanes 4 to 7 below at 78%, and the shared unit at the middle of the east
edge at 76%. These densities count the growth too, so they are the routed
densities of the fences.

13.2 Die
--------

The top's core is derived from its utilization. The routed top held 1.63
times its scan-mapped cell area (8,660 of 5,333 um2), and 2% more is kept
for the repair that a smaller outline takes. With the twelve tiles
(6,553 um2 each) and the 17 SRAMs (18,258 um2), 62% gives a core of about
174,000 um2. Its height is the taller of two stacks: the tile array with its
8 um south margin and a 40 um north strip, and the macro columns (three
kernel-grid or weight-map macros and three band macros with their gaps,
388.8 um). The array stack is the taller, at 412.56 um in rows. The north
strip holds the channel-head stages and the output unit, which needs the
depth: at 26 um the output unit filled the strip above the third column,
and detailed routing there did not converge. The width
follows from the area, at 413.48 um, and the west region takes what the
array and a 24 um east margin leave. Its host strip, kernel channel and
approach start at 16, 20 and 20 um and share the remaining width in
proportions of 0.2, 0.3 and 0.5. The die, with a 2.16 um margin on every
side, is 417.80 x 416.88 um (174,172 um2).

13.3 Tile port budgets
----------------------

A tile's inputs come from the column register stage at the head of its
channel and its results go to a register stage in the channel east of the
column. The longest such wire, to the bottom row of tiles, is about 350 um on
M5 and M7 with repeaters. The tile's ports are therefore given 40% of the
period (296 ps) outside the tile in each direction, which leaves the rest of
the cycle to the stage's clock-to-output, the channel wire and the tile's own
input register. The scan ports get the tester's 30% (222 ps).

14 RTL freeze
=============

The RTL is frozen at commit c3c3a08. Its tile RTL is that of the routed tile
views, and the benches reach 99.5% of lines and 98.8% of branches with 28 of
30 and 18 of 20 top mutants and 30 of 30 tile mutants caught, in the
sign-off runs of this RTL. A later change to rtl/ needs a reason from a
report, a review finding or a failing test, named in its commit.
