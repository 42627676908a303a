.. ==========================================================================
.. interface.rst : Daroca-RR ports, registers and ordering rules
.. ==========================================================================

======================================
Daroca-RR interface specification
======================================

1 Top-level ports
=================

``rr_core`` has the ports below. Every port except the clocks is timed
against core_clk or hclk as listed. ``L`` is the sizing parameter
``LANES``.

===============  =====  ======  ========  ================================================
Port             Dir    Width   Clock     Function
===============  =====  ======  ========  ================================================
core_clk         in     1                 core clock
core_rst_n       in     1       async     core reset, active low
hclk             in     1                 AHB-Lite clock
hresetn          in     1       hclk      AHB-Lite reset, active low
hsel             in     1       hclk      slave select
haddr            in     16      hclk      byte address
htrans           in     2       hclk      transfer type
hwrite           in     1       hclk      write
hsize            in     3       hclk      transfer size
hwdata           in     32      hclk      write data
hready           in     1       hclk      previous transfer done
hreadyout        out    1       hclk      transfer done
hresp            out    1       hclk      error response
hrdata           out    32      hclk      read data
mask_valid       in     1       core_clk  mask beat valid
mask_ready       out    1       core_clk  mask beat accepted
mask_first       in     1       core_clk  first beat of a run
mask_data        in     64      core_clk  eight pixels
out_valid        out    1       core_clk  output beat valid
out_ready        in     1       core_clk  output beat accepted
out_last         out    1       core_clk  last beat of a pass
out_data         out    32      core_clk  two intensities
scan_en          in     1                 scan shift enable
scan_in          in     32                scan chain inputs
scan_out         out    32                scan chain outputs
===============  =====  ======  ========  ================================================

A beat on ``mask_*`` or ``out_*`` is transferred in a cycle in which valid and
ready are both 1. ``out_valid``, ``out_last`` and ``out_data`` do not change
while ``out_valid`` is 1 and ``out_ready`` is 0. The mask source may withdraw
or change a beat that has not been accepted.

Scan chains 0 to 23 are the tiles' chains (tile ``t``, chain ``h`` on port
``2t + h``). Chains 24 to 29 are the top's core_clk chains and 30 and 31 its
hclk chains.

The scan ports serve only the tester. While ``scan_en`` is 0 no flip-flop
reads ``scan_in``, and ``scan_out`` carries no function: the tester drives
``scan_in`` and samples ``scan_out`` only while ``scan_en`` is 1, at the
shift clock of 100 MHz, within 30% of that period outside the core. In func
mode their setup is therefore not timed; their hold is timed in both modes.

2 AHB-Lite slave
================

2.1 Transfers
-------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are 1
at an hclk edge. IDLE and BUSY transfers get a zero-wait OKAY. Only 32-bit
transfers (``hsize`` = 2) at word-aligned addresses are supported. Every
other size, an unaligned address, an unmapped address and a write to a
read-only register get an ERROR response and have no effect. The slave
inserts wait states with ``hreadyout`` low while an access is carried out in
core_clk. An ERROR takes two cycles, the first with ``hreadyout`` low and
``hresp`` high, the second with both high. ``hrdata`` is valid in the last
cycle of an OKAY read and 0 otherwise. ``hreadyout`` is 1 while the slave is
idle.

An access is carried out in core_clk over the four-phase handshake. The
slave raises its request at edge T1, the hclk edge after the one that takes
the transfer, once the acknowledge of an earlier access has fallen.
The request is synchronized in two core_clk stages, the register block
enters its access state at the third core_clk edge after T1, and a register
write is carried out at the fourth (edge ``m``). A register read captures its
data at the same edge ``m``. The request is asynchronous to core_clk, so a
core_clk edge within a few tens of picoseconds of T1 may or may not count as
the first.

2.2 Register map
----------------

Registers are 32 bits wide. Unused bits read 0 and ignore writes.

=======  ==========  ======  ==================  ====================================
Offset   Name        Access  Reset               Fields
=======  ==========  ======  ==================  ====================================
0x0000   ID          RO      0x5252_00LL         ``LL`` is ``L`` in bits 7:0
0x0004   CTRL        WO      0                   bit 0 START (write 1); reads 0
0x0008   STATUS      RO/W1C  0                   bit 0 BUSY (RO), bit 1 DONE (RO),
                                                 bit 8 SAMPLE_ERR (W1C),
                                                 bit 21 OUT_STALL (W1C, release 1.3)
0x000C   CLIPPED     RO      0                   bits 14:0, full-scale intensities of
                                                 the current or last run (release 1.1;
                                                 reserved in release 1.0)
0x0010   PASSES      RW      floor(326 / L)      bits 6:0, passes a block
0x0014   FIRST_PASS  RW      0                   bits 8:0, first pass of the run
0x0018   SHIFT       RW      0                   bits 5:0, output shift ``n``
0x0020   WEIGHT0     RW      0                   bits 11:0, kernel weight 0
0x0024   WEIGHT1     RW      0                   kernel weight 1
0x0028   WEIGHT2     RW      0                   kernel weight 2
0x002C   WEIGHT3     RW      0                   kernel weight 3
0x0030   WEIGHT4     RW      0                   kernel weight 4
0x0034   WEIGHT5     RW      0                   kernel weight 5
=======  ==========  ======  ==================  ====================================

A CTRL write with bit 0 at 0 has no effect and answers OKAY. Writing 1 to
START while the core is idle starts a run with the settings in
PASSES, FIRST_PASS, SHIFT and WEIGHT0 to WEIGHT5. The settings are copied at
the start and hold for the whole run. START is answered with ERROR, and no
run starts, while BUSY is 1, when PASSES is 0 or above ``floor(326 / L)``, or
when FIRST_PASS is not below ``ceil(2048 / L)``. Writes to PASSES, FIRST_PASS,
SHIFT and the weights while BUSY is 1 are answered with ERROR and have no
effect. Reads are allowed at any time.

BUSY is 1 from the START write until the last beat of the run's last burst
has been accepted. DONE is set at that point and cleared by the next START.
SAMPLE_ERR is set when a weight-map entry with ``s`` = 15 is used, and
cleared by writing 1 to bit 8 of STATUS, which is allowed at any time. It is
set before the pass that uses the entry starts, and a set wins over a clear
at the same edge.

CLIPPED exists from release 1.1; in release 1.0 offset 0x000C is reserved as
stated below. Bits 14:0 count the intensities of the current or last run that
left the core at full scale (0xFFFF), whether the value saturated or was
exact. Bits 31:15 read 0. A beat counts when it is accepted on the output
port (``out_valid`` and ``out_ready`` both 1 at a core_clk edge). It carries
two intensities, so it adds 0, 1 or 2, and a beat that waits on
back-pressure counts once, at the edge that accepts it. An inactive column
reads 0 and never counts. A beat accepted at core_clk edge ``n`` is in
CLIPPED from edge ``n + 1`` on: the count lags the port by one core_clk
cycle, and a read whose data is captured at edge ``m`` gives the beats
accepted up to edge ``m - 2``. The last beat of a run sets DONE at the same edge that adds it to the
count, so whenever DONE reads 1, CLIPPED holds the run's final count. A run
renders one strip, at most 2,048 x 12 = 24,576 intensities, so the count
never wraps and has no saturation. The START that begins a run clears the
count, at the edge that clears DONE, and so does core reset; fabric reset
leaves it unchanged. Reads are allowed at any time. A write to CLIPPED has
no effect and is answered with ERROR, as a write to ID is (section 2.1).

OUT_STALL exists from release 1.3 and reads 0 in earlier releases. It shows
whether the output port was held off during a run. A stall is a core_clk
edge at which ``out_valid`` is 1 and ``out_ready`` is 0. A stall at port edge
``n`` sets OUT_STALL at edge ``n + 2``, because it is registered beside the
port and again half way across the core. A read whose data is captured at
edge ``m`` therefore gives the stalls up to port edge ``m - 3``. The last
stall of a run comes at least one edge before its last beat is accepted, and
DONE is set at the edge after that acceptance, so OUT_STALL is set no later
than DONE. Whenever DONE reads 1, OUT_STALL holds every stall of the run
that no clear has removed.

OUT_STALL is cleared by writing 1 to bit 21 of STATUS, which is allowed at
any time. The clear takes effect at the edge ``m`` that carries the write
out (section 2.1), as the clear of SAMPLE_ERR does. It removes the stalls of
port edges up to ``m - 3``. A stall at port edge ``m - 2`` or later is kept,
since the one at ``m - 2`` sets the bit at edge ``m`` and a set wins over a
clear at the same edge. A write with bits 8 and 21 both at 1 clears both
flags, and a write of 1 to bit 8 alone leaves OUT_STALL. Core reset clears
OUT_STALL and wins over a set at the same edge. START and fabric reset leave
it unchanged.

2.3 Memory map
--------------

The kernel grid and the weight map are mapped as 32-bit slices of their
128-bit words. Slice ``z`` is bits ``32z + 31 : 32z``.

===============  ============  =====================================================
Address          Memory        Decoding
===============  ============  =====================================================
0x4000-0x4FFF    Weight map    word ``haddr[11:4]``, slice ``haddr[3:2]``
0x8000-0xFFFF    Kernel grid   macro ``haddr[14:12]``, word ``haddr[11:4]``,
                               slice ``haddr[3:2]``
===============  ============  =====================================================

Offset 0x001C in the register range is reserved, and so is 0x000C in
release 1.0. A reserved offset reads 0, ignores writes and answers OKAY. Every other address outside 0x0000-0x0037 is
unmapped. A write replaces
its slice and leaves the other 96 bits of the word unchanged. An access to
either memory while BUSY is 1 is answered with ERROR and has no effect.

3 Mask and output streams
=========================

The content and order of both streams are given in the Daroca-RR
specification, sections 5 and 6. ``mask_ready`` is 0 while the core is idle,
while the core is in reset, while both buffers hold blocks that are not yet
rendered, and while the write queue is full. ``out_valid`` is 0 while the core
is in reset, and ``out_last`` is 0 whenever ``out_valid`` is 0.

4 Tile ports
============

``rr_tile`` has the ports below. Every input except core_clk, scan_en and
scan_in is registered at the pin (stage T0), and every output leaves from a
register. All ports are in core_clk.

=============  =====  =====  ==========================================================
Port           Dir    Width  Function
=============  =====  =====  ==========================================================
core_clk       in     1      clock
rst_n          in     1      synchronous reset from the top's reset pipeline, active low
tap_valid      in     1      a tap is present
tap_pass       in     1      first tap of a pass
tap_first      in     1      first tap (tap 0) of a sample
tap_last       in     1      last tap (tap 120) of a sample
tap_kernel     in     3      kernel of the tap
tap_sample     in     4      sample of the tap
tap_base       in     6      register-file entry read by lane 0
tap_re         in     10     real part, signed
tap_im         in     10     imaginary part, signed
pix_we0        in     1      write port 0 enable
pix_addr0      in     6      write port 0 entry
pix_data0      in     8      write port 0 pixel
pix_we1        in     1      write port 1 enable
pix_addr1      in     6      write port 1 entry
pix_data1      in     8      write port 1 pixel
par_valid      in     1      parameter write
par_addr       in     5      parameter address
par_data       in     14     parameter value
res_valid      out    1      a result is present
res_lane       out    4      lane of the result
res_data       out    16     result
scan_en        in     1      scan shift enable
scan_in        in     2      scan chain inputs
scan_out       out    2      scan chain outputs
=============  =====  =====  ==========================================================

The tile is in reset from the cycle after rst_n is first 0 at the pins to the
first cycle in which it is 1 again, and ignores its inputs in those cycles. A
result can still leave in the first two cycles with rst_n at 0.

The marks ``tap_pass``, ``tap_first`` and ``tap_last`` and the fields are read
only when ``tap_valid`` is 1. Within a pass the taps arrive on consecutive
cycles with ``tap_valid`` at 1, in the order of the Daroca-RR specification,
section 3.1.

4.1 Parameters
--------------

Parameter writes set the values below. Bits of par_data above the field
are ignored.

===========  ==========  =================================================
par_addr     par_data    Value
===========  ==========  =================================================
0 to L-1     13:0        lane ``j`` of the next pass: ``s`` in 13:10,
                         ``w`` in 9:0
16           3:0         active lanes of the next pass, 1 to ``L``
24 to 29     11:0        kernel weight ``par_addr - 24``
30           5:0         output shift ``n``
===========  ==========  =================================================

Lane values and the active-lane count written before a tap with ``tap_pass``
apply to the pass that this tap starts, and writes after it apply to the
next pass. A lane value or the active-lane count holds for later passes
until it is written again. Kernel weights and the output shift apply at once
and are written only while no pass is in the tile. A pass is in the tile
from the cycle of its tap_pass at the pins through the cycle of its last
result. Writes to other addresses are ignored. A tile reset clears the
active-lane count and keeps the register file, the lane values, the kernel
weights and the output shift.

4.2 Register file
-----------------

Lane ``j`` (``j`` below the active-lane count) multiplies the pixel in entry
``(tap_base + j) mod 64``. A pixel write at the pins in cycle ``x`` is seen by
a tap at the pins in cycle ``x`` or later and by none earlier. When both
ports write one entry in one cycle, port 1 wins.

4.3 Results
-----------

Each pass gives one result for each active lane, in any lane order, with
``res_lane`` the lane number and ``res_data`` as the Daroca-RR specification,
section 2.3, states. All results of a pass leave within 48 cycles after its
last tap was at the pins, and before any result of the next pass.

5 Meeting requests
==================

The outcome where requests meet on one address or resource is given below.

=======================================  ==========================================
Requests                                 Outcome
=======================================  ==========================================
Two register-file writes to one entry    port 1's pixel is stored
Register-file read during a write        the read sees the write (section 4.2)
Band write against a band read on one    the read goes first, the write waits in
macro                                    the queue; the buffers differ, so the
                                         data never mix
Mask beat with both buffers full         ``mask_ready`` is 0 until a buffer frees
AHB access to a memory while running     ERROR, no effect
AHB write to a setting while running     ERROR, no effect
START while running                      ERROR, no effect
Two host writes to one word              in AHB order, each a read-modify-write
Parameter write and tap_pass together    the write applies to the next pass
CLIPPED read while beats are accepted    the count of the beats accepted up to
                                         two edges before the read's capture
                                         edge (release 1.1)
CLIPPED write                            ERROR, no effect (release 1.1)
START and a full-scale strobe together   cannot meet: START is taken only while
                                         BUSY is 0, after the run's last beat
                                         has been counted (release 1.1)
SAMPLE_ERR set and clear at one edge     the bit stays set
OUT_STALL set and clear at one edge      the bit stays set (release 1.3)
OUT_STALL clear at edge ``m`` and a      the stall is kept for ``n >= m - 2`` and
stall at port edge ``n``                 removed for ``n <= m - 3`` (release 1.3)
OUT_STALL set and core reset at one      the bit is cleared (release 1.3)
edge
STATUS write with bits 8 and 21 at 1     SAMPLE_ERR and OUT_STALL both cleared
                                         (release 1.3)
STATUS read during a stall               the stalls up to three edges before
                                         the read's capture edge (release 1.3)
=======================================  ==========================================

6 Resets
========

6.1 Core reset alone
--------------------

Asserting core_rst_n resets the render logic, the register block (settings
to their reset values, flags cleared), the band writer (both buffers empty),
the output unit (both slots empty) and the tiles. From release 1.1 it also
clears CLIPPED, and from release 1.3 OUT_STALL. The memories keep their
contents. The hclk side keeps running. From the third core_clk edge after
core_rst_n falls until at least the third edge after it rises,
``mask_ready`` and ``out_valid`` are 0, since both come straight from
registers that the synchronized reset clears. Every access other than IDLE
and BUSY that is taken at an hclk edge after core_rst_n falls, up to the
second edge after it rises, gets ERROR. Accesses taken from the third edge
after the rise are carried out. An hclk edge within a few tens of
picoseconds of a change of core_rst_n may or may not count as the first
after it.

After a core reset the core is idle. The next run accepts mask beats only
from the next ``mask_first``, so the rest of a strip that was being sent is
dropped.

6.2 Fabric reset alone
----------------------

hresetn low at an hclk edge sets the hclk side idle at that edge, with
``hreadyout`` 1 and ``hresp`` 0. A transfer in its data phase is abandoned. A
memory or register write that had already been passed to core_clk can take
effect. Rendering, the streams and the settings are not affected, nor, from
release 1.1, CLIPPED, nor, from release 1.3, OUT_STALL. An access
in the first hclk cycle after hresetn rises is taken and carried out.

6.3 Accesses in flight
----------------------

An access whose address phase was taken before core_rst_n fell ends within
16 hclk cycles after core_rst_n falls with OKAY or ERROR. A write in flight
can take effect with either response. Either reset clears the handshake
state of both sides of the CDC.

6.4 Minimum lengths
-------------------

Each reset must be held low for at least 8 cycles of core_clk and 8 cycles
of hclk. This covers both synchronizers, the three-stage reset pipeline to the
tiles and the handshake.
