.. ==========================================================================
.. signoff_runs.rst : whole sign-off runs of both levels
.. ==========================================================================

=========================
Sign-off runs of the core
=========================

1 rr_core, first whole run
==========================

The first whole run of the top read the routed top built over commit
b12195d, with the tile's routed views. It ended after the corners check, so
clocks, sdc, constrained, exceptions, routing, levels, goals and record were
not judged. The checks that ran gave these verdicts.

==========  =======  ==========================================================
Check       Verdict  Figure or cause
==========  =======  ==========================================================
lock        PASS
design      PASS
bench       PASS     bench_pass_cycles 1452
coverage    PASS     99.5% of lines, 98.8% of branches
mutants     PASS     28 of 30 and 17 of 20 caught
size        PASS
structure   FAIL     htrans[0] unread and not listed
equiv       FAIL     layout older than the RTL: mask_ready, out_valid, 88
                     registers
rtl         FAIL     same cause
gatesim     FAIL     11 of 22: out_valid 1 during core reset, same cause
crossings   FAIL     the hresetn entry took every destination as a synchronizer
placement   PASS
grid        PASS
power       PASS
lvs         PASS
macros      PASS
electrical  PASS
parasitics  PASS
corners     PASS
drc         FAIL     M4.S.2 680, M6.W.2 673, V7.M7.EN.1 169 markers
ir          FAIL     VDD 6.40%, VSS 8.64% against 2.5%, at the north edge
slack       FAIL     setup func SS -54.9 ps and output setup -45.0 ps, scan
                     port paths only
==========  =======  ==========================================================

The equivalence, RTL and gate-level failures come from RTL changes that
were made after the top was synthesized for this layout (the reset gating
of mask_ready and out_valid, and the sequencer's start register). The
structure and crossing entries were corrected in the configuration after
the run. The slack misses lie on the paths between the scan ports and the
tile chains, which keep the tester's 30% of the period in func mode across
about 400 um of channel. A register stage for each tile chain at the top,
in the channel head, would remove them. The IR drop peaks above the last
row of bumps, which stops 32 um short of the north edge, where the SRAM
clock buffers stand. The DRC markers lie on the grid's M6 and V7
connections and beside the mask-band SRAM pins.

2 rr_tile, second whole run
===========================

The second whole run of the tile read the routed tile built over commit
dabb0b6 (its RTL unchanged since but for the source of the LANES default)
after the first run had failed on the configuration only (the port
budgets, a parameter override of the tile in the top's RTL, and no
recorded figures). It ended in SIGNOFF FAIL with 25 checks
passed and one failed: mutants caught 25 of 30 drawn over all modules
against a bar of 26. The survivors lie in the register file's port-1 write
decode and data and in a lane's active flag, which the cases' fixed ring
positions and full active lane counts do not reach. Setup slack at SS was
+22.8 ps, hold at FF +9.7 ps, skew 39.1 ps, IR drop within 0.5%, DRC and
LVS clean. The figures were recorded in runs/signoff.csv.

3 rr_core, whole run on the rebuilt top
=======================================

The rebuilt top (runs/rr_core_closure.rst) was signed off whole from
commit 1bf1218 with --record. 27 checks passed, among them drc, lvs, ir
(2.41%), clocks, crossings, equiv, rtl, gatesim, coverage (99.5% lines,
98.8% branches) and mutants (28 of 30, 18 of 20). It ended in SIGNOFF FAIL
on slack alone: setup at SS in func mode -43.5 ps on 21 endpoints (scan_in
ports to the tile chains and 14 channel-feed and out_ready endpoints) and
-17.4 ps on 5 scan_out ports. levels stayed open, since the tile's report
predated the last RTL change.

4 rr_tile, third whole run
==========================

The tile was run whole again, from commit 3850714, after the bench had
gained the tile port check. A first attempt stopped on the bench's own
design check: the check's tile took tile 0's inputs by hierarchical names,
which reach inside the design, and before that its gated clock had left the
power check without a running clock. It ended in
SIGNOFF PASS with 26 checks passed: mutants 30 of 30 and 20 of 20,
coverage 99.7% of lines and 95.8% of branches, setup +22.8 ps at SS, hold
+9.7 ps at FF, power 7.535 mW, IR drop 0.44%. The bench's note gave 64 s
for all runs, over the 40 s of the specification (listed as open). The
top's levels check then passed in a run of its own.

5 rr_tile, fourth whole run
===========================

The tile was rebuilt from the committed files on a new machine, with the
same netlist and layout figures as before, and run whole from commit
56e215e with the regrouped bench of five runs. It ended in SIGNOFF PASS
with 26 checks passed: mutants 30 of 30 and 20 of 20, coverage 99.7% of
lines and 95.8% of branches, setup +22.8 ps at SS, hold +9.7 ps at FF,
power 7.535 mW, IR drop 0.44%. The bench's note gave 48 s for all runs,
still over the 40 s of the specification.

6 rr_core, whole run on the layout of commit b99a10b
====================================================

The top, with the scan ports false for setup in func mode, the ECO that
mends only hold misses, the scan_out buffers at chain ends and the scan_en
tree held, was run whole from commit 56e215e. 26 checks passed, among them
slack's own items (setup +10.4 ps at SS, hold +8.8 ps at FF), electrical,
drc, lvs, equiv, gatesim, coverage and mutants (28 of 30, 18 of 20). Three
failed::

    FAIL  crossings    7 of 8 items passed, 476 s
            fail unlisted/func: 24 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_tile_9.scan_in[1] (core_clk)
    FAIL  slack        36 of 38 items passed, 3186 s
            fail pending/setup/func/SS: nothing fails under the pending row rr_core:slack:setup/func/SS: remove the row
    FAIL  ir           1 of 2 items passed, 3429 s
            fail drop/VDD: 2.525 % (at most 2.5), 17.7 mV at clock_macro_11 (225.612, 461.97)

A port with a false path counts as asynchronous, so the func-mode scan_in
ports into the tile scan_in pins are now listed as a static crossing in
func mode, with the scan port check as the reason; crossings then passed
in a run of its own. The two slack rows were removed from the open items.
The drop came from the core's top VDD rail, 4 mV below the next rail down,
under the cells in the channels between the band macros; the ECO now
keeps the top row pair free of cells (68 cells moved).

7 rr_core, whole run on the layout of commit 9850dd3
====================================================

With the crossing listed, the open items cleaned up and the top row pair
kept free by the ECO, the top was run whole from commit 9850dd3. It ended
in SIGNOFF PASS with 29 checks passed: setup +9.7 ps at SS and hold +8.8 ps
at FF, port register skew 24.8 ps (limit 37 ps), clock slew 35.3 ps at TT,
IR drop 2.34% on VDD and 2.29% on VSS, power 242.4 mW, coverage 99.5% of
lines and 98.8% of branches, mutants 28 of 30 and 18 of 20, and levels
passed against the tile's run of section 5. The bench's note gave 68 s,
with the project's own checks and the scan simulation running beside it
(53 s in the run of section 6). The project's own checks then all passed
on the same layouts (runs/excerpts): flat setup +0.3 ps at SS and hold
+10.1 ps at FF, clock insertion 568.8 ps and skew 88.0 ps, IR sum 2.78%,
and the scan port check with its three broken copies.

==================  ==============================  ==============================
Figure              Run of section 6                Run of section 7
==================  ==============================  ==============================
Verdict             FAIL (crossings, ir, slack)     SIGNOFF PASS
Setup SS, func      +10.4 ps                        +9.7 ps
Hold FF             +8.8 ps                         +8.8 ps
IR drop VDD         2.525%                          2.34%
Bench note          53 s                            68 s
==================  ==============================  ==============================

8 rr_core, bench runs on the straddle grid
==========================================

Most of the bench's time went into kernel-grid writes. Each set-up write
keeps the fabric clock running for about 8.5 hclk cycles, and with both
clocks running the simulator covered 3.6 us of simulated time a second,
against 5.7 us with core_clk alone (row_end run of commit 588dd37). The
five runs loaded 15 grid samples of 484 writes each, because each run
loaded the grids of its own cases.

The cases were regenerated so that every case but the workload and reload
takes its kernels from the three samples that the straddle case loads
(Daroca-RR test cases, section 3). Every test but the workload now shares
one run, which loads that grid once. Blocks, the shift cases and offcentre
render two or three passes instead of three to six, and reload rewrites
one slice of 121 grid words instead of 484 words. The core reset test
runs on the short case, reset_min cuts its first run with its core reset
instead of rendering it first, and the read-backs after resets go out as
one burst. Every test keeps its checks. The workload run is unchanged and
prints ``FIGURE pass_cycles 1452.0`` as before.

The figures after the change come from
``signoff run signoff/rr_core.toml --only bench,coverage,mutants`` at
commit eaa5d25, and those before from the bench check alone at commit
588dd37::

    PASS  bench        6 of 6 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 1076 s
    - Verilator: $finish at 113us; walltime 22.281 s; speed 5.050 us/s
    - Verilator: $finish at 39us; walltime 9.581 s; speed 4.052 us/s

The table compares both.

==========================  ======================  ======================
Figure                      Commit 588dd37          Commit eaa5d25
==========================  ======================  ======================
Bench runs                  5                       2
Simulated time              248 us                  151 us
Kernel-grid set-up writes   7,260                   about 3,030
Bench runs in all           51 s                    31.9 s
Workload run                8.0 s                   9.6 s
Lines covered               99.5%                   99.5%
Branches covered            98.8%                   98.8%
Mutants caught              28 of 30, 18 of 20      28 of 30, 18 of 20
==========================  ======================  ======================

The time of a run moves with the load of the machine. The unchanged
workload run took 7.1 s to 9.6 s in the four bench checks made during this
change, and the whole bench took 30.0 s to 34.3 s in them. The tile's
bench check, which runs the same two runs, took 26.8 s at commit eaa5d25
on a quieter machine. The same four mutants survive, and their arguments
in the open items were checked again against the RTL and the interface.
The gate-level runs and the tile's whole sign-off, with its coverage and
mutants, were not run again.

9 Release 1.0, both levels from a clean checkout of commit 65537ee
===================================================================

Release 1.0 was made from a clean checkout of commit 65537ee, with an
empty build folder, by::

    make signoff RELEASE=1

which synthesized both levels, laid them out (the tile at 8 threads and the
top at 6), simulated a shift through every scan chain, ran the four-state
reset check, ran ``signoff run --release`` on rr_tile and then on rr_core,
and ended with the project's own checks. Both routed layouts were equal
byte for byte to those of the closure runs at commit da89940. Both levels
ended in SIGNOFF PASS under the release bars::

    SIGNOFF PASS rr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rr_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed (excerpts in ``runs/excerpts``). The table gives the
main figures.

==========================  ======================  ======================
Figure                      rr_tile                 rr_core
==========================  ======================  ======================
Setup at SS, func           +31.6 ps                +9.3 ps
Hold at FF                  +9.1 ps                 +8.7 ps
IR drop                     0.43%                   1.94% VDD, 1.87% VSS
Port register skew          14.6 ps                 15.3 ps
Clock slew at TT            41.9 ps                 25.3 ps
Power at TT                 7.19 mW                 237.6 mW
Die                         6,552.8 um2             174,171.6 um2
Routed cells                25,891                  44,903
Coverage                    99.7%, 95.8%            99.5%, 98.8%
Mutants                     30 of 30, 20 of 20      28 of 30, 18 of 20
Bench runs                  36.3 s                  33.1 s
==========================  ======================  ======================

Flat timing across the hierarchy gave +9.2 ps of setup at SS and +10.0 ps
of hold at FF, the clock reached the latest flop at 607.2 ps with 74.9 ps
of skew, the IR drop summed over the levels to 2.37%, and every tile's
register file held 610.1 um2 with +172.9 ps of setup at SS and +73.6 ps of
hold at FF on its read paths. The bench times are the sign-off command's
own measure on a machine with one sign-off run at a time. DRC ran on 36 of
the tile's 72 windows, as the command draws them, and the SRAMs were taken
as their LEF pins.

10 rr_core ECO, release 1.1 bench runs
======================================

The bench check of the ECO configuration ran the second bench run with the
two release 1.1 tests at its end, and its note gave 49 s for both runs on a
machine with coverage running beside it::

    PASS  bench        6 of 6 items passed, 207 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    - Verilator: $finish at 124us; walltime 37.442 s; speed 3.306 us/s

The 1.1 tests rendered ``fullscale`` two and a half times. ``clipped`` ran
it once, holding 16 beats for 40 cycles each, and ``clipped_clear`` ran it
once in full for the checks while idle and again up to its second burst for
the resets. Together they took 9.8 us of the second run's 124 us.

Wall times moved by up to 30% with the load of the machine during this
change, even for two binaries run side by side, so both runs were also
counted in executed instructions under callgrind. By that count the 1.1
tests added 6.9% to the release 1.0 bench, or about 2.3 s at the speed of
the 1.0 release run. The 1.0 tests cost within 0.2% of their 1.0 count in
the 1.1 bench.

``clipped`` now holds two beats, the first of the second burst and the
last. While the first waits, CLIPPED is written and START is refused as
before, and a read must give exactly the count of the beats ahead of it.
After the run it makes the checks while idle that ``clipped_clear`` made
after a run of its own, then starts a second run to show that START clears
the count, and ends it with a core reset. ``clipped_clear`` renders only up
to a clipped beat of the first burst, where the fabric and core resets are
applied as before. The 1.0 tests and the workload run are unchanged.

The table compares commit 1719731 with the trimmed bench.

================================  ==================  ==================
Figure                            Before              After
================================  ==================  ==================
Simulated time of the 1.1 tests   9.8 us              6.3 us
core_clk cycles, second run       167,221             160,985
Instructions, second run          80.6 G              77.9 G
Instructions, both runs           107.3 G             104.6 G
Lines covered                     99.5%               99.5%
Branches covered                  98.8%               98.8%
Port-visible faults caught        10 of 10            10 of 10
================================  ==================  ==================

The release 1.0 bench counts 100.4 G instructions (workload 26.7 G, second
run 73.7 G), so the 1.1 tests now add 4.2% to it. At the 33.1 s of the 1.0
release run that is about 34.5 s. The untrimmed bench was timed at 39.6 s
on an idle machine that ran about 12% slower than the 1.0 release run, and
there the trimmed bench scales to about 38.6 s. The 1.0 tests and the
workload alone scale to 37.1 s on that machine, so no change to the 1.1
tests can bring the bench to 35 s at that speed.

The bench check of the trimmed bench gave 32.6 s and 37.4 s in two runs
with coverage beside it, so it printed no note. The two binaries were also
run alone three times each at a load of about 2, with these times.

================================  ==================  ==================
Run                               Before              After
================================  ==================  ==================
Workload, fastest and median      7.9 s, 8.3 s        8.1 s, 8.1 s
Second run, fastest and median    23.5 s, 25.0 s      23.1 s, 23.2 s
================================  ==================  ==================

Single runs on this machine varied by up to 30%, which is more than the
change, so the instruction counts above are the measure of the trim. The
gate-level runs and mutants were not run again.

In the release 1.1 run from commit 3eed8f6 (section 9 of "Release 1.1 ECO
of rr_core"), the whole sign-off of the ECO configuration ran the trimmed
bench, with its gate-level runs and mutants, and the bench took 32.3 s for
both runs (figure rtl_simulation_s), with no note.

11 rr_core, release 1.0 configuration run again
===============================================

In the checkout of the release 1.1 run (commit 3eed8f6, section 9 of
"Release 1.1 ECO of rr_core"), whose 1.0 top was rebuilt byte for byte
(final DEF 1f9efb1027e7), the release 1.0 configuration of rr_core was run
again with the release bars at eight jobs, from 21:55 to 23:04 UTC on
2026-12-24. It ended in SIGNOFF PASS, 29 checks, with the figures of the
1.0 release run: setup +9.3 ps at SS in func and +139.9 ps in shift, hold
+8.7 ps at FF, power 237.6 mW and IR drop 1.94%; the bench took 34.8 s.
``make core-own-checks`` then passed, 11 of 11. The lock check is not
applicable outside the project's folder, where it was run at the same
commit and passed. The status lines are in
``runs/excerpts/rr_core_signoff_1v0_rerun.txt`` and
``runs/excerpts/rr_core_own_checks_1v0_rerun.txt``. The integration tables
of release 1.0 (``doc/generated``) were made again from this run's
reports, so that the power table gives the SRAMs' Liberty power as a row
of its own; every other table kept its figures.
