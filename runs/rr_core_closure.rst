.. ==========================================================================
.. rr_core_closure.rst : rr_core rebuilt on the current RTL, grid and ECO
.. ==========================================================================

==================================
Closure runs of rr_core
==================================

1 Setup
=======

The top was rebuilt from the current RTL, after the first whole sign-off run
on the layout of commit b12195d had failed on the grid's DRC, on IR drop and
on the port paths. The tile's routed views stayed those of commit dabb0b6,
whose netlist is unchanged. Each run below started from the stage that its
change touched, and each is a row of runs.csv.

The layout was made with these commands::

    make core-final bump-sources-check LAYOUT_THREADS=8
    make core-scan
    signoff run signoff/rr_core.toml -j 8 --record

2 Grid and GDS
==============

The first sign-off run reported 673 M6.W.2 and 169 V7.M7.EN.1 markers at the
grid's M5 to M8 stacks, whose M6 landing pads stood 1.54 um tall under the
1.6 um M8 straps (limit 0.64 um), and 680 M4.S.2 markers at the SRAM pins::

    fail rule/M6.W.2: 673 of 'Max. vertical width of M6 : 640nm' at (353.46, 406.16)
    fail rule/M4.S.2: 680 of 'Min. horizontal spacing between M4 : 40nm' at (241.07, 422.60)
    fail drop/VDD: 6.397 % (at most 2.5), 44.8 mV at clock_macro_13 (277.02, 461.97)

The M4 markers came from the SRAMs' LEF pins, which the GDS merge had drawn
into the macros' cells, 24 nm from their own supply pins. The SRAMs are now
empty cells, as the kit ships no layout. The drop came from the grid: each
bump fed one 1.6 um M9 strap, which carried the bump's whole current for
20 um at 0.4 ohm a square. The new grid (plan section 10.3) has 1.8 um M8
and M9 straps at 8 and 7 um, two M9 straps of each net under every pad, M5
stacks cut to five via rows and 0.312 um straps over the SRAMs. The feed
points are generated from the grid for a 9 x 9 bump checkerboard.

==============  ==========================  ==========================
Check           Layout of b12195d           Layout of 3aace30
==============  ==========================  ==========================
drc             2 rules failed (1,353)      passed
ir VDD, VSS     6.40%, 8.64%                see section 6
lvs             passed                      see section 6
==============  ==========================  ==========================

The DRC and IR figures of commit 3aace30 come from its whole sign-off run;
the same grid had already passed drc, ir and lvs in a whole run on the
intermediate layout of commits 5a2bd4e and c3c3a08, whose bench was then
being changed and failed one run.

3 Port handshakes
=================

The first rebuild on the new grid met setup except for out_valid, which
missed by 11.2 ps. mask_ready and out_valid were gated by the synchronized
core reset, so the synchronizer's second stage, 80 ps later than the mean
register arrival, launched both port paths. Placing the synchronizer in the
middle of the band moved the whole tree and left -179.3 ps, so that run was
dropped. The RTL now drives both ports straight from registers that the
synchronized reset clears, and the interface specifies the third core_clk
edge after core_rst_n falls (section 6.1).

4 Hold buffers on input paths
=============================

With the port registers direct, the top missed by 88.3 ps on out_ready to
the output unit's port registers. Each such path carried four to six hold
buffers, while its hold slack at FF was +37 ps. The ECO stage now takes out
hold buffers on setup misses wherever the fast corner keeps the 10 ps hold
margin without them (6 of 8 on the first try), and the port registers are
held within 20 ps of the mean register arrival after the tree, on global
routes and on the extracted wires. BUFx2 delay buffers behind clusters of
flops had left 865 clock pins above the 60 ps slew limit at TT, so the
delay buffers start at x4. Two core M5 straps ran up to a tile's M5 scan_out
pin and left the router only a via from M6 inside the tile, which sign-off's
routing check found as two shorts; the core's M5 straps now stop 1 um short
of the tiles.

5 Results
=========

The table gives the figures of each run at SS (setup) and FF (hold), in
func mode, from the flow's stage reports.

=======  ========================  =========  ========  =========  =========
Commit   Change                    Placed     Final     Hold FF    Router
=======  ========================  =========  ========  =========  =========
b4ebc40  clean rebuild, old grid              +16.5 ps  +12.0 ps   0
4b8e9a0  new grid and GDS                     -11.2 ps  +12.2 ps
4b8e9a0  reset synchronizer moved             -179.3 ps +9.6 ps
c3c3a08  port handshakes direct    -81.5 ps   -88.3 ps  +12.7 ps   2 shorts
3aace30  ECO and clock changes     -81.8 ps   -55.5 ps  +12.9 ps   0
=======  ========================  =========  ========  =========  =========

At placement every failing endpoint of commit 3aace30 lies on a scan port
(13 endpoints), and every functional path meets. After routing, 18 scan-port
endpoints miss by up to 55.5 ps and three functional endpoints by up to
7.2 ps (out_ready to the output unit's skid register, a column feed
register to tile 10). The scan ports keep the tester's 30% of the period in
func mode across 300 to 400 um of channel between the tile chains and the
south edge.

6 Sign-off
==========

The whole run was started at commit 1bf1218 on this layout, with the
testbench of the work tree that commit f0c74e8 then committed, and wrote its
figures to runs/signoff.csv. 27 checks passed, slack failed and levels
stayed open.

::

    FAIL  slack  setup/func/SS: -0.043519 ns, scan_in[6] to u_tile_3/scan_in[0]; 21 of 25443 endpoints miss
    FAIL  slack  output_setup/func/SS: -0.017369 ns, ... result[9]$_DFF_P_/QN to scan_out[28]; 5 of 101 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  levels       build/signoff/rr_tile/report.json says FAIL, but changed since

==================  ==============================  ==============================
Figure              Run on the layout of b12195d    Run on the layout of 3aace30
==================  ==============================  ==============================
Setup SS, func      -54.9 ps                        -43.5 ps
Hold FF             passed                          +12.3 ps
IR drop             6.40% VDD, 8.64% VSS            2.41%
DRC rules failed    3 (1,522 markers)               0
Port skew           not reached                     30.4 ps
Clock slew at TT    not reached                     20.5 ps (865 pins over 60 ps
                                                    on the layout of c3c3a08)
Power               passed                          241.9 mW, tiles included
==================  ==============================  ==============================

Of the 21 setup endpoints, 7 are scan_in ports to the tile chains and 14 are
functional, by up to 25.9 ps: the column feed registers to the bottom-row
tiles 8 to 11 (par_data, par_valid, pix_we0, pix_addr, rst_n) and out_ready
to the output unit's skid and run_done registers. The flow's own extraction
read the worst functional endpoint at -7.2 ps, so sign-off's extraction is
up to 23 ps more pessimistic on the channel feeds. A repair to a 30 ps margin
in the ECO changed nothing, because the repair found no move on these paths,
so it was not kept.

The project's own checks on this layout: flat timing across the hierarchy
-58.8 ps of setup in func mode at SS on the same scan-port paths, shift mode
and FF met, hold +10.6 ps at FF; clock insertion 589.8 ps and skew 67.5 ps
over every core_clk flop (SS); utilization 59.4%; SLVT 0%; channels 10.0 um
at most; the top scan simulation passed through all 32 chains.

7 Unchecked
===========

The three functional misses and the scan-port misses are left open in
signoff/pending. Global routing ended with one track of overflow on one
gcell edge, which detailed routing cleared.

8 Scan ports in func mode
=========================

The placed top had missed by 81.8 ps, and the routed top by up to 55.5 ps,
only on paths between the scan ports and the chain ends, which kept the
tester's 30% of the period in func mode. In func mode scan_en is 0 and no
flip-flop reads SI, so these setup paths are now false in func mode (plan,
section 12.1), with their hold checks kept. The scan port check proves the
premises on both routed netlists and fails on three broken copies of the
tile netlist::

    PASS  rr_core enable: 11152 SE and tile scan_en pins, each carrying scan_en
    PASS  rr_core inputs: 32 scan_in ports reach 32 loads, each an SI or tile scan_in pin
    PASS  inputs: exit 1, FAIL  rr_tile inputs: ... first scan_in[1] reaches
          g_lane[0].u_lane.accumulator_im[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The top was placed again from its floorplan with the tile views of the
same commit, and its placed WNS at SS went from -81.8 ps to +50.5 ps.

9 Hold padding, chain ends and the scan_en tree
===============================================

The first routing on the new constraints read +12.9 ps of setup and +5.4 ps
of hold at FF before the ECO. The ECO's hold repair, aiming at its 10 ps
margin, also padded 572 ends that met it narrowly, with 3,200 buffers, and
left -56.9 ps of setup on out_ready to the output unit's port registers,
each path with four hold buffers::

    [INFO RSZ-9495] 572 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 2840 hold buffers.

The ECO now mends only the ends under the margin (13 buffers), and judges
setup again after the hold repair. A sign-off slack run on that layout then
found one miss of -7.3 ps, from a column-stage result register whose QN
also ended scan chain 27 and drove 390 um of wire to scan_out[27] at a slew
of 1.15 ns, because the port buffers skip a port whose net has other loads.
The stitch now gives such a port a buffer beside the flop. The next
sign-off timing run met setup (+15.4 ps) and hold (+9.2 ps), and failed
the electrical check on 81 SE pins at 335 ps against 320 ps: the repairs
see scan_en as a constant, and had shrunk and removed buffers of its tree.
The tree is now dont_touch from the stitch on.

==========  ==================================  =========  =========  ========
Commit      Change                              Final SS   Hold FF    Cells
==========  ==================================  =========  =========  ========
7cce681     scan ports false in func mode       -56.9 ps   +10.2 ps   51,918
4443cf5     ECO mends misses only               +12.9 ps   +10.1 ps   48,719
d586a00     scan_out buffer at chain ends       +10.5 ps   +10.1 ps   49,997
b99a10b     scan_en tree dont_touch             +3.9 ps    +10.1 ps   49,719
==========  ==================================  =========  =========  ========

The figures are the flow's final reports at SS (setup) and FF (hold) in
func mode. The sign-off timing runs on the layouts of 4443cf5 and d586a00
were run with --only and are not sign-off runs.
