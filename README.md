# Daroca-RR reference render core

Daroca-RR is the reference render core of a die-to-database photomask
inspection ASIC. It predicts the image that the inspection optics form from
the rasterized mask with six coherent 11x11 complex kernels, blended per
sensor column between two field samples, squared, weighted and summed. It is
built in ASAP7 for 1.35 GHz as a top level `rr_core` with twelve hardened
tiles `rr_tile` of 8 lanes and 17 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst), and
the review findings and their fixes are in
[doc/design_review.rst](doc/design_review.rst). What chip integration needs
(outline, pins, power, clocks, port timing, resets, scan and views) is in
[doc/integration.rst](doc/integration.rst), whose tables `make
integration-tables` makes from the current layouts and sign-off reports.

<img src="doc/images/rr_core_routed.png" alt="rr_core after routing" width="360">

## Release 1.3

Release 1.3 is not signed off: the flat setup across the hierarchy misses
by 5.1 ps (signoff/pending).

Release 1.3 adds the STATUS bit OUT_STALL (bit 21, W1C), which tells the
image computer whether the output port was held off during a run
(interface specification, section 2.2). It is the first fix made in metal
only: the routed release 1.2 top keeps every base layer, and 17 of its
spare cells in seven clusters are wired into the stall register beside the
output port, a relay half way along the north strip, the flag beside the
register block and four repeaters. The RTL change is a patch on the 1.1 sources
(`stall/rtl.patch`), the patch logic is synthesized alone onto the spares'
masters and mapped onto the nearest clusters by `flow/stall_map.py`, and
only the nets whose pins changed are routed, on M2 to M5, with every other
net held. The tile is that of release 1.2. `make stall` builds the 1.3
database. The record is "Release 1.3 OUT_STALL, metal-only ECO"
([runs/stall_1v3.rst](runs/stall_1v3.rst)), the review findings M1 to M6
are section 6 of the design review table, and the used spares, the
lengthened scan chains and the clock leaves are in section 14 of the
integration notes.

The first 1.3 layout (final DEF 315558f94646) had a functional fault and
is withdrawn: the flag's clear took WEIGHT4's load enable (the core reset,
or a write of WEIGHT4 while idle) in place of the core reset, so that a
write of WEIGHT4 cleared OUT_STALL. It passed a release run, because the
bench wrote no setting while the flag was set and sign-off's `rtl` check
left the flag's read bit to random runs; the project's equivalence check
of the laid-out netlist gave no answer on it. The patch's reset is now
bound to a buffered copy of the reset synchronizer's output, the bench
writes every setting with the flag set (and fails on the first layout's
netlist), the equivalence check of the laid-out netlist passes, and
sign-off's `rtl` check proves the flag without a `[[retimed]]` entry
(design review, M6; record, section 11).

<img src="doc/images/rr_core_stall.png" alt="OUT_STALL patch wiring on the top" width="360">

The release run, `make signoff RELEASE=1` from a clean checkout of commit
6daff8b with an empty build folder, rebuilt the 1.0 tile, the 1.0 top,
the 1.1 ECO, the 1.2 tile and the 1.2 top byte for byte (final DEFs
510f29b51a35, 1f9efb1027e7, f4ca620e5bca, a56507e3c974 and 685fa470b30f,
the committed hashes), built the 1.3 database (final DEF 350d5d8912be, as
in the working build) and ran the sign-off command with its release bars:
**SIGNOFF PASS** for the 1.2 tile configuration (28 checks) and **SIGNOFF
PASS** for the 1.3 top configuration (31 checks), with its frozen table
(11 of 11), every goal and all seven faults met. Before the top's run
began, the checkout was fast-forwarded to commit 9edcf88, which adds only
the 1.3 figures of `runs/signoff.csv` and takes the flag off
`[[retimed]]`. The lock check is not applicable outside the project's
folder. The own checks then ran in full on the same database: the patch,
top rows, the scan shift through all 32 chains, the equivalence of the
laid-out netlist with the 1.3 RTL and the rebuilt hashes pass, and so do
the top's checks but the flat setup. The status lines are in
[runs/excerpts](runs/excerpts) (`rr_core_stall_signoff.txt`,
`rr_tile_spares_signoff_1v3.txt`, `stall_own_checks.txt`,
`stall_handoff_1v3.txt`).

The flat setup across the hierarchy, an own check on the flow's timer,
reads -5.1 ps on the CLIPPED count's crossing path into the register block,
which the clear's decode loads slowed by about 28 ps; sign-off's timing
reads that path at +17.4 ps. Three attempts did not restore the flow's
margin, and c18, the flag's cluster, is already the nearest to the decode's
driver (23 um), so no spare can shorten that load. It stays open in
`signoff/pending`.

| Target | Limit | rr_core, 1.2 | rr_core, 1.3 | Source |
|---|---|---|---|---|
| Frozen against the routed 1.2 top | ports, pins, pin order, outline, placement, base layers, clock tree, netlist, M8 and M9 | | 11 of 11 pass | sign-off `frozen` |
| Cells added, removed, resized, moved | TIEHIx1 used (0); 0, 0, 0 | | 0, 0, 0, 0 | sign-off `goals` |
| Nets rerouted | changed nets and each moved net named | | 52 (17 new, 24 changed, 11 moved) | sign-off `goals`, make stall-record |
| Masks changed | as few as the patch routes in; M8 and M9 never | | M2 to M7, V1 to V6 (M6, M7 removals only) | make stall-record |
| Setup slack at SS, func | >= 0 | +5.4 ps | +6.6 ps | sign-off `slack` |
| Hold slack at FF | >= 0 | +8.7 ps | +8.8 ps | sign-off `slack` |
| Setup slack at SS, shift | >= 0 | +25.3 ps | +17.4 ps | sign-off `slack` |
| out_ready path, read data bit 21, its crossing | >= 0 | +5.4, +125.5, +194.5 ps | +6.6, +67.7, +130.3 ps | sign-off `slack` |
| Flat setup and hold across the hierarchy, SS and FF | >= 0 | +7.7 ps setup, +10.0 ps hold | **-5.1 ps setup (missed)**, +10.0 ps hold | make stall-own-checks |
| Clock insertion and skew | 650 ps, 120 ps | 607.2 ps, 74.9 ps | 607.2 ps, 74.9 ps | make stall-own-checks |
| Utilization, routed | 62%, within one point | 61.6% | 61.6% | sign-off `placement` |
| Static IR drop | 2.5% top, 3% in all | 1.94% | 1.94% (2.37% with the tile) | sign-off `ir`, make stall-own-checks |
| Slew and the other electrical limits | both modes | pass | 13 of 13 pass | sign-off `electrical` |
| DRC, LVS, router violations | 0 | pass, pass, 0 | pass, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Equivalence | proved | sign-off `equiv`, `rtl`; own check passes | sign-off `equiv` (against the patched netlist) and `rtl` (every point proved) pass; own check passes | sign-off, make stall-own-checks |
| Scan shift through every chain | pass | 32 chains | 32 chains, 24, 26 and 29 one longer | make stall-own-checks |
| Faults of OUT_STALL | each fails the bench | | 7 of 7 | sign-off `faults` |
| Bench time, all runs | 40 s | 35.8 s | 36.2 s | sign-off `bench`, figure rtl_simulation_s |
| Sign-off verdict, release bars | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS**, 31 checks (tile 1.2: **SIGNOFF PASS**, 28) | `signoff run --release` |

Figures of the 1.3 column are from the release run above (commit 9edcf88
for the top's sign-off and the own checks).

`make signoff` rebuilds everything from a clean checkout and signs off the
current release, 1.3: the 1.0 tile and top, the 1.1 ECO and the 1.2 tile
and top, whose final DEFs must equal the committed hashes
(`releases/release_1v3_starts.sha256`), then the 1.3 database, the 1.2
tile configuration (`signoff/rr_tile_spares.toml`), the 1.3 top
configuration (`signoff/rr_core_stall.toml`) and the own checks on the
1.3 database (`make stall-own-checks`). Release 1.2 is still built and
signed off with `make signoff-1.2`, release 1.1 with `make signoff-1.1`
and release 1.0 with `make signoff-1.0`, from the same layout scripts as
before. `make handoff` builds the 1.3 views of the top with the 1.2 views
of the tile and reads them back, and `make handoff-1.2`, `make
handoff-1.1` and `make handoff-1.0` those of the earlier releases.
The 1.3 hand-off was run in the release run's checkout at commit 9edcf88:
every view read back, 54 PASS lines and no FAIL.

CI runs the 1.3 stages with the patch, top row and rebuilt checks, and
the gate holds the 1.3 top's final slack and router markers to the open
items (section "Building and testing"). The flow's final setup of the 1.3
top, -5.1 ps at SS in func and shift on the same crossing path as the flat
setup, is listed in `signoff/pending` for the gate. CI took 1,827 s for
commit b79f96e, the first 1.3 layout, beside 1,761 s for release 1.2, and
1,614 s for commit ba41623, the corrected layout's record.

## Release 1.2

Release 1.2 adds clusters of spare cells to the base layers of both levels,
so that a later fix can be made in metal only: 18 clusters of 14 cells in
rr_tile and 38 of 15 at the top (specification, section 10.4). Function,
RTL, testbench and targets are those of release 1.1. The spares go in as
placement ECOs on the signed-off databases: the tile's into a database of
their own, started from the routed 1.0 tile, and the top's into the routed
1.1 ECO, which then reads the 1.2 tile's views. `make spares` builds both.
A script chooses the cluster sites from the placed cells and each level's
rules, the spares are legalized with every existing cell locked, and only
their tie nets are routed, with the rest of the wiring held. The change,
its figures and the attempts that failed are in "Release 1.2 spare cells"
([runs/spares_1v2.rst](runs/spares_1v2.rst)), the review of the change is
section 5 of the design review table, and the clusters with their
locations and instance names are in section 13 of the integration notes.

<img src="doc/images/rr_core_spares.png" alt="spare clusters of the top" width="360">

Release 1.2 is **signed off**. The release run, `make signoff RELEASE=1`
from a clean checkout of commit 5eca1bd with an empty build folder,
rebuilt the 1.0 tile, the 1.0 top and the 1.1 ECO byte for byte (final
DEFs 510f29b51a35, 1f9efb1027e7 and f4ca620e5bca, the committed hashes),
built both spare databases (final DEFs a56507e3c974 and 685fa470b30f, as in
the working build), and ran the sign-off command with its release bars:
**SIGNOFF PASS** for the 1.2 tile (`signoff/rr_tile_spares.toml`) and
**SIGNOFF PASS** for the 1.2 top (`signoff/rr_core_spares.toml`), each
with its frozen table (8 of 8) and every goal met. The own checks on both
1.2 databases then passed, 23 of 23. The lock check is not applicable in a
checkout outside the project's folder; run in the project's folder at the
same RTL and testbench, it passed for both configurations. The run took
104 minutes; its status lines are in [runs/excerpts](runs/excerpts)
(`rr_tile_spares_signoff.txt`, `rr_core_spares_signoff.txt`,
`spare_own_checks.txt`). The table gives the targets against the figures
of that run unless the source names another.

| Target | Limit | rr_tile, 1.2 | rr_core, 1.2 | Source |
|---|---|---|---|---|
| Frozen against the start database | ports, pins, pin order, outline, placement, clock tree, netlist | 8 of 8 pass | 8 of 8 pass | sign-off `frozen` |
| Spare cells, clusters | 18 tile clusters, about 36 top clusters | 252 in 18 | 570 in 38 | make spare-own-checks |
| Cells added (sign-off count) | the cell list less one TIEHIx1 a cluster | 234 | 532 | sign-off `goals` |
| Cells removed, resized, moved | 0 | 0, 0, 0 | 0, 0, 0 | sign-off `goals` |
| Nets rerouted | the tie nets and each moved net named | 63 (18 tie, 45 moved) | 115 (38 tie, 77 moved) | sign-off `goals`, make spare-record |
| Radius from every logic cell to a cluster centre | 20 um tile, 40 um top outside the channels | 18.95 um | 39.87 um | make spare-own-checks |
| Setup slack at SS, func | >= 0 | +31.6 ps | +5.4 ps (1.1: +7.0 ps) | sign-off `slack` |
| Hold slack at FF | >= 0 | +9.1 ps | +8.7 ps | sign-off `slack` |
| Setup slack at SS, shift | >= 0 | +6,727.8 ps | +25.3 ps | sign-off `slack` |
| Flat setup and hold across the hierarchy, SS and FF | >= 0 | | +7.7 ps setup, +10.0 ps hold | make spare-own-checks |
| Clock insertion and skew | 650 ps, 120 ps; tile 280 ps, 40 ps | 249.2 ps, 34.6 ps | 607.2 ps, 74.9 ps | make spare-own-checks |
| Utilization, routed | 66% and 62%, within one point | 66.8% | 61.6% | make spare-own-checks |
| SLVT share of cells | 28% | 0% | 0% | make spare-own-checks |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | 0.43% | 1.94% | sign-off `ir`, make spare-own-checks |
| Power, workload at TT | | 7.19 mW | 237.7 mW | sign-off `power` |
| DRC, LVS, router violations | 0 | pass, pass, 0 | pass, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Bench time, all runs | 40 s | 31.8 s | 35.8 s | sign-off `bench`, figure rtl_simulation_s |
| Sign-off verdict, release bars | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | **SIGNOFF PASS**, 30 checks | `signoff run --release` |
| Equivalence | proved | sign-off `equiv` and `rtl`; the equivalence checker proves the laid-out netlist | same, against the patched RTL | sign-off, make spare-own-checks |
| Scan shift through every chain | pass | 2 chains | 32 chains | make spare-own-checks |

The design's cells stay at 25,891 a tile and 45,094 at the top; the spares
are counted apart (3,024 in the twelve tiles and 570 at the top). The
sign-off count of added cells leaves out the TIEHIx1 of each cluster,
whose only pin is open, and the goals give that count with the reason.

`make signoff-1.2` rebuilds everything from a clean checkout and signs off
release 1.2: the 1.0 tile and top and the 1.1 ECO, which are the start
databases and whose final DEFs must equal the committed hashes
(`releases/start_databases.sha256`), then the spare databases, the two 1.2
configurations (`signoff/rr_tile_spares.toml`,
`signoff/rr_core_spares.toml`), and the own checks on both 1.2 databases
(`make spare-own-checks`). `make handoff-1.2` builds the 1.2 views of both
levels from the spare databases.

CI runs the spare stages of both levels and their spare, scan port, tile
clock and top row checks, with the hash check of the rebuilt start
databases (`make spares-ci`). CI's own time for release 1.1 was 1,983 s
on a clean checkout. A local run of `.ci/run` from a clean checkout of
commit f901e60, with an empty HOME and an empty build folder, passed in
1,617 s (27 minutes) with the release run's sign-off beside it on the
same machine. CI's own run of release 1.2 passed in 1,761 s.

Open for release 1.2: the router moved 45 tile nets and 77 top nets
beside the spares despite the held wiring, one clock leaf net at each
level among them, each named with its slack in the record; the top's
least setup slack fell from +7.0 to +5.4 ps on the out_ready paths; the
top has 38 clusters against the plan's 36; no fix was tried on a spare.
The items of releases 1.1 and 1.0 stay open as before.

## Release 1.1

Release 1.1 adds the read-only register CLIPPED at offset 0x000C, the count
of full-scale intensities of the current or last run (interface
specification, sections 2.2, 5 and 6). It is built as a functional ECO on
the routed release 1.0 top; rr_tile does not change. The RTL, testbench
and model of release 1.0 stay as they are, and the 1.1 changes are the
patches in `eco/`, which `make eco-sources` applies to a copy under
`build/eco/src`. `make eco` rebuilds the 1.0 top, byte for byte, and runs
the ECO's layout stages on it: the patch's cells go into free sites with
every 1.0 cell locked, two registered strobes cross the die through
repeaters along the route of `run_done`, the new flops join the nearest
scan chains, and the router completes the patch's nets around the 1.0
wiring. The change, its figures and the attempts that failed are in
"Release 1.1 ECO of rr_core" ([runs/eco_1v1.rst](runs/eco_1v1.rst)), and
the review of the change is section 3 of the design review table.

<img src="doc/images/rr_core_eco_routed.png" alt="the ECO's cells and strobe route on the routed top" width="360">

Release 1.1 is **signed off**. The release run, `make signoff RELEASE=1`
from a clean checkout of commit 3eed8f6 (a target that is now `make
signoff-1.1`), rebuilt the tile, the 1.0 top and
the ECO, each byte for byte equal to the earlier builds (final DEFs
510f29b51a35, 1f9efb1027e7 and f4ca620e5bca), and ran the sign-off command
with its release bars: **SIGNOFF PASS** for rr_tile and **SIGNOFF PASS** for
the ECO configuration of rr_core (`signoff/rr_core_eco.toml`), with its
frozen table and every goal met. The own checks on the ECO database then
passed, 15 of 15. The lock check is not applicable in a checkout outside
the project's folder; run in the project's folder at the same commit, it
passed for both configurations. The run took 108 minutes; its status lines
are in [runs/excerpts](runs/excerpts) (`rr_tile_signoff_1v1.txt`,
`rr_core_eco_signoff.txt`, `rr_core_eco_own_checks.txt`). The table gives
the targets of the ECO build against its figures, all from that run unless
the source names another.

| Target | Limit | rr_core, release 1.1 ECO | Source |
|---|---|---|---|
| Frozen against the routed 1.0 top | ports, pins, pin order, outline, placement, clock tree | 7 of 7 pass, the 17 new flops listed | sign-off `frozen` |
| Cells added | at most 197 | 191 | sign-off `goals` |
| Cells removed, resized, moved | 0 | 0, 0, 0 | sign-off `goals` |
| Nets rerouted | at most 301 | 287 (191 new, 83 with new pins, 13 moved) | sign-off `goals`, make eco-record |
| Setup slack at SS, func | >= 0 | +7.0 ps (1.0: +9.3 ps) | sign-off `slack` |
| Hold slack at FF | >= 0 | +8.7 ps (1.0: +8.7 ps) | sign-off `slack` |
| Setup slack at SS, shift | >= 0 | +25.3 ps (1.0: +139.9 ps) | sign-off `slack` |
| Flat setup and hold across the hierarchy, SS and FF | >= 0 | +8.7 ps setup, +10.0 ps hold | make eco-checks |
| Clock insertion and skew | 650 ps, 120 ps | 607.2 ps, 74.9 ps | make eco-checks |
| Static IR drop | 2.5% top, 3% in all | 1.94% VDD, 1.87% VSS | sign-off `ir` |
| Utilization, routed | 62% within one point | 61.6% | make eco-checks |
| Power, workload at TT | | 237.7 mW | sign-off `power` |
| DRC, LVS, router violations | 0 | pass, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Equivalence with the patched RTL | proved | sign-off `equiv` and `rtl` pass; the equivalence checker proves the laid-out netlist | make eco-checks |
| Line and branch coverage | 90% | 99.5%, 98.8% | sign-off `coverage` |
| Mutants caught | 85% and 70% | 28 of 30, 18 of 20 | sign-off `mutants` |
| Bench time, all runs | 40 s | 32.3 s | sign-off `bench`, figure rtl_simulation_s |
| Scan shift through every chain | pass | 32 chains pass | make eco-checks |

Release 1.1 is built and signed off with `make signoff-1.1`: rr_tile, then
the ECO configuration of rr_core, then the own checks on the ECO database
(`make eco-checks`). `make handoff-1.1` builds its views from the ECO
database. A local CI run of `.ci/run` from a clean checkout of commit
3eed8f6 passed in 40 minutes on a loaded machine, and CI's own run of that
release took 1,983 s.

Open for release 1.1: no mutant of the sign-off draw falls in the new
logic (eleven hand-made faults in `make eco-faults` stand in), and the
count's one-cycle latency is seen only by the host unit bench. The four
1.0 mutant survivors and the flat checks' timer stay open as in release
1.0.

## Release 1.0

Release 1.0 is commit 65537ee. From a clean checkout of that commit,
`make signoff RELEASE=1` rebuilt both levels from the RTL to GDS and ran the
sign-off command with its release bars on each. rr_tile and rr_core both
ended in **SIGNOFF PASS**, and the project's own checks across the hierarchy
passed on the same layouts, so the core is **signed off** at the
specification's outline: the tile at 66.4% in a 57.24 x 114.48 um die and
the top at 61.6% in a 417.80 x 416.88 um die. The RTL is frozen at commit
c3c3a08 (plan, section 14). The run is recorded in section 9 of
"Sign-off runs of the core" ([runs/signoff_runs.rst](runs/signoff_runs.rst)),
with excerpts of both reports and of the own checks
in [runs/excerpts](runs/excerpts). In the checkout of the release 1.1 run
(commit 3eed8f6), whose 1.0 top is the release's byte for byte, the 1.0
configuration was run again with the release bars and ended in **SIGNOFF
PASS** with the same figures (+9.3 ps setup, +8.7 ps hold, 237.6 mW), and
the own checks passed, 11 of 11 (section 11 of the sign-off runs record).

These items stay open in [signoff/pending](signoff/pending), none of which
is a check of the sign-off command:

- Four top-level mutants survive, each with a written argument that it
  cannot show at the core ports: two register-file entries that no lane
  reads at 8 lanes, an output-shift decode fault whose wrong value the run
  start always overwrites, and a one-cycle start delay that the
  specification leaves free. The release bars (85% of the 30 drawn and
  70% of the 20 in control logic) are met with 28 and 18.
- The flat checks across the hierarchy use the timer that the team's
  layout tool includes, because OpenROAD 26Q2 leaves up to 1,104 tile-pin
  drivers without parasitics when the tiles' SPEFs are read by path.

The table gives the targets against the measured figures, all from the
release run of commit 65537ee unless the source names another.

| Target | Limit | rr_tile | rr_core | Source |
|---|---|---|---|---|
| Setup slack at SS, func | >= 0 | +31.6 ps | +9.3 ps | sign-off `slack` |
| Hold slack at FF | >= 0 | +9.1 ps | +8.7 ps | sign-off `slack` |
| Setup slack at SS after placement | >= -37 ps | +40.8 ps | +0.3 ps | placement stage report |
| Flat setup and hold across the hierarchy, SS and FF | >= 0 | | +9.2 ps setup, +10.0 ps hold | flow/check_hierarchy_timing.tcl |
| Clock insertion, core_clk pin to any flop | 650 ps | 249.2 ps (tile budget 280) | 607.2 ps, tiles included | flow/check_clock_hierarchy.tcl |
| Clock skew over every flop | 120 ps | 34.6 ps (tile budget 40) | 74.9 ps | flow/check_clock_hierarchy.tcl |
| Port register skew against the mean arrival | 37 ps | 14.6 ps | 15.3 ps | sign-off `clocks` |
| Static IR drop | 0.5% tile, 2.5% top, 3% in all | 0.43% | 1.94% VDD, 1.87% VSS; 2.37% over both levels | sign-off `ir`, flow/check_ir_sum.py |
| Power, workload at TT | | 7.19 mW | 237.6 mW, tiles included | sign-off `power` |
| Pass period, sustained workload | 1,452 cycles | 1,452 | 1,452 | bench `test=workload` |
| Line and branch coverage | 90% | 99.7%, 95.8% | 99.5%, 98.8% | sign-off `coverage` |
| Mutants caught | 85% and 70% at release | 30 of 30, 20 of 20 | 28 of 30, 18 of 20 | sign-off `mutants` |
| Bench time, all runs | 40 s | 36.3 s | 33.1 s | sign-off `bench` note |
| DRC, LVS, router violations | 0 | pass, pass, 0 | pass, pass, 0 | sign-off `drc`, `lvs`, `routing` |
| Die area | 6,800 um2 tile, 179,000 um2 top | 6,552.8 um2 | 174,171.6 um2 | sign-off `goals` |
| Utilization, routed | 66% tile, 62% top, within one point | 66.4% | 61.6% | flow/check_utilization.py |
| Routed cells | | 25,891 a tile | 44,903 top, 355,595 in all | sign-off `placement` |
| SLVT share of cells | 28% | 0% | 0%, 0% overall | flow/check_slvt.py |
| Register file, each tile | no exceptions | 610.1 um2 in each of the 12 instances, read paths +172.9 ps SS, +73.6 ps hold FF | | flow/check_regfile.tcl |
| Scan shift through every chain | pass | 2 chains pass | 32 chains pass | make tile-scan, core-scan |
| Sign-off verdict, release bars | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | `signoff run --release` |

The scan ports are timed for setup in shift mode only, because no
flip-flop reads SI while scan_en is 0 (plan, section 12.1). The scan port
check proves this on both routed netlists. The SRAMs have typical-only
timing views and no layout in the kit, so figures on paths through them are
estimates, and their cells are empty in the GDS. The core's power and IR
figures rest on the SRAM power estimates of the specification (5 mW and
3 mW a macro).

## Building and testing

The test command, which CI runs, is:

    make test

It runs the reference model's unit tests, the tile and host unit benches,
every run of the top-level testbench in Verilator and in the four-state
simulator, and the four-state reset check, and ends with a tally line.
`make synth`, `make tile-final` and `make core-final` build the netlists,
the routed databases, the GDS and the views under `build/`, `make eco` the
1.1 ECO, `make spares` the 1.2 spare databases and `make stall` the 1.3
database. `make signoff` signs off the current release, 1.3, as section
"Release 1.3" describes, ending with `make stall-own-checks`, the
project's own checks on the 1.3 database (those across the hierarchy:
flat timing, clock, register file, utilization, channels, SLVT share, IR
sum and the scan port check behind the scan ports' func-mode exceptions,
and the patch, top row pair, scan shift, equivalence and rebuilt hashes).
`make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` do the same
for the earlier releases, with `make spare-own-checks`, `make eco-checks`
and `make core-own-checks`. `make tile-scan core-scan` simulate a shift
through every scan chain of both levels. `make signoff RELEASE=1` applies
the release bars to both sign-off runs, and `make integration-tables`,
`make integration-tables-1v1` and `make integration-tables-1v3` make the
tables of the integration notes again from the current build and
sign-off reports; `make spare-tables` and `make spare-pictures` make
those of release 1.2.

CI (`.ci/run`) runs `make test` and then two makes side by side. `make
ci-signoff-sources` runs the lock, design, bench, coverage and mutants
checks of the sign-off command on the sources of the current release: the
1.3 top configuration and the 1.2 tile configuration. `make ci-flow`
builds at full size the 1.0 tile and top through routing, the 1.1 ECO, the
1.2 spare databases of both levels and the 1.3 metal-only ECO, with the
equivalence of the synthesized netlists, the ECO's equivalence and 1.0
hash, the spare, scan port, tile clock, top row and hash checks of 1.2,
the patch, top row and hash checks of 1.3, scan shift through every chain
of the 1.0 levels, the floorplan check and the early sign-off of both
placed levels. It ends with the gate (`make ci-gate`,
`flow/check_gate.py`). The gate fails on a final setup or hold slack below
zero, a router marker in the router's check of the final wiring, or a
failed floorplan item, of any of the six routed databases (1.0 tile and
top, 1.1 ECO, 1.2 tile and top, 1.3 top), that `signoff/pending` does not
list, and on a listed slack that has grown worse than its row's figure.
Three copies of the 1.3 top's reports, one with a router marker added, one
with a negative hold slack and one with its listed setup miss at -6.0 ps,
must then fail it. GDS, the top's views, the sign-off of the layouts, and
the scan shift and equivalence of the 1.1 to 1.3 databases are left to
`make signoff`.

A local run of `.ci/run` from a clean clone of commit 75f43ba, with an
empty HOME and an empty build folder and nothing else on the machine,
passed in 1,915 s (32 minutes): `make test` 6 passed and 0 failed, every
check of the sign-off of the sources passed (mutants 28 of 30 and 18 of
20 at the top, 30 of 30 and 20 of 20 in the tile, lines and branches
above 95% at both levels), the gate passed, and each of its three broken
copies failed it. The flow was the longer of the two makes, about 26
minutes after `make test`, against 22 for the sign-off of the sources.

The project needs the installed `signoff` command, which is the project's
sign-off, with OpenROAD, KLayout, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts. The tools that synthesize, place and
route, simulate and prove equivalence, and the step that each runs, are
listed in [tools/README.rst](tools/README.rst).

## Hand-off

`make handoff` builds the hand-off set of both levels of the current
release, 1.2, under `build/handoff/` (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and
an SDC for each mode, func and shift), reads every view back once in a fresh
session, and times the top from its own Liberty view against flat timing of
the routed netlists, within 10 ps by interface. `make handoff-broken` shows
the read-back failing on five broken copies. The views are described in
section 10 of the integration notes, and the read-back and the comparison
in [runs/handoff.rst](runs/handoff.rst).

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: `common` (package, wrappers), `tile`, `top` |
| tb/ | testbenches, macro and clock-gate simulation models, pending misses |
| model/ | bit-exact reference model and test-case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC of both levels, both modes |
| flow/ | layout scripts, one a stage, the project's checks, and the generators of the integration tables |
| signoff/, designs/, design.json | sign-off configuration, locked limits, open items |
| runs/ | run table, run records and their generated tables |
| releases/ | hashes of the start databases of release 1.2 |
| doc/ | specification, interface, review table, integration notes and their generated tables, pictures |
| tools/ | tool-specific make includes, synthesis script, hooks |
