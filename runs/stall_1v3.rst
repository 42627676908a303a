.. ==========================================================================
.. stall_1v3.rst : release 1.3 OUT_STALL as a metal-only ECO on rr_core
.. ==========================================================================

=============================================
Release 1.3 OUT_STALL, metal-only ECO
=============================================

1 Change
========

Release 1.3 adds the W1C STATUS bit OUT_STALL to rr_core (interface
specification, section 2.2). A stall at port edge ``n`` is registered
beside the output port registers, registered again half way across the
core and sets the flag in the register block at edge ``n + 2``. The RTL
change is a patch on the release 1.1 sources (``stall/rtl.patch``), and the
layout change is made in metal only on the routed release 1.2 top
(``build/spares/rr_core/layout/final.def``), which reads the 1.2 tile's
views unchanged. No cell is added, removed, moved or resized, and fillers
stay, so every instance keeps its master and place. The tile has no 1.3
change.

2 Read path
===========

The bit was to be bit 9 if the read data register input of bit 9 had the
margin for one more gate, about 60 ps at SS with its detour. The 1.2
sign-off report gives these least setup slacks at SS into the read data
register inputs of the candidate bits (func and shift read alike):

===========  =====================  ===================================
Bit          core_clk paths         hclk-to-core_clk crossing (700 ps)
===========  =====================  ===================================
9            +48.5 ps               +27.9 ps
21           +125.5 ps              +194.5 ps
26           +125.5 ps              +203.7 ps
15 to 31     +73.4 to +125.5 ps     +142.1 to +217.6 ps
===========  =====================  ===================================

Bit 9 has too little margin, so the bit is 21, whose input has the most
margin over both kinds of path (bit 26 is within 0.001 ps of it). The read
term is an AO21 in cluster c18 beside the register block, in front of the D
input of ``u_host.u_register_block.response_read_data[21]``. It takes the
existing decoded STATUS read select (net ``_23552_``, index 2, read, no
memory window), which already existed for the other STATUS bits, so no new
load goes on the held request address or write flag.

3 Patch
=======

The RTL patch is synthesized whole for reference and proved equal to the
1.3 RTL. The patch logic is written as two modules under ``stall/logic``
and synthesized alone onto the spares' masters, with the plain QN flop
standing in for the spare scan flop (``make stall-patch``):

- ``rr_out_stall_eco``: the three registers and the flag's set, clear and
  reset, on INVx1, NAND2x1, NOR2x1, AOI22x1 and OAI22x1. Each register is
  kept inverted, because the spare flop has only QN, which then carries the
  register's true value.
- ``rr_out_stall_read_eco``: the read term, one AO21x1.

Their ports are bound to nets of the routed 1.2 top by
``flow/rr_core/stall_rules.toml``. Each bound net was chosen by simulating
the 1.2 netlist's cones. The project's equivalence check of the laid-out
netlist (section 8) proves that each carries the function named; in the
first 1.3 layout the reset's did not (section 11):

====================  ================  =========================================
Port                  Net               Function
====================  ================  =========================================
stall                 net18355          complement of port_accept (a buffered
                                        copy with three loads, not the out_ready
                                        port net)
core_reset            net30664          synchronized core reset, active high (a
                                        buffered copy of the synchronizer's
                                        output, 8 um from c18)
register_write        _20180_           access cycle, write, no memory window
status_index_low      net13868          register index bits 3:2 equal to 2'b10
status_index_high     _23551_           register index bits 5:4 equal to 2'b00
write_data_n          _07920_           held write data bit 21, inverted output
status_read           _23552_           STATUS read select
read_data_next        net15028          the 1.2 input of read data bit 21
====================  ================  =========================================

``flow/stall_map.py`` maps the gates and flops onto spares of the nearest
clusters and writes the patch list (``build/stall/patch/patch_list.txt``).
Registers go first: the stall register and the flag to the cluster nearest
their bound nets, the relay to the cluster that splits the path between
them most evenly. Gates follow, each to the cluster with the least wire to
what is already placed, leaning to the flag's cluster where the wire is
equal. A two-input gate or an inverter may take another free spare of the
cluster wired to the same function. A patch net longer than 100 um gets
spare buffers at even steps. The patch list of the build is:

==================  ==============  ==================================================
Spare               Function        Connections
==================  ==============  ==================================================
spare_c35_flop0     stall register  D from spare_c35_inv0 (complement of net18355),
                                    QN ``u_output_unit.out_stall``
spare_c35_inv0      INVx1           A net18355
spare_c33_buf       repeater        first of two on ``u_output_unit.out_stall``
spare_c31_buf       repeater        second
spare_c34_inv0      INVx1           A the repeated stall register output
spare_c34_flop0     relay           D from spare_c34_inv0, QN ``output_stall_relay``
spare_c28_buf       repeater        first of two on ``output_stall_relay``
spare_c22_buf       repeater        second
spare_c18_flop0     flag            D from spare_c18_aoi22, QN
                                    ``u_host.u_register_block.out_stall_flag``
spare_c18_inv0      INVx1           A net30664 (reset, made active low)
spare_c18_inv1      INVx1           A the flag
spare_c18_nor1      NOR2x1          reset and the flag's complement
spare_c18_nand0     NAND2x1         _20180_, net13868
spare_c18_nor0      NOR2x1          that and _07920_
spare_c18_nand1     NAND2x1         _23551_ and that (the clear's complement)
spare_c18_aoi22     AOI22x1         set, hold and reset into the flag's D
spare_c18_ao21      AO21x1          _23552_ and the flag, ORed with net15028,
                                    into read data bit 21
==================  ==============  ==================================================

Release 1.3 uses 17 spares of seven clusters (c18: 9, c34 and c35: 2
each, c22, c28, c31 and c33: 1 each); 553 of the top's 570 spares are
left, and the generated table of the integration notes, section 14.1,
marks the used ones. No TIEHIx1 is used.

4 Flow
======

The ECO is five stages in ``flow/rr_core`` (``stall_*.tcl``), each saving
its database under ``build/stall/layout``, started from the routed 1.2 top.
``make stall`` builds them.

=============  ============================================================
Stage          Work
=============  ============================================================
stall_1_patch  Spares wired as the patch list says (each used input leaves
               its tie net), the read data register's D moved to the read
               term, clock leaves, scan insertion and SE leaves chosen, the
               changed nets listed, the patched netlist written
stall_2_route  Wires of the nets that lost a pin or are new removed, every
               other signal net held as a special net, global and detailed
               route on M2 to M5
stall_3_final  Final database, DEF, netlist, SPEF and figures, tight paths
               and used leaves after the patch
views, SDCs    One session a corner or mode, as in release 1.2
=============  ============================================================

5 Clock and scan
================

Each used flop takes the nearest leaf of the ungated core_clk tree (reached
from the port through buffers alone) that has fewer than 26 sinks once it
is added, never a leaf of the output port registers or of a channel-head
stage. It is stitched into the nearest core_clk chain, ahead of the nearest
chain flop, and its SE comes from the scan_en leaf with the most slew
margin within 60 um. The arrivals are the latest at the leaf's sinks at SS
in func mode, and the slews the worst at the leaf's SE pins with scan_en
free of its case analysis, both on the flow's extraction (stages 1 and 3).

=================  ==========================  =====  ===========  ===========
Flop               Clock leaf                  Sinks  Arrival 1.2  Arrival 1.3
=================  ==========================  =====  ===========  ===========
spare_c18_flop0    clknet_leaf_129_core_clk    20     560.9 ps     561.4 ps
spare_c34_flop0    clknet_leaf_263_core_clk    19     567.7 ps     568.2 ps
spare_c35_flop0    clknet_leaf_223_core_clk    18     558.3 ps     558.7 ps
=================  ==========================  =====  ===========  ===========

=================  =====  ===================  ====================  ==========  ==========
Flop               Chain  Follower             SE leaf               Slew 1.2    Slew 1.3
=================  =====  ===================  ====================  ==========  ==========
spare_c18_flop0    24     u_sequencer.         scan_en_l1_618_net    13.5 ps     29.6 ps
                          next_block_left[6]
spare_c34_flop0    26     u_pixel_distribution scan_en_l1_286_net    13.6 ps     31.8 ps
                          .pix_data0[1]
spare_c35_flop0    29     u_output_unit...     scan_en_l1_574_net    15.4 ps     49.1 ps
                          g_result.result[0]
=================  =====  ===================  ====================  ==========  ==========

Every slew stays far under the 320 ps limit. Chains 24, 26 and 29 grow to
1,859, 1,841 and 1,844 flops and change parity; the scan port check takes
the three flops as ordinary flops, and the shift through all 32 chains
passes (section 8).

6 Route
=======

The first half runs from the stall register at c35 (328, 385 um), beside
the output port registers, west along the north strip through the buffers
of c33 (241, 379) and c31 (170, 377) to the relay's inverter at c34 (103,
384): 97.3, 78.4 and 74.5 um, almost all on M4. The second half runs from
the relay at c34 south through the buffers of c28 (101, 345) and c22 (51,
280) to the flag's logic at c18 (45, 217): 40.3, 116.1 and 70.6 um, mostly
on M4 and M5. The flag's own logic stays within c18, on M2 to M4. The
setup slacks of the halves on sign-off's extraction are given in section
9.

7 Masks
=======

Only the nets whose pins changed were routed, on M2 to M5, with every other
net held as special wiring except the 44 nets with M1 or M2 wire within
0.1 um of a used spare, which could close the way into a spare's pin. The
router moved 11 of them. The wiring that changed, by layer, from ``make
stall-record`` (``flow/mask_changes.py``) on the 1.2 and 1.3 DEFs:

=====  =====  =======  ====
Layer  Added  Removed  Nets
=====  =====  =======  ====
M2     262    179      51
M3     303    177      52
M4     223    102      39
M5     100    100      26
M6     0      43       12
M7     0      20       7
V1     81     65       39
V2     312    178      51
V3     209    107      39
V4     194    55       26
V5     0      45       12
V6     0      39       7
=====  =====  =======  ====

The masks that change are V1 to V6 and M2 to M7. M1, M8, M9, V7 and V8 are
unchanged; sign-off counts the M1 to M2 vias on M1 as well, so its frozen
table lists M8 and M9 as the unchanged layers. M6 and M7 only lose shapes:
rerouted nets that climbed there in 1.2 (among them net15028, the read
data bit's old input, and the bound nets net13868 and net18355) are routed
again below M6.

8 Size of the change and checks
===============================

The ECO's figures come from sign-off's frozen check against the routed 1.2
DEF, in the release run of section 10:

=================  =====  =============================================
Figure             1.3    Made up of
=================  =====  =============================================
cells_added        0      no TIEHIx1 is used
cells_removed      0
cells_resized      0
cells_moved        0
nets_rerouted      52     17 new nets of the patch, 24 nets whose pins
                          changed (bound nets, clock and scan_en leaves,
                          scan nets, tie nets and the read data bit's
                          old input) and 11 free nets beside the used
                          spares that the router moved
=================  =====  =============================================

The frozen table passes: ports, pins, pin order, outline, placement, base
layers, clock tree and netlist, with only the used spares, the read data
register of bit 21 and the three chain followers under except, and the
wiring of M8 and M9. ``make stall-record-tables`` times every changed net
on sign-off's extraction (``runs/generated/stall_changed_nets_rr_core.txt``).
The 11 moved nets are all far from the tight paths; their least setup
slack is given in section 9.

Sign-off's equivalence check compares the final netlist with the patched
netlist before routing (``stall_1_patch.v``), since the spare flops keep
their own names, and its rtl check compares the final netlist with the 1.3
RTL. The rtl check pairs the three registers by their named QN nets and
proves every compare point, read data bit 21 included; the first layout
needed the flag under ``[[retimed]]`` and left that bit to random runs
(section 11), and the entry is gone. The bench passes on the RTL and at
gate level on both netlists, and the seven faults of OUT_STALL each fail
it. The project's equivalence check of the laid-out netlist with the 1.3
RTL (``make stall-own-checks``) passes from power-up, and fails on a copy
whose read term takes the read data input of bit 20 in place of that of
bit 21.

9 Timing
========

Sign-off figures before (1.2) and after (1.3), setup at SS and hold at FF,
from the release run of section 10 (the same as the partial run with
``--record`` on the same DEF):

=================================  ===============  ===============
Figure                             rr_core 1.2      rr_core 1.3
=================================  ===============  ===============
Setup, func                        +5.4 ps          +6.6 ps
Hold, func                         +8.7 ps          +8.8 ps
Setup, shift                       +25.3 ps         +17.4 ps
Hold, shift                        +8.7 ps          +8.8 ps
out_ready to the port registers    +5.4 ps          +6.6 ps
Read data bit 21, core_clk paths   +125.5 ps        +67.7 ps
Read data bit 21, hclk crossing    +194.5 ps        +130.3 ps
CLIPPED count, hclk crossing       +45.6 ps         +17.4 ps
Stall register D (from out_ready)                   +61.7 ps
Relay D (first half)                                +144.9 ps
Flag D (second half and clear)                      +236.5 ps
Power at TT                        237.66 mW        237.67 mW
=================================  ===============  ===============

The flag's D had +90.4 ps in the first layout, whose reset came through
WEIGHT4's load enable from the held request registers; from the reset
synchronizer's buffered copy its least setup slack is +236.5 ps, from the
register block's access state. The read data bit lost 58 ps to the AO21
and its detour from c18, about
the 60 ps that the choice of the bit allowed for. The out_ready path did
not take the stall's load (its port net is untouched, and net18355 is a
buffered copy), and gained 1.2 ps. The least shift setup is now the CLIPPED
count's crossing path, 28.2 ps worse than in 1.2 because the clear's
decode takes one more load on ``_23551_`` and ``_20180_``; it stays
positive. The own checks' flat timing across the hierarchy, on the flow's
timer with every tile's parasitics, reads that path at -5.1 ps in both
modes and fails; its hold is +10.0 ps. Clock insertion and skew across the
hierarchy stay at 607.2 and 74.9 ps at SS, and the IR sum at 2.37%.

10 Sign-off
===========

The release run, ``make signoff RELEASE=1`` from a clean checkout of
commit 6daff8b with an empty build folder, rebuilt the 1.0 tile and top,
the 1.1 ECO and the 1.2 tile and top byte for byte
(``releases/release_1v3_starts.sha256``) and built the 1.3 database
(final DEF 350d5d8912be, as in the working build). Before the top's run
began, the checkout was fast-forwarded to commit 9edcf88, which adds the
1.3 figures of ``runs/signoff.csv`` (written by a partial run with
``--record`` on the same DEF; only the wire length changed) and takes the
flag off ``[[retimed]]``. The run's make was held between the tile's and
the top's sign-off for that, so its total of 8,699 s includes about 33
minutes of waiting. The status lines are in
``runs/excerpts/rr_core_stall_signoff.txt`` and
``runs/excerpts/rr_tile_spares_signoff_1v3.txt``:

::

  SIGNOFF PASS rr_tile-spares: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults
  PASS  rtl          6 of 6 items passed, 394 s
  PASS  frozen       11 of 11 items passed, 371 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       7 of 7 items passed, 346 s
  SIGNOFF PASS rr_core-stall: 31 passed; not applicable: lock, antenna, rebuilt

The lock check is not applicable outside the project's folder. The bench
took 36.2 s of simulation in all, under the 40 s target. The own checks on
the 1.3 database (``make stall-own-checks``, in
``runs/excerpts/stall_own_checks.txt``) all ran: the patch, top row, scan
shift (all 32 chains, 24, 26 and 29 one flop longer), equivalence of the
laid-out netlist and rebuilt hashes pass, each with its broken input
failing, and so do the top's checks on the 1.3 layout but one: the flat
setup across the hierarchy, at -5.1 ps (section 9). The release run
therefore ended with make's error from the own checks, after both
SIGNOFF PASS lines.

``make handoff`` in the same checkout, at commit 9edcf88, wrote the 1.3
views of the top and the 1.2 views of the tile and read each back in a
fresh session: 54 PASS lines and no FAIL
(``runs/excerpts/stall_handoff_1v3.txt``). ``make integration-tables-1v3``
made the tables of the integration notes, section 14.4, from that run.

The first release run of 1.3, from commit fae5524 on the first layout
(final DEF 315558f94646), also gave SIGNOFF PASS for both configurations;
that layout is withdrawn (section 11).

11 Attempts that failed
=======================

- The flag's logic synthesized for area came out as three AO21x1, one
  more than c18 holds with the read term. The mapping spread it over c18,
  c19 and c21, and the clear's path from the held request registers into
  the flag missed its 700 ps crossing bound by 51 ps at SS on the flow's
  extraction. The far loads on ``_23551_`` and ``_20180_`` also took the
  CLIPPED count's crossing path 36 ps under its bound.
- On INVx1, NAND2x1 and NOR2x1 alone, the flag needed four NOR2 where c18
  holds three that can serve (two NOR2 and the AOI22 with its inputs
  paired). One went to c19, 54 um away, and the clear's path missed by
  68.7 ps. The speed goal of the patch synthesis takes the AOI22 and OAI22
  gates, and the flag then fits c18.
- The fourth NOR2 as an OAI22 with its B inputs on the cluster's TIEHIx1
  fitted c18, but added a cell, and sign-off's equiv check could not pair
  the flag with its spare flop on that build either.
- With one repeater on each half (a 150 um step), the stall register's QN
  net read 343.7 ps of slew at the first buffer against 320 ps, and 335.2
  ps at its chain follower's SI. A 100 um step puts two buffers on each
  half.
- Every other net held: with one repeater a half the router reached every
  used pin and moved no net, but with two it left six markers at the
  repeater clusters. A second pass with every net free to mend them
  rerouted 10,703 nets within M2 to M5 and left 14,387 markers, and was
  dropped. The nets with M1 or M2 wire within 0.1 um of a used spare are
  now left free, as in release 1.2: 44 are free, 11 moved, and no marker
  is left.
- Routing on M2 to M7 added 25 wire segments on M6 and 13 on M7. On M2 to
  M5 the patch adds none there.
- Rerouting the bound nets from scratch took the CLIPPED count's crossing
  path to -6.1 ps at SS on the flow's extraction. Their wires are now kept
  for the router to start from (-3.0 to -3.3 ps on the flow's extraction;
  sign-off's extraction reads it positive, section 9).
- The registers kept in true polarity with unnamed QN nets: sign-off's
  equiv and rtl checks paired the stall register and the relay by their
  behaviour but found no partner for the flag, whose next state depends on
  itself. With the QN nets named after the registers, rtl took each net as
  the register and found the complement. With the registers kept inverted
  and the QN nets named, rtl pairs all three, and still finds the flag's
  next state different. That difference was real (the next item): the
  flag's clear took a load enable in place of the reset. The configuration
  took the patched netlist before routing as the equivalence reference and
  listed the flag under ``[[retimed]]``, which hid it; on the corrected
  layout rtl proves the flag without that entry (section 8).
- The first 1.3 layout (final DEF 315558f94646) bound the patch's core
  reset to net15057, which carries the core reset ORed with a write of
  WEIGHT4 while the core is idle: it is WEIGHT4's load enable, an AO32 of
  the held address, the register write and BUSY with the buffered reset.
  A write of WEIGHT4 therefore cleared OUT_STALL. That layout passed the
  first release run under the release bars: the bench never wrote a
  setting while the flag was set, the seven faults are faults of the RTL,
  and sign-off's rtl check left read data bit 21 to 64 random runs. The
  project's equivalence check of the laid-out netlist gave no answer from
  power-up or from both resets (no relation between the registers found,
  its budget spent after 2,318 s in the longest trial), and was listed as
  failed. Following that check's diagnosis ("runs made paired registers
  differ"), the same netlist with the read term cut out passed against the
  1.2 RTL in 22 s, which put the difference in the flag's cone; the cone of
  net15057 showed the load enable. Rebound to net30664, a buffered copy of
  the reset synchronizer's output 8 um from c18, the netlist passed in
  13 s from power-up. The bench now writes every setting, CTRL without
  START and STATUS without a W1C bit while the flag is set, and sign-off's
  simulation of both netlists of the first layout fails it with three
  errors (``after a write of every setting: STATUS 00000002, expected
  00200002``); the RTL passes it. The second layout changes only the two
  pins on the reset (spare_c18_inv0 A and spare_c18_nor1 A).
- Renaming the used spare flops after the RTL registers, and keeping them
  in true polarity with an inverter pair on a copy of the first layout's
  netlist, did not let the equivalence checker answer either: the
  difference was real.
- The bench patch was first made against an older build of the 1.1
  copies, and three of its hunks did not apply from a clean checkout. It
  was rebased on the committed 1.1 bench, and both runs pass.
- The first choice of SE leaves read their slews with scan_en under the
  shift mode's case analysis, which gives no transition, and then took a
  spare cluster's tie net for a leaf. The case on scan_en is now lifted,
  and only leaves driven by a buffer count.
- The first mapping placed the stall register at c33, 120 um from the
  output unit, pulled west by the relay's chain. A register is now placed
  by its bound nets, or by those of the gates next to it.

12 Open items
=============

- The flat setup across the hierarchy fails at -5.1 ps on the CLIPPED
  count's crossing path, which lost about 28 ps to the clear's decode
  loads. Sign-off reads it at +17.4 ps, the top's least shift setup slack.
  Three attempts did not restore the flow's margin (section 11); c18 is
  the nearest cluster to the decode's driver, 23 um away, so no spare can
  take that load nearer, and no other net carries that decode.
- The router moved 11 held-free nets beside the used spares, each named in
  the changed nets' table with its slack.
- M6 and M7 change by removed shapes of rerouted nets, so the masks of M2
  to M7 and V1 to V6 change. No fix kept the rerouted nets' old
  upper-layer wiring.
- The bench checks the clear's edge exactly but not a read's capture edge
  (design review, section 7.4).
- The bench and sign-off passed a patch with a wrongly bound net (M6); only
  the equivalence check of the laid-out netlist covers every binding.
- The least setup slack among the changed nets on sign-off's extraction,
  by the flow's timer, is +5.6 ps on ``_23551_`` (the table in
  runs/generated), against +17.4 ps in sign-off's own report for the same
  crossing; the two timers were not reconciled.
- The open items of releases 1.0 to 1.2 stay open as before.
