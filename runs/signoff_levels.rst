.. ----------------------------------------------------------------------------
.. signoff_levels.rst    Whole sign-off runs of every level
.. ----------------------------------------------------------------------------

=========================================
Sign-off runs of every level
=========================================

1. Runs
=======

Each run is ``signoff run signoff/LEVEL.toml -j 4 --record`` on every check,
one level at a time, the partitions before the top. Run W1 judged the layouts
of run C4: the correlator at commit 9eab960, with the documents and CI
changes of the next two commits in the working tree, the lane at commit
a5ccc6d, and the top at commit 83f8492. Run W2
judged the layouts of run C5 at commit 1feeeaf, with the ``counters`` bench
run in place, the top first and then the lane and the correlator.
``runs/signoff.csv`` holds the figures that W2 recorded, as the command wrote
them. The correlator's paths through its memories rest on their typical-only
view with a 10% derate, so its timing, and the top's through its views, are
estimates.

.. table:: Verdicts

   ========== ============================== ==============================
   Level      W1                             W2
   ========== ============================== ==============================
   meq_lane   SIGNOFF PASS, 26 checks        SIGNOFF PASS, 26 checks
   meq_corr   SIGNOFF PASS, 27 checks        SIGNOFF PASS, 27 checks
   meq_slice  SIGNOFF FAIL: ir, drc          SIGNOFF PASS, 29 checks
   ========== ============================== ==============================

The IR-drop limit of 3% is shared as 1.0% for each partition and 2.0% for
the top, so the drops add up to at most 2.12% through the correlator. A lane
run before W1 failed only its ``record`` check, because
``runs/signoff.csv`` had no row yet; W1 wrote the rows. The top's two misses
in W1 and their fix are in ``top_backend.rst``, section 6::

    FAIL  ir           1 of 2 items passed, 412 s
            fail drop/VDD: 2.147 % (at most 2), 15 mV at u_transmit.stage[313]$_DFF_P_ (138.915, 2.43)
    FAIL  drc          3 of 5 items passed, 1750 s
            fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm' at (252.18, 4.08) ...
            fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

Run W3 is ``make signoff`` on a clean clone of commit 6b5dc95, whose build
folder was filled from empty by the test command just before. It ran the three
whole runs in turn, now with the ``record`` check held to W2's figures, then
the target check, flat timing, the equivalence proofs, the scan shift and the
reset X simulations, and ended with exit 0 after 74 minutes::

    meq_lane: SIGNOFF PASS meq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    meq_corr: SIGNOFF PASS meq_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    meq_slice: SIGNOFF PASS meq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SCAN PASS: 24 chains, 1539 shift cycles
    netlist, rp_clk phase 3.9: XCHECK PASS: outputs known from reset, txb_out as unknown as txb_in

2. Excerpts of run W2
=====================

The top::

    PASS  slack        36 of 36 items passed, 235 s
            note: timed by the project's Liberty views as given, not flat: meq_lane, meq_corr
    PASS  clocks       16 of 16 items passed, 339 s
    PASS  ir           2 of 2 items passed, 458 s
            note: static, with ideal supplies: VDD over its 22 pin shapes on M9; VSS over its 23 pin shapes on M9
    PASS  lvs          7 of 7 items passed, 500 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  mutants      2 of 2 items passed, 1536 s
            note: survivor 98 (control): rtl/meq_lane_input.sv:58: u_lane3.u_input.reset stuck at 0 ...
    PASS  drc          3 of 3 items passed, 1920 s
            note: the deck ran on 155 of the die's 774 windows; --seed draws others
            note: 58542 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS meq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane and the correlator::

    PASS  slack        30 of 30 items passed, 255 s
    PASS  clocks       10 of 10 items passed, 705 s
    PASS  ir           2 of 2 items passed, 1030 s
    PASS  drc          3 of 3 items passed, 1110 s
            note: the deck ran on 36 of the die's 120 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 1235 s
    SIGNOFF PASS meq_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    PASS  slack        36 of 36 items passed, 266 s
            note: paths that touch fakeram7_256x32, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 949 s
    PASS  macros       11 of 11 items passed, 969 s
    PASS  drc          3 of 3 items passed, 1148 s
            note: the deck ran on 36 of the die's 165 windows; --seed draws others
    SIGNOFF PASS meq_corr: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

3. Figures
==========

The main figures of run W2 are listed below, from each run's report.

.. table:: Figures of run W2

   ============================= ============ ============ ============
   Figure                        meq_lane     meq_corr     meq_slice
   ============================= ============ ============ ============
   Setup slack, SS (ps)          +12.9        +21.0        +21.0
   Hold slack, FF (ps)           +10.9        +13.5        +9.9
   Static IR drop, VDD (%)       0.31         0.84         1.28
   Clock latency, SS (ps)        184.4        190.3        281.6
   Clock skew, SS (ps)           15.3         25.6         34.2
   Port skew (ps)                6.4          14.4         16.4
   Clock pin slew, TT (ps)       36.9         40.4         32.3
   Utilization (%)               62.45        62.85        80.78
   Placed cells                  43,675       46,495       13,216
   Power (mW)                    7.04         20.10        61.45
   Lines and branches covered    100%         100%         100%
   Mutants caught (control)      100% (80%)   96.7% (90%)  100% (95%)
   DRC violations                0            0            0
   ============================= ============ ============ ============

The top's utilization counts the partitions as macros over its core, and its
power counts each partition with the figure of its own run.

4. What the runs leave out
==========================

- The deck ran on a sample of windows (155 of 774 at the top); other
  windows were not checked. Markers of the rules that stock blocks also
  break are counted and not judged.
- The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. At the top the partitions were
  traced to their pins and not checked inside; their own runs check them.
- The top is timed with the partitions' Liberty views, not flat. Flat timing
  through all levels is the project's own check (``flat_timing.rst``).
- Equivalence and the rtl check compare with ``scan_en`` held at 0, and the
  scan outputs are not compared. The lane's rtl check rests 1,565 of 10,317
  compare points on 20,000 random cycles, the correlator's 1,169 of 15,740.
- Static IR drop is computed with ideal supplies at the level's pins.
- The memories have typical-only timing views, so every figure through them
  is an estimate.

5. Runs R1, W4 and W5 on the layouts of runs C6 and C7
======================================================

Run R1 is ``signoff run signoff/meq_lane.toml --release`` on the lane of run
C6, which is C5's byte for byte. Run W4 is ``signoff run signoff/LEVEL.toml
--record -j 9`` on C6's correlator and top. W4 failed the top on IR drop and
on setup at the transmit stage 1 inputs; ``slice_closure.rst`` gives their
causes and run C7's fixes. Run W5 is the same command on every level of run
C7 (commit 040dae8), the partitions first: their DEFs are C6's, but their
GDS files were written again without a header date, so ``levels`` needs their
own runs on the new files. Two top runs on C7 came before W5: W5a, stopped
after its slack check failed hold between the transmit stages, and W5b,
whose ``levels`` check failed before the partitions' W5 runs existed, and whose
recorded power (13.64 mW) lacked the partitions' figures. W5 wrote
``runs/signoff.csv`` for all three levels and for revision B, whose
configuration ``signoff/meq_slice_revb.toml`` judges the ECO of run E9
against the base of C7. A first revision B run failed its frozen check on the
29 cells that the ECO's repair moved (``eco_checks.rst``, section 7); with
them listed, W5 passed.

.. table:: Verdicts of R1, W4 and W5

   ========== ========================== ========================== ==========================
   Level      R1 or W4 (layout C6)       W5 (layout C7)             Failed in between
   ========== ========================== ========================== ==========================
   meq_lane   R1: SIGNOFF PASS, 28       SIGNOFF PASS, 27 checks    --
              checks, release bars
   meq_corr   W4: SIGNOFF PASS, 28       SIGNOFF PASS, 28 checks    --
              checks
   meq_slice  W4: SIGNOFF FAIL: ir,      SIGNOFF PASS, 29 checks    W5a: slack (hold);
              slack                                                 W5b: levels
   rev. B     --                         SIGNOFF PASS, 30 checks    first run: frozen
   ========== ========================== ========================== ==========================

The top in W5::

    PASS  slack        36 of 36 items passed, 65 s
    PASS  clocks       16 of 16 items passed, 226 s
    PASS  ir           2 of 2 items passed, 462 s
            note: static, with ideal supplies: VDD over its 24 pin shapes on M9; VSS over its 23 pin shapes on M9
    PASS  lvs          7 of 7 items passed, 546 s
    PASS  mutants      2 of 2 items passed, 557 s
    PASS  drc          3 of 3 items passed, 1099 s
            note: the deck ran on 155 of the die's 774 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS meq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    SIGNOFF PASS meq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS meq_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision B in W5::

    PASS  slack        36 of 36 items passed, 72 s
    PASS  frozen       8 of 8 items passed, 100 s
            note: placement: frozen.except allows 29 changes
            note: pins: frozen.except allows 130 changes
    PASS  ir           2 of 2 items passed, 489 s
    PASS  drc          3 of 3 items passed, 1069 s
            note: the deck ran on 155 of the die's 774 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS meq_slice_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Its report counts 0 cells added, 0 removed, 37 resized and 29 moved, and
181 nets routed again. Setup is +21.7 ps at SS and hold +13.6 ps at FF, port
skew 26.1 ps, IR drop 1.26%, pilot latency 14 cycles and training 562.

.. table:: Figures before (W2, W4) and after (W5)

   ============================= ========== ========== ========== ========== ========== ==========
   Figure                        lane W2    lane W5    corr W2    corr W5    top W4     top W5
   ============================= ========== ========== ========== ========== ========== ==========
   Setup slack, SS (ps)          +12.9      +12.9      +21.0      +23.6      -8.7       +18.5
   Hold slack, FF (ps)           +10.9      +10.9      +13.5      +9.0       +10.4      +13.6
   Static IR drop, VDD (%)       0.31       0.31       0.84       0.85       2.53       1.26
   Clock latency, SS (ps)        184.4      184.4      190.3      194.6      329.0      309.1
   Clock skew, SS (ps)           15.3       15.3       25.6       21.1       43.9       52.8
   Port skew (ps)                6.4        6.4        14.4       10.2       28.1       26.6
   Utilization (%)               62.45      62.45      62.85      62.36      80.79      80.83
   Placed cells                  43,675     43,675     46,495     45,758     14,878     15,471
   Die area (um2), goal          10,084.8   10,084.8   14,609.6   14,609.6   72,243.2   72,243.2
                                 <= 10,100  <= 10,100  <= 14,650  <= 14,650  <= 72,300  <= 72,300
   Power (mW)                    7.04       7.04       20.10      20.23      62.87      62.02
   Mutants caught (control)      100% (80%) 100% (80%) 96.7%      96.7%      100% (95%) 100% (95%)
                                                       (90%)      (90%)
   DRC violations                0          0          0          0          0          0
   ============================= ========== ========== ========== ========== ========== ==========

The top's W2 column is in section 3 (+21.0 ps, 1.28%); its W4 column is the
layout of run C6. The port-skew limit is 35.5 ps, 5% of the period. The top's
clock skew of 52.8 ps is over all its registers and partition pins, and is
not a limit; its port registers are within 26.6 ps.

6. Release run R2
=================

Run R2 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4``
on a clean clone of commit 34c5cbb, started from an empty build folder at
17:33 UTC and ended with exit 0 at 18:43 UTC. It rebuilt every level and the
ECO; the final DEFs of the lane, the correlator, the top and revision B equal
those of W5 byte for byte. The release bars add the ``record`` check, which
held each run's figures to ``runs/signoff.csv`` as W5 wrote it, and allow no
open item::

    meq_lane: SIGNOFF PASS meq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    meq_corr: SIGNOFF PASS meq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    meq_slice: SIGNOFF PASS meq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    meq_slice_revb: SIGNOFF PASS meq_slice_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SCAN PASS: 24 chains, 1539 shift cycles
    netlist, rp_clk phase 3.9: XCHECK PASS: outputs known from reset, txb_out as unknown as txb_in
    check_eco: passed
    frozen_except: signoff/meq_slice_revb.toml lists the 29 moved cells of build/meq_slice_revb/eco_cells.csv
    equiv: meq_slice netlists exit 0 after 1 s

Every figure of R2 equals W5's: setup +12.9, +23.6, +18.5 and +21.7 ps at SS
and hold +10.9, +9.0, +13.6 and +13.6 ps at FF for the lane, the correlator,
the top and revision B; IR drop 0.31%, 0.85%, 1.26% and 1.26%; DRC 0 on the
sampled windows; pilot latency 14 and training 562 cycles. The record check
passed 17 items at each partition and 18 at each top.

7. Whole runs W6 on the spare-cell layouts
==========================================

Run W6 is ``signoff run signoff/NAME.toml --record -j 8`` on each level, on the
layouts of run P1 (commit bec4c5e, spare cells in every level), on revision B's
ECO on P1's top (run E10) and on ECO 1 on both tops (run G15, ``eco1.rst``),
one run at a time. ``runs/signoff.csv`` holds W6's figures.

=================== ================= ============ =========== ======== ========== ==========
Run                 Verdict           Setup SS     Hold FF     IR drop  Port skew  Power
=================== ================= ============ =========== ======== ========== ==========
meq_lane            PASS, 27 checks   +9.2 ps      +11.1 ps    0.25%    7.0 ps     7.10 mW
meq_corr            PASS, 28 checks   +10.0 ps     +12.6 ps    0.86%    18.2 ps    20.25 mW
meq_slice           PASS, 29 checks   +9.4 ps      +17.8 ps    1.29%    9.9 ps     62.48 mW
meq_slice_revb      PASS, 30 checks   +24.0 ps     +17.8 ps    1.30%    9.9 ps     62.51 mW
meq_slice_eco1      PASS, 30 checks   +9.2 ps      +17.8 ps    1.29%    10.1 ps    62.50 mW
meq_slice_revb_eco1 PASS, 30 checks   +22.8 ps     +17.8 ps    1.29%    10.1 ps    62.53 mW
=================== ================= ============ =========== ======== ========== ==========

TNS is 0 at every run. Every run gives 4.000 symbols a cycle, a pilot latency of
14 cycles and 562 cycles from training block to taps, and 100% line and branch
coverage. Two first tries failed and were mended at their cause: the lane's
bench did not list the metal revision's module, which the slice's RTL now
instantiates (bench, coverage, mutants, gatesim, power and ir failed; commit
933edf8), and revision B's frozen table still named release 1.0's 29 moved
cells (frozen failed; section 9 of ``eco_revb.rst``). A run of ECO 1 on
revision B from run G14 failed the slew check at one pin, 323.6 ps against 320
(``spare_39_ao22x1_1/A2``, a read-back AND 75 um from the inverter that drove
it without a repeater); run G15 repeats that wire.

8. Release run R3 of release 1.1
================================

Run R3 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4`` on a
clean clone of commit 6d8de6b, release 1.1, with an empty home folder and no
other checkout beside it. It started from an empty build folder at 03:44 UTC
and ended at 05:26 UTC (1 h 42 min) with exit 2, because five of the six
sign-off runs failed. It rebuilt every level, revision B and ECO 1 on both tops,
and their final DEFs equal those that W6 judged, byte for byte. The verdicts
were::

    meq_lane: SIGNOFF FAIL meq_lane (not signed off): 26 passed; failed: record
    meq_corr: SIGNOFF PASS meq_corr: 28 passed
    meq_slice: SIGNOFF FAIL meq_slice (not signed off): 27 passed; failed: levels, record
    meq_slice_revb: SIGNOFF FAIL meq_slice_revb (not signed off): 28 passed; failed: levels, record
    meq_slice_eco1: SIGNOFF FAIL meq_slice_eco1 (not signed off): 28 passed; failed: levels, record
    meq_slice_revb_eco1: SIGNOFF FAIL meq_slice_revb_eco1 (not signed off): 28 passed; failed: levels, record

Every failed item is of two kinds. The ``record`` check holds a run's figures
to ``runs/signoff.csv`` as the release commit has it, and commit 6d8de6b still
has release 1.0's figures (W5): W6 wrote its figures with ``--record`` after
the release commit, and they were committed in 4f14ac7. The spare cells of
release 1.1 moved two figures beyond the check's 2% tolerance, and ECO 1's two
runs had no row at all::

    meq_lane             fail wire_length_um: 2.3296e+05, recorded as 2.274e+05 (within 4.55e+03)
    meq_slice            fail cell_area_um2: 2337.1, recorded as 2195.9 (within 43.9)
    meq_slice_revb       fail cell_area_um2: 2337.3, recorded as 2196.7 (within 43.9)
    meq_slice_eco1       error run: runs/signoff.csv has no row for meq_slice_eco1
    meq_slice_revb_eco1  error run: runs/signoff.csv has no row for meq_slice_revb_eco1

The ``levels`` check of each top fails because the lane's run says FAIL. No
other check failed, and every measured figure equals W6's and the README's:
setup +9.2, +10.0, +9.4, +24.0, +9.2 and +22.8 ps at SS and hold +11.1, +12.6
and +17.8 ps at FF (the four tops alike), IR drop 0.25%, 0.86%, 1.29% and 1.30%,
port skew 7.0, 18.2, 9.9 and 10.1 ps, power 7.10, 20.25, 62.48, 62.51, 62.50
and 62.53 mW, pilot latency 14 and training 562 cycles at every run. The
project's own checks all passed: the target checks of the base, revision B and
both ECO 1 tops, flat timing (setup +6.5, +6.5, +6.5 and +2.7 ps at SS, hold
+7.4, +7.5, +7.4 and +7.6 ps at FF), the equivalence proofs of every level, of
revision B and of ECO 1 with its compare points against the start (9,158, the
17 patched ones differing), the scan shift and reset X simulations, revision
B's ECO check and its bad inputs, its frozen list, ECO 1's configurations,
bench and spare reports.

Release 1.1 is therefore not signed off with the release bars as its commit
stands: its measured results pass, but its record file lags its layouts. The
release commit of a later release has to carry the record of the runs that
judged it, so the record written by ``--record`` is committed before the
release commit is named. The release bars were not run again on 4f14ac7.

9. Partial run R4 on release 1.2's layouts
==========================================

Run R4 is ``make signoff`` without the release bars in the clean clone of the
release 1.2 test run, at commit 3c582d6 (documents only after ebf6af5). It was
started by ``make -n signoff``, which runs the recipe because the recipe calls
make, and it was stopped during the top's run, so it signs nothing off. Its
two finished runs judged the layouts that the test command had rebuilt::

    meq_lane: SIGNOFF PASS meq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    meq_corr: SIGNOFF PASS meq_corr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Their ``record`` checks passed against the W6 figures that release 1.2's
commit holds, the check that failed in R3 on release 1.1's commit.

10. Release run R5 of release 1.2
=================================

Run R5 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4`` on a
clean clone of commit ebf6af5, release 1.2, with an empty home folder. No
copy of the locked limits stood beside the clone, because that commit's limits predate
the 1.5 GHz grade's power goal, so the ``lock`` check had nothing to compare
(N/A). It started from an empty build folder at 08:24 UTC and ended at 11:07
UTC (2 h 43 min) with exit 2.

It rebuilt every level of both grades, revision B and ECO 1 on both tops. All
nine final DEFs equal those of ``grade_1500.rst``, sections 5 and 7, byte for
byte (SHA-256 prefixes)::

    meq_lane             b17bb5edf07b8c13    meq_lane_1500   59c19456d237c2e5
    meq_corr             c432d98229d9f352    meq_corr_1500   31c13a8da5a96017
    meq_slice            8fea0591528278a6    meq_slice_1500  f49f52caea49fbbf
    meq_slice_revb       a2d23ed8a1e86f14
    meq_slice_eco1       3f16eac611cb7a30
    meq_slice_revb_eco1  45f2ef64767f6db9

The verdicts were::

    meq_lane: SIGNOFF PASS meq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    meq_corr: SIGNOFF PASS meq_corr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    meq_slice: SIGNOFF PASS meq_slice: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    meq_slice_revb: SIGNOFF PASS meq_slice_revb: 30 passed; not applicable: lock, antenna, rebuilt, faults
    meq_slice_eco1: no verdict, stopped
    meq_slice_revb_eco1: SIGNOFF PASS meq_slice_revb_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    meq_slice_1500: SIGNOFF PASS meq_slice_1500: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The run of ``meq_slice_eco1`` was stopped at 09:49 UTC by a kill aimed at
another process on the machine, after 26 of its checks had passed; DRC,
levels and record had not finished. It is the only cause of
exit 2: the recipe counts a run without its pass line as failed. That run was
repeated on the same clone and layouts with the release bars, from 11:38 to
12:00 UTC (``signoff run signoff/meq_slice_eco1.toml --release -j 8`` with its
own output folder), and passed::

    meq_slice_eco1: SIGNOFF PASS meq_slice_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures equal W6's: setup +9.2 ps, hold +17.8 ps, IR drop 1.29%, power
62.50 mW. Release 1.2 therefore passes the release bars at all nine runs and
all own checks, one run repeated after the stray kill.

Every ``record`` check passed, against the W6 and W7 figures that release
1.2's commit holds, and every measured figure equals W6's and W7's: setup
+9.2, +10.0, +9.4, +24.0 and +22.8 ps at the base, +13.0, +15.4 and +13.0 ps
at the grade; hold +11.1, +12.6, +17.8 and +10.4, +8.8, +17.9 ps; IR drop 0.25,
0.86, 1.29, 1.29 and 0.38, 0.87, 1.40%; power 7.10, 20.25, 62.48, 62.51, 62.53
and 7.14, 21.42, 64.83 mW; pilot latency 14 and training 562 cycles.

All own checks passed: the target checks, flat timing (base +6.5 / +7.4,
revision B +6.5 / +7.5, ECO 1 +6.5 / +7.4 and +2.7 / +7.6, grade +8.5 / +9.3 ps
at SS / FF, TNS 0), the equivalence proofs of every level of both grades, of
revision B and of ECO 1 against its start (9,158 points, the 17 patched ones
differing), revision B's ECO check with all eight bad inputs failing as they
must, its frozen list, ECO 1's configurations, its bench on both RTLs, its
three mutants and both netlists, the scan shift (4, 4 and 24 chains at both
grades) and reset X simulations, and the spare reports.

11. Release run R6 of release 1.3
=================================

Run R6 is ``make GRADE=1500 signoff-grade SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8 THREADS=4`` on a clean clone of commit 0c17e76, release 1.3,
with an empty home folder and the locked limits beside the clone, so the
``lock`` check compared them. It signs off the 1.5 GHz grade's three levels
and runs the grade's own checks. It started from an empty build folder at
11:41 UTC and ended at 12:41 UTC (1 h 0 min) with exit 2. The verdicts were::

    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    meq_slice_1500: SIGNOFF FAIL meq_slice_1500 (not signed off): 29 passed; failed: goals
        power_mw  fail  60.589 (at most 59.6)

The release bars take no pending row, so the power goal that W8 listed as
open fails here. It is the only failed item and the only cause of exit 2. The
three final DEFs equal L6's, which W8 judged, byte for byte (lane 2d268031…,
correlator a617ccd8…, top 9a50ae7b…), and every figure equals W8's. The lock,
record and levels checks passed. The grade's own checks all passed: the
configurations against their generator, the floorplan and target checks,
flat timing (+6.5 ps at SS, +9.0 ps at FF, TNS 0), the three equivalence
proofs, the scan shift on 4, 4 and 24 chains, reset X at both phases and the
spare reports.

In the same clone, ``make -j3 base-hashes THREADS=4`` rebuilt the base, revision
B and ECO 1 on both tops from 12:25 to 12:29 UTC with exit 0. Their six final
DEFs equal release 1.2's (``grade_1500.rst``, section 5) byte for byte::

    b17bb5edf07b8c13f9af49224f961a07e06f1bc23a6ffc5888cb1d6530cdf742  meq_lane
    c432d98229d9f352da713d50a756aceece1afdde62c777bda4238a3f1e74dc40  meq_corr
    8fea0591528278a6df991227298d17a942d513dcbc30459f6670cafe89751889  meq_slice
    a2d23ed8a1e86f141ae1a0994aaa80c5bfb18f04f1169ab9ffa9ccaeaa53d7f1  meq_slice_revb
    3f16eac611cb7a30d94f8db020842c6911d88c3370e44198f44f803b8561fdbd  meq_slice_eco1
    45f2ef64767f6db96963275ff730f76a7c4b793bb18e6255b1cda3bb30903851  meq_slice_revb_eco1

The whole ``make signoff`` with the release bars was not run on release 1.3.
The base's layouts did not change, and R5 signed them off at release 1.2.

The test command on a clean clone of 0c17e76 with an empty home folder passed
45 of 45 steps with exit 0, from 11:41 to 12:24 UTC (43 min, beside R6). It
rebuilt the same three grade DEFs and the base's.

12. Whole runs W9 on the sustained workload
===========================================

Runs W9 are ``signoff run signoff/NAME.toml -j 8 --record`` for all nine
configurations, one at a time, in the repository's build. The partitions ran
first, on the layouts of P1 and L6, then the tops of run Q3 and the ECOs made
from the base top (``power_window.rst``). Power and IR drop are taken over the
workload's sustained section. The verdicts were::

    meq_lane: SIGNOFF PASS meq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    meq_corr: SIGNOFF PASS meq_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    meq_slice: SIGNOFF PASS meq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    meq_slice_revb: SIGNOFF PASS meq_slice_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_slice_eco1: SIGNOFF PASS meq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_slice_revb_eco1: SIGNOFF PASS meq_slice_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    meq_slice_1500: SIGNOFF PASS meq_slice_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures went into ``runs/signoff.csv``. The partitions' figures other than
power and IR drop equal W6's and W8's. Every top's ``levels`` check read its
partitions' W9 runs, which said PASS on the same GDS and RTL.

13. Release run R7 of release 1.4
=================================

Run R7 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4`` on
a clean clone of commit d9a85d9, release 1.4, with an empty home folder and the
locked limits beside the clone. It started from an empty build folder at 15:58
UTC and ended at 17:58 UTC with exit 2. The disk of the machine filled up while
the 1.5 GHz grade's top was being judged: its sign-off run stopped with a
crash on a write, and the project's own checks that followed could not create
their folders. Neither is a finding on the design. After space was freed, the
top's run was repeated alone in the same clone with the same flags (``signoff
run signoff/meq_slice_1500.toml --release -j 8``, 18:19 to 18:35 UTC, exit 0),
and the own checks of ``make signoff`` were run again there with the same
targets (18:19 to 18:27 UTC, exit 0 for the base and for the grade). The
verdicts were::

    meq_lane: SIGNOFF PASS meq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    meq_corr: SIGNOFF PASS meq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    meq_slice: SIGNOFF PASS meq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    meq_slice_revb: SIGNOFF PASS meq_slice_revb: 31 passed; not applicable: antenna, rebuilt, faults
    meq_slice_eco1: SIGNOFF PASS meq_slice_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    meq_slice_revb_eco1: SIGNOFF PASS meq_slice_revb_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    meq_slice_1500: SIGNOFF PASS meq_slice_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run ends in SIGNOFF PASS with the release bars, so release 1.4 passes
them at all nine configurations. The lock, record and levels checks passed.
The nine final DEFs equal W9's byte for byte::

    b17bb5edf07b8c13f9af49224f961a07e06f1bc23a6ffc5888cb1d6530cdf742  meq_lane
    c432d98229d9f352da713d50a756aceece1afdde62c777bda4238a3f1e74dc40  meq_corr
    e8fd2c0f9f90d84558045ead889161f12e2e352f2a67913bdb80e1b71861d7f3  meq_slice
    9da276577ce19be93127f674dc41ac9c316470414c8d4d5723acace4507c97ee  meq_slice_revb
    76ca965c39728d0bd594520b536b0dfc9c51bac1b0d45fcf2adaf1d35d49ecdb  meq_slice_eco1
    dd69fcedc87c72c3cb2a882a153b5656fc185e75b73e723d92615bb3c23a0d5a  meq_slice_revb_eco1
    2d268031f54d2bcb4e63b04cddafea77a225f4b459173cf8dcda66e37ca9a0fb  meq_lane_1500
    a617ccd843c8589d16f3eb2baf5f1b2a52f682c397d918bde5178a2cc9e2dfe2  meq_corr_1500
    5f8e1ae253817f9614b3f0db7881b0c1a9b90c5ff8b3329e59279661aba79ec4  meq_slice_1500

The partitions' DEFs are those of releases 1.2 and 1.3; the tops and the ECOs
changed with the grid of release 1.4. The own checks all passed: the target
checks, flat timing (+6.5 ps at SS at every revision and grade, +11.0 ps at
FF in the base and its revisions, +9.0 ps in the grade), the equivalence
proofs, the scan shift on 4, 4 and 24 chains, reset X at both phases,
revision B's ECO checks with their bad inputs and its frozen list, the
configurations against their generators, ECO 1's bench on both RTLs, its eight
mutants and both routed netlists, and the spare reports.

The test command on a clean clone of d9a85d9 with an empty home folder passed
45 of 45 steps with exit 0, from 15:58 to 16:31 UTC, beside R7.


14. Whole runs W10 on the memory scaling
========================================

Runs W10 are ``signoff run signoff/NAME.toml -j 8 --record`` for all nine
configurations, one at a time, in the repository's build, on the layouts of
run N3 (``memory_timing.rst``). The base's four were run by ``make signoff
SIGNOFF_FLAGS=--record``, which was stopped in its ECO 1 run when that run's
bench hung (below); the other five were then run by hand with the same flags,
and the own checks by make with the same targets. An earlier ``make signoff``
on run N1's layouts had been stopped after its correlator failed the die goal
(14,671 um2 against 14,650). The verdicts were::

    meq_lane: SIGNOFF PASS meq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    meq_corr: SIGNOFF PASS meq_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    meq_slice: SIGNOFF PASS meq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    meq_slice_revb: SIGNOFF PASS meq_slice_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_slice_eco1: SIGNOFF PASS meq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_slice_revb_eco1: SIGNOFF PASS meq_slice_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    meq_slice_1500: SIGNOFF PASS meq_slice_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures went into ``runs/signoff.csv``. The lanes' figures equal W9's. The
correlator's setup rose from +10.0 to +17.2 ps and its hold fell from +12.6 to
+8.9 ps at the base, with the longer memory hold check; at the grade they read
+13.2 and +13.4 ps. Every top's ``levels`` check read its partitions' W10 runs.

In the first ECO 1 run the bench's new phase search in reset_transfer spun in
zero time in the sign-off's simulator, whose conversion of ``$realtime`` to an
integer rounded the clk edges to whole ns, so that two edges a clock apart
could read the same time and the search stepped by a period of 0. The run was
stopped after 35 minutes. The bench now takes the time through a realtime
variable and fails on a period that is not positive; its reset_transfer then
passed in that simulator in 3.1 s, with all five sweeps, and ECO 1's bench,
mutants and patch were run again (``eco1.rst``).

The own checks in the repository's build all passed but one:
``make flat-timing-eco1`` failed on the two ECO 1 tops' setup at SS, -4.7 and
-4.3 ps, which ``signoff/pending`` lists. Flat timing now reports a top's slack
miss as open where a row ``flat_timing_<folder>`` lists it, as the flow gate
does, and fails on any other (commit fbf98c1, the release commit); run again,
the target ended with both misses open and exit 0.

15. Release run R8 of release 1.5
=================================

Run R8 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 THREADS=4`` on
a clean clone of commit fbf98c1, release 1.5, with an empty home folder and
the locked limits beside the clone. Before it, the build disk had 61 GB free,
after the trees of R7, of a scratch copy and of earlier helpers' clones were
removed (R7's tree had taken about 18 GB); R8's tree took about 15 GB. It
started from an empty build folder at 00:10 UTC on 26 December and rebuilt
every layout. The verdicts, the last given at 02:28 UTC, were::

    meq_lane: SIGNOFF PASS meq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    meq_corr: SIGNOFF PASS meq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    meq_slice: SIGNOFF PASS meq_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    meq_slice_revb: SIGNOFF PASS meq_slice_revb: 31 passed; not applicable: antenna, rebuilt, faults
    meq_slice_eco1: SIGNOFF PASS meq_slice_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    meq_slice_revb_eco1: SIGNOFF PASS meq_slice_revb_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    meq_slice_1500: SIGNOFF PASS meq_slice_1500: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every run ends in SIGNOFF PASS with the release bars, so release 1.5 passes
them at all nine configurations; the lock, record and levels checks passed in
each. The project's own checks that ``make signoff`` runs after them had not
finished when this record was written, and the run had no exit yet, so they
are not part of it; in the repository's build they passed on the same
layouts, ECO 1's flat timing with its two listed misses open (section 14).
The nine final DEFs that R8 built equal W10's byte for byte::

    b17bb5edf07b8c13f9af49224f961a07e06f1bc23a6ffc5888cb1d6530cdf742  meq_lane
    e6c14f2e8c0c1336af1e3dd5f12ac36e9e9a3e47b3b48e7e716d27fa5172952e  meq_corr
    f6ec7e87b53b0f850a1ad05ae1709a9c28c8a47eed7b0302788bcd419db350e5  meq_slice
    58a2b172f52ff5e562f2dbd2413159a9894fee8f3c553f878968badd857c968a  meq_slice_revb
    65a17035de2aef5aad427f6cba7d2052fe5ce5797bfe0e99ae026cfded7df48b  meq_slice_eco1
    6171a0357bd08f1458be0a9099a0206bca93c929cba59debc7b65c6cb9031b94  meq_slice_revb_eco1
    2d268031f54d2bcb4e63b04cddafea77a225f4b459173cf8dcda66e37ca9a0fb  meq_lane_1500
    27dd9018fa2d0c9f98121da4ad41925fea7bd7b3972f9bfc09f8fcebeb4623ec  meq_corr_1500
    f260d0327145101b7ef11683aa2246be461f87a8bc5aa39c15de51f74805ec4f  meq_slice_1500

The lanes' DEFs are those of releases 1.2 to 1.4; the correlators, the tops
and the ECOs changed with the memory scaling (``memory_timing.rst``). 
The test command on a clean clone of commit 4ff1d36 (release 1.5 and two
documents) with an empty home folder passed 45 of 45 steps with exit 0, from
00:10 to 00:46 UTC, beside R8.

16. Whole runs W11 on the mended register port
==============================================

Runs W11 are ``signoff run signoff/NAME.toml -j 8 --record`` for all nine
configurations, one at a time, in the repository's build, on the layouts of
run V1 and the ECOs made from them (``register_port.rst``). Two attempts
before them were stopped. In the first, the lane run failed the design check,
since the bench then had thirteen runs (at most twelve). In the second, after
the new trials had joined ``reset_transfer``, the lane and the correlator
passed and the top failed the gate-level runs of ``reset_transfer`` on a race
in the bench, which was then mended. The third ran from 14:16 to 16:41 UTC on
commit 2cb58dc. The verdicts were::

    meq_lane: SIGNOFF PASS meq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    meq_corr: SIGNOFF PASS meq_corr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    meq_slice: SIGNOFF PASS meq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    meq_slice_revb: SIGNOFF PASS meq_slice_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_slice_eco1: SIGNOFF PASS meq_slice_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_slice_revb_eco1: SIGNOFF PASS meq_slice_revb_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    meq_slice_1500: SIGNOFF PASS meq_slice_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures went into ``runs/signoff.csv`` (commit 3f2b4bb, the release
commit of release 1.6). The partitions' final DEFs equal W10's; the tops' and
the ECOs' are::

    32e62da2  meq_slice
    6e6f1416  meq_slice_revb
    8d76243a  meq_slice_eco1
    f6bcd2d4  meq_slice_revb_eco1
    323cb74f  meq_slice_1500

The project's own checks then passed in the repository's build on the same
layouts. The release bars were not run on release 1.6. The test command on a
clean clone of commit 4e95ac7 (release 1.6 and its records) with an empty home
folder passed 46 of 46 steps with exit 0, from 16:44 to 17:26 UTC, and the
nine final DEFs that it built equal W11's.

