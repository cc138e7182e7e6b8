.. ============================================================================
.. design_review.rst     Ballast-BRC design review findings
.. ============================================================================

#########################
Ballast-BRC Design Review
#########################

DR-1 to DR-11 are the findings on the first plan, and SR-1 to SR-6 the
findings on the revised plan. Each was shown by a concrete failing case. Every
fix is part of *Ballast-BRC Specification*, and the section numbers below refer
to it. Bench runs are named by their test argument. The findings are listed in
the table below.

=====  ========  ============================================  ========================================  ==========================
ID     Severity  Failing case                                  Fix                                       Covered by
=====  ========  ============================================  ========================================  ==========================
DR-1   high      The search kept the largest scale whose       A bracket is kept. ``SCALE_MIN`` or       test=search
                 modeled size met the target. With half the    ``SCALE_MAX`` is evaluated first when
                 slices at b = 0.5 and half at b = 1.5, trial  the target lies outside the trial sizes,
                 points q = 4 (400 kbit) and q = 8 (212 kbit)  and the finest evaluated scale that fits
                 and a 300 kbit target, it chose q = 8 and     is chosen (section 4.3).
                 coded 29% under the target. A target below
                 the size at ``TRIAL_B`` left no scale to
                 choose.
DR-2   high      spent counted only coded sizes, which are     Window w-1 counts at its modeled size,    test=budget, frames of
                 known up to window w-2 when the target of     corrected when its coded size arrives     four windows, totals
                 window w is formed. The last window was       (section 4.4).                            checked by the identity of
                 given the budget as if window N-2 cost                                                  section 4.4
                 nothing, and each frame ran about one window
                 over budget, 1.5 B for frames of two
                 windows.
DR-3   medium    The throughput figure included about 4,500    Throughput is measured in steady state    test=workload, FIGURE
                 cycles of fill. With the clock only 0.048%    with ``pix_valid`` high, after the first  gsamples_per_s of at least
                 above 4.75 Gsample/s, a one-frame run read    window's output, at 0.8417 ns.            4.75
                 4.7497.
DR-4   medium    A flat block at 16,000 has an orthonormal DC  The column pass divides by two with       test=flat, blocks at
                 term of 62,464, which wraps in a signed       rounding, and the coefficients fit 16     16,383 and at 0 and a
                 16-bit coefficient and decodes dark.          bits, at most 32,761 in magnitude         full-scale checkerboard
                                                               (section 3.2).
DR-5   high      The AXI clock divider took its phase from     ``axi_clk_en`` from the SoC's clock       test=reset_core with AXI
                 the core reset release. In the phase          controller drives the AXI clock gate      traffic through a core
                 opposite to the SoC's AXI clock, inputs had   through a flop that is not reset          reset, and ``axi_clk_en``
                 1.7 ps of path and outputs missed by about    (section 5.1, as settled by SR-2).        timed in ``func`` by make
                 80 ps, and no timing run could see it. A                                                signoff
                 core reset alone also stopped ``axi_clk``
                 under a running AXI slave.
DR-6   medium    A matrix write during a core reset, or just   The register file keeps the master copy.  test=reset_core,
                 after it while the lane reset pipeline ran,   Lanes keep pending and active copies,     test=config
                 was answered OKAY and lost in a lane held in  reloaded after a core reset and loaded
                 reset. Earlier writes were lost with the      at frame boundaries (section 4.6).
                 lane's contents.
DR-7   high      With ``out_ready`` low for about 1,140        Lanes count slices lost whole and write   test=overflow
                 cycles a lane FIFO filled, and a slice that   a drop entry, and the merger sends a
                 could not store its header vanished. Lanes    header-only slice for each (sections 3.7
                 lost different numbers of slices, and the     and 4.7).
                 merger joined slices of different positions
                 for the rest of the run.
DR-8   medium    Equal trial sizes, as in a flat or all-zero   The search brackets from the range ends,  test=flat, test=config,
                 window, made the first secant step divide by  which keeps its divisor from zero, and    test=arming
                 zero. Changing FW from 2 to 2,025, or         clamps each iterate. The table is valid
                 re-arming in mid-frame, made P_rem zero in    only after a complete frame at the
                 the target division.                          current FW, zero P_rem gives an even
                                                               split, and B - spent stops at zero.
DR-9   medium    Arming at a random time, which lands in       Frame boundaries come from ``pix_valid``  test=arming, test=gaps
                 active video 98% of the time, made each       gaps longer than ``FRAME_GAP``, arming
                 encoder frame straddle two sensor frames.     takes effect there, and the window count
                 One lost or extra ``pix_window_start``        is checked with a sticky ``FRAME_ERR``
                 shifted the window count for good, with no    (section 4.5).
                 status.
DR-10  medium    The south macro row, with the FIFO, four      The FIFO moved to the west end of the     first lane floorplan and
                 buffer macros and five pin channels, needed   middle band, 15 um from the pin edge,     placement, runs/ record to
                 125 to 130 um of a 127 um core. Inputs of     the final path to the south-west corner,  come, and the floorplan
                 macros facing cell-free channels lay 19 to    and macro inputs are registered at the    check in CI
                 41 um from any cell, out of reach of the 15   channel mouth within 45 um (section
                 um register rule.                             6.1).
DR-11  low       Cells were tuned at synthesis but the target  Macro clock pins are taken 30 to 40 ps    placed and post-CTS cell
                 counts them as placed. The 50 ps hold on      ahead of their registers, and             counts per level, runs/
                 about 3,500 macro inputs, at 2 to 5 buffers   ``NUM_EVALUATORS`` is checked against     record to come
                 each, adds 7,000 to 17,000 cells.             the first placed count (sections 7 and
                                                               9).
SR-1   high      Window targets copied the previous frame's    The table stores each window's trial      test=budget
                 shares of coded size. A window's coded size   size at ``TRIAL_A`` (WA), targets are
                 lands near its target, and the shares         drawn from it, and coded sizes count
                 reproduced the earlier targets frame after    only for spent (section 4.4).
                 frame without following a change of picture.
SR-2   high      ``axi_clk_en`` was defined as high in the     One definition, high in the core cycle    every bench run, and
                 cycle that ends on an AXI edge and also as    that ends one core period before each     test=regs
                 asserted one cycle early, two phases one      AXI rising edge. The testbench checks
                 core period apart. Logic and testbench could  ``axi_clk`` against a fabric clock of
                 pick opposite phases, with the AXI timing     its own (section 5.1).
                 failure of DR-5.
SR-3   high      A slice lost whole at the end of a recording  The lane writes its drop entry as soon    test=overflow, a stall
                 was reported only with the lane's next        as its FIFO has room, between slices,     over the last slices of a
                 slice, which never came. The loss went        without waiting for another slice         recording
                 unreported and the merger waited on that      (section 3.7).
                 lane for ever.
SR-4   high      A frame boundary between two writes of a      ``CTRL.COMMIT``. Setting writes are       test=config
                 matrix update activated half of the new       refused with SLVERR while it is pending,
                 matrix, and a frame was coded with a matrix   and active copies load only at a
                 that software never set.                      boundary after a complete copy (section
                                                               4.6).
SR-5   medium    The size model counted code bits only, while  Every modeled size includes 16,384 bits   test=budget
                 coded sizes carry the 64-bit headers and the  per window, a 64-bit header and an
                 padding, about 16,384 bits per window or 12%  expected 64 bits of padding for each of
                 of an average window at the reset budget.     the 128 lane slices, and coded sizes
                 Each correction of spent took more than       count headers and padding (section 4.2).
                 planned, and the targets shrank over the
                 frame.
SR-6   medium    Resets asserted asynchronously reached logic  Both edges of each reset are              test=reset_core,
                 with synchronous resets at any point of the   synchronized by plain flops, and the      test=reset_axi and
                 cycle, outside all timing checks, and could   minimum reset lengths of 16 core cycles   test=reset_sweep with
                 leave registers with a mix of old and reset   and 8 ``axi_clk`` cycles cover the two    sweep_stride=64, which
                 values.                                       added cycles (section 5.2).               opens with the steps of
                                                                                                         reset_both, the four-state
                                                                                                         reset simulation, and the
                                                                                                         crossings check of make
                                                                                                         signoff
=====  ========  ============================================  ========================================  ==========================

Findings from the reference model
=================================

One weakness was found by working the size model through the reference model.
It is listed in the table below.

=====  ========  ============================================  ========================================  ==========================
ID     Severity  Failing case                                  Status                                    Covered by
=====  ========  ============================================  ========================================  ==========================
OF-1   medium    The 48-bit-per-cycle cap on ``FRAME_BUDGET``  Fixed. Every window target is capped at   test=flat and test=budget,
                 bounds only the frame average. A window       262,144 bits, what the merger drains in   whose last frames draw
                 target drawn from the table can exceed        one window. Modeled sizes already count   targets over the cap for
                 262,144 bits (360,000 in the flat case), and  headers and padding, so the cap needs no  windows whose scale the
                 with a low ``SCALE_MIN`` a dense window can   further allowance. The cut bits stay in   cap sets, and the model's
                 code faster than the merger drains, so the    the remainder for the windows that        unit test of the cap
                 FIFOs overflow with ``out_ready`` high.       follow (section 4.4).
=====  ========  ============================================  ========================================  ==========================
