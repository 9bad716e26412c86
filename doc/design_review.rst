.. ----------------------------------------------------------------------------
.. design_review.rst    Plan review findings and their coverage
.. ----------------------------------------------------------------------------

======================
Karri-MEQ Plan Review
======================

1. Method
=========

The plan was reviewed before any design work against the requirements alone, by
working concrete cases through it: ordinary operation, limits and mode changes, and
the budgets. A second reading of the plan added two cases on the training path.
Each finding below was worked to a failing case, the plan and the specification
were changed as stated, and the test or run named in the last column covers it.
The bench runs are those of the top-level testbench (``+test=NAME``).

2. Findings
===========

The findings are listed below with their fixes and coverage.

.. table:: Findings

   === ===================================== ======== ===================================== ==========================
   No  Failing case                          Severity Fix                                   Covered by
   === ===================================== ======== ===================================== ==========================
   1   With N = 7 and lag_offset 0 the       high     D = (N - 1 + lag_offset) / 2 defined; bench ``delay_low`` and
       matched filter delays by D = 3, so             the pilot strobe goes with the beat   ``delay_high`` (D below 4
       y[4b] is a data symbol and LMS                 holding symbol n + D, slot D mod 4,   and 4 or more), bit-exact,
       drives the taps to zero; an odd                that symbol's window is used, and     error shrinking over a
       sum gives no integer D                         eq_frame is aligned (Specification,   frame, eq_frame slot
                                                      2.4); illegal offsets are ignored
   2   A commit at edges P+3 to P+7 of a     medium   a commit cancels every update whose   bench ``commit_phase``
       pilot is followed by an update                 product stage read the old taps       (commit at each of the 8
       formed with the old taps, at the               (Specification, 3.2)                  pilot-grid phases, taps
       same phase in every frame                                                            read back)
   3   The top leaves reset before the       high     the top's core flops take reset from  bench ``reset_first``
       partitions, so a marker in the                 a tap of the partitions' depth; all   (marker in the first
       first cycle after reset is counted             levels leave reset on edge E0 + 4     valid cycle after rst_n,
       by the top and lost in u_corr and              (Interface, 5.2)                      alone and with rp_rst_n)
       the lanes
   4   rp_rst_n during a waiting sequence    medium   the core side lets the access finish, bench ``rp_reset``
       write lets the next read take the              discards its result and takes no new  (reset during a waiting
       stale write's completion                       request until then (Interface, 5.3)   write, then a read)
   5   A marker at beat 100 of a capture     medium   a marker during capture restarts the  bench ``training``
       mixes two blocks, and every lane               capture at address 0                  (marker in mid-capture,
       commits wrong taps                             (Specification, 3.4)                  BLOCKS and DROPS)
   6   Registers gated by their write        medium   the clock gate opens on the domain's  bench ``registers``
       strobe never see a clock edge in               reset; reset values listed            (every reset value read
       reset and keep random values                   (Interface, 4.1)                      back); sign-off gatesim
                                                                                            from random starts
   7   eq_ pins spread down the east strip   medium   base eq_ pins in the highest 12 um of placed timing of
       give a 386 um output route that                the east edge, sample pins in the     meq_slice at the slow
       misses 284 ps by 61 ps; sample pins            lowest 25 um of the west edge, S0 at  corner, and the
       spread up the west strip give a                the west end of the south channel     floorplan check (pin
       606 um fan-out                                 (Specification, 6)                    sides and bands)
   8   Frames of 456 valid beats arrive      medium   the input condition of 520 valid      bench ``training``
       faster than capture and pass, so               beats is stated, and a refused block  (short frame refused and
       blocks are dropped unseen                      is counted in DROPS (Interface, 7)    counted, then a frame of
                                                                                            the minimum length used)
   9   The pipeline table called input to    minor    wording fixed                         none needed
       output "S0 to O"
   10  Frames of 520 to about 553 beats      high     the memories are refused only until   bench ``training``
       lose every second block, because a             the pass's last read; a marker while  (marker during the drain
       marker during the pass pipeline or             the pass drains or the taps load is   and the load captured)
       the tap load was refused                       captured, and the next pass clears
                                                      its accumulators (Specification, 3.4)
   11  The pass replays only beat 0 after    high     the pass reads beats 0 to 255 and     bench ``delay_sweep``
       beat 255, which serves D = 3 and 4             then 0, 1 and 2, takes sequence       (taps against the
       only; at D = 0 word 0 needs beat 255           words 1 to 255 and then word 0, so    formula at every legal
       and at D = 7 word 255 needs beats 0            the block is periodic at every        D)
       and 1, so wrong taps are loaded                legal D (Specification, 2.6)
   === ===================================== ======== ===================================== ==========================
