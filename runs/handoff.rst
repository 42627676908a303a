.. ==========================================================================
.. handoff.rst : hand-off set of both levels, read-back and view timing
.. ==========================================================================

==================================
Hand-off of rr_tile and rr_core
==================================

1 Setup
=======

The hand-off set was built from the routed layouts of the current build,
whose databases were held as they stand. The views, the mode SDCs and both
GDS files were written again from them. The run was made with this
command::

    make handoff handoff-broken -o build/rr_tile/layout/final.odb \
      -o build/rr_core/layout/final.odb LAYOUT_THREADS=8

The Liberty, SPEF, LEF and netlist views of both levels and both GDS files
came out byte for byte as before the views were split from the SDCs, and
each func SDC is the former SDC line for line. The shift SDCs are new. The
top's Liberty views then gained the scan_in setup arcs (section 4), and
nothing else in them changed.

2 Read-back
===========

Every view passed its read-back. The lines below are taken from
``build/handoff/report.txt``::

    PASS  rr_core layout: 49748 instances of 147 masters linked, blocks: 9 fakeram_256x128, 8 fakeram_256x64, 12 rr_tile
    PASS  rr_core layout: 261 netlist ports match the LEF pins
    PASS  rr_core fast  annotation 0 drivers without parasitics, 15 drivers without loads
    PASS  rr_core shift sdc: read with core_clk 10000.0 ps, hclk 10000.0 ps
    PASS  rr_core gds: top cell rr_core with 2316940 instances of 152 masters, as in the DEF

The table gives the sessions of each level and what they found.

==================  ==============================  ==============================
Session             rr_tile                         rr_core
==================  ==============================  ==============================
LEF and netlist     26,206 instances, 115 ports     49,748 instances, 261 ports
Liberty, 3 corners  115 ports with a pin            261 ports with a pin
SPEF, 3 corners     0 unannotated, 52 without load  0 unannotated, 15 without load
SDC func, shift     no unmatched object             no unmatched object
GDS                 125,790 instances, 149 masters  2,316,940 instances, 152 masters
==================  ==============================  ==============================

3 Broken copies
===============

Each check was shown to fail on a copy of the tile's set with one fault.
The table gives the fault and the line on which the read-back failed.

==============  ===============================  ==========================================
Case            Fault                            Read-back
==============  ===============================  ==========================================
netlist_master  master of _24158_ renamed        STA-0198, module not found, black box
netlist_pin     pin A of _24158_ renamed         STA-0201, port A_RENAMED not found
spef_net        net _00001_ deleted              1 driver without parasitics at SS
sdc_port        core_clk renamed in the SDC      port 'core_clk_renamed' not found
gds_cell        cell BUFx4f_ASAP7_75t_R renamed  no cell BUFx4f_ASAP7_75t_R
==============  ===============================  ==========================================

4 Timing view against flat
==========================

The first wrapper added the reference register's flat arrival to the port
delays as it stood. In the wrapper the SDC's helper takes the view's own
clock pin as the reference, whose arrival includes the driving cell's
15 ps, and the flat arrival already held the same driver. The driver was
counted twice, so the mask inputs read 14.2 ps against 28.3 ps flat at SS.
The arrival is now taken behind the clock pin of the view.

With that mended, the SS inputs agreed within 1.5 ps, but the outputs of
``out_*`` read 78.1 ps against 50.2 ps flat and those of ``mask_*`` 97.8 ps
against 67.7 ps. The wrapper had left out the SDC's derates, on the
assumption that the view holds them. The input checks agree with or
without them, but the clock-to-output arcs agree only with them, so the
derates now stay in the wrapper.

At FF the outputs of ``out_*`` then read 14.9 ps of hold against 35.5 ps
flat. The flat path credits 22.9 ps of clock path that the reference
register (``u_output_unit.g_tile[9]...result[1]``) shares with the port
register, and the arrivals differ by 1.4 ps only. The view cannot see that
shared path, so the gap is now taken against flat timing with the credit
turned off, and the credit is reported beside it.

The comparison was first made in func mode alone, where the scan ports'
setup is false. Timed in shift as well, the scan_in setup found no path in
the view against 5973.3 ps flat at SS::

    FAIL  rr_core slow  shift scan  input  setup none from the view, 5973.3 ps flat

The views are written under the func SDC, whose setup false paths on the
scan ports had left the view with hold arcs only on scan_in. The views
session now takes those false paths back, which adds the 32 scan_in setup
arcs to each corner's view of the top (160 setup arcs, up from 128) and
changes no other line.

The table gives the judged gaps of the worst interfaces before and after.

=================================  =======================  ==========
Figure                             Before                   After
=================================  =======================  ==========
SS setup, ``mask_*`` inputs        -14.1 ps (driver)        +0.3 ps
SS setup, ``out_*`` outputs        +27.9 ps (derates)       -0.4 ps
FF hold, ``out_*`` outputs         -20.6 ps (credit)        +2.4 ps
SS setup in shift, scan_in         no path in the view      +0.3 ps
=================================  =======================  ==========

The largest gap of the final run is 3.3 ps, on the SS hold of the scan
outputs, which is recorded but not judged. The largest judged gap is
2.4 ps. The shared path credit reaches 25.9 ps (scan outputs at FF in
shift), so a user of the view sees up to that much less slack at the ports
than flat timing gives::

    PASS  rr_core slow  func  out   output setup 43.5 ps from the view, 50.2 ps flat less 6.4 ps shared path credit, gap -0.4 ps
    PASS  rr_core fast  func  out   output hold  14.9 ps from the view, 35.5 ps flat less 22.9 ps shared path credit, gap +2.4 ps
    PASS  rr_core slow  shift scan  input  setup 5973.6 ps from the view, 5973.3 ps flat less 0.0 ps shared path credit, gap +0.3 ps
    PASS  rr_core fast  func  ahb   input  hold  10.0 ps from the view, 10.3 ps flat less 0.0 ps shared path credit, gap -0.3 ps

5 Not checked
=============

- The paths between core_clk and hclk and from hresetn into core_clk,
  whose bounds ignore clock latency, and the core_rst_n port, which belongs
  to no interface.
- The tile's own view against its flat timing, and the TT view's timing,
  which is read back but not compared.
- The SDCs' reference registers lie inside each level. With the Liberty
  view alone, a user must replace them by the register's arrival, as the
  comparison does.
- A run from a clean checkout. The layout stages were not run again, and
  the target reaches them only through ``tile-final`` and ``core-final``.
