.. ============================================================================
.. plan.rst              Ballast-BRC specification and physical plan
.. ============================================================================

#########################
Ballast-BRC Specification
#########################

==========
1 Function
==========

Ballast-BRC codes the raw Bayer stream of a cinema camera so that each frame
fits a fixed media budget. The raw formatter delivers one 2x2 Bayer quad of four
14-bit samples per core cycle, without back-pressure. At the core clock of
1.188 GHz this is 4.752 Gsample/s, which carries 7680x4320 at 120 fps with its
blanking (4.75 Gsample/s).

Each color plane is coded in its own lane. The lane transforms 8x8 blocks with a
DCT, quantizes the coefficients and codes the levels with an adaptive
Golomb-Rice code. Two trial quantizers measure what each slice of 128
coefficients would cost at two scales while the coefficients wait in a buffer.
From these trial sizes the spine fits a power-law size model to each slice and
searches, for each window of 32 slices, the finest quantizer scale whose modeled
size meets the window's bit target. The targets are drawn from the previous
frame so that the frame lands on its budget. The lanes then code the buffered
window at the chosen scale, and the spine merges the four coded streams slice by
slice onto one 128-bit valid/ready output to the recording DMA. Settings are
made through an AXI4-Lite slave.

The design is hardened at two levels on ASAP7. The lane partition ``brc_lane``
is placed four times around the spine ``brc_top``, which holds all logic shared
between the planes. The planes are assigned to the lanes as follows.

====  =====  =============  ==========  ===========
Lane  Plane  pix_data bits  Position    Orientation
====  =====  =============  ==========  ===========
0     R      [13:0]         north-west  MY
1     Gr     [27:14]        north-east  R0
2     Gb     [41:28]        south-west  MY
3     B      [55:42]        south-east  R0
====  =====  =============  ==========  ===========

The ports, the registers and the rules seen at the ports are specified in
*Ballast-BRC Ports and Registers*.

The RTL is frozen at commit ``d421d82`` (merger ready from stored flags). A
later RTL change needs a reason from a report, a review or a failing test,
written in its commit message.

==================
2 Stream structure
==================

Samples arrive in 8x8-block order, and inside a block in raster order with row
y = 0 to 7 outer and column x = 0 to 7 inner. Plane p of each quad goes to lane
p, and a lane receives one sample of its plane in each cycle that carries a
quad. Rate control works on the units below, all counted per lane.

======  ==========  ================  ============================================================
Unit    Blocks      Samples per lane  Role
======  ==========  ================  ============================================================
Block   1           64                DCT
Slice   2           128               Rice adaptation restarts, trial size, slice header, unit of
                                      loss in the FIFO
Window  64          4,096             one quantizer scale and one bit target, 32 slices per lane
Frame   FW windows  4,096 FW          one budget and one configuration
======  ==========  ================  ============================================================

A 7680x4320 frame has 3840 x 2160 = 8,294,400 samples per plane, exactly 2,025
windows. FW is the ``FRAME_WINDOWS`` setting, 2,025 at reset and programmable
from 2 to 2,048. A window spans 32 slices in each of the four lanes, 128 lane
slices in all.

At 120 fps a frame period is 1.188 GHz / 120 = 9.9 million core cycles, of which
8.29 million carry a quad. Horizontal gaps in block order last at most about
5,300 cycles and the vertical blanking about 180,000. The spine finds frame
boundaries in the vertical blanking, since there is no frame-start input
(section 4.5).

================
3 Lane partition
================

3.1 Data flow and units
-----------------------

The lane has two paths. The trial path runs in step with the samples. The DCT
feeds both trial quantizers, whose size estimators report the code length of
each slice at ``TRIAL_A`` and ``TRIAL_B`` on the ``trial_`` port, and it writes
all coefficients into the coefficient buffer. The final path starts on a window
once the window's final scale has arrived on the ``scale_`` port and the
previous window has been read. It reads the buffer at one coefficient per cycle
through the final quantizer, the entropy coder and the bit packer into the
coded-slice FIFO, which drains through the ``coded_`` port. The coded size of
each window is reported on the ``stat_`` port. The final path never stalls,
because a full FIFO drops data instead of holding the coder (section 3.7).

Lane inputs are registered before use and lane outputs come from registers, and
these port registers stand within a few microns of their pins. Coefficients
leave the DCT in emission order i = 8u + v, with column u outer and row v inner,
and all later units work in that order. The matrix position p = 8v + u, which is
i with its two 3-bit halves swapped, is needed only to look up the matrix
reciprocal.

The units are listed below in data-flow order. A latency marked as set by the
RTL is fixed in the module and documented there.

====================  =========================  ==================================  ========================================
Unit                  Module                     Function                            Pipeline
====================  =========================  ==================================  ========================================
Sample input          ``lane_input``             port registers, sample, block and   port registers 1 cycle, counters set by
                                                 window counters                     the RTL
Forward DCT           ``lane_dct``               level shift, row pass, 64-word      one coefficient per cycle, a block's
                                                 transpose store, column pass        first coefficient after its last sample,
                                                                                     latency set by the RTL
Trial quantizer A, B  ``lane_trial_quant``       quantization at ``TRIAL_A`` and     6 cycles, reciprocal lookup and two
                                                 ``TRIAL_B``                         16x16 multiplies
Size estimator A, B   ``lane_rice_estimator``    Rice code length of each level,     slice size 4 cycles after the slice's
                                                 summed per slice                    last level
Coefficient buffer    ``lane_coef_buffer``       eight 256x64 macros, two windows    write reaches the macro 1 cycle after
                                                                                     its request, read data 3 cycles after
Final quantizer       ``lane_final_quant``       quantization at the window's final  7 cycles
                                                 scale
Entropy coder         ``lane_rice_coder``        Rice codes with escape, one per     4 cycles
                                                 cycle
Bit packer            ``lane_bit_packer``        slice header, codes into 64-bit     a beat leaves 2 cycles after the code
                                                 words, padding                      that completes it
Coded-slice FIFO      ``lane_slice_fifo``        one 64x256 macro, 4:1 gather, 1:4   macro read data 3 cycles after the
                                                 split, overflow rules               request, total set by the RTL
Configuration         ``lane_config``            pending and active copies of the    registered read, 1 cycle
                                                 reciprocal tables
====================  =========================  ==================================  ========================================

3.2 Forward DCT
---------------

The transform is the orthonormal 8x8 DCT in fixed point with 12-bit constants,
except that the column pass divides by two with rounding. The orthonormal
transform of full-scale 14-bit data reaches 8 x 8,191 = 65,528, which needs 17
signed bits. The halving keeps the coefficients in 16 signed bits, and the
quantizer matrices are defined on the halved transform. The definition below is
bit exact.

::

    C[k][n]  = round(4096 * c(k) * cos((2n + 1) * k * pi / 16))
               c(0) = 1 / sqrt(8),  c(k) = 1 / 2 for k > 0
    xs[y][x] = x[y][x] - 8192
    r[y][u]  = (sum over x of C[u][x] * xs[y][x] + 2048) >>> 12
    Y[v][u]  = sat16((sum over y of C[v][y] * r[y][u] + 4096) >>> 13)

Rounding in C is half away from zero, ``>>>`` is an arithmetic shift and sat16
clamps to the range -32,768 to 32,767. The constants are listed below.

===  ======  ======  ======  ======  ======  ======  ======  ======
k    n = 0   n = 1   n = 2   n = 3   n = 4   n = 5   n = 6   n = 7
===  ======  ======  ======  ======  ======  ======  ======  ======
0    1448    1448    1448    1448    1448    1448    1448    1448
1    2009    1703    1138    400     -400    -1138   -1703   -2009
2    1892    784     -784    -1892   -1892   -784    784     1892
3    1703    -400    -2009   -1138   1138    2009    400     -1703
4    1448    -1448   -1448   1448    1448    -1448   -1448   1448
5    1138    -2009   400     1703    -1703   -400    2009    -1138
6    784     -1892   1892    -784    -784    1892    -1892   784
7    400     -1138   1703    -2009   2009    -1703   1138    -400
===  ======  ======  ======  ======  ======  ======  ======  ======

The largest sum of \|C\| over a row of the table is 11,584 (k = 0 and 4), so
\|r\| never exceeds 23,168 and \|Y\| never exceeds 32,761. The saturation does
not act, but it stays in the definition. A flat block at 16,383 gives
Y[0][0] = 32,757 and a flat block at 0 gives -32,761.

A row's eight results need its eight samples, and a column's results need all
eight rows. A block's first coefficient leaves the DCT only after the block's
last sample. The column pass emits one coefficient per cycle while the row pass
works on the next block. The transpose store holds one block of 64 words,
written in the order in which the previous block is read, which puts each write
at or after the read of the same word.

3.3 Quantization
----------------

The scale index s has 8 bits, and the step multiplier is q = 2^(s/16). Sixteen
scale steps double the step. Each matrix entry M[p] has 8 bits and lies between
16 and 255, and the quantizer step at position p is M[p] / 16 x q. The division
is replaced by two rounded multiplies with reciprocals. The scale is split as
s = 16e + f, with e = s >> 4 and f = s & 15.

::

    RSM[f] = min(65535, round(65536 * 2^(-f / 16)))
    RM[p]  = min(65535, floor((floor(2^21 / M[p]) + 1) / 2))
    a      = |c|
    t      = (a * RM[p] + 32768) >> 16
    l      = (t * RSM[f] + 2^(15 + e)) >> (16 + e)
    level  = sign(c) * min(l, 32767)

RM[p] is 2^20 / M[p] rounded to nearest and capped. M = 16 gives 65,535, M = 32
gives 32,768 and M = 255 gives 4,112. The 16 scale mantissas are listed below.

==  ========  ===  ========
f   RSM[f]    f    RSM[f]
==  ========  ===  ========
0   65,535    8    46,341
1   62,757    9    44,376
2   60,097    10   42,495
3   57,549    11   40,693
4   55,109    12   38,968
5   52,773    13   37,316
6   50,535    14   35,734
7   48,393    15   34,219
==  ========  ===  ========

The reciprocal of a scale travels as the 20-bit value {e[3:0], RSM[f][15:0]}.
Both trial quantizers and the final quantizer use this function, at ``TRIAL_A``,
``TRIAL_B`` and the window's final scale. Each multiply is 16 by 16 bits with
stages of its own. The matrix reciprocal comes from a registered read of
``lane_config`` one cycle after the coefficient's position is presented, so the
coefficient waits one cycle for it.

3.4 Adaptive Golomb-Rice code
-----------------------------

Levels are coded with a Golomb-Rice code whose parameter k adapts from one code
to the next. The estimators and the coder share the definition below, and a
trial size is the code length that the coder would produce at that scale.

::

    m      = 2 * level           if level >= 0
             -2 * level - 1      otherwise
    c      = bit length of m     (0 for m = 0)
    k      = 0 at the first coefficient of every slice
    q      = m >> k
    code   = q ones, one zero, then the k low bits of m, MSB first    if q < 16
             16 ones, then m in 16 bits, MSB first                    otherwise
    length = q + 1 + k                                                if q < 16
             32                                                       otherwise
    k_next = (k + c) >> 1

m lies between 0 and 65,534, and c between 0 and 16. The update averages k with
the bit length of the last value, which makes k follow the local magnitude, and
k stays between 0 and 15. A code is 1 to 32 bits long. A slice's codes take 128
to 4,096 bits, which the estimators sum in 13 bits.

Only the 4-bit k is in a one-cycle loop. The magnitude class c is computed one
stage earlier from the registered level, and the length and the code one stage
later from the registered k.

3.5 Coefficient buffer
----------------------

The buffer holds 8,192 coefficients, two windows, in eight 256x64 single-port
macros. Four coefficients share a 64-bit word, with coefficient 4j + k of a
window in bits [16k+15:16k] of the window's word j. The word address a runs from
0 to 2,047, with the macro in a[10:8] and the row in a[7:0]. Window w uses words
1,024 (w mod 2) to 1,024 (w mod 2) + 1,023. Even windows are stored in macros 0
to 3 and odd windows in macros 4 to 7.

A free-running 2-bit phase counter orders the accesses. A word is written only
in phase 0 and read only in phase 2. The DCT output is gathered four
coefficients at a time, and a complete word waits in a pending register for the
next phase 0. A word completes at most once in four cycles and waits at most
three. One pending register is therefore enough, even when gaps in the input put
the gather out of step with the counter. The SRAM wrapper registers each request
at the macro's pin channel, and the macro itself is written at the clock edge
that ends phase 1 and read at the edge that ends phase 3. The cycle table below
shows group g of four cycles in steady state, with R(g) the word read in group
g.

=====  ========================  ========================  ========================
Phase  Request at the wrapper    Macro access at the edge  Wrapper read data
                                 that ends the cycle
=====  ========================  ========================  ========================
0      write of the gathered     none                      R(g-2), loading R(g-1)
       word, if one is complete
1      none                      write                     R(g-1)
2      read of R(g)              none                      R(g-1)
3      none                      read of R(g)              R(g-1)
=====  ========================  ========================  ========================

No macro sees more than one access in a cycle, and neither does the buffer as a
whole. The read data of a word is at the wrapper output from phase 1 to the
following phase 0. It is held in a select register for the four cycles from
phase 2 to phase 1, while its coefficients leave one per cycle.

A window is read once its final scale has arrived and the window before it has
been read. The final scale arrives within the trial pipeline and the 256-cycle
search budget after the window's last coefficient is written, about 300 cycles.
Window w + 2 reuses the words of window w, and its writes start only after the
4,096 coefficients of window w + 1. The read of window w therefore leads the
overwrite by at least 4,096 - 300 = 3,796 coefficients, and reads trail writes
by at most about 4,400 of the 8,192 coefficients.

3.6 Slice bitstream
-------------------

Each slice becomes a sequence of 64-bit words sent MSB first. Word 0 is the
slice header. The codes follow, packed MSB first from bit 63 of word 1, and zero
padding fills the slice to a whole number of 128-bit beats counted from the
header. A slice with b code bits takes 128 ceil((64 + b) / 128) bits. This
ranges from 256 bits for an all-zero slice (128 codes of one bit) to 4,224 bits
(33 beats) at 32 bits per code. The lane writes the header fields below.

=======  ========  ============================================================
Bits     Field     Value written by the lane
=======  ========  ============================================================
[63:56]  marker    0xB5
[55:54]  lane      0 (the merger inserts the lane index)
[53]     drop      1 in a drop entry, 0 in a slice
[52:41]  window    window index in the frame, from ``scale_window``
[40:36]  slice     slice index in the window, 0 to 31
[35:28]  scale     final scale s of the window
[27:16]  reserved  0
[15:0]   count     in a drop entry the number of slices lost whole, otherwise 0
=======  ========  ============================================================

A drop entry is one beat, a header with drop = 1 followed by a zero word. Its
window, slice and scale fields are those of the first slice lost. The merger's
changes to the header are given in *Ballast-BRC Ports and Registers*, section 5.

Only the packer's 6-bit bit position and its word parity are in a one-cycle
loop. The shift that places a code uses the registered position.

3.7 Coded-slice FIFO and overflow
---------------------------------

The FIFO is one 64x256 macro, which holds 128 beats of 128 bits in 64 entries
of two, with the last and drop flags of each beat in flops. Each beat is written
as it completes, together with the even beat of its entry, which is kept in a
register, so the macro needs no write mask. A slice that ends in the middle of
an entry does not wait for the next slice, and no beat waits for later data
before it can leave. A write takes the macro before a read.

On the way out an entry is read whole and split into 64-bit words. Two fetched
entries can wait ahead of the split register, one at the macro output, which
holds its read data until the next read, and one in the wrapper's output
register, and a fetch is issued while fewer than two are in flight or waiting.
The split register is therefore refilled in the cycle in which it drains, and
the lane sends one word in every cycle of its turn while its macro holds whole
entries, even when writes delay a fetch by a few cycles.

Because the input has no back-pressure, the FIFO drops data when the ``coded_``
port is held off for too long. These rules apply:

* A slice is admitted at its header if the FIFO has room for one beat, and for
  one more when a drop entry is pending. Otherwise the slice is lost whole.
* An admitted slice whose next beat does not fit is truncated. The rest of the
  slice is dropped, and the last beat written gets the last flag.
* The lane counts the slices lost whole and keeps the window, slice and scale of
  the first one. It writes one drop entry for them as soon as the FIFO has room
  and the packer is between slices, even when no further slice follows. A drop
  entry always goes ahead of the next admitted slice.
* Room is counted at the start of a cycle. A beat that leaves the FIFO frees its
  space from the next cycle on.
* ``stat_overflow`` pulses once for each slice lost whole or truncated.

A drop entry counts up to 65,535 slices. At one slice every 128 cycles this is
about 8.4 million cycles of a stalled output, and longer stalls are outside this
specification.

The coded size of a window on ``stat_coded_bits`` is the number of bits that the
packer produced for it, headers and padding included, whether or not the FIFO
kept them. One lane's window takes at most 32 x 4,224 = 135,168 bits, which
needs 18 bits.

3.8 Configuration copies
------------------------

``lane_config`` holds two copies of the lane's coding tables, pending and
active. Each copy holds the 64 matrix reciprocals RM[p] of the lane's plane and
the reciprocals of ``TRIAL_A`` and ``TRIAL_B``, 64 x 16 + 2 x 20 = 1,064 bits.
The spine writes the pending copy one entry per ``cfg_write``. One ``cfg_load``
pulse at a frame boundary, while the lane is idle, copies it into the active
copy. A frame is thus coded with one configuration throughout. The active copy
has two registered read ports, one for the trial quantizers and one for the
final quantizer.

=======
4 Spine
=======

4.1 Units
---------

The spine holds the units below. Its logic runs on ``core_clk``, except the AXI
slave and the register file in ``spine_regs``, which run on ``axi_clk``.

===============  =====================  ==================================================  ==============================
Unit             Module                 Function                                            Pipeline
===============  =====================  ==================================================  ==============================
Clock and reset  ``spine_clock_reset``  AXI clock gate and its enable flop, reset           synchronizers 2 cycles, then 2
                                        synchronizers, reset pipeline to the lanes, scan    stages to every lane
                                        bypasses
Sample input     ``spine_input``        ``pix_`` registers at the north end, frame          equal depth to every lane, set
                                        boundaries, arming, window counting, padding,       by the RTL
                                        sample pipeline
Scale search     ``spine_search``       slice models, model store with staging queue,       at most 256 cycles, section
                                        ``NUM_EVALUATORS`` evaluators, bracketing secant    4.3
                                        search
Window targets   ``spine_target``       2048x39 window table, frame accounting, target      one target per window, ready
                                        divider                                             before the window's search
Stream merger    ``spine_merger``       round-robin drain of the four ``coded_`` streams,   set by the RTL
                                        header edits, drop expansion, ``out_`` registers
Registers        ``spine_regs``         AXI4-Lite slave, register file, ``COMMIT``, loader  full copy in 1,800 cycles
                                        and its divider, ``cfg_`` writes, spine active
                                        settings
===============  =====================  ==================================================  ==============================

Trial sizes and final scales pass two register stages in the top in each
direction, the same number for all lanes. Samples get the same number of stages
to all lanes. The four lanes thus run in step, and their ``trial_valid`` and
``stat_valid`` pulses coincide. The south lanes' ``smp_`` buses and the north
lanes' ``coded_`` buses run about 160 um along the spine, and each gets a
register stage midway (section 6.2).

4.2 Size model
--------------

The search works in the log2 domain with 8 fractional bits. For slice j of a
window (0 to 31), SA_j and SB_j are the sums of ``trial_size_a`` and
``trial_size_b`` over the four lanes. Since a code has at least one bit, both
sums are at least 4 x 128 = 512. The conversions are defined as follows.

::

    log2fx(S), S >= 1:  n    = floor(log2 S)
                        frac = (S >> (n - 8)) & 255     if n >= 8
                               (S << (8 - n)) & 255     otherwise
                        L    = 256 n + frac
    exp2fx(L), L >= 0:  n    = L >> 8
                        frac = L & 255
                        S    = (256 + frac) << (n - 8)  if n >= 8
                               (256 + frac) >> (8 - n)  otherwise

Both use a linear mantissa and truncate, and exp2fx(log2fx(S)) is S cut to its
nine leading bits. The slice model and the window size at scale s are these.

::

    LA_j    = log2fx(SA_j),  LB_j = log2fx(SB_j)
    d       = TRIAL_B - TRIAL_A                       (1 to 255)
    inv_d   = floor(65536 / d)
    slope_j = max(0, ((LA_j - LB_j) * inv_d) >> 8)
    L_j(s)  = LA_j - ((slope_j * (s - TRIAL_A)) >>> 8),  clamped to 0 .. 6143
    W(s)    = sum over j of exp2fx(L_j(s)) + OVH
    WA      = sum over j of SA_j + OVH
    WB      = sum over j of SB_j + OVH
    OVH     = 16384

This is the power law log2 S(q) = log2 S_A - b (log2 q - log2 q_A), with the
exponent b = slope_j / 4,096. The slope is floored at zero, and a slice does not
grow with the scale. Trial sizes count code bits only, while a coded window also
carries a 64-bit header per lane slice and on average 64 bits of padding. OVH
adds these for the 128 lane slices of a window, 128 x (64 + 64) = 16,384 bits,
and modeled and coded sizes are then counted alike. WA and WB are exact sums,
and the search uses them as its points at ``TRIAL_A`` and ``TRIAL_B``.

The slice models are computed as the trial sizes arrive, one slice every 128
cycles at full rate, into a model store that holds one window. Slice 0 of the
next window arrives about 128 cycles and slice 1 about 256 cycles after the last
slice of the current window. A two-entry staging queue holds them until the
search releases the store.

4.3 Scale search
----------------

The search keeps a bracket (lo, hi), in which lo is a scale whose modeled size
exceeds the target T and hi a scale whose modeled size meets it. It starts from
the two trial points, or from ``SCALE_MIN`` or ``SCALE_MAX`` when T lies outside
them, and narrows the bracket with regula falsi steps. ``COMMIT`` guarantees
``SCALE_MIN`` <= ``TRIAL_A`` < ``TRIAL_B`` <= ``SCALE_MAX``, which
are written MIN, sA, sB and MAX below.

::

    if WA <= T:
        if sA == MIN:  choose (sA, WA)
        else:          w = W(MIN)
                       if w <= T:  choose (MIN, w)
                       else:       lo = (MIN, w), hi = (sA, WA)
    elif WB > T:
        if sB == MAX:  choose (sB, WB), nofit
        else:          w = W(MAX)
                       if w > T:   choose (MAX, w), nofit
                       else:       lo = (sB, WB), hi = (MAX, w)
    else:              lo = (sA, WA), hi = (sB, WB)

    repeat N_ITER times, skipping the step while s_hi - s_lo <= 1:
        step  = floor((W_lo - T) * (s_hi - s_lo) / (W_lo - W_hi))
        s_new = clamp(s_lo + step, s_lo + 1, s_hi - 1)
        w     = W(s_new)
        if w <= T:  hi = (s_new, w)
        else:       lo = (s_new, w)
    choose (s_hi, W_hi)

N_ITER is 5 for all values of ``NUM_EVALUATORS``. Each step interpolates
linearly between the bracket ends and keeps the new point strictly inside the
bracket. Since W_lo > T >= W_hi, the divisor is never zero. A flat or all-zero
window has equal trial sizes and so never forms a bracket from them. The chosen
scale is the finest evaluated scale that meets the target. If even ``SCALE_MAX``
misses it, the window is coded at ``SCALE_MAX`` and ``STATUS.NOFIT`` is set. The
chosen scale and its modeled size W_hi go to the target unit, and the scale with
its reciprocal and window index goes to the four lanes.

The search must deliver the final scale within 256 cycles, counted from the
cycle in which the last slice's trial size enters the top to the cycle in which
the scale enters the lanes' input registers. With E evaluators a window
evaluation takes ceil(32/E) cycles plus the evaluator depth D, which is four
stages and the adder tree. The step divider produces one quotient bit per cycle,
and with a quotient below 256 a division takes Q = 8 cycles. The search's control
adds 3 cycles before the first evaluation, 5 to each step and 3 after the last.
The budget breaks down as follows, with the model pipeline P of the last slice
set by the RTL. At E = 2 the RTL has P = 14 and D = 6.

========================================  ===================================  ========
Step                                      Cycles                               At E = 2
========================================  ===================================  ========
Top register stages, lanes to search      2                                    2
Model of the last slice                   P                                    14
Search start and finish                   6                                    6
Evaluation outside the trial points       ceil(32/E) + D                       22
Five steps                                5 (Q + ceil(32/E) + D + 5)           175
Top register stages and lane input        3                                    3
Total                                     36 + P + 6 (ceil(32/E) + D) + 5 Q    222
========================================  ===================================  ========

A larger E shortens each evaluation by more than its deeper adder tree adds, so
every allowed value of E fits the budget.

The latency is measured at the ports by the ``search`` run of the testbench,
which drives windows that all evaluate ``SCALE_MAX`` and then take five steps
and reads 222 cycles for each. The last slice's trial size enters the top 103
cycles after the window's last quad is sampled at the pins. When the lane's
buffer read and the merger are free, the window's first beat is offered on
``out_`` 30 + c cycles after its scale enters the lanes' input registers, where c
is the index of the code that completes word 1 of lane 0's slice 0.

4.4 Window targets
------------------

The frame budget B is the ``FRAME_BUDGET`` setting, capped so that the average
coded rate stays under 48 bits per cycle, B = min(``FRAME_BUDGET``, 196,608 FW)
with 196,608 = 48 x 4,096. The target of window w shares the unspent budget in
proportion to the sizes WA that the windows had in the previous frame. A trial
size at a fixed scale measures the picture and not the rate decision, and the
shares follow the content from frame to frame. The target is formed as follows.

::

    spent(w) = sum of coded(j) for j <= w - 2  +  modeled(w - 1)
               spent(0) = 0,  spent(1) = modeled(0)
    rem      = max(0, B - spent(w))
    P_w      = WA field of table[w mod 2048]
    S(w)     = floor(rem * P_w / P_rem)          if the table is valid and P_rem > 0
               floor(rem / max(1, FW - w))       otherwise
    T(w)     = min(S(w), 262144)

coded(j) is the sum of ``stat_coded_bits`` of window j over the four lanes, and
modeled(j) is W_hi at the chosen scale. Both count headers and padding. Window
w - 1 counts at its modeled size, because its coded size is not known when T(w)
is formed, and the difference is corrected when the coded size arrives. The
coded size of window w - 2 is produced about 4,400 cycles after its last sample
and the search of window w starts at least 8,192 cycles after it, which leaves
it always in time. rem stops at zero, and an overspent frame codes its remaining
windows at ``SCALE_MAX``.

The share S(w) is capped at 262,144 bits, because the merger drains
64 x 4,096 = 262,144 bits in the time of one window and the modeled sizes already
count the 16,384 bits of headers and padding that it drains with the codes. A
share above the cap is cut to it. Since spent counts only what the windows model
and code, the cut bits stay in rem for the windows that follow, and only a cut
in the last window of a frame is forgone. The cap bounds the modeled size, and a
window that codes above its model draws on the FIFOs (section 4.7).

P_rem is the previous frame's sum of WA from window w to its end. After the
search of window w, its table entry is written, P_w is subtracted from P_rem
(floored at zero), and WA(w) is added to the sum that becomes the next frame's
P_rem. The table entry holds the fields below.

=======  ====================
Bits     Field
=======  ====================
[19:0]   WA of the window
[27:20]  chosen scale
[28]     nofit
[38:29]  0
=======  ====================

WA is at most 32 x 4 x 4,096 + 16,384 = 540,672, which fits 20 bits. P_rem
reaches 2,048 x 540,672 = 1.107e9 and needs 31 bits. B is at most
196,608 x 2,048 = 402,653,184, which leaves rem x P_w in 49 bits, S in 29 and
T in 19. One division per window is made by a sequential divider, which has the
whole window to finish, and the cap is applied as the quotient is registered.
The entry of window w is read when its target is formed and written after its
search, and each entry is read before it is overwritten.

At a frame boundary the table becomes valid for the next frame only if coding
ran for the whole ending frame, exactly FW windows were coded, and the load at
this boundary did not change FW. Otherwise, and after a core reset, the next
frame is split evenly.

The frame total follows from these rules. For the last window N - 1, with
rem > 0, the share is the whole remainder, so

::

    total - B = e(N - 2) + e(N - 1) - (T(N - 1) - modeled(N - 1))
                - (rem(N - 1) - T(N - 1))

where e(j) = coded(j) - modeled(j). A frame therefore exceeds its budget only by
the model errors of its last two windows. It falls short only by those errors,
by the last window's margin under its target and by the cut of the last window,
which is zero unless its remainder exceeds the cap.

4.5 Frames and arming
---------------------

A frame boundary is a run of more than ``FRAME_GAP`` consecutive cycles without
``pix_valid``, with values below 1,024 acting as 1,024. Horizontal gaps last at
most about 5,300 cycles and the vertical blanking about 180,000, and the reset
value of 20,000 lies well between them. Each idle run gives one boundary, in the
cycle in which it passes ``FRAME_GAP``.

``CTRL.ENABLE`` is a level. Coding runs from the first boundary at which
``ENABLE`` is 1 until the first boundary at which it is 0. An encoder frame thus
coincides with a sensor frame, whenever software arms the encoder. In a coded
frame, window 0 starts at the first quad with ``pix_window_start``. Later
windows start every 4,096 quads by count, and the ``pix_window_start`` pulses
are only counted. The spine sends each lane the samples and window starts of the
coded frames only.

At the boundary that ends a coded frame, a window cut short is completed with
samples of 8,192 (mid grey, zero after the level shift). ``STATUS.FRAME_ERR`` is
set if the number of ``pix_window_start`` pulses or of windows started differs
from FW. Windows beyond FW are still coded, with the remaining budget as their
target. The spine then waits for the search to finish all windows and for the
lanes to code them, and loads the next configuration (section 4.6). Quads that
arrive before this end-of-frame work has finished are ignored and set
``FRAME_ERR``. The work takes at most 4,096 cycles of padding, about 4,400
cycles to code the last window, and the load. The sensor's blanking must
therefore exceed ``FRAME_GAP`` by 12,288 cycles, which the real blanking of
about 180,000 cycles does by far.

A core reset stops coding. If ``ENABLE`` is still 1, coding starts again at the
first boundary after the reset ends.

4.6 Configuration commit
------------------------

The register file on ``axi_clk`` holds the master copy of the settings. The core
keeps pending and active copies, the lanes in ``lane_config`` and the spine in
``spine_regs``, and only the active copies are used for coding. The loader on
``core_clk`` copies the register file into the pending copies and converts on
the way. It computes inv_d and RM[p] for the 256 matrix entries with its
divider, and the 20-bit reciprocals of ``TRIAL_A`` and ``TRIAL_B`` from the RSM
table. A full copy takes 1,800 cycles, within the 2,048 cycles given in
*Ballast-BRC Ports and Registers*, section 8.

Software requests a copy by writing 1 to ``CTRL.COMMIT``. While ``COMMIT`` reads
1, setting writes are refused, which keeps later writes out of the copy. At the
first frame boundary after the copy has finished, once the lanes are idle, the
loader pulses ``cfg_load`` in all four lanes, loads the spine's active settings
in the same cycle, and clears ``COMMIT``. A boundary that comes while the copy
is still running leaves the active copies alone, and no frame is coded with a
partial configuration. The exception is a copy started by a ``COMMIT`` that
threw away a finished copy that no boundary had loaded, the first copy after a
core reset or the reset values' copy after an AXI reset. A boundary then waits
for the new copy, at most 1,800 cycles, loads it and starts the next frame,
which the end-of-frame time of section 4.5 covers. A ``COMMIT`` with
inconsistent scale settings is refused, since the search needs
``SCALE_MIN`` <= ``TRIAL_A`` < ``TRIAL_B`` <= ``SCALE_MAX``. ``FRAME_GAP`` is
not a per-frame setting and takes effect as soon as a copy has finished.

After a core reset the loader copies the register file as it stands, committed
or not, and the copy becomes active at the first boundary. Until that copy has
finished the reset value of ``FRAME_GAP`` applies. The first boundary thus comes
after that copy has finished and finds it complete. Setting writes do not
restart the copy, so a write made after it has finished reaches the coding only
through a ``COMMIT``. A ``COMMIT`` that was pending through the reset stays 1
and clears at that first load. A new ``COMMIT`` restarts the copy from its first
step, the first boundary waits for it as above, and the copy that is loaded
includes all writes made before the ``COMMIT``.

While the AXI domain is in reset, the loader holds its copy at the first step
and loads nothing. An AXI reset clears ``CTRL``, which withdraws a pending
``COMMIT``. When the AXI domain leaves reset, the loader copies the register
file's reset values, which become active at the first boundary after the copy.
They are taken from constants and not from the register file, so no write made
after the reset enters the copy. The outcomes where these requests meet are listed in *Ballast-BRC Ports and
Registers*, section 9.

4.7 Stream merger
-----------------

The merger drains the four lanes' ``coded_`` streams one slice at a time, in the
order lane 0, 1, 2, 3, 0 and so on. It waits for the lane whose turn it is. The
slices of one position thus leave in lane order, and a frame starts with lane 0.
It writes the lane index into header bits [55:54]. A lane's drop entry for n
slices becomes n header-only slices of that lane, one per turn, each one beat
with drop = 1 and its index 0 to n - 1 within the run in bits [15:0]. The entry
stays at the head of its lane for the n turns and is taken on the last. Each
slice of each lane keeps its place at the output, whether it was kept, truncated
or lost.

Two 64-bit lane words form one 128-bit beat, the first in ``out_data[127:64]``.
The output register takes a new beat only while it is empty. ``out_ready`` then
reaches nothing but the valid flag, and the merger sends at most one beat in two
cycles, 64 bits per cycle. The budget cap of 48 bits per cycle leaves a third
more capacity than the average rate.

Each lane codes the 32 slices of a window one after the other, one every 128
cycles, and the merger sends the window's 128 slices in the order slice 0 of
lanes 0 to 3, then slice 1 of lanes 0 to 3, and so on. The output thus follows
lane 0's first slice while it is coded, and the FIFOs take up the difference
between coding and drain. With slices of k beats, a slice position takes 8k
cycles to send against the 128 cycles in which it is coded, so for k above 16
each lane's FIFO grows by about k - 16 beats a position, most in lane 3, which
is served last. A lane holds 128 beats in its macro and up to 8 more in its
split register, its two waiting entries and its coded stage in the spine. With
``out_ready`` held high and the FIFOs empty at a window's start, a window whose
128 slices take at most 19 beats each, 311,296 bits with headers and padding,
is therefore delivered without loss. At 20 beats in every slice, 327,680 bits,
lane 3 overflows near the end of the window. Windows with slices that differ by
at most one beat are delivered up to 316,672 bits and lose a slice at 319,360
bits in the ``budget`` run of the testbench. The margin above the target cap of
262,144 bits (section 4.4) is thus 49,152 bits for a window whose bits are
spread evenly over its slices, and less for a window whose bits gather in a few
slices.

==========================
5 Clocks, resets and modes
==========================

5.1 Clocks
----------

Both clocks come from one tree, and transfers between them are timed as
synchronous paths.

============  ======================  ==========================  ==================================
Clock         Source                  Period                      Logic
============  ======================  ==========================  ==================================
``core_clk``  port ``clk``            0.8417 ns (1.188 GHz) in    lanes, spine datapath, loader,
                                      ``func``, 10 ns in          core-domain status
                                      ``shift``
``axi_clk``   AXI clock gate,         1.6834 ns (594 MHz)         AXI4-Lite slave and register file
              ``core_clk`` divided
              by 2
============  ======================  ==========================  ==================================

The SoC's AXI fabric runs on its own 594 MHz clock, divided from the same core
clock, and the encoder takes the phase from the SoC's clock controller through
``axi_clk_en``. The input is high in the core cycle that ends one core period
before each AXI rising edge. A flop that is not reset registers it and drives
the enable of ``brc_clock_gate``. ``axi_clk`` then rises on the core edge after
the one that registered ``axi_clk_en`` high, in phase with the fabric clock. The
gated clock is high for half a core period, a 25% duty cycle. Since neither the
gate nor its enable flop is reset, ``axi_clk`` runs through either reset as long
as the SoC keeps toggling ``axi_clk_en``. In ``shift`` the gate's test enable,
driven by ``scan_mode``, passes all core edges.

5.2 Resets
----------

There is one reset for each clock domain. Each reset port passes through
``brc_reset_sync``, two plain flops on the domain's clock without an
asynchronous clear. Both edges of the reset thus reach the logic on a clock
edge, two cycles after the port. All other registers use a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. Registers without a
reset hold data qualified by a valid bit that is reset. The synchronizer flops
and the AXI clock gate's enable flop are the only other flops without one.

=====  ==============  ======================  ==================================  ========================
Reset  Port            Synchronized on         Clears                              Keeps
=====  ==============  ======================  ==================================  ========================
Core   ``rst_n``       ``core_clk``, then 2    spine datapath, loader, lanes,      register file, ``CTRL``,
                       stages to each lane's   arming state, core-domain status    ``axi_clk``
                       ``rst_n``               and counters, table validity
AXI    ``axi_rst_n``   ``axi_clk``             AXI slave, register file with       all logic on
                                               every setting and ``CTRL``          ``core_clk``, active
                                                                                   copies, status
=====  ==============  ======================  ==================================  ========================

A core reset alone stops coding and discards everything in flight. The output
stream stops at a beat, possibly inside a slice, and samples are ignored. The
AXI slave goes on answering, setting writes are stored, and core-domain status
reads as its reset value. When the reset ends, the loader copies the register
file, and coding starts again at the first boundary if ``ENABLE`` is still 1,
with targets split evenly because the table is no longer valid.

An AXI reset alone returns the settings and ``CTRL`` to their reset values and
abandons any AXI transfer in progress. The core goes on coding the current frame
with its active configuration. Because ``ENABLE`` now reads 0, coding stops at
the next boundary, and the reset values become active at the first boundary
after the loader has copied them.

Both resets together do both. The AXI domain leaves reset a few core cycles
after the core when both ports rise together, and the loader waits for it, so
the copy takes the reset values.

``rst_n`` must stay low for at least 16 core cycles and ``axi_rst_n`` for at
least 8 ``axi_clk`` cycles, which are also 16 core cycles. The synchronizer
delays both edges by the same two cycles. The reset seen by the logic is as long
as the one at the port, less at most one cycle lost in sampling an edge that
falls between clock edges. The two added cycles shift the reset but do not
shorten it. The logic needs the cycles below.

==========================================================================  ===========
What the reset must clear                                                   Core cycles
==========================================================================  ===========
Registers with a synchronous reset                                          1
SRAM request registers, which are not reset and follow their reset drivers  1 more
SRAM reads in flight, from request to read data                             3
Status transfers to the AXI domain, held for one ``axi_clk`` cycle          2
Sampling of an edge that falls between clock edges                          1
Longest chain, sampling and SRAM reads                                      4
==========================================================================  ===========

The longest chain needs 4 core cycles, and 16 cycles leave a margin of four
times. The 2-stage reset pipeline to the lanes shifts their reset by two cycles
and does not shorten it either. The AXI domain needs one ``axi_clk`` cycle for
sampling and one for its handshake and register flops, and the loader sees its
reset in the next core cycle. Eight ``axi_clk`` cycles leave the same margin.
Both lengths hold whatever the phase of ``axi_clk`` at the reset edges. The port
timing of each reset is given in *Ballast-BRC Ports and Registers*, section 3.

5.3 Modes and DFT
-----------------

The design is timed in two modes. In ``func``, ``scan_mode`` and ``scan_en``
are held at 0. In ``shift``, ``scan_mode`` is held at 1 by case analysis and
``scan_en`` is a timed input, so shift and capture cycles are both timed at the
10 ns shift period. In ``shift`` the AXI clock gate passes every core edge and
the reset synchronizers are bypassed by the raw ``rst_n`` and ``axi_rst_n``.
Every flop is then clocked from ``clk`` and controlled from the ports.

The design has full scan. Every flop is on a chain except the four flops of the
two reset synchronizers, stages ``stage1`` and ``stage2`` of
``u_clock_reset/u_core_reset_sync`` and ``u_clock_reset/u_axi_reset_sync``.
The ``axi_clk_en`` flop is on a chain, and the lane has no synchronizer, so all
of its flops are on chains. The scan ports stand in the RTL with ``scan_out``
tied low, and scan is inserted in the back end in two steps:

* After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of
  the same drive and threshold under the same name. The ASAP7 scan flop has only
  an inverted output (QN), so a chain inverts once for each flop.
* After global placement, the chains are stitched by location. The flops are
  split along the pin edge into one strip for each chain, equal in count, and
  each strip is walked in bands away from the pin edge and back, so that the
  chain starts and ends near its pins. The flops of each clock domain form one
  piece of a chain, and a ``DLLx1`` lockup latch, which is transparent while its
  clock is low, is inserted where a spine chain passes between ``axi_clk`` and
  ``core_clk`` flops.

The chains are listed below, with the lengths stitched in runs L6 (lane) and
T6 (top).

================  ======  ====================  ==============  ==================
Part              Chains  Flops per chain       Lockup latches  Top ``scan_in``
                                                                and ``scan_out``
================  ======  ====================  ==============  ==================
lane n            4       2,236 or 2,237        none            [4n+3:4n]
                          (8,945 in all)
spine             4       1,930 (7,720 in all)  1 per chain     [19:16]
``brc_top``       20      1,930 to 2,237        4               [19:0]
================  ======  ====================  ==============  ==================

The flop counts, and with them the chain lengths, are set by the RTL. A spine
chain is about 14% shorter than a lane chain (1,930 against 2,237), and the 20 chains of the top are
balanced within 10% at each level but not across the two levels. The lane
chains set the test time. A load or unload takes 2,237 shift cycles, 22.4 us at
100 MHz.

Clock gating is used throughout. Register groups that share a load enable are
clocked through ``brc_clock_gate``, which wraps the ASAP7 integrated clock gate,
and synthesis infers further gates from load enables. Synthesis ties the test
enable of its own gates low, and the scan stage joins it to ``scan_en`` like
that of the wrapper gates, so every gated flop shifts. The AXI clock gate is
the only gate whose test enable is ``scan_mode``.

The implementation flow times ``func`` and leaves ``scan_en`` free for hold
only (``free_scan_enable``). Hold is therefore repaired on every shift path into
a scan input, and the setup of the enable's fanout is judged in ``shift`` at
10 ns, not at the core period. The chains are checked by the scan flush
simulation (``scripts/scan_flush.sh``), which shifts through every chain of a
level's netlist in Icarus and checks each element against the chain report
that the stitch writes.

===========
6 Floorplan
===========

6.1 Lane
--------

The lane outline is sized so that the final layout has a utilization of 56%,
counted as standard-cell, tap and macro area over core area, with an aspect
ratio of 1.2. The floorplan takes the cell area from the synthesized netlist and
counts every flop at the size of its scan twin, since the scan swap follows the
floorplan (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``). The
cells that the back end adds (clock tree, repair buffers and taps) are allowed
for by a growth factor of 1.065 on the cell area (``backend_growth``). The L6
outline follows from these figures.

==============================================  ====================================
Item                                            L6
==============================================  ====================================
Synthesized cells (42,647)                      6,112.0 um2
Same, 8,945 flops at scan size                  6,764.1 um2
Times the growth factor of 1.065                7,203.7 um2
Macros, 8 x 702.2 + 1,556.1                     7,174.0 um2
Core at 56%, (7,203.7 + 7,174.0) / 0.56         25,674 um2
Core on the grid at aspect 1.2                  2,709 sites of 0.054 um by 650 rows of
                                                0.27 um, 146.286 x 175.500 um
Die with a 2.16 um margin on each side          150.606 x 179.820 um, aspect 1.194
==============================================  ====================================

The utilization measured on L6 by the project's floorplan check is listed below.
The placed lane stands below 56% by the room held for the back end.

==============================  ======  ==========  ========  ===========
Database                        Cells   Cell area   Taps      Utilization
==============================  ======  ==========  ========  ===========
Placed, after timing repair     42,170  6,803.8     77.0      54.74%
After clock tree and repair     47,592  7,500.1     77.0      57.46%
==============================  ======  ==========  ========  ===========

After the clock tree the lane is over the 56.5% that still rounds to 56%. The
cells added after synthesis and the taps take 813 um2 where the factor allows
440 um2, because the hold repair inserted 3,969 buffers (section 7.1). The
growth that L6 shows is (7,500.1 + 77.0) / 6,764.1 = 1.120, and its routed
lane read 57.82%.

Run L7 took a growth of 1.13, which gave a die of 152.820 x 182.520 um
(27,893 um2, under the 28,000 um2 goal). Its chains ordered by clock branch
and its tighter clock balance halved the hold buffers, so the routed lane
grew by only (7,337.4 + 78.3) / 6,764.1 = 1.096 and read 55.13%, under the
window. A growth of 1.10 centers the next outline in it.

The abstract is drawn in R0 with all signal pins on its west edge, alternating
between M4 and M6, and with its supply pins on M6 over the whole lane. Signals
are routed on M2 to M6 and clocks on M4 to M6. ``clk`` stands at the middle of
the edge, 90.8 um above the lower edge, to give all placements the same clock
entry. The pin groups are ordered from north to south as listed below.

==================  ====================================================  =====
Group               Signals                                               Pins
==================  ====================================================  =====
``smp_``            valid, window start, 14-bit sample                    16
``cfg_``            write, 7-bit address, 20-bit data, load               29
``trial_``          valid, two 13-bit sizes                               27
``scale_``          valid, 8-bit scale, 20-bit reciprocal, 12-bit window  41
``clk``, ``rst_n``  clock and synchronous reset                           2
``stat_``           valid, 18-bit coded size, overflow                    20
``scan_``           enable, mode, 4 in, 4 out                             10
``coded_``          valid, ready, 64-bit data, last                       67
Total                                                                     212
==================  ====================================================  =====

The 113 pins above ``clk`` are spread over the 87.8 um between ``clk`` and the
top of the core, 0.78 um apart, and the 98 below it 0.90 um apart. Pin access
does not constrain the lane.

The eight buffer macros stand in two rows of four along the north and south
edges at the east end, all in R0 with their pins facing west. Each has a
5.508 um routing channel on its pin side that takes no cells, and a 1.08 um
halo. Row pieces shorter than 13.5 um are removed, since they cannot hold a tap.
A macro row takes 4 x (16.72 + 5.508) = 88.9 um of the 146.3 um core width and
leaves 57.4 um at the west end. The rows are 42 um tall, and the band between
them is 89.8 um tall.

The FIFO macro sits at the west end of that band, 15.12 um in from the core
edge, so that its gather and split registers and the ``coded_`` port registers
share the strip between it and the pins. Each macro input is driven from a
register at the mouth of its pin channel, within 45 um of the pin, and each
macro output is registered before any logic. The DCT and the trial units sit in
the north-west next to the ``smp_`` pins, the buffer control in the band between
the macro rows, and the final quantizer, coder and packer in the south-west
corner, near the ``coded_`` pins.

6.2 Top
-------

The spine runs north to south between two columns of lanes. Lanes 0 and 2 are
placed MY on the west side and lanes 1 and 3 R0 on the east side, and all four
pin edges face the spine. MY keeps the north-to-south pin order, and each pin
group stands at the same height in both lanes of a row. The north lanes start on
the first multiple of 0.192 um (a common M4 and M6 track) at least 2.16 um above
the south lanes, which keeps their pins on the top's tracks. The channel between
the north and south lanes is therefore 2.196 um, within the 8 um limit.

The spine width is not capped. The 2048x39 table stands upright at the die's
center in a column that also holds a 5.508 um routing channel and a 1.08 um halo
on each side, 20.33 + 2 x (5.508 + 1.08) = 33.5 um wide. Beside it the spine
holds the top's cells at 45% utilization. With 5,175.6 um2 of cells at
synthesis (T5) and a die 362.07 um tall, this needs
(5,175.6 / 0.45 + 33.5 x 166.6) / 362.07 = 47.2 um, which the east lanes' 0.192 um
step rounds up to a spine of 47.346 um. The die is rounded up to whole sites
and rows, and the core equals the die. The T5 outline is listed below.

==============  ======  ============  ========================
Instance        Plane   Orientation   Lower-left corner (um)
==============  ======  ============  ========================
lane 0          R       MY            (0, 182.016)
lane 1          Gr      R0            (197.952, 182.016)
lane 2          Gb      MY            (0, 0)
lane 3          B       R0            (197.952, 0)
2048x39 table           R0            (164.106, 97.200)
die                                   348.570 x 362.070 um
==============  ======  ============  ========================

The sensor input enters at the north end of the spine and the coded output and
AXI4-Lite leave at the south end, all within the spine's width. The AXI clock
gate and ``axi_clk_en`` sit at the south end with ``spine_regs``. The scan
bits of the north lanes (0 to 7) sit at the ends of the north edge, beside
the lane whose chains they serve: from the south edge, run T10's
``scan_in[1]`` crossed the die to ``u_lane0`` through 243 ps of buffers. The
pins are placed as follows.

======  ==============================================================  =====
Edge    Pins                                                            Count
======  ==============================================================  =====
north   ``scan_`` bits 0 to 3 (8), ``clk``, ``pix_valid``,              75
        ``pix_window_start``, ``pix_data``, ``scan_`` bits 4 to 7 (8)
south   ``out_`` (131), ``s_axil_`` (106), ``scan_`` bits 8 to 19,      266
        ``scan_en`` and ``scan_mode`` (26), ``rst_n``, ``axi_rst_n``,
        ``axi_clk_en``
======  ==============================================================  =====

The pins of each edge are spread evenly over the spine, 2.16 um in from each
lane edge, and alternate between M5 and M7. In T11 the 266 south pins stand
0.148 to 0.244 um apart and the 75 north pins 0.652 to 0.748 um apart.
``clk`` stands in the middle of the north pins. Spine signals use M2 to M7, and M8 and M9 are left to power.

The ``coded_`` pins of the north lanes lie near the die's center, and their
64-bit buses run about 200 um south to the merger with a register stage
halfway. The ``smp_`` pins of the south lanes lie near the center too, and their
samples get a register stage halfway, matched by one on the north lanes'
samples. Trial sizes and scales are exchanged with the search beside the table,
near the middle of the spine.

=============================
7 Clock tree and port budgets
=============================

7.1 Lane
--------

The lane's tree is built on the placed lane from ``clk`` to its 8,945 registers
and 159 clock gates. Before the tree is built, the SRAM clock pins are taken off
the clock net, because the tree builder would otherwise give them a tree of
their own. The builder makes H-trees with sink clustering, from a
``BUFx12_ASAP7_75t_L`` root through ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers
of the low-leakage threshold, one for the ungated registers and one behind each
clock gate, and balances their latency with delay buffers.

The builder keeps each gated branch within a few ps, but the branch means spread
widely, which costs hold buffers and is most of the lane's share of the skew
across the hierarchy. Each branch that is early against a target gets
``BUFx4`` buffers behind its clock gate, so the tree only grows. Balancing is
done at SS, where the spread is widest. The target is the branch mean below
which 90% of the registers lie, taken once before the first buffer, and each
pass learns the buffer's delay from the branches that took one. A target that
followed the latest branch chased the branches that the last pass had pushed
past it and left the spread at 89.6 ps. In L7 the 160 branches spread the
registers over 90.7 ps at SS, and 36 buffers of 19.9 ps brought that to
50.4 ps.

The scan chains keep each clock branch in one piece, so that a shift path
crosses from one branch to another only where a piece ends.

Each SRAM clock pin is then hung on the ungated tree through a ``BUFx4`` of its
own at the mouth of its pin channel. The net that feeds the buffer is chosen
from the ungated tree so that the pin leads the mean clock arrival of the
registers that drive the macro's inputs by 30 to 40 ps at FF, where the hold of
the macro inputs binds. The lead is taken from the read paths, which start at
the macro clock pin, and it grows at SS.

The constraints are then read again, so that port budgets count from the mean
arrival of the built tree. Setup and then hold are repaired at SS and FF
together, with a setup margin of 10 ps and a hold margin of 5 ps, and delay
cells are allowed for hold repair only. The results of L6 and L7 are listed
below. They are timed with placement parasitics, not extracted ones.

=====================================  ================  ================  ================  ================
Figure                                 L6, SS            L6, FF            L7, SS            L7, FF
=====================================  ================  ================  ================  ================
Insertion, latest register             339.8 ps          192.4 ps          357.0 ps          203.5 ps
Earliest register                      270.3 ps          157.6 ps          281.8 ps          162.4 ps
Skew over 8,945 registers              69.6 ps           34.8 ps           75.2 ps           41.1 ps
SRAM clock lead, 9 macros              41.8 to 73.5 ps   30.2 to 35.8 ps   44.1 to 71.0 ps   31.3 to 39.2 ps
Setup slack before repair              -9.4 ps           +242.7 ps         -12.1 ps          +163.6 ps
Hold slack before repair               -46.5 ps          -30.6 ps          -38.7 ps          -34.5 ps
Setup slack after repair               +10.1 ps          +222.3 ps         +9.3 ps           +163.6 ps
Hold slack after repair                +8.2 ps           +0.8 ps           +9.3 ps           -4.5 ps
Hold buffers                           3,969                               1,852
=====================================  ================  ================  ================  ================

In L6, hold repair found 4,234 endpoints, the worst of them a scan input. In
L7 the branch-ordered chains and the tighter balance cut that to 1,895
endpoints and 1,852 buffers. The spread rose from 50.4 ps after balancing to
75.2 ps at the end of the stage, because the SRAM clock buffers are hung on
the ungated tree after the balance and load some of its leaves, and
legalization moves the tree's buffers. Balancing after the SRAM taps is the
next step for the lane's share of the skew.

The global router binds only the tree's inner nets to the clock layers (M4
to M6); a leaf net, which reaches register clock pins, is routed in the
signal range, and in the DCT's store region some leaves loop 40 to 90 um on
M2 and M3 (L11, L12: 63.3 and 66.6 ps of clock-pin slew at TT against 60
ps). The router takes no layer range for one net, so the lane's global-route
stage ends with a session at TT of its own (``flow/clock_leaves.tcl``)
that reads the register clock pins' slew on the global-route estimate, which
read 6.6 to 8.4 ps above the routed slew on L12's slow pins. Every leaf with
a pin over 52 ps gets a second buffer of its driver's cell, fed from the
same net and placed at the centre of the sinks that lie nearer the slow pins
than the driver; those sinks move to it. Only the new buffers are legalized
and only the changed nets are routed again, before detailed routing.

7.2 Top
-------

``clk`` enters at the north edge in the middle of the spine. A trunk runs from
the pin down the spine to the table's north end and from there to the two cell
columns beside the table at the die's center. In each column a node stands level
with the ``clk`` pin of each lane and drives that pin directly, a few microns
away. The same node feeds two taps for the spine's registers in its quadrant,
one for the free registers and one for the clock gates, and a leaf tree is
built below each tap and each gate. The four branches are the same up to the
lane pins. The AXI clock gate is fed from the trunk through a branch of its own
down the spine to the south end, so that its long wire stays off the
symmetric part.

A lane pin is aimed one lane register latency ahead of the spine's registers.
That latency is the mean late arrival of the lane's registers from its ``clk``
pin, which the lane writes as a comment at the head of each Liberty view
(L8: 287.7 ps at SS, 172.4 ps at FF), not the midpoint of the view's clock tree
arcs, whose shortest arc is an SRAM clock built early on purpose. The groups of
sinks are each lane pin, each quadrant's free registers, the registers behind
each clock gate that no other gate feeds, and the AXI registers. Each is
delayed with ``BUFx2`` pads in front of its feed to the latest group's mean
arrival, taken once, at SS and FF together: a pad is cell delay, which halves
from SS to FF, while a branch can be mostly wire, so the count chosen is the
one whose worst error over the two corners is least. The AXI group is
balanced at SS alone, since with both corners loaded the divided clock reads
the slow corner's latency at FF as well. A lockup latch behind a core clock
gate takes the free core clock, which is equivalent in shift (``scan_en``
opens the gates), so that the tree builder does not clone the gate for it.
The table's clock pin is hung on the ungated tree like the lane's SRAM clock
pins, 30 to 40 ps ahead of its registers, never on a pad. A leaf buffer of
the tree builder whose sinks read over 45 ps of slew and which stands more
than 12 um from them moves to their centroid (T11 left 20 registers on a
buffer 36.5 um away, at 74.1 ps against 60 ps in sign-off). The top's leaves
are routed in the signal range as the lane's are (in T18, 70% of their wire
on M2 and M3), and the top's global route runs the lane's clock-leaf
split, at the same 52 ps, after its setup repair and ahead of its hold
sessions, so that hold is repaired on the split leaves' arrivals. T18's
routed worst pin was 49.9 ps (``u_regs``' write data, on a leaf with 66 um
of M3; 44.9 ps on the estimate), T19's 76.5 ps (``u_regs/arready``, on an
``axi_clk`` leaf with 104 um of M3; 69.1 ps on the estimate). On T19's
global route the split gave that pin a buffer of its own and left no pin
over 37.8 ps. In T20, with the split ahead of the hold sessions, no pin read
over 46.2 ps on the estimate, and four pins of one ``axi_clk`` leaf read 63.4
ps routed: the leaf's buffer sits 63 um from them, and the estimate read
them under 45 ps. The top's split therefore also takes every register clock
pin over 50 um from its leaf's driver; on T20's global route that split 8
leaves and left no pin over 45 ps on the estimate. Hold is repaired with a margin of 5 ps in sessions of one
corner each after the tree, and of 10 ps after global routing. Paths
between ``axi_clk`` and ``core_clk`` are repaired in those sessions with
25 ps more hold uncertainty than the constraints give, since their two
leaves lie on different branches and their hold moved by 19.4 ps from the
global-route estimate to detailed routing in T19. In every session where
``scan_en`` is free, the top bounds each path from it to seven core periods
from its ``func`` budget by ``set_max_delay``, whichever clock captures
it, 444.8 ps under the allowance that ``shift`` gives it, so that repair
bounds the enable's fanout to the lanes. Runs T11 to T13 brought the group means within
25.2 ps at SS and 19.8 ps at FF (``runs/top_T11.rst``). After routing, the
ECO slows cells by threshold flavour for hold; an FF hold slack under 2 ps
whose cells are all of the slowest flavour already is met by moving the
leaf buffer that clocks the launching register one flavour slower, which
keeps every wire, if that buffer clocks registers alone (T15: one ``BUFx8``
of the north-west free tap, LVT to RVT, for -0.7 ps at FF; T16: five), and
the change is kept only if no corner gets more misses.

7.3 Insertion and skew
----------------------

The insertion limit across the hierarchy is 595 ps for ``core_clk`` and 714 ps
for ``axi_clk``, with 100 ps of skew among the registers of each clock. The
skew figure counts the clock pins of the registers that hold data, flops and
latches. The SRAM clock pins are reported apart with their offset from the
registers they exchange data with, because each is placed 30 to 40 ps ahead of
those registers at FF on purpose, for the macro inputs' hold. The clock
gates' own clock pins sit upstream of their branches and are reported apart
too. The lane's share is its own register spread at SS, and the top gets the
rest, as follows.

==================================================  ============  ======
Part                                                Insertion     Skew
==================================================  ============  ======
Lane, ``clk`` pin to its registers (L7 tree, SS)    357.0 ps      75.2 ps
Top, trunk and branches to the lane ``clk`` pins    about 238 ps  25 ps
Total for ``core_clk``                              595 ps        100 ps
``axi_clk``, trunk, gate and local tree             under 714 ps  100 ps
==================================================  ============  ======

Measured flat on runs L9 and T16 at SS (``scripts/clock_tree.tcl``), each
lane spreads its registers over 51.5 ps, and all registers of ``core_clk``
over 71.7 ps, with the latest at 499.5 ps (T13: 64.9 ps and 500.7 ps; T11:
77.9 ps and 508.2 ps).

The spine's registers are clocked about one lane latency after the lane pins,
inside the range of the lane's registers, so the top's 238 ps is the latest
arrival at a lane pin. The four lane pins and the spine's registers beyond the
lane's range must then fall within 25 ps of each other at SS. The lane figures
come from placement parasitics, and the measured split across the hierarchy
is in the run records.

7.4 Port budgets
----------------

Port budgets count from the mean clock arrival at the port registers. The top's
budgets are fixed by the SoC. The lane's first budget gives the outside 55% of
the core period on every port group, with one constraint set for all four
placements. It is rebudgeted once from the first flat timing, and the budgets
before and after are recorded in *Ballast-BRC Integration Notes*, section 4.
The inside figures below are after the 25 ps setup uncertainty.

=====  ====================================  ============  ==============  ===========
Level  Ports                                 Clock         Outside         Left inside
=====  ====================================  ============  ==============  ===========
top    ``pix_`` inputs                       ``core_clk``  340 ps          476.7 ps
top    ``out_`` outputs and ``out_ready``    ``core_clk``  380 ps          436.7 ps
top    ``s_axil_`` inputs and outputs        ``axi_clk``   840 ps          818.4 ps
top    ``axi_clk_en``                        ``core_clk``  420 ps          396.7 ps
top    ``scan_`` inputs and outputs          ``core_clk``  336.7 ps (40%)  480.0 ps
lane   every signal port, first budget       ``core_clk``  462.9 ps (55%)  353.8 ps
=====  ====================================  ============  ==============  ===========

============
8 Power grid
============

The supplies are VDD and VSS at 0.7 V typical and 0.63 V at the slow corner.
The lane grid has M1 and M2 rails along the rows and straps on M5 and M6 at a
5.4 um pitch. The M6 straps are the lane's supply pins and cover the whole lane,
so the top can connect to them anywhere over it. The M5 straps cross the
macros, whose supply pins are M4 bars, with a via at every crossing. The
macro grid's halo is 1.08 um on three sides and 0.945 um below each macro,
because pdngen leaves out the core grid's via stacks that fall on the halo's
edge, and an edge 1.08 um below a macro falls on a VSS rail. The spine has the
same rails and straps, which stop 1.08 um short of each lane instance, as its
rows do. M7 straps at a 10.8 um pitch run over the whole die and land on the
lanes' M6 pins, and M8 and M9 form a mesh, which is the top's supply pins.

Each lane draws about 100 mA (3.6 uA/um2 over its 27,900 um2). It is fed
from the mesh through the M7 straps that cross it, 14 a rail, each landing on
every M6 pin of that rail, 34 over the lane's height. The 476 crossings a rail
carry about 0.2 mA each, so the M6 to M7 vias cost well under 1 mV. The drop
is set by the mesh, which spreads each bump's current over its 43.2 um cell.
A resistor model of one rail's M7, M8 and M9 straps (``scripts/mesh_drop.py``,
0.4 ohm a square on each layer, the die's load drawn evenly at M7 at the lane's
density, the bumps below) gives the worst drop at M7 below.

======================================  ==========  ===========
M8 and M9 straps, each rail             Model       Measured
======================================  ==========  ===========
1.6 um every 21.6 um (run T8)           2.17%       4.56%
2.0 um every 7.2 um                     0.84%
1.68 um every 5.4 um (run T9)           0.72%       see the run records
======================================  ==========  ===========

The model leaves out the lane's own grid, the cells' uneven power and the
pads' own spreading, and it read T8's mesh at half of the flat figure that
sign-off measured. Scaled by that ratio, the denser mesh is expected at about
1.5% at M7, and the flat drop at about 2% with the lane's own grid, within the
top's 2.2%. The deck allows straps of at most 2 um on M8 and M9 and wants
1 um between long straps, so each rail has a 1.68 um strap every 5.4 um,
which leaves 1.02 um between neighbours and puts 62% metal on each layer.
M8 and M9 carry no signals. The M8 to M9 vias are limited to 8 x 8 cuts a
crossing.

The mesh is fed from the SoC's bumps, which are not part of this design. IR
analysis of the top assumes the bump pattern below, which is given to sign-off
as the supply sources. The SoC's bump plan must be at least as dense over the
encoder, or the top's drop must be analysed again.

* Each rail has a bump every 43.2 um in both directions, on every eighth M9
  strap of that rail (the mesh has a strap of each rail every 5.4 um).
* The rows of VSS bumps are offset from those of VDD by half a pitch, 21.6 um.
* Each bump feeds the M9 strap under it at three points 6 um apart along the
  strap, across its 16 um pad.

``scripts/bump_map.tcl`` writes these sources from the top's grid.

The static drop limit is 3% per rail. Because the lane's current passes the top
mesh first, the drops of the two levels add, and the limit is shared out as 2.2%
for the top (15.4 mV at 0.7 V) and 0.8% inside the lane (5.6 mV). The top's
share is larger because its mesh carries the current of the whole die from the
bumps, while a lane's grid carries only its own, over at most 180 um of strap.
Sign-off analyses the top on the lanes' abstracts, so the top's figure is the
drop at the lanes' M6 pins and the lane's own figure comes on top of it. It
draws each lane's power at the centres of the lane's 33 M6 pins of a rail,
one column of points in the middle of the lane, while the lane's current
reaches the top's grid through the 462 crossings of those pins with the M7
straps. That concentration reads the top's share at the lanes two to four
times too high: on run T9, ``scripts/top_ir.tcl`` read 2.35% (VDD) and 2.50%
(VSS) with the power drawn as sign-off draws it, and 0.57% and 1.03% with it
spread over the crossings (sign-off: 2.49% and 2.58%). ``scripts/top_ir.tcl``
therefore analyses the top once more with each lane's sign-off power drawn
evenly over its crossings, and judges that figure against the top's share
and its sum with the lane's own figure against the 3% limit. The spine's
cells draw the power that the top's sign-off run computes for each of them
on the workload's activity, as sign-off's own analysis does; at OpenSTA's
default activity the spine drew about five times that (53.1 mW against
9.4 mW on run T11). IR analysis takes the macro power below.

======================  =======  =========  =======
Macro                   Each     Per lane   Die
======================  =======  =========  =======
``fakeram_256x64``      2.5 mW   20 mW      80 mW
``fakeram7_64x256``     4 mW     4 mW       16 mW
``fakeram7_2048x39``    5 mW                5 mW
Total                            24 mW      101 mW
======================  =======  =========  =======

These figures are each SRAM's whole power. Sign-off adds ``power.macro_mw``,
which holds them, to whatever power the macro's Liberty view states, and the
platform's views state a clock-pin energy of 1.345 pJ an edge and 0.129 mW of
leakage, which sign-off reads as 3.33 mW a macro at 1.188 GHz. Up to release
1.0 both levels counted both, about 2.2 times the SRAM power above: 53.94 mW
of SRAM power in the lane's 71.70 mW (run L9), 8.32 mW for the window table,
and each lane at 71.70 mW in the top's 304.56 mW (run T16). Sign-off therefore
reads each SRAM through a view written at build time from the platform's view
with its power groups removed and its timing unchanged
(``scripts/sram_view.py``), so that ``power.macro_mw`` is the macro's whole
power. The layouts and timing do not change. Expected before the first run on
these views, by scaling run L9's and run T16's figures: the lane at 71.70 -
53.94 + 24.0 = 41.8 mW and its own drop at about 0.3% a rail, the top at about
181 mW, and the top's drop at the lanes, which sign-off's analysis sets mostly
by each lane's current, at about 58% of T16's 2.58% (VDD) and 2.37% (VSS), that
is about 1.5% and 1.4%, within the top's 2.2%. ``scripts/top_ir.tcl`` takes
the lanes' power from the lane's sign-off run, so its figures fall in the
same proportion, to about 0.33% (VDD) and 0.60% (VSS) at the lanes.

The run on these views (``SIGNOFF_RELEASE=1 make signoff`` on L9 and T16;
*Release 1.0.1: SRAM power as specified, both levels judged again*, section 4)
read the lane at 41.76 mW and the top at 181.50 mW, as expected, and the top's
drop at 1.50% (VDD, ``u_lane2``) and 1.38% (VSS, ``u_lane3``), as expected, so
sign-off's IR check passes at the top. ``scripts/top_ir.tcl`` read 0.33% and
0.60% at the lanes, as expected, and 0.76% and 0.70% in the spine. The lane's
own drop did not fall as expected: it read 0.43% (VDD) and 0.37% (VSS) against
0.44% and 0.37% before, because its worst points lie at clock buffers of the
register tree and at the clock root, whose current did not change, and not at
the SRAMs; the expectation had scaled that drop with the lane's total power.

===================
9 Sizes and margins
===================

The macro areas follow from the platform's macro sizes.

======================  ==============  ==========  =====  ===========  ==================  ======================
Macro                   Size (um)       Area (um2)  Count  Total (um2)  Use                 Wrapper
======================  ==============  ==========  =====  ===========  ==================  ======================
``fakeram_256x64``      16.72 x 42.00   702.2       32     22,471.7     coefficient buffer  ``brc_sram_256x64``
``fakeram7_64x256``     33.25 x 46.80   1,556.1     4      6,224.4      coded-slice FIFO    ``brc_sram_64x256``
``fakeram7_2048x39``    20.33 x 166.60  3,387.0     1      3,387.0      window table        ``brc_sram_2048x39``
Total                                               37     32,083.1
======================  ==============  ==========  =====  ===========  ==================  ======================

Each wrapper registers the request at the macro's pin channel and the read data
as it leaves, and read data comes three cycles after a request. The platform's
Liberty views are typical only, with 218 ps clock-to-output and 50 ps setup and
hold, and sign-off derates them by 10%. Figures that rest on these views are
estimates.

The planned cell counts are listed below. The first synthesis replaces them.

============  ==============================  =======  ========================================================
Level         Cells                           Macros   Main contributors
============  ==============================  =======  ========================================================
``brc_lane``  25,000 each, 100,000 for four   9 each   DCT 8,000, trial quantizers and estimators 5,000, packer
                                                       3,000, configuration copies 2,128 flops
``brc_top``   14,000                          1        search 8,000 with four evaluators, register file about
                                                       2,150 flops
Total placed  114,000                         37
============  ==============================  =======  ========================================================

``NUM_EVALUATORS`` in ``spine_search`` is the sizing parameter, planned 4 and
accepted from 2 to 8. Each evaluator is a 20 by 9-bit multiply, an exp2fx
shifter and its share of the adder tree, about 1,000 cells. The accepted range
moves the total by about -2,000 to +4,000 cells. The parameter is set after the
first synthesis to bring the total nearest 114,000 cells, and checked once
against the first placed count, since the target counts cells as placed. N_ITER
stays 5 at all values. SLVT cells make up at most 32% of the cells.

The first synthesis gave about 47,000 cells a lane and 40,000 for the top, so
``NUM_EVALUATORS`` is set to 2, the accepted value nearest the planned total.
The first placed count with repair is 42,003 cells a lane and 36,745 for the
top, 204,757 in all (runs L5 and T4 of the run records), about 1.8 times the
plan. The DCT (14,600), the register file (13,100) and the search (11,900) are
each about twice their planned share.

The requirements give the cell counts as estimates that trial synthesis sets.
The planned size is therefore the trial synthesis's, 42,647 cells a lane at
``NUM_EVALUATORS`` 2 and 37,903 for the spine at RTL freeze, and the sign-off
limits on cell count follow it (43,000 a lane, 40,000 for the top). The lane's
outline has a goal of at most 28,000 um2, the die that 56% utilization gives
to the content of run L6. No area reduction is planned before release.

The design's main margins are summarized below.

==========================  ==========================================  ==================================  ========================
Item                        Need                                        Available                           Margin
==========================  ==========================================  ==================================  ========================
Throughput                  4.75 Gsample/s                              4 / 0.8417 ns = 4.752 Gsample/s     0.048%
Search latency              222 cycles at E = 2 (``search`` run)        256 cycles                          34 cycles
Coefficient buffer          reads trail writes by about 4,400           8,192 coefficients                  about 3,800 coefficients
Coded size of window w-2    about 4,400 cycles after its last sample    8,192 cycles                        about 3,800 cycles
Model store                 next window's slice 1 about 256 cycles      two-entry staging queue             one entry
                            after
Output capacity             48 bits per cycle at the budget cap         64 bits per cycle                   one third
Window output               262,144 bits at the window target cap       311,296 bits, section 4.7           49,152 bits
End of frame                about 8,500 cycles and the load             12,288 cycles beyond ``FRAME_GAP``  about 3,700 cycles
Configuration copy          1,800 cycles                                2,048 cycles                        248 cycles
Clock insertion             550 ps                                      595 ps                              45 ps
==========================  ==========================================  ==================================  ========================
