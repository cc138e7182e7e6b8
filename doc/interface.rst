.. ============================================================================
.. interface.rst         Ballast-BRC ports, stream format and registers
.. ============================================================================

###############################
Ballast-BRC Ports and Registers
###############################

==================
1 Ports of brc_top
==================

``brc_top`` takes samples on ``pix_``, sends coded slices on ``out_`` and is set
up through the AXI4-Lite slave on ``s_axil_``. Each port is sampled or driven at
the rising edge of the clock given below. Ports on ``axi_clk`` are sampled at
the core edges on which ``axi_clk`` rises (section 3.1).

======================  ====  ======  ============  ==========================================================
Port                    Dir   Width   Clock         Meaning
======================  ====  ======  ============  ==========================================================
``clk``                 in    1                     core clock, 1.188 GHz in ``func``, 100 MHz in ``shift``
``rst_n``               in    1       async         core reset, active low, synchronized inside
``axi_rst_n``           in    1       async         AXI reset, active low, synchronized inside
``axi_clk_en``          in    1       ``core_clk``  AXI clock phase, section 3.1
``pix_valid``           in    1       ``core_clk``  a quad is present
``pix_window_start``    in    1       ``core_clk``  first quad of a window, with ``pix_valid``
``pix_data``            in    56      ``core_clk``  quad, plane p (R, Gr, Gb, B) in bits [14p+13:14p]
``out_valid``           out   1       ``core_clk``  a beat is present
``out_ready``           in    1       ``core_clk``  the DMA takes the beat
``out_data``            out   128     ``core_clk``  beat, first lane word in [127:64]
``out_last``            out   1       ``core_clk``  last beat of a slice
``s_axil_awvalid``      in    1       ``axi_clk``   write address valid
``s_axil_awready``      out   1       ``axi_clk``   write address ready
``s_axil_awaddr``       in    12      ``axi_clk``   write byte address
``s_axil_wvalid``       in    1       ``axi_clk``   write data valid
``s_axil_wready``       out   1       ``axi_clk``   write data ready
``s_axil_wdata``        in    32      ``axi_clk``   write data
``s_axil_wstrb``        in    4       ``axi_clk``   byte enables of the write data
``s_axil_bvalid``       out   1       ``axi_clk``   write response valid
``s_axil_bready``       in    1       ``axi_clk``   write response ready
``s_axil_bresp``        out   2       ``axi_clk``   OKAY (0b00) or SLVERR (0b10)
``s_axil_arvalid``      in    1       ``axi_clk``   read address valid
``s_axil_arready``      out   1       ``axi_clk``   read address ready
``s_axil_araddr``       in    12      ``axi_clk``   read byte address
``s_axil_rvalid``       out   1       ``axi_clk``   read data valid
``s_axil_rready``       in    1       ``axi_clk``   read data ready
``s_axil_rdata``        out   32      ``axi_clk``   read data
``s_axil_rresp``        out   2       ``axi_clk``   OKAY (0b00) or SLVERR (0b10)
``scan_en``             in    1       ``core_clk``  scan shift enable, 0 in ``func``
``scan_mode``           in    1       static        1 in ``shift``, 0 in ``func``
``scan_in``             in    20      ``core_clk``  chain inputs, lane n on [4n+3:4n], spine on [19:16]
``scan_out``            out   20      ``core_clk``  chain outputs, tied low in the RTL and stitched after
                                                    synthesis
======================  ====  ======  ============  ==========================================================

===================
2 Ports of brc_lane
===================

``brc_lane`` is placed four times inside ``brc_top``, and lane p codes plane p.
Its ports are listed below. Lane inputs are registered before use, and lane
outputs come from registers.

======================  ====  ======  ============  ==========================================================
Port                    Dir   Width   Clock         Meaning
======================  ====  ======  ============  ==========================================================
``clk``                 in    1                     ``core_clk``
``rst_n``               in    1       ``core_clk``  synchronous reset, active low, from the spine's reset
                                                    pipeline
``smp_valid``           in    1       ``core_clk``  a sample is present
``smp_window_start``    in    1       ``core_clk``  first sample of a window, with ``smp_valid``
``smp_data``            in    14      ``core_clk``  sample of the lane's plane
``trial_valid``         out   1       ``core_clk``  one pulse per slice
``trial_size_a``        out   13      ``core_clk``  code bits of the slice at ``TRIAL_A``
``trial_size_b``        out   13      ``core_clk``  code bits of the slice at ``TRIAL_B``
``scale_valid``         in    1       ``core_clk``  one pulse per window, in window order
``scale_value``         in    8       ``core_clk``  final scale s of the window
``scale_recip``         in    20      ``core_clk``  reciprocal {e, RSM[f]} of s
``scale_window``        in    12      ``core_clk``  window index in the frame, for the header
``cfg_write``           in    1       ``core_clk``  write one entry of the pending copy
``cfg_addr``            in    7       ``core_clk``  entry, listed below
``cfg_data``            in    20      ``core_clk``  entry value
``cfg_load``            in    1       ``core_clk``  copy pending to active, one pulse at a frame boundary
                                                    while the lane is idle
``coded_valid``         out   1       ``core_clk``  a coded word is present
``coded_ready``         in    1       ``core_clk``  the spine takes the word
``coded_data``          out   64      ``core_clk``  coded word
``coded_last``          out   1       ``core_clk``  last word of a slice or drop entry
``stat_valid``          out   1       ``core_clk``  one pulse per window coded, in window order
``stat_coded_bits``     out   18      ``core_clk``  bits that the packer produced for the window, headers and
                                                    padding included
``stat_overflow``       out   1       ``core_clk``  one pulse for each slice lost whole or truncated
``scan_en``             in    1       ``core_clk``  scan shift enable
``scan_mode``           in    1       static        scan mode
``scan_in``             in    4       ``core_clk``  chain inputs
``scan_out``            out   4       ``core_clk``  chain outputs, tied low in the RTL
======================  ====  ======  ============  ==========================================================

A lane counts 4,096 samples per window from ``smp_window_start``, and the spine
sends ``smp_window_start`` exactly every 4,096 samples within a frame. The final
scales come in window order, one per window, after the window's last trial size.
``coded_`` follows the same valid/ready rule as ``out_`` (section 5), and a
slice or drop entry is always a whole number of 128-bit beats, that is an even
number of words. The pending copy is addressed as follows.

========  ========================================  ==============================
cfg_addr  Entry                                     cfg_data
========  ========================================  ==============================
0 to 63   RM[p] of the lane's plane, p = 8v + u     [15:0] RM[p], [19:16] 0
64        reciprocal of ``TRIAL_A``                 {e, RSM[f]} of ``TRIAL_A``
65        reciprocal of ``TRIAL_B``                 {e, RSM[f]} of ``TRIAL_B``
========  ========================================  ==============================

================================
3 Clocks and resets at the ports
================================

3.1 AXI clock
-------------

``axi_clk`` is ``core_clk`` divided by two at a clock gate, in phase with the
SoC's 594 MHz AXI fabric clock. ``axi_clk_en`` must be high in the core cycle
that ends one core period before each AXI rising edge, and low in the other
cycles. A flop registers it, and ``axi_clk`` rises on the core edge after the
one that registered it high and stays high for half a core period. While
``axi_clk_en`` toggles in each cycle, ``axi_clk`` rises at the start of each
core cycle in which ``axi_clk_en`` is high, as the cycle table below shows.

==============  ==============  ======  ==============  ======
Core cycle      c               c + 1   c + 2           c + 3
==============  ==============  ======  ==============  ======
``axi_clk_en``  1               0       1               0
enable flop     0               1       0               1
``axi_clk``     rises at start  low     rises at start  low
==============  ==============  ======  ==============  ======

``axi_clk_en`` must keep toggling during both resets, since the AXI reset is
synchronized on ``axi_clk``. In ``shift`` the gate passes all core edges.

3.2 Resets
----------

``rst_n`` resets the core and ``axi_rst_n`` the AXI slave and the register file.
Both may fall and rise at any time, alone or together, and each is synchronized
by two flops on its own clock. ``rst_n`` must stay low for at least 16 core
cycles and ``axi_rst_n`` for at least 8 ``axi_clk`` cycles (16 core cycles). In
the table below, n is the first edge of the domain's clock at which the reset is
sampled low and m the first at which it is sampled high.

=====  ======================  ==========================  ============================================
Reset  Takes effect            Ends                        At the ports while in reset
=====  ======================  ==========================  ============================================
Core   spine at edge n+2,      spine runs from edge m+2,   ``out_valid`` low, quads ignored, AXI4-Lite
       lanes at edge n+4       lanes from edge m+4         unaffected
AXI    at ``axi_clk`` edge     slave runs from             ``awready``, ``wready``, ``arready``,
       n+2                     ``axi_clk`` edge m+2        ``bvalid`` and ``rvalid`` low, samples and
                                                           ``out_`` unaffected
=====  ======================  ==========================  ============================================

``out_valid`` is low from edge n+2, so a beat transferred on ``out_`` at edge
n+1 or earlier belongs to the stream. Quads sampled from edge n+1 on are ignored, and the first quad observed after a
core reset is the one sampled at edge m+2. Nothing is coded before the first
frame boundary after a core reset, and the exact cycle is not visible at
``out_``. Everything in flight is discarded, and the output stream may stop
inside a slice.

The AXI master must hold its valid outputs low while ``axi_rst_n`` is low, as
AXI requires. A transfer whose response has not been taken when the reset takes
effect is abandoned. A request presented in the first cycle after ``axi_rst_n``
rises waits for its ready and then completes normally. An AXI reset alone does
not touch the core, which goes on coding with its active configuration, and a
core reset alone does not touch the AXI slave or the register file.

==============
4 Sample input
==============

The formatter presents one quad per cycle with ``pix_valid`` high, and
``pix_window_start`` high with the first quad of each window. There is no
back-pressure. Quads come in 8x8-block order per plane, and 4,096 quads make one
window of each plane.

A frame boundary is detected when ``pix_valid`` has been low for more than
``FRAME_GAP`` consecutive cycles, where values below 1,024 act as 1,024. Each
idle run gives one boundary. A new ``FRAME_GAP`` applies as soon as the loader
has copied it, and an idle run already longer than the new value gives its
boundary in the cycle after the copy finishes. Until the first copy after a core
reset the value 20,000 applies.

Coding runs from the first boundary at which ``CTRL.ENABLE`` is 1 to the first
boundary at which it is 0. In a coded frame the rules are these:

* Window 0 starts at the first quad with ``pix_window_start``, and quads before
  it are not coded.
* Later windows start every 4,096 quads by count. Further ``pix_window_start``
  pulses are only counted.
* A window cut short by the boundary is completed with samples of 8,192 in all
  four planes.
* ``STATUS.FRAME_ERR`` is set at the boundary if the number of
  ``pix_window_start`` pulses or of windows started differs from FW. Windows
  beyond FW are coded, with the rest of the budget as their target, capped
  like every window target (*Ballast-BRC Specification*, section 4.4).

After the boundary the encoder pads the last window, finishes coding the frame
and loads the next configuration. Quads that arrive before this work has
finished are ignored and set ``FRAME_ERR``. The vertical blanking must therefore
last at least ``FRAME_GAP`` + 12,288 cycles. Outside coded frames, quads only
restart the idle count.

The content of the coded slices follows the arithmetic of *Ballast-BRC
Specification*, sections 3 and 4, which the reference model implements bit for
bit.

==============
5 Coded output
==============

5.1 Beats and slices
--------------------

``out_`` is a valid/ready stream of 128-bit beats on ``core_clk``. A beat is
transferred at a rising edge at which ``out_valid`` and ``out_ready`` are both
high. Once ``out_valid`` is high, ``out_data`` and ``out_last`` hold until the
beat is transferred. ``out_ready`` may stay low for any number of cycles. The
merger sends at most one beat in two cycles.

Each slice of each lane leaves as a whole number of beats, with ``out_last``
high on its last beat. A beat holds two 64-bit words, the first in
``out_data[127:64]``. Word 0 of a slice is its header, which is thus the upper
word of the slice's first beat. The codes follow MSB first from bit 63 of word
1, and zero padding fills the last beat. A slice with b code bits takes
ceil((64 + b) / 128) beats, from 2 to 33. The header fields are listed below.

=======  ========  ==========================  ======================================
Bits     Field     Slice                       Header-only slice of a drop run
=======  ========  ==========================  ======================================
[63:56]  marker    0xB5                        0xB5
[55:54]  lane      lane index 0 to 3           lane index 0 to 3
[53]     drop      0                           1
[52:41]  window    window index in the frame   window of the first slice of the run
[40:36]  slice     slice index in the window,  slice of the first slice of the run
                   0 to 31
[35:28]  scale     final scale of the window   scale of the first slice of the run
[27:16]  reserved  0                           0
[15:0]   index     0                           i, 0 to n-1, position within the run
=======  ========  ==========================  ======================================

5.2 Order
---------

Slices leave in the order lane 0, 1, 2, 3, 0 and so on, one slice per turn, and
each lane's slices in window and slice order. The first slice after coding
starts is lane 0, window 0, slice 0. Frames follow each other without a
separator, and window index 0 marks the start of a frame. After a core reset the
stream starts again with a slice of lane 0.

5.3 Loss
--------

Because the input has no back-pressure, a lane whose FIFO is full loses data. A
lane's FIFO holds 128 beats. With ``out_ready`` held high and the FIFOs empty
at a window's start, a window whose slices take at most 19 beats each, 311,296
coded bits in total, is delivered without loss (*Ballast-BRC Specification*,
section 4.7). Every window target is capped at the 262,144 bits that the output
drains in one window (section 4.4 there), which leaves 49,152 bits for a window
whose bits are spread evenly over its slices. These rules hold in all cases:

* Each slice position of each lane appears at the output once and in order, as a
  whole slice, a truncated slice or a header-only slice.
* A truncated slice keeps its header and ends early, with ``out_last`` on its
  last kept beat.
* A run of n slices of one lane lost whole appears as n header-only slices of
  that lane, one per turn. Each is one beat, the header with drop = 1 and its
  index i in bits [15:0] followed by a zero word, with ``out_last`` high. Its
  window, slice and scale fields are those of the run's first slice, and entry i
  stands for the slice i positions after it.
* A run is reported even when no further slice of that lane follows.
* Each slice lost whole or truncated counts one event in ``OVF_COUNTn`` of its
  lane and sets ``STATUS.OVERFLOW``.

A run can hold up to 65,535 slices, about 8.4 million cycles of a stalled
output, and longer stalls are outside this specification. Which slices are lost
depends on the timing inside the lanes.

=================
6 AXI4-Lite slave
=================

The slave follows AXI4-Lite with a 12-bit byte address, 32-bit data and no PROT
signals. It carries out one write and one read at a time, and a write and a read
can proceed together. The master may present a write's address and data in
either order or together. A write is accepted in the cycle in which the later of
the two is taken, and it is carried out in the next ``axi_clk`` cycle. A read is
accepted when its address is taken, and it returns the register's value in the
next cycle. The master first samples the response at the second ``axi_clk`` edge
after the one at which the request is taken. A new address is taken only after the previous response of the same
kind has been taken. The slave holds ``bvalid`` and ``rvalid`` until the master
takes the response, and its ready outputs do not depend on the master's valid in
the same cycle.

Address bits [1:0] are ignored. Bits outside a register's fields read as 0 and
are ignored on writes. Only the bytes enabled by ``s_axil_wstrb`` are written,
and a write with no strobe set changes nothing. The response is SLVERR for an
access to an unmapped address, where a read returns 0, for a setting write while
``COMMIT`` is pending, and for a ``COMMIT`` with inconsistent scale settings.
All other accesses are answered with OKAY.

===========
7 Registers
===========

The register types are defined as follows.

=====  ================  ======================================================================
Type   Read              Write
=====  ================  ======================================================================
RW     value             stored
RW-S   value             stored, refused with SLVERR while ``COMMIT`` reads 1, applied by
                         ``COMMIT`` or a core reset
W1S    1 while pending   1 requests, 0 has no effect
RW1C   value             1 clears the bit, 0 has no effect
RO     value             ignored, OKAY
RC     value             clears the bytes that the strobes enable, whatever the data
=====  ================  ======================================================================

The register map is listed below with all fields. Registers of the AXI domain
are cleared by the AXI reset, and those of the core domain by the core reset.
``CTRL``, the settings and ``MATRIX`` are in the AXI domain. Unlisted addresses
in 0x000 to 0x3FC and 0x800 to 0xFFC are unmapped.

===================  ===================  ======  ===============  ====  ===========  ======  ==========================================
Offset               Register             Bits    Field            Type  Reset        Domain  Description
===================  ===================  ======  ===============  ====  ===========  ======  ==========================================
0x000                ``CTRL``             [0]     ``ENABLE``       RW    0            AXI     arms the encoder, sampled at each frame
                                                                                              boundary
0x000                ``CTRL``             [1]     ``COMMIT``       W1S   0            AXI     apply the current settings at the next
                                                                                              frame boundary, section 8
0x004                ``STATUS``           [0]     ``FRAME_ERR``    RW1C  0            core    window count differed from FW, or quads
                                                                                              came during end-of-frame work
0x004                ``STATUS``           [1]     ``OVERFLOW``     RW1C  0            core    a slice was lost whole or truncated in
                                                                                              some lane
0x004                ``STATUS``           [2]     ``NOFIT``        RW1C  0            core    a window was coded at ``SCALE_MAX`` above
                                                                                              its target
0x004                ``STATUS``           [8]     ``ARMED``        RO    0            core    ``ENABLE`` as seen by the core, 0 during a
                                                                                              core reset
0x004                ``STATUS``           [9]     ``CODING``       RO    0            core    1 from the boundary that starts coding to
                                                                                              the boundary that stops it, changes when
                                                                                              the work after the boundary has finished
0x004                ``STATUS``           [10]    ``TABLE_VALID``  RO    0            core    targets of the current frame come from the
                                                                                              previous frame's table, kept while coding
                                                                                              is off
0x008                ``FRAME_BUDGET``     [31:0]  B0               RW-S  0x1000_0000  AXI     bits per frame, capped at 196,608 FW when
                                                                                              applied
0x00C                ``FRAME_WINDOWS``    [11:0]  FW               RW-S  2,025        AXI     windows per frame, stored clamped to 2 to
                                                                                              2,048
0x010                ``FRAME_GAP``        [19:0]  gap              RW-S  20,000       AXI     idle cycles that end a frame, values below
                                                                                              1,024 act as 1,024
0x014                ``TRIAL_SCALE``      [7:0]   ``TRIAL_A``      RW-S  0x20         AXI     first trial scale
0x014                ``TRIAL_SCALE``      [15:8]  ``TRIAL_B``      RW-S  0x30         AXI     second trial scale
0x018                ``SCALE_LIMITS``     [7:0]   ``SCALE_MIN``    RW-S  0x00         AXI     finest scale the search may choose
0x018                ``SCALE_LIMITS``     [15:8]  ``SCALE_MAX``    RW-S  0xA0         AXI     coarsest scale the search may choose
0x020 + 4n           ``OVF_COUNTn``       [15:0]  count            RC    0            core    overflow events of lane n, saturating at
                                                                                              65,535
0x030                ``FRAME_COUNT``      [31:0]  count            RO    0            core    coded frames completed, wraps
0x034                ``LAST_FRAME_BITS``  [31:0]  bits             RO    0            core    coded bits of the last completed frame,
                                                                                              headers and padding included
0x400 + 0x100n + 4p  ``MATRIX``           [7:0]   M[p]             RW-S  16           AXI     matrix entry p = 8v + u of lane n, stored
                                                                                              as 16 when below 16
===================  ===================  ======  ===============  ====  ===========  ======  ==========================================

``FRAME_WINDOWS`` and the ``MATRIX`` entries are clamped after the enabled bytes
have been merged with the stored value. ``FRAME_BUDGET`` is capped at 196,608 FW
when it is applied, and reads back as written. A ``MATRIX`` entry is written
only when ``s_axil_wstrb[0]`` is set. ``OVF_COUNTn`` at 0x020, 0x024, 0x028 and
0x02C belongs to lane n. ``FRAME_COUNT`` and ``LAST_FRAME_BITS`` change when the
lanes have coded the last window of a frame. A coded frame without windows
counts, with ``LAST_FRAME_BITS`` 0.

==========================
8 Configuration and arming
==========================

Settings reach the coding only through ``COMMIT`` or a reset, and only at a
frame boundary, and a frame is coded with one configuration throughout. Writing
1 to ``CTRL.COMMIT`` starts a copy of all settings into the core, which finishes
within 2,048 core cycles. The copy becomes active at the first frame boundary
detected after it has finished, once the previous frame has been coded, and
``COMMIT`` then reads 0. While ``COMMIT`` reads 1, setting writes are refused. A
``COMMIT`` is refused unless
``SCALE_MIN`` <= ``TRIAL_A`` < ``TRIAL_B`` <= ``SCALE_MAX``. Settings that fail
this check and reach the core through the copy after a core reset give undefined
scales, and every slice is still coded and carries its scale. A ``COMMIT``
accepted before the first quad of a frame applies from the next frame, since a
frame lasts longer than the copy.

After a core reset the core copies the register file as it stands, committed or
not, and the copy becomes active at the first boundary after the reset. A
setting written during the core reset is therefore always included. After an AXI
reset the core copies the reset values, which become active at the first
boundary after that copy, and a pending ``COMMIT`` is withdrawn.

``CTRL.ENABLE`` is sampled at each boundary. Coding runs from a boundary at
which it is 1 to the next boundary at which it is 0. A core reset stops coding,
and if ``ENABLE`` is still 1, coding resumes at the first boundary after the
reset. The first frame after coding starts, after a core reset, or after a
change of FW is coded with targets split evenly over its windows
(``TABLE_VALID`` reads 0).

====================
9 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is as
follows. Where the order is free, the testbench must accept either outcome.

=========================================================================  ==============================================================================
Requests that meet                                                         Outcome
=========================================================================  ==============================================================================
AXI write and read to one address, accepted in the same ``axi_clk`` cycle  The read returns the value before the write, for ``RW1C`` and ``RC`` registers
                                                                           the value before the clear.
AXI read accepted in a later cycle than a write to the same address        The read returns the value after the write.
AXI write and read to different addresses in one cycle                     Independent. The slave carries out one write and one read at a time, and two
                                                                           writes or two reads do not meet.
Setting write and a frame boundary                                         No effect on the boundary. Settings change the coding only through ``COMMIT``
                                                                           or a core reset.
``ENABLE`` write and a frame boundary                                      The boundary uses ``ENABLE`` as the register file holds it when the boundary
                                                                           is detected. For a write accepted within 16 core cycles of the cycle in which
                                                                           the idle run at ``pix_valid`` passes ``FRAME_GAP``, the order is free.
``COMMIT`` and a frame boundary                                            A ``COMMIT`` accepted at least 2,064 core cycles before the idle run passes
                                                                           ``FRAME_GAP`` applies at that boundary. One accepted later applies at that
                                                                           boundary or the next, and the order is free.
Setting write while ``COMMIT`` is pending                                  Refused with SLVERR, nothing changes. ``COMMIT`` as it reads in the cycle in
                                                                           which the write is carried out decides.
``COMMIT`` write while ``COMMIT`` is pending                               OKAY, no second copy. The ``ENABLE`` bit of the write is stored.
``COMMIT`` write with inconsistent scale settings                          Refused with SLVERR. ``CTRL`` keeps both bits.
Sticky ``STATUS`` event and a clear of that bit                            The clear acts at the second core edge after the write is accepted, the edge
                                                                           at which a read accepted with it samples the register. An event at or after
                                                                           that edge leaves the bit set, and one before it is returned by such a read.
Overflow event and a clear of ``OVF_COUNTn``                               The clear acts at the same edge as for ``STATUS``. The count becomes the value
                                                                           that a read accepted with the write returns, with the strobed bytes zeroed,
                                                                           plus the events at or after that edge. An event in the cycle of a clear of
                                                                           both bytes thus reads 1.
Overflow events of several lanes in one cycle                              Each is counted in its own ``OVF_COUNTn``, and ``OVERFLOW`` is set.
FIFO write against a full FIFO and a drain in the same cycle               Room is counted at the start of the cycle, and the drained beat frees space
                                                                           only from the next cycle. Which slices are lost depends on internal timing,
                                                                           and section 5.3 holds in all cases.
Drop entry and the next slice of the same lane                             The drop entry goes first.
Core reset and the copy after an earlier core reset                        The copy restarts when the new reset ends. No partial copy is ever loaded.
Core reset while ``COMMIT`` is pending                                     ``COMMIT`` stays 1. The copy after the reset includes its settings, and
                                                                           ``COMMIT`` clears at the first boundary after the reset.
``COMMIT`` written during a core reset                                     As above.
``COMMIT`` accepted while the copy after a core reset runs                 The copy restarts and is loaded at the first boundary, and ``COMMIT`` clears
                                                                           there.
``COMMIT`` accepted after the copy after a core reset, or the reset        The copy restarts with the settings of the ``COMMIT``. A boundary that comes
values' copy after an AXI reset, has finished and before a boundary has    before it has finished waits for it, at most 1,800 cycles, loads it, starts
loaded it                                                                  the next frame, and ``COMMIT`` clears there.
Setting write during a core reset                                          Stored, and included in the copy after the reset.
Setting write after a core reset, while its copy runs, without ``COMMIT``  Stored. Whether the copy includes it is free. It applies for certain after the
                                                                           next ``COMMIT``.
Setting write after the copy after a core reset has ended, no ``COMMIT``   Stored. It reaches the coding only through the next ``COMMIT``.
Setting write after an AXI reset, without ``COMMIT``                       Stored, and not included in the copy of the reset values.
AXI reset while ``COMMIT`` is pending or its copy waits for a boundary     ``COMMIT`` is withdrawn and that copy is never loaded. The reset values are
                                                                           copied after the AXI reset and become active at the first boundary after the
                                                                           copy.
AXI reset while a boundary waits for a copy                                The boundary waits for the copy of the reset values and loads it.
AXI reset while the copy after a core reset runs                           The copy waits for the AXI domain to leave reset and then copies the reset
                                                                           values.
Quads during a core reset                                                  Ignored. No frame is coded before the first boundary after the reset.
Quads during an AXI reset alone                                            Coded as usual.
Quads during end-of-frame work                                             Ignored, and ``FRAME_ERR`` is set.
``out_`` stream and a core reset                                           The stream stops at a beat, possibly inside a slice. The next beat after the
                                                                           reset starts a slice of lane 0.
AXI access during a core reset                                             Carried out. Core-domain registers read 0, and writes to them are accepted
                                                                           with OKAY and have no effect.
AXI access during an AXI reset                                             Not accepted.
=========================================================================  ==============================================================================
