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

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With N = 7 and lag_offset 0 the matched filter delays by D = 3, so y[4b] is a data symbol and LMS drives the taps to zero; an odd N - 1 + lag_offset gives no integer D
     - high
     - D = (N - 1 + lag_offset) / 2 is defined, the pilot strobe goes with the beat that holds symbol n + D, slot D mod 4, that symbol's window is used and eq_frame is aligned (Specification, 2.4); illegal offsets are ignored
     - bench ``offsets``: D = 2 and D = 5 bit-exact, mean pilot error halving over a frame, eq_frame slot
   * - 2
     - A commit at edges P+3 to P+7 of a pilot is followed by an update formed with the old taps, at the same phase in every frame
     - medium
     - a commit cancels every update whose product stage read the old taps (Specification, 3.2)
     - bench ``commit_phase``: a commit at each of the 8 pilot-grid phases, taps read back
   * - 3
     - The top leaves reset before the partitions, so a marker in the first cycle after reset is counted by the top and lost in u_corr and the lanes
     - high
     - the top's core flops take reset from a tap of the partitions' depth, so all levels leave reset on edge E0 + 4 (Interface, 5.2)
     - bench ``reset_core`` (marker on the first beat taken, beats at E0 to E0 + 3 ignored) and ``reset_port`` (both resets together)
   * - 4
     - rp_rst_n during a waiting sequence write lets the next read take the stale write's completion
     - medium
     - the core side lets the access finish, discards its result and takes no new request until then (Interface, 5.3)
     - bench ``seq_wait``: reset during a waiting write, then reads of the data and the memory
   * - 5
     - A marker at beat 100 of a capture mixes two blocks, and every lane commits wrong taps
     - medium
     - a marker during capture restarts the capture at address 0 (Specification, 3.4)
     - bench ``markers``: marker in mid-capture, all taps read back, BLOCKS and DROPS
   * - 6
     - Registers gated by their write strobe never see a clock edge in reset and keep random values
     - medium
     - the clock gate opens on the domain's reset, and the reset values are listed (Interface, 4.1)
     - bench ``registers``, ``reset_core`` and ``reset_port``: every reset value read back; sign-off gate-level simulation from random starts is not yet run
   * - 7
     - ``eq_`` pins spread down the east strip give a 386 um output route that misses 284 ps by 61 ps; sample pins spread up the west strip give a 606 um fan-out
     - medium
     - base ``eq_`` pins in the highest 12 um of the east edge, sample pins in the lowest 25 um of the west edge, S0 at the west end of the south channel (Specification, 6)
     - placed timing of meq_slice at the slow corner (run C1: outputs met, sample fan-out -9.2 ps at global route, open) and the floorplan check of pin sides and bands
   * - 8
     - Frames of 456 valid beats arrive faster than capture and pass, so blocks are dropped unseen
     - medium
     - the input condition of 520 valid beats is stated, and a refused block is counted in DROPS (Interface, 7)
     - bench ``markers``: a 456-beat frame whose next block is refused and counted with no commit, then 520-beat frames used
   * - 9
     - The pipeline table called input to output "S0 to O"
     - minor
     - wording fixed
     - none needed
   * - 10
     - Frames of 520 to about 553 beats lose every second block, because a marker during the pass pipeline or the tap load was refused
     - high
     - the memories are refused only until the pass's last read; a marker while the pass drains or the taps load is captured, and the next pass clears its accumulators (Specification, 3.4)
     - bench ``markers``: markers during the drain and the load captured, 514 and 516-beat boundaries
   * - 11
     - The pass replays only beat 0 after beat 255, which serves D = 3 and 4 only; at D = 0 word 0 needs beat 255 and at D = 7 word 255 needs beats 0 and 1, so wrong taps are loaded
     - high
     - the pass reads beats 0 to 255 and then 0, 1 and 2, takes sequence words 1 to 255 and then word 0, so the block is periodic at every legal D (Specification, 2.6)
     - bench ``corr_lags``: taps against the correlation formula at every D from 0 to 7
