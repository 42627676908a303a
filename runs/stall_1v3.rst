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

2 Bit and read path
===================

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
``flow/rr_core/stall_rules.toml``. Each bound net was found by simulating
the 1.2 netlist's cones and carries exactly the function named there,
which the equivalence checks of section 8 prove:

====================  ================  =========================================
Port                  Net               Function
====================  ================  =========================================
stall                 net18355          complement of port_accept (a buffered
                                        copy with three loads, not the out_ready
                                        port net)
core_reset            net15057          synchronized core reset, active high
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
cluster wired to the same function. A patch net longer than 150 um gets
spare buffers at even steps. The patch list of the build is:

==================  ==============  ==================================================
Spare               Function        Connections
==================  ==============  ==================================================
spare_c35_flop0     stall register  D from spare_c35_inv0 (complement of net18355),
                                    QN ``u_output_unit.out_stall``
spare_c35_inv0      INVx1           A net18355
spare_c32_buf       repeater        A ``u_output_unit.out_stall``
spare_c34_inv0      INVx1           A ``u_output_unit.out_stall_r1``
spare_c34_flop0     relay           D from spare_c34_inv0, QN ``output_stall_relay``
spare_c25_buf       repeater        A ``output_stall_relay``
spare_c18_flop0     flag            D from spare_c18_aoi22, QN
                                    ``u_host.u_register_block.out_stall_flag``
spare_c18_inv0      INVx1           A net15057 (reset, made active low)
spare_c18_inv1      INVx1           A the flag
spare_c18_nor1      NOR2x1          reset and the flag's complement
spare_c18_nand0     NAND2x1         _20180_, net13868
spare_c18_nor0      NOR2x1          that and _07920_
spare_c18_nand1     NAND2x1         _23551_ and that (the clear's complement)
spare_c18_aoi22     AOI22x1         set, hold and reset into the flag's D
spare_c18_ao21      AO21x1          _23552_ and the flag, ORed with net15028,
                                    into read data bit 21
==================  ==============  ==================================================

Release 1.3 uses 15 spares of five clusters (c18: 10, c34: 2, c35: 2, c25
and c32: 1 each); 555 of the top's 570 spares are left, and the generated
table of the integration notes, section 14.1, marks the used ones. No
TIEHIx1 is used.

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

5 Clock, scan and scan_en
=========================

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
spare_c18_flop0    clknet_leaf_129_core_clk    20     560.9 ps     561.5 ps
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
the output port registers, west along the north strip through the buffer
of c32 (200, 379) to the relay's inverter at c34 (103, 384): 137.7 and
102.4 um, almost all on M4. The second half runs from the relay at c34
south through the buffer of c25 (101, 302) to the flag's logic at c18 (45,
217): 83.4 um, mostly on M5, and 142.8 um on M4 and M5. The flag's own
logic stays within c18, on M2 and M3. The setup slacks of the halves on
sign-off's extraction are given in section 9.

7 Masks
=======

Only the nets whose pins changed were routed, on M2 to M5, with every other
net held as special wiring, and no held net moved. The wiring that changed,
by layer, from ``make stall-record`` (``flow/mask_changes.py``) on the 1.2
and 1.3 DEFs:

=====  =====  =======  ====
Layer  Added  Removed  Nets
=====  =====  =======  ====
M2     149    110      36
M3     151    81       37
M4     104    26       27
M5     47     16       15
M6     0      13       3
M7     0      9        3
V1     71     54       33
V2     149    77       37
V3     87     27       27
V4     92     7        15
V5     0      7        3
V6     0      17       3
=====  =====  =======  ====

The masks that change are V1 to V6 and M2 to M7. M1, M8, M9, V7 and V8 are
unchanged; sign-off counts the M1 to M2 vias on M1 as well, so its frozen
table lists M8 and M9 as the unchanged layers. M6 and M7 only lose shapes:
three rerouted nets that climbed there in 1.2 (net15028, the read data
bit's old input, and the bound nets net13868 and net18355) are routed again
below M6.

8 Size of the change and checks
===============================

TBD

9 Timing
========

TBD

10 Sign-off
===========

TBD

11 Attempts that failed
=======================

TBD

12 Open items
=============

TBD
