.. ==========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ==========================================================================

=====================================
Daroca-RR design review table
=====================================

1 Findings of the plan review
=============================

The plan was reviewed against the requirements before design work. Each
finding below was shown with a failing case and fixed in the plan. The table
gives the case, its severity, the fix and the test or run that covers it.
Bench tests are named by their plusargs (``test=blocks``). A run can hold
several tests joined by a plus sign (``test=stall+blocks``), and the tests of
one run share the memory contents that they load.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The kit's SRAM models OR each write into the word and drive X when not enabled, so a second block in a buffer reads back the OR of two blocks.
     - Own overwriting models of both macros, used at both levels. Read data registered the cycle after the read. 32-bit host writes are a read-modify-write, allowed only while idle.
     - ``test=blocks`` (three blocks through both buffers, then a kernel-grid reload), ``test=ahb`` (slice writes and read-back)
   * - R2
     - high
     - A sample boundary inside a pass blends most lanes from the wrong bracket.
     - A pass runs every sample that its lanes' brackets need, and each lane blends its own pair. Full rate needs boundaries on multiples of ``L`` columns.
     - ``test=straddle``, ``test=workload`` (``FIGURE pass_cycles``)
   * - R3
     - medium
     - At ``L`` = 10 the last pass runs past column 2,047 and wraps the weight map.
     - The last pass has ``2048 mod L`` lanes, and the missing lanes are left out. A block holds at most ``floor(326 / L)`` passes.
     - ``test=row_end``, model tests at every ``L`` from 4 to 10
   * - R4
     - high
     - A synchronized hresetn loses a transfer in the first cycle after release.
     - hresetn is the hclk side's synchronous reset, timed as an AHB input; it is synchronized only into core_clk.
     - ``test=fabric_reset``
   * - R5
     - medium
     - The outcome of an access in flight at a reset was not fixed.
     - The interface specification gives the window and the allowed outcomes; reset effects count from their synchronized edges.
     - ``test=reset_in_transfer``
   * - R6
     - medium
     - A core reset alone leaves both streams misframed.
     - ``mask_first`` and ``out_last`` frame the streams; after a core reset beats are dropped until ``mask_first``.
     - ``test=core_reset``
   * - R7
     - medium
     - Unused register-file entries and a reset on every datapath flop.
     - A 64-entry ring with ``L + 10`` entries a row; only control state is reset.
     - four-state reset simulation, gate-level simulation from random starts
   * - R8
     - medium
     - A registered scan_en at the tile pins breaks capture.
     - core_clk, scan_en and scan_in are not registered at the tile pins.
     - scan shift simulations of both routed levels with a capture cycle (``make tile-scan core-scan``), in the release run of commit 65537ee
   * - R9
     - low
     - East-west buses cannot cross the tile columns on M7.
     - The columns are fed from register stages in a strip north of the array, each down its west channel, and return results up the channel east of it.
     - global route of the top: 6 tracks of overflow on 3 gcell edges, cleared by detailed routing (layout of commit da89940, in the record of the closure at the specification's outline)
   * - R10
     - high
     - A 200 ps tile share of the insertion limit is too small.
     - 320 ps to a tile clock pin, 280 ps inside a tile, 50 ps margin; 40 ps of the skew is the tile's.
     - the tile's clock check and the clock check across the hierarchy on the routed levels, in the release run of commit 65537ee
   * - R11
     - medium
     - A 2.0% top share of the IR limit is too small with point feeds.
     - Tile 0.5%, top 2.5%, fed at bump footprints with wider straps over the macro columns.
     - sign-off ``ir`` at both levels and the IR sum over the levels, in the release run of commit 65537ee
   * - R12
     - medium
     - The outlines leave no room for the tree and repair.
     - Tile sized from the scan-mapped area times its measured growth to the routed stage at 66%; the top's die derived from its utilization at 62%, with the growth of its own cells.
     - utilization figures of the floorplan check at placement, and the utilization check on the routed levels (within one point of the plan)
   * - R13
     - low
     - SRAM hold buffers were left out of the top's cell budget.
     - Budgeted; the SRAM clock pins hang on the register tree.
     - cell counts by stage in the run table
   * - R14
     - low
     - The output rounding point was undefined.
     - ``sat16((S + 2^(n-1)) >> n)``, or ``sat16(S)`` for n = 0.
     - ``test=shift`` (n = 0, 1 and 63, saturating sums), model tests

2 Cases from the second review
==============================

A second reading of the plan against the requirements raised the cases
below. Each held for the plan as it stood and was settled in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - After a core reset, ``mask_first`` on each block lets the core resume mid-strip with two stale blocks in its buffers.
     - ``mask_first`` marks only the first beat of a run. Later block starts are found by counting words, and a new run drops beats until the mark.
     - ``test=core_reset``
   * - C2
     - high
     - Lanes with a lower ``s`` finish first, so a counting output unit swaps columns.
     - ``res_lane`` carries the lane number, and the output unit writes each result at its lane.
     - ``test=straddle`` (falling ``s`` in one pass), tile unit bench
   * - C3
     - medium
     - The top's IR analysis had no current for the twelve tiles.
     - The top's analysis is loaded with each tile's power from the workload.
     - sign-off ``ir`` of the top, loaded with each tile's workload power, in the release run of commit 65537ee
   * - C4
     - medium
     - Mask beats could be stored with an old block size, and settings could change during a run.
     - Beats are accepted only during a run; settings are fixed at START, and writes to them while running get ERROR.
     - ``test=ahb`` (settings refused while running), ``test=blocks``
   * - C5
     - medium
     - The kernel orientation was undefined.
     - The response is a correlation, stated with its formula; convolution kernels are loaded rotated by 180 degrees.
     - ``test=shift`` (``offcentre`` case), model tests

3 Review of the release 1.1 change
==================================

The full-scale count of release 1.1 (register CLIPPED, the interface
specification, section 2.2) was reviewed against the requirements and the
plan before it was built as a functional ECO on the routed release 1.0 top.
The five findings below are built into the change. The table gives the case,
its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - The output port registers sit at the east edge and the register block's read multiplexer in the west channel, about 350 um apart, so 15 count bits or any strobe must cross the die within one cycle, with no exception.
     - The count sits beside the register block and is fed by two registered strobes from flops beside the port registers. Each strobe crosses through eight repeaters placed along the route of ``run_done``, and the count logic takes the strobes last.
     - sign-off ``slack`` of the ECO configuration (strobe path into the count +33.9 ps at SS), the ECO run record, section 4
   * - E2
     - medium
     - The two top cell rows carry no logic because their VDD rail is fed from below only (the plan, section 10.3). The routed 1.0 database keeps them free without a blockage, so an ECO legalizer can fill them.
     - A placement blockage over the top row pair is made again before each ECO legalization and taken away before fill.
     - own check ``top_rows`` on the ECO database, seen failing on a copy with one patch cell moved into the pair
   * - E3
     - medium
     - Copying the whole fan-in cone of the read data register would duplicate the SRAM read network (864 SRAM output pins behind the kernel-grid word and the weight-map read), reroute those nets and add about a thousand gates.
     - The 1.0 cone gives 0 for a register read of offset 0x000C, so each of the 15 read data inputs becomes the old input ORed with the count bit under a read select. No cone is copied.
     - sign-off ``equiv`` and ``frozen``, the project's equivalence of the laid-out netlist, goal ``cells_added``
   * - E4
     - medium
     - The incremental router can move 1.0 nets near the edit, among them the bottom-row column feeds that set the release's +9.3 ps at SS. A bound on ``nets_rerouted`` cannot be read off the synthesized patch alone.
     - The bound is the patch's nets plus a stated allowance for moved neighbours. Every 1.0 net whose wiring changed is listed with its slack on sign-off's extraction.
     - goal ``nets_rerouted`` (287 of at most 301), the changed-net table in the ECO run record, section 5
   * - E5
     - low
     - A 24-bit saturating count cannot reach saturation within one run, so its saturation logic would serve no function.
     - The count is 15 bits. A run has at most 2,048 x 12 = 24,576 intensities, which the specification states, so it never wraps.
     - bench test ``clipped`` (count against the model)

Two findings of the review of release 1.0 were fixed along with the
change. The plan's budget table gave the top 320 ps to the tile clock
pins, where the release tree reaches them at 325.6 to 366.0 ps at SS; the
split is now restated from the measured figures, with the margin left
under 650 ps and the ECO's figures beside them (plan, section 11). The
power table of the integration notes held the SRAMs' Liberty power inside
its macro row, together with the tiles and the specification's estimates;
it now gives the SRAMs' Liberty power as a row of its own, for release 1.0
and release 1.1 (integration notes, sections 4.4 and 12.5).

4 Tests of release 1.1
======================

Release 1.1 adds the CLIPPED register (interface specification, section
2.2). Its model, bench and host unit bench changes are patches to copies of
the 1.0 sources. ``make eco-cases`` applies the patches and writes the 1.1
cases with the patched generator, which adds the full-scale count of each run
as the fifth line of its ``counts.hex``, and the ``fullscale`` case.
``make eco-bench`` runs both runs of the ECO's design file on the copies in
Verilator and in the simulator, ``make eco-model`` runs the patched model's
tests and ``make eco-host-unit`` the patched host unit bench.

4.1 Checks in every test
------------------------

Every run that ends reads CLIPPED right after the STATUS read that shows
DONE, and the value must equal the model's count for the case. Every checked
core reset is followed by a read of CLIPPED that must give 0.
``test=ahb`` requires offset 0x000C to read 0 with OKAY after reset and to
answer a write of all ones with ERROR and no effect, as the 1.0 bench
requires of ID. Offset 0x001C keeps its 1.0 check.

4.2 New tests
-------------

Both new tests run at the end of the second bench run, on the kernel grid
that ``test=straddle`` loads. They use output mode 3 of the bench, in which
each beat is first offered with out_ready low, so that the bench sees its
data before it is taken. The test can then hold the first beat with a
full-scale intensity from a chosen index on until it releases it. The
``fullscale`` case has 258 of its 288 intensities at full scale, exact and
saturated in both halves, and beats with both, one or neither half clipped.
``test=clipped`` renders it once in full and ``test=clipped_clear`` up to its
first burst.

The tests and their checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Checks
   * - ``test=clipped``
     - ``fullscale`` renders with CLIPPED read through every burst. Each read must equal the count after one of the beats taken while it was in flight, and the count must never fall or pass the model's final count. The first beat of the second burst is held. While it waits, writes of 0 and all ones to CLIPPED and a START are answered with ERROR, and CLIPPED must give exactly the count of the beats ahead of it. The last beat is held, so CLIPPED gives the count without it and STATUS shows BUSY. STATUS and CLIPPED are then read in turn while it is taken. Reads that ended before the release must show the run unfinished, reads issued well after it finished, and once a read shows the run finished every later read must. The run ends with the final count, which a refused write to CLIPPED, a CTRL write of 0, a START refused for PASSES = 0 and a fabric reset leave. A second START clears it long before the first beat, and a core reset ends that run.
   * - ``test=clipped_clear``
     - CLIPPED reads 0 after power-on. ``fullscale`` renders until a clipped beat of the first burst waits with a count above 0. A fabric reset while it waits leaves the count, and the count grows once that beat is taken. A core reset while a later clipped beat waits clears it.
   * - host unit bench
     - The bench drives the strobes and run_done in place of the output unit and models the count and DONE edge by edge. Every read of CLIPPED and STATUS must equal the model at its capture edge, where the handshake's acknowledge rises: with random strobes in every cycle, across a fabric reset, and with the run's last strobe and run_done placed at each of 12 offsets from a read's request. A run of 24,576 full-scale intensities sets every bit of the count. Writes to CLIPPED while idle and while the strobes run must be answered with ERROR and leave the count. A refused START keeps the count, and START and core reset clear it.

4.3 Faults
----------

``make eco-faults`` (``tests/eco_faults.py``) makes a copy of the patched RTL
with one fault, made as a patch under ``build/eco/faults``, and runs every
test of the bench alone on it in the simulator. The tests that failed are
given below. The first four faults were run in Verilator as well, with the
same tests failing. The script also runs the patched host unit bench on each
copy. Of the two patched units, that bench holds only the register block.

The AHB slave refuses a write to CLIPPED in its static decode, so the write
never reaches the register block. A load in the register block alone would
therefore be masked, and was seen to pass ``ahb``, ``clipped`` and the host
unit bench. The load fault also removes the refusal from the static decode
and lets the register block answer the write with ERROR, so only the load
differs from the patched RTL. The fault that answers OKAY removes the
refusal alone.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Fault
     - Bench tests that failed
     - Host unit bench
   * - Low half counted for the high half
     - all but ``row_end``, including ``clipped`` and ``clipped_clear``
     - passes, the fault is outside its sources
   * - Beat counted in every cycle it is offered
     - ``stall``, ``clipped``, ``clipped_clear``
     - passes, the fault is outside its sources
   * - START leaves the count
     - ``shift``, ``blocks``, ``clipped``
     - fails
   * - Fabric reset clears the count
     - ``clipped``, ``clipped_clear``
     - fails
   * - A refused START clears the count
     - ``clipped``
     - fails
   * - Core reset leaves the count
     - ``ahb``, ``clipped``, ``clipped_clear``
     - fails
   * - A write to CLIPPED loads the count
     - ``ahb``, ``clipped``
     - fails
   * - A write to CLIPPED answered OKAY
     - ``ahb``, ``clipped``
     - fails
   * - A beat with both halves clipped adds 1
     - all tests whose cases have such beats, including both new tests
     - fails
   * - The count wraps at 256
     - ``clipped``
     - fails
   * - The count lags the port by two cycles
     - none
     - fails

4.4 Limits
----------

A read crosses the clock-domain crossing in about 16 core_clk cycles, and
the core's ports do not show at which edge it was captured. The bench at the
core ports therefore sees only the order of reads, and a count that lags
DONE by less than one access passes it. This is covered by the host unit
bench alone, which finds the capture edge from the handshake's acknowledge.
At ``LANES`` = 8 every pass has 8 active columns, so no inactive column
reaches the port in the bench. The model's tests check inactive columns at
``LANES`` = 5, 7 and 9. The largest count in the core bench is 258, so its
bits 9 to 14 are set only in the host unit bench.

5 Review of the release 1.2 change
==================================

The spare cells of release 1.2 (plan, section 10.4) were reviewed against
the own checks, the sign-off goals and the layouts of releases 1.0 and 1.1.
The five findings below are built into the change. The table gives
the case, its severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - The scan port check traces the SE pin of every SDF* cell to scan_en, and the tile's clock check takes the clock pin of every flop. The tied spare flops would fail both (18 pins in the tile, 76 at the top), and the tile's clock check would stop or read -inf against the 40 ps skew limit.
     - Both checks count a ``spare_*`` flop as a spare only while its CLK and SE are tied, and hold it to scan_en and the clock limits once either is in use.
     - ``make spare-checks-tile spare-checks-core``, whose broken copies with one spare flop clocked must fail
   * - S2
     - medium
     - A radius held at every top cell cannot be met. Channel cells, such as those beside tile 6's clock pin, are 140 um or more from any allowed cluster site, and the scan port buffers in the south margin lay outside every planned region.
     - The channel cells are listed with their distance to the nearest cluster and are not held to the radius. The south margin is an allowed region.
     - own spare check of the top (radius line and channel table)
   * - S3
     - medium
     - A fixed grid of 3 x 6 clusters puts four of them inside the register file's fence. Moved to its edges, they leave register file cells 25 um from a cluster.
     - The sites are chosen from the placed cells with the fence forbidden, with clusters on each side of the fence and on its north and south edges.
     - radius line of the tile's own spare check (18.95 um), and its broken copy with a cluster moved into the fence
   * - S4
     - low
     - The first plan gave 15 cells to a tile cluster and 16 to a top cluster, where the cell list makes 14 and 15, so a goal typed from the plan would fail a correct build.
     - The goals are taken from the cell list (252 and 570 cells). The sign-off count leaves out the TIEHIx1 of each cluster, whose only pin is open, so the goals are 234 and 532, each with that reason.
     - goals check of the sign-off (``cells_added``)
   * - S5
     - high
     - With every 1.0 net held, the 1.1 router still moved 13 of them. Clusters beside out_ready (+5.2 ps) and the bottom-row column feeds would put the top's least slack at risk.
     - The 1.0 and 1.1 wiring is held as special nets while the tie nets are routed. Clusters keep out of the tile channels and the port register rows, and each net that the router still moved is named in the record with its slack.
     - the run record of release 1.2 (45 tile and 77 top nets moved, as listed by ``make spare-record``), sign-off ``frozen``

6 Review of the release 1.3 change
==================================

The back-pressure flag of release 1.3 (OUT_STALL, the interface
specification, section 2.2) was reviewed against the requirements, the
routed release 1.2 top and its spare cells before it was built as a
metal-only change. The five findings M1 to M5 below are built into the
change; M6 was found in the first layout of the change and is fixed in the
second. The table gives the case, its severity, the fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 32 24

   * - Item
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - high
     - A spare flop taken from a leaf behind the output unit's per-lane result clock gates, or behind the register block's response gate, is clocked only while results are written or an access is carried out. It misses the stalls in between, and the equivalence of the registers' clocks fails.
     - Every used flop is clocked from a leaf of core_clk with no gate in front of it.
     - ``test=out_stall`` (stalls in the last burst with hclk stopped), the run record of release 1.3, section Clock and scan, sign-off ``equiv``
   * - M2
     - high
     - The route from the stall register beside the port registers to the register block is about 530 um long and needs about 910 ps at SS, against the 740.7 ps period.
     - A relay register about half way along the route. The flag is set two edges after the stall, and the specification states that latency.
     - the run record of release 1.3, section Route, sign-off ``slack``
   * - M3
     - medium
     - The flag adds one gate in front of a read data register input. One such input had +16.7 ps at SS in release 1.1, and bit 9 had +27.9 ps. The hclk to core_clk crossing into the read data registers had +25.3 ps under its 700 ps bound in shift.
     - The flag is placed in bit 21 in place of bit 9. Its input had +125.5 ps in func at SS and +194.5 ps on the crossing.
     - the run record of release 1.3, section Read path
   * - M4
     - medium
     - The scan_en tree once failed 81 SE pins at 335 ps against the 320 ps slew limit, and a used flop 40 um from its leaf adds about 40% to that leaf's load.
     - The SE pin of each used flop is taken from the scan_en leaf with the most slew margin.
     - the run record of release 1.3, section Clock and scan, the electrical checks of sign-off
   * - M5
     - high
     - Stated at the port edge, the rule for a set and a clear together would have the bench expect the wrong value for a stall two edges before a clear. A correct design would fail it, and a design in which the clear wins would pass.
     - The rule is stated at the register edge. A stall at port edge ``m - 2`` sets the flag at edge ``m``, the edge of the clear, and is kept.
     - ``test=out_stall`` (one-cycle stall moved around a clear), fault ``stall_clear_wins``
   * - M6
     - high
     - Found after the first 1.3 layout was signed off, not in the review. The patch's core reset port was bound to net15057, which carries the core reset ORed with a write of WEIGHT4 while idle (that register's load enable). A write of WEIGHT4 then cleared OUT_STALL. The bench never wrote a setting while the flag was set, and sign-off's rtl check left read data bit 21 to random runs, so both passed; the project's equivalence check of the laid-out netlist gave no answer.
     - The port is bound to net30664, a buffered copy of the reset synchronizer's output beside the flag's cluster. The bench writes every setting, CTRL without START and STATUS without a W1C bit while the flag is set.
     - ``test=out_stall`` (writes while idle keep the flag), the project's equivalence check of the laid-out netlist, sign-off ``rtl`` (now without random points)

7 Tests of release 1.3
======================

Release 1.3 adds OUT_STALL (interface specification, section 2.2). Its model
and bench changes are patches to copies of the 1.1 sources, applied
together with the release's RTL patch. ``make stall-bench`` runs both runs of the
release's design file on the copies in Verilator and in the simulator, and
``make stall-model`` runs the patched model's tests.

7.1 Checks in every test
------------------------

The bench keeps its own image of the flag. Every stall seen at the port sets
it, and a core reset and a clear with no stall in flight clear it. A clear
with a stall in flight leaves the image unknown until the next stall. Every
STATUS read that a 1.1 test judges must match the image in bit 21, which is
left unjudged only where a stall was in flight with the read and the image
was clear. Every run that ends therefore shows DONE with OUT_STALL set
exactly when a stall came after the last clear. In ``test=clipped`` every
beat is offered with out_ready low first, so its reads expect the flag set.

7.2 New test
------------

``test=out_stall`` runs at the end of the second bench run, on the memory
contents that ``test=clipped_clear`` leaves. It renders the ``fullscale``
case with one sample index 14 of its first pass written as 15, which sets
SAMPLE_ERR and keeps the output. The bench drives out_ready from a plan in
core_clk edges. It computes the edge ``m`` of each clear from the phases of
both clocks and pushes the write only where no core_clk edge lies within
100 ps of the request edge.

The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Checks
   * - clear around a stall
     - For each port edge from ``m - 4`` to ``m`` in turn, a beat is held, released three edges before the planned stall, and given a one-cycle stall at that edge, with out_ready 1 at every other edge. The port must show exactly that stall from two edges before it to two edges after ``m``, and the clear must be taken at the planned hclk edge. STATUS bit 21 must then read 0 for stalls at ``m - 4`` and ``m - 3`` and 1 for ``m - 2``, ``m - 1`` and ``m``.
   * - stalls with nothing in flight
     - After the last clear, four stalls in the last burst with hclk stopped, so that no access and no result write is in flight, must set the flag. DONE must then read with OUT_STALL and SAMPLE_ERR.
   * - clears and resets
     - A write of 1 to bit 8 alone clears SAMPLE_ERR and leaves OUT_STALL. A fabric reset and the next START leave OUT_STALL as well. In the first burst of that run a write with bits 8 and 21 clears both. A core reset while a beat is held, with the flag being set at its first edges, must leave STATUS at 0.
   * - writes while idle
     - After the fabric reset, with DONE and OUT_STALL set, every setting (PASSES to WEIGHT5) is written with its own value, CTRL with bit 0 at 0 and STATUS with no W1C bit. STATUS must still read DONE and OUT_STALL (M6). On the first 1.3 netlist this fails with ``after a write of every setting: STATUS 00000002, expected 00200002`` in sign-off's simulation of both netlists.
   * - model
     - The flag's next value at one edge (reset wins, then the set, then the clear), the window of a clear (``m - 4`` and ``m - 3`` removed, ``m - 2`` to ``m`` kept), and the register through two runs of ``fullscale``, the W1C writes and a core reset that keeps the memories.

7.3 Faults
----------

Each fault below is a patch marked as a deliberate test bug, applied to a
copy of the patched RTL, and ``make stall-bench`` was run on that copy. The
Verilator runs that failed and the first message of each are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Failing run and first message
   * - ``stall_set_without_backpressure``, sets on a beat that is taken
     - both runs, first ``case workload after the run: STATUS 00200002, expected 00000002``
   * - ``stall_no_set``, no set under back-pressure
     - second run, first in ``test=stall``: ``case blocks after the run: STATUS 00000002, expected 00200002``
   * - ``stall_clear_ignored``, a write of 1 to bit 21 has no effect
     - second run: ``OUT_STALL reads 1 after a clear at edge m with a stall at m - 3, expected 0``
   * - ``stall_clear_wrong_bit``, cleared by bit 8 instead of bit 21
     - second run: ``OUT_STALL reads 1 after a clear at edge m with a stall at m - 3, expected 0``, then ``SAMPLE_ERR cleared: STATUS 00000002, expected 00200002``
   * - ``stall_start_or_fabric_clear``, START clears the flag
     - second run: ``after START: STATUS 00000101, expected 00200001 in the bits of fffffeff``
   * - ``stall_clear_wins``, a clear wins over a set at the same edge
     - second run: ``OUT_STALL reads 0 after a clear at edge m with a stall at m - 2, expected 1``
   * - ``stall_no_core_reset``, the flag is reset by fabric reset alone
     - second run, first in ``test=clipped_clear``: ``read 0008 returned 00200000, expected 00000000``

7.4 Limits
----------

A read crosses the handshake in about 16 core_clk cycles, and the core's
ports do not show at which edge it was captured. The bench therefore checks
the clear's edge exactly but not the capture edge of a read, and a read that
captured the flag one edge late would pass. The edge of each clear is
computed from the phases of both clocks, which holds in a gate-level run
while the request's clock-to-output delay stays under the 100 ps margin.

No fault lets a set win over core reset. The core reset with a held beat in
``test=out_stall`` would see it, and ``stall_no_core_reset`` fails that same
check. Of START and fabric reset, only START was made a fault. A fabric
reset that clears the flag fails the read after the fabric reset in
``test=out_stall``, which ``stall_no_core_reset`` also fails, since its flag
is reset by the synchronized fabric reset.

A bound net of the metal-only patch that differs from its named function
only under conditions that no test makes would pass the bench at gate
level, as M6 did until the writes while idle were added. The project's
equivalence check of the laid-out netlist against the 1.3 RTL covers every
binding, and it must pass before a layout of the change is released.

M1 and M4 concern the clock and scan enable of the spare flops in the
layout, which RTL simulation cannot see. The stalls with hclk stopped show
only that the change needs no access and no result write to record a stall.
