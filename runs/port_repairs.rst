.. ============================================================================
.. port_repairs.rst      Repairs at the ports: drain, read-and-clear, copies
.. ============================================================================

=====================================================================
Repairs at the ports: output drain, read-and-clear, settings copies
=====================================================================

1. What changed
===============

Tests at the ports of release 1.0.1 found three defects. Each was traced to
its cause in the RTL and mended there, and each mend has a check in the
top-level testbench that fails on the RTL of commit ``3c4fbd6`` and passes
on the repaired RTL.

=====================  ==========================================  ===========================================
Defect                 Cause                                       Mend
=====================  ==========================================  ===========================================
Output drains less     ``lane_slice_fifo`` let one entry be in     Two fetched entries wait ahead of the split
than 64 bits a cycle;  flight or landed, so the split register     register (macro output and the wrapper's
capped windows back    emptied for a cycle after a beat write or   output register, now loaded through a clock
to back lose slices    a one-beat fetch (``812283f``)              gate); a lone even beat waits for its pair
                                                                   unless the split register needs it
                                                                   (``9946e09``)
Event lost to a        the read samples the core registers at      the clear is taken at the edge that accepts
read-and-clear         core edge c+2, the clear acted at c+3       the write and acts at c+2, the read's
                                                                   sample, for every strobe combination
                                                                   (``f908924``)
Settings without       setting writes and COMMIT restarted the     no restart on setting writes; the reset
COMMIT reach the       copy until the first load after a core      values' copy takes constants; a boundary
coding; first frame    reset; the AXI-reset copy read the live     that finds a finished, unloaded copy thrown
after a core reset     MATRIX entries                              away by a COMMIT waits for the new copy and
skipped                                                            the spine holds the next frame (``f908924``)
=====================  ==========================================  ===========================================

2. Checks and their results
===========================

The new checks are steps of existing runs, since the sign-off takes twelve
runs at most (``tb/README.rst``). Their outcome on the RTL of ``3c4fbd6``
and on the repaired RTL is listed below.

==========================================  ==========================================  ====================================
Check (run)                                 RTL of ``3c4fbd6``                          Repaired RTL
==========================================  ==========================================  ====================================
20 capped windows back to back (budget)     first slice lost in window 21, the 13th     no slice lost, 20 windows at the
                                            capped window; 842 stalls of ``out_``       cap, largest 262,784 bits; no stall
Isolated-window capacity (budget)           delivered 311,296, lost at 313,984 bits     delivered 316,672, lost at 319,360
Read-and-clear races (overflow)             OVF_COUNT0 accounts for 182 of 184          every event accounted for in both
                                            events; FRAME_ERR 31 of 37, OVERFLOW 86     AXI phases
                                            of 128, NOFIT 3 of 4
Late settings after a core reset            frame coded with an uncommitted MATRIX      frame coded with the copy; coding
(reset_core)                                entry; coding never starts after a          starts at the first boundary
                                            late COMMIT or same-value write
Writes after an AXI reset (reset_axi)       frame coded with the written entries        frame coded with M = 16
                                            (expected level -2802, got -448)
Search latency (search)                     222 cycles (the search is unchanged)        222 cycles, FIGURE
                                                                                        search_latency_cycles
==========================================  ==========================================  ====================================

The failing lines on ``3c4fbd6`` include the following.

::

   race session 0: OVF_COUNT0 accounts for 182 events (40 cleared by pairs, 142 left), the output shows 184 slices lost
   race session 0: STATUS.FRAME_ERR reported 31 times by 3604 pairs and the last read, for 37 events
   STATUS.CODING at the end of the first blanking of late settings trial 1 = 0, expected 1
   stimulus frame 3 lane 1 window 0 slice 0 scale 36 coefficient 0: expected level -2802 got -448
   lane 2 window 21 slice 10: 18 beats hold only 126 of 128 codes
   capped windows: 842 stalls of out_ while the slice sent was coded

The search latency check passes on both, because the search did not change.
It was seen to fail with ``+search_limit=221`` (every window: "took 222
cycles, limit 221") and on a scratch copy of the RTL whose search multiply
waits 8 more cycles (262 cycles).

3. The drain, in two steps
==========================

The first mend (``812283f``) let a fetch go out while fewer than two entries
were in flight or waiting. The capped windows then lost no slice, but the
drain check of the ``budget`` run counted 46 one-cycle stalls. A probe
outside the repository traced each to a turn that began on one-beat entries:
the read side had caught up with the packer while the lane waited, fetched
the even beat of an entry alone and then its odd beat alone, and a turn
that starts on two-word entries cannot refill the split register in time.
The second mend (``9946e09``) fetches a lone even beat only while the lane
is drained, nothing else is in flight or waiting and the split register is
empty or on its last word, and the last beat of a slice at once. The stalls
fell to 2. Both came in a lane whose FIFO held no beat that was not already
in flight, because the drain check's calibration E(w) comes from the slice
that left soonest, and the same slice of another lane can end a cycle later
and wait a cycle behind a write. The check now counts a slice complete two
cycles after E(w) + 128 j (``8fe73be``). With that it still fails on
``812283f`` (39 stalls, each with more than two unfetched beats in the
lane's FIFO) and passes on the repaired RTL.

=========================  ========  ==========  ==========
Drain check                3c4fbd6   812283f     9946e09
=========================  ========  ==========  ==========
Stalls, calibration only   847       46          2
Stalls, two-cycle margin   842       39          0
Slices lost                yes       no          no
=========================  ========  ==========  ==========
