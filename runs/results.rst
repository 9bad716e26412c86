.. ----------------------------------------------------------------------------
.. results.rst    Targets against measured results, by release
.. ----------------------------------------------------------------------------

=======
Results
=======

1. Base, revision B and ECO 1
=============================

Run P1 is the flow at commit bec4c5e, every level through route and GDS with
spare cells (``runs/spares.rst``, ``runs/runs.rst``). W6 is the whole sign-off
run of each level, of revision B, and of ECO 1 on both tops, on P1's layouts
and the ECOs made from them (``runs/signoff_levels.rst``). X5 and K5 are the
project's own flat timing and target checks (``runs/flat_timing.rst``,
``runs/check_targets.rst``). E10 is revision B's ECO on P1's top
(``runs/eco_revb.rst``) and G15 ECO 1 on both tops (``runs/eco1.rst``). The
bench figures come from the sign-off bench. The correlator's figures, and the
top's through the partitions' views, rest on a typical-only memory view with
a 10% derate, so they are estimates.

.. table:: Base design: targets and measured results

   ============================== ===================== ====================================== ========
   Target                         Specification         Measured                               Run
   ============================== ===================== ====================================== ========
   Core clock, SS 0.63 V 100 C    709 ps, 5% OCV        setup WNS +9.2 ps lane, +10.0 ps       W6
                                                        corr, +9.4 ps top; TNS 0 at each
   Flat timing, SS                709 ps                setup +6.5 ps, TNS 0                   X5
   Hold, FF                       8 ps uncertainty      +11.1 ps lane, +12.6 ps corr,          W6
                                                        +17.8 ps top; flat +7.4 ps, TNS 0      X5
   Register port, scan shift      4 ns, 10 ns           met in both modes at every corner      W6
   Throughput                     4 symbols per clock   4.000                                  W6
   Pilot loop latency             at most 20 cycles     14                                     W6
   Training block to taps         at most 1,200 cycles  562                                    W6
   Partition utilization          62% +- 2 points       63.44% lane, 62.57% corr; without      K5
                                                        spares 63.20% and 62.38%
   Spare cells                    about 0.5% a          lane 17 clusters (0.50%), corr 20      P1
                                  partition, 1% top;    (0.56%), top 41 (3.40%); farthest
                                  every cell within     cell 22.8, 25.4 and 31.8 um from a
                                  about 30 um           cluster
   Metal revision                 ID bits 15:8, ties    8 kept tie pairs, reads 0              W6
                                  of both polarities
   Plain channels                 at most 12 um         5.36 to 5.42 um between partitions,    K5
                                                        8.1 um strips
   Outline (RTL freeze goal)      at most 10,100,       lane 10,084.8, corr 14,609.6,          W6
                                  14,650 and 72,300     slice 72,243.2 um2 (424.71 x 170.10
                                  um2, about 2.5:1      um, 2.50:1)
   Placed cells                   about 320,000 in the  239,359 without taps and fill          K5
                                  first plan            (4 x 44,402 lane, 46,060 corr,
                                                        15,691 top); 254,658 with taps
   SLVT share                     at most 32%           0% at every level                      K5
   Routing layers                 M1-M6, top M1-M7,     M2-M6 in the partitions, M2-M7 and     K5
                                  supply M8-M9          supply to M9 at the top
   Static IR drop                 1% a partition, 2%    0.25% lane, 0.86% corr, 1.29% top      W6
                                  top (3% in all)
   Port skew                      5% or 30 ps           7.0 ps lane, 18.2 ps corr, 9.9 ps      W6
                                                        top; flat spread 14.2 ps of 35.5       X5
   Global-route overflow          -- (flow gate: none)  0 in each route stage; 15 edges in     P1
                                                        the top's global-route stage and 1
                                                        in the correlator's
   Coverage                       90% lines, branches   100% and 100% at every level           W6
   Sign-off                       SIGNOFF PASS          SIGNOFF PASS at all three levels       W6
   ============================== ===================== ====================================== ========

The placed cells are 75% of the first plan's 320,000. The cause is
``N_TAPS`` = 8, the largest value allowed: at it a lane synthesizes to about
42,000 cells against the 64,000 planned, and the top's own logic to about
4,300 against 27,000 (``runs/sizing.rst``). The specification's level table
keeps the planned sizes.

The top's spare share is 3.4%, not about 1%. Its cells stand in channels 5.4
to 16.2 um wide and about 1,700 um long in all; the share alone would give 8
clusters and leave cells more than 80 um from one, and the specification puts
the reach first (section 9.1, ``runs/spares.rst``).

.. table:: Revision B: targets and measured results

   ============================== ===================== ====================================== ========
   Target                         Specification         Measured                               Run
   ============================== ===================== ====================================== ========
   ``eq_`` pins                   east half of the      130 pins on M5, 214.355 to 422.710 um  E10
                                  north edge, in order  along the north edge in bus order
   Sample and output budgets      355 ps                355 ps in both modes                   K5
   Core clock, SS                 709 ps                setup WNS +24.0 ps, TNS 0              W6
   Hold, FF                       8 ps uncertainty      +17.8 ps                               W6
   Flat timing, SS and FF         709 ps                setup +6.5 ps, hold +7.5 ps, TNS 0     X5
   Cells touched                  at most 3% a level    9 of 15,691 top cells (0.06%: 9        E10
                                                        resized, 4 of them moved); 0 in the
                                                        partitions
   Equivalence                    proved                netlist equal to the RTL and to the    E10
                                                        base netlist, exit 0 both
   Pilot loop latency, training   20, 1,200 cycles      14, 562                                W6
   Static IR drop                 2% top                1.30%                                  W6
   Sign-off                       SIGNOFF PASS          SIGNOFF PASS, with the 4 moved cells   W6
                                                        listed under the frozen exceptions
   ============================== ===================== ====================================== ========

Revision B's sign-off configuration gives the ``smp_`` and ``eq_`` ports
entries of 0.355 ns. Its ``report.json`` names no entry that binds a port:
the ``sdc`` items read only "holds at 3 corners". By the command's rule
that the first matching entry binds and the locked limits come first, the
locked 0.284 ns entry binds these ports in func, and the 0.355 ns entry in
shift. The project's target check (``make check-targets-revb``) therefore
holds revision B's constraints to 355 ps in both modes, and they carry no
other delay on these ports.

.. table:: ECO 1 on both tops: targets and measured results

   ============================== ===================== ====================== ====================== ========
   Target                         Specification         Base top               Revision B top         Run
   ============================== ===================== ====================== ====================== ========
   Cells added, removed, moved,   none                  0; 34 spares used      0; the same 34 spares  G15
   resized
   Layers kept                    fill, M8 and M9       M8, V7, V8, M9 and     the same               G15
                                                        every cell kept
   Masks remade                   the fewest            13: M1-M7, V1-V6       13: M1-M7, V1-V6       G15
   Core clock, SS                 709 ps, TNS 0         +9.2 ps, TNS 0         +22.8 ps, TNS 0        W6
   Hold, FF                       8 ps uncertainty      +17.8 ps               +17.8 ps               W6
   Flat timing, SS / FF           709 ps                +6.5 / +7.4 ps, TNS 0  +2.7 / +7.6 ps, TNS 0  X5
   Port budgets                   284 ps; 355 ps rev. B 284 ps                 355 ps                 K5
   Static IR drop                 2% top                1.29%                  1.29%                  W6
   Pilot loop latency, training   20, 1,200 cycles      14, 562                14, 562                W6
   Equivalence                    patched RTL; start    = patched RTL, exit 0; the same                G15
                                  outside the cones     only the 17 patched
                                                        points differ from the
                                                        start
   Sign-off                       SIGNOFF PASS          SIGNOFF PASS, 30       SIGNOFF PASS, 30       W6
   ============================== ===================== ====================== ====================== ========

The final layouts of revision B's top of run E11, made from the base top of
release 1.4, and of the lane and the correlator of run P1 are drawn below
(``make pictures pictures-revb``).

.. image:: ../doc/images/meq_slice_revb_final.png
   :width: 600

.. image:: ../doc/images/meq_lane_final.png
   :width: 140

.. image:: ../doc/images/meq_corr_final.png
   :width: 200

2. The 1.5 GHz grade
====================

The grade's levels of release 1.3 were built by run L6 and signed off by W8;
K8 and X8 are their target check and flat timing (``power_1500.rst``).
Release 1.2's figures (H7, W7, K7, X7) are in ``grade_1500.rst``. Targets that
the grade shares with the base are held at the same values.

.. table:: 1.5 GHz grade: targets and measured results

   ============================== ===================== ====================================== ========
   Target                         Specification         Measured                               Run
   ============================== ===================== ====================================== ========
   Core clock, SS 0.63 V 100 C    666 ps, 5% OCV        setup WNS +8.7 ps lane, +10.7 ps       W8
                                                        corr, +14.4 ps top; TNS 0 at each
   Flat timing, SS                666 ps                setup +6.5 ps, TNS 0                   X8
   Hold, FF                       8 ps uncertainty      +9.0 ps lane, +9.8 ps corr, +18.0 ps   W8
                                                        top; flat +9.0 ps, TNS 0               X8
   Samples, output, transmit      267, 267, 301 ps      267 ps in both modes (checked), 301    K8
                                                        ps in the constraints
   Register port, scan shift      4 ns, 10 ns           met in both modes at every corner      W8
   Pilot loop, training           20, 1,200 cycles      14, 562                                W8
   Throughput                     4 symbols per clock   4.000                                  W8
   Partition utilization          62% +- 2 points       61.35% lane, 61.68% corr; without      K8
                                                        spares 61.11% and 61.50%
   SLVT share                     at most 32%           11.35% lane, 1.70% corr, 0.24% top     K8
   Outline, pins, channels        the base's            same outline and pins; channels 5.36   K8
                                                        to 5.42 um
   Static IR drop                 1% a partition, 2%    0.32% lane, 0.91% corr, 1.24% top      W8
                                  top
   Workload power (TT)            slice at most         6.80 lane, 21.17 corr, 60.59 mW slice  W8
                                  59.6 mW               (12.21 own); missed by 0.99 mW
   Leakage (TT)                   --                    0.091, 0.556, 0.019 mW own; slice      W8
                                                        0.94 mW
   Placed cells                   --                    235,695 without taps and fill          K8
   Equivalence to RTL             proved                exit 0 at every level                  L6
   Sign-off                       SIGNOFF PASS          PASS lane and corr; top OPEN on the    W8
                                                        power goal alone
   ============================== ===================== ====================================== ========

3. Release 1.4: the sustained workload
======================================

Release 1.4 takes every level's power and static IR drop over the workload's
sustained section, where the slice takes a valid beat on every clock
(``power_window.rst``). On the layouts of release 1.3 (run M1) both tops
dropped more than their 2.0% on VSS, 2.03% at the base grade and 2.26% at the
1.5 GHz grade; the partitions stayed within their 1.0%. Run Q3 rebuilt both
tops with a new grid, and revision B and ECO 1 were rerun on the new base
top by their scripts (E11 and G16). The partitions did not change. W9 is the
whole sign-off run of all nine configurations, X9 and K9 the project's flat
timing and target checks on them.

.. table:: Release 1.4: targets and measured results on the sustained workload

   ========================= ================== ============================= ============================= ========
   Target                    Specification      Base grade                    1.5 GHz grade                 Run
   ========================= ================== ============================= ============================= ========
   Static IR drop            1% a partition, 2% lane 0.45%, corr 0.87%, top   lane 0.51%, corr 0.95%, top   W9
                             top                1.05%; revision B 1.05%, ECO  1.08%
                                                1 1.05%
   Power of the slice (TT)   none set           159.82 mW; revision B 159.97, 159.19 mW                     W9
                                                ECO 1 159.85 and 159.99
   Power of a partition      --                 lane 25.79, corr 33.69 mW     lane 25.64, corr 35.33 mW     W9
   Top setup WNS, SS         709 / 666 ps       +20.6 ps; revision B +23.4,   +13.6 ps                      W9
                                                ECO 1 +11.8 and +11.7
   Top hold WNS, FF          8 ps uncertainty   +17.5 ps; revision B +17.6,   +15.5 ps                      W9
                                                ECO 1 +17.5 and +17.6
   Flat timing, SS / FF      TNS 0              +6.5 / +11.0 ps at every      +6.5 / +9.0 ps                X9
                                                revision
   Top utilization           --                 81.12%                        80.78%                        K9
   ECO 1 masks               the fewest         13 (M1 to M7, V1 to V6) on    --                            G16
                                                both tops, as before
   Global-route overflow     flow gate          top route stage 25 edges,     top route stage 22, global    Q3
                                                global-route stage 17         route stage 24
   Sign-off                  SIGNOFF PASS       PASS at all six runs          PASS at all three             W9
   ========================= ================== ============================= ============================= ========

The partitions' figures other than power and IR drop equal W6's and W8's, on
the same layouts. The pilot loop stays at 14 cycles, training at 562, and the
throughput at 4 symbols a clock at every level.

4. Release 1.5: memory timing at SS and FF
==========================================

Release 1.5 scales the memories' delays and checks at every corner as the
kit's sequential cells scale between SS, TT and FF (``memory_timing.rst``,
specification section 7.1): late 1.658 and early 0.649 on their delays, 1.635
on their setup and 1.518 on their hold checks, where release 1.4 had 1.10 and
0.90 on the delays alone. On release 1.4's layouts (run U1) the correlators
then missed hold at FF at the memory inputs by 7.4 ps (base) and 11.3 ps
(grade). Runs N1 to N3 rebuilt both correlators and both tops, and revision B
and ECO 1 were made again by their scripts (E12, G17). W10 is the whole
sign-off run of all nine configurations, X10 and K10 the project's flat
timing and target checks on them.

.. table:: Release 1.5: targets and measured results

   ========================= ================== ============================= ============================= ========
   Target                    Specification      Base grade                    1.5 GHz grade                 Run
   ========================= ================== ============================= ============================= ========
   Memory paths, SS setup /  TNS 0              read +135.4 / +139.5, address read +113.3 / +117.5, address N3
   FF hold, worst (ps)                          +108.7 / +25.0, data +135.1 / +39.3 / +23.9, data +73.9 /
                                                +22.3, enables +125.9 / +33.2 +27.7, enables +47.6 / +33.1
   Setup WNS, SS             709 / 666 ps       lane +9.2, corr +17.2, top    lane +8.7, corr +13.2, top    W10
                                                +16.8; revision B +24.6, ECO  +13.0
                                                1 +11.5 and +11.3
   Hold WNS, FF              8 ps uncertainty   lane +11.1, corr +8.9, top    lane +9.0, corr +13.4, top    W10
                                                +12.9; revision B +12.9, ECO  +14.9
                                                1 +12.9 and +12.9
   Flat timing, SS / FF      TNS 0              +6.5 / +1.2 ps; revision B    +6.5 / +9.0 ps                X10
                                                +4.1 / +1.2; ECO 1 **-4.7** /
                                                +1.3; revision B ECO 1
                                                **-4.3** / +1.2
   Utilization, lane / corr  62% +- 2           63.44 / 63.35%                61.35 / 61.54%                K10
   Static IR drop            1% a partition, 2% lane 0.45%, corr 0.94%, top   lane 0.51%, corr 0.88%, top   W10
                             top                1.05%                         1.10%
   Power of the slice (TT)   none set           157.28 mW; revision B 157.42, 159.06 mW                     W10
                                                ECO 1 157.31 and 157.45
   ECO 1 masks               the fewest         13 (M1 to M7, V1 to V6) on    --                            G17
                                                both tops, as before
   Global-route overflow     flow gate, none    corr route stage 1 (new), top corr 3 / 2 (new), top 20 / 17 N3
                             new                2 / 4
   Sign-off                  SIGNOFF PASS       PASS at all six runs          PASS at all three             W10
   ========================= ================== ============================= ============================= ========

5. Release 1.6: the register port across resets
===============================================

The register port took a request from a copy of ``rp_req`` one ``rp_clk``
cycle old and raised ``rp_ack`` on the core side's acknowledge alone, so a
request raised inside a reset took the cut access's acknowledge, and a request
kept up through a reset and then lowered could be answered with the old result
or performed from the free fields (``register_port.rst``). The mended port
takes a request only while ``rp_req`` is high at the edge and one cycle
before, and answers it only while it has stayed up. The bench's reset_transfer
run drives both cases at every reset kind and offset. Both tops were laid out
again at both grades (V1), revision B and ECO 1 made again (E13, G18), and the
partitions stand as in release 1.5. The pending rows now exempt only their own
figure, and flat timing only a listed setup miss at listed endpoints.

.. table:: Release 1.6: targets and measured results

   ========================= ================== ============================= ============================= ========
   Target                    Specification      Base grade                    1.5 GHz grade                 Run
   ========================= ================== ============================= ============================= ========
   Setup WNS, SS             709 / 666 ps       lane +9.2, corr +17.2, top    lane +8.7, corr +13.2, top    W11
                                                +19.2; revision B +26.3, ECO  +16.5
                                                1 +12.9 and +12.9
   Hold WNS, FF              8 ps uncertainty   lane +11.1, corr +8.9, top    lane +9.0, corr +13.4, top    W11
                                                +17.9; revision B and ECO 1   +17.0
                                                +17.9
   Flat timing, SS / FF      TNS 0              +6.4 / +8.6 ps at every base  +6.5 / +9.0 ps                X11
                                                top
   Static IR drop            1% a partition, 2% lane 0.45%, corr 0.94%, top   lane 0.51%, corr 0.88%, top   W11
                             top                1.08%                         1.10%
   Power of the slice (TT)   none set           158.62 mW; revision B 158.75, 159.52 mW                     W11
                                                ECO 1 158.65 and 158.78
   ECO 1 masks               the fewest         13 (M1 to M7, V1 to V6) on    --                            G18
                                                both tops, as before
   Global-route overflow     flow gate, none    top 4 / 0                     top 19 / 27                   V1
                             new
   Sign-off                  SIGNOFF PASS       PASS at all six runs          PASS at all three             W11
   ========================= ================== ============================= ============================= ========

6. Open items and weaknesses
============================

The 1.5 GHz grade has no power goal. Its 59.6 mW goal was set on the whole-run
average, in which the samples are valid on 18% of the clocks, and it was
withdrawn with that basis at release 1.4. A goal on the sustained section is
for a later release.

Release 1.1's commit, 6d8de6b, does not pass the release bars: run R3 on a
clean clone of it rebuilt every layout as W6 judged it and passed every
measured check, but failed the ``record`` check, because the release commit
still held release 1.0's ``runs/signoff.csv`` (``signoff_levels.rst``, section
8). Release 1.2's commit passed them in run R5 at eight of its nine runs; the
ninth, ECO 1 on the base top, was stopped by a kill meant for another
process and was run again alone (``signoff_levels.rst``, section 10).

``signoff/pending`` holds nine rows, all items of the project's own checks, all
of the flow gate. The route stage's global route is not steady against a change
of a level's inputs, and its edges are all one to three tracks over the reserve
with free tracks left and a clean detailed route. The rule of no new
global-route overflow is not kept: the base correlator's route stage leaves 1
edge, the grade's correlator 3 and 2, the base top 4 at its global-route stage,
and the grade's top 19 and 27. The global-route stages of the grade's lane
(-0.6 ps), the base top (-6.9 ps) and the grade's top (-2.6 ps) miss setup with
ideal clocks on register-port and partition paths, which their tree and route
stages close. ECO 1's own check and flat timing pass on both ECO 1 tops since
release 1.6. A row's figure is the worst that the gate takes: a worse figure
fails.

Weaknesses that the runs show and that stay:

- ECO 1 remakes 13 masks (M1 to M7, V1 to V6). The router does not keep a
  rerouted net to its guides' layers, and a lower top layer routes anew every
  net above it (``runs/eco1.rst``, section 4).
- ECO 1's four hold registers are spare scan flops whose scan muxes serve as
  the enable muxes, so they are on no scan chain.
- The top's spares near the register block were too few for the nearest
  choice; ECO 1 takes some from 30 to 40 um away, with two repeaters. The top's
  spare share is 3.5% (504 spares and 42 ties among 15,430 cells, run V1).
- ECO 1's bench exercises a training commit on held lanes, ``lms_hold``
  changed within a frame, register-port resets with the holds set, a hold
  write among back-to-back updates, a CTRL write within a frame that changes
  ``train_en`` and ``lms_en``, a port reset that cuts a CTRL write, a core
  reset with lanes held, and a core reset in each clk cycle of a CTRL write,
  each caught on a mutant of the patched RTL, and since release 1.5 a CTRL
  write lost to a port reset, one held through a core reset and taken after
  it, and the core-reset sweep at five phases of the clocks (``eco1.rst``). The
  sweep's mutant fails 4 or 5 of its 59 trials at each phase, and only in the
  CTRL readback. Its gate-level runs are without delays.
- The router's extraction reads the top's paths a few ps faster than
  sign-off's; the top's repair keeps 8 ps of setup and 18 ps of hold in hand
  for it, margins measured, not derived. The hand-off SPEF is the router's, one
  RC corner for all three.
- Flat hold at FF is +8.6 ps at every base top and +9.0 ps at the grade's
  (X11), against the 8 ps of uncertainty that it includes; flat timing counts
  port budgets from the mean arrival of all registers.
- Revision B's ECO repairs hold only to what its start has (run E12), which
  the new start meets with its +17.9 ps at FF (E13).
- Power and IR drop rest on the workload's sustained section, whose short
  frames put 40% of the clocks in training blocks. Longer frames lower the
  correlator's activity. The top's drop analysis feeds a partition's current
  into the middle of each of its M6 pins, and the top's grid is laid out
  against that model (``power_window.rst``).
- The DRC deck judges a sample of the windows (``runs/drc_seeds.rst`` for the
  sampling on release 1.0's layouts; run P1's were judged with the default
  seed only).
- The kit has no LVS deck. Sign-off traced metal and vias to the cells' pins;
  no device was extracted.
- The memories have typical-only views; every figure through them is an
  estimate. Since release 1.5 their delays and checks are scaled at SS and FF
  as the kit's sequential cells scale, with one early and one late factor for
  every corner; their output slew is not scaled, and the check ratios leave out
  tables under 20 ps at TT.
- The lane's and the correlator's rtl checks rest part of their compare
  points on 20,000 random cycles (about 1,560 of 10,317 and 1,160 of 15,740).
- Mutants that survive are listed with their reasons in ``runs/mutants.rst``.
- The bench drives the register port at ``rp_clk``'s rising edge without a
  delay. In sign-off's gate-level runs, which have none either, a field that
  changes at the edge where the port takes a request races the port's gated
  word register, so the held-read trials change their free fields half a cycle
  after ``rp_req`` falls (``register_port.rst``).
- The timing figures that the interface gives for the register port and the
  resets (the acknowledge within 5, 6 or 9 ``rp_clk`` edges, the counters within
  8 ``clk`` cycles, a configuration in force before ``rp_ack``, the edges at
  which each reset acts and ends, when an access cut by a port reset has begun)
  were measured by directed simulations of the RTL outside the bench, which
  does not check those bounds. Run D1 (Register port figures around resets)
  measured the acknowledge behind a request lowered before its ``rp_ack`` and
  the take under a port reset.
- The partitions' port budgets are still read at load in their own flow,
  without wires; their sign-off runs pass.
- Revision B's and ECO 1's views keep the cell name ``meq_slice``.

What was run for release 1.6: the bench's new trials on the port before and
after the mend, in the simulator and in sign-off's bench and gate-level runs;
the flow of both tops at both grades from synthesis (V1), with the partitions
rebuilt and equal to release 1.5's by hash; revision B's ECO (E13) and ECO 1
on both tops (G18); the nine whole sign-off runs W11 with ``--record``, after
a first attempt whose lane run failed the design check on a thirteenth bench
run and whose top failed its gate-level runs (``register_port.rst``); the
pending-row checks on set inputs and on the committed rows; the target checks
K11, flat timing X11, the flow gate, the floorplan check, the equivalence
proofs of every level, of revision B and of ECO 1, the scan shift and reset X
simulations, revision B's ECO checks with their bad inputs, the frozen list,
the configurations against their generators, the spare reports, and ECO 1's
bench on both RTLs, its ten mutants and both routed netlists, all in the
repository's build; and directed simulations of the interface's timing figures
outside the bench. Not run: the release bars on release 1.6, and the old flat
timing script on invented misses.

What was run for release 1.5: the memories' pin ranges on release 1.4's
correlators at both grades and three corners, and the derates from the kit's
tables (``make memory-pins memory-derates``); timing of release 1.4's layouts
with the new constraints at all seven configurations with a memory on their
paths, by sign-off (``--only timing``, each with its own ``--out``), by the
memory path script and by flat timing at both grades and every revision (U1);
the views written again from release 1.4's correlators; the flow runs N1 to
N3, revision B's ECO (E12, after a first run over its cell limit) and ECO 1
(G17, with six drives of its enable); sign-off's timing of both ECO 1 tops
alone; the nine whole sign-off runs W10 with ``--record``; the target checks
K10, flat timing X10, the equivalence proofs of every level, of revision B and
of ECO 1, the scan shift and reset X simulations, revision B's ECO checks with
their bad inputs, the frozen list, the configurations against their
generators, the spare reports, ECO 1's bench on both RTLs, its ten mutants and
both routed netlists, and the flow gate; the bench's reset_transfer in
sign-off's simulator after its fix; the flow's power report on the window in a
copy of the build; and the release bars R8 on a clean clone of fbf98c1
(``signoff_levels.rst``, section 15). Not run: a power goal, power at SS, a change of
the RTL (no report called for one), and moving ECO 1's address taps.

What was run for release 1.4: the power and IR checks on release 1.3's layouts
at all nine configurations (M1); the grid runs Q1 to Q4 on copies of the
build; the flow at commit 86ad372 (Q3) with revision B's and ECO 1's ECOs
again on its top (E11, G16); a grade partition's placement again with the
power scope passed, equal to L6's by hash; the nine whole sign-off runs W9
with their figures recorded; the target checks K9, flat timing X9, the
equivalence proofs of every level, of revision B and of ECO 1, the scan shift
and reset X simulations, revision B's ECO checks with their bad inputs, the
configurations against their generators, the spare reports, ECO 1's bench on
both RTLs, eight mutants and both routed netlists, and the flow gate; and the release bars R7 on a clean clone of commit d9a85d9,
where all nine runs gave SIGNOFF PASS and the own checks passed, the grade's
top and the own checks repeated in the same clone after the disk had filled
(``signoff_levels.rst``, section 13), with the test command beside it (45
steps passed).

What was run for release 1.3: the release-bar run R5 of release 1.2 on a
clean clone (``signoff_levels.rst``, section 10); the power breakdown of W7,
trials L0 and runs L1 to L6 (``power_1500.rst``); the three whole sign-off
runs W8 with their figures recorded; the grade's target check K8, flat timing
X8, equivalence proofs, scan shift and reset X simulations, floorplan, spare
and grade configuration checks; ECO 1's bench with four more cases on both
RTLs, seven mutants and both routed netlists, and sign-off's function checks
of ECO 1 on it; the grade's release bars on a clean clone of the release
commit (R6: lane and correlator SIGNOFF PASS, top SIGNOFF FAIL on the power
goal alone, own checks passed), the base's six DEFs rebuilt there and equal by
hash, and the test command there (45 steps passed). Not run: the base's
sign-off again, since its layouts did not change, and the whole ``make
signoff`` with the release bars on release 1.3.

What was run for release 1.2: the release-bar run R3 of release 1.1 on a
clean clone (section 3 above); the grade's first timing H1 and runs H2 to H7;
the three whole sign-off runs W7, each ending in SIGNOFF PASS, with their
figures recorded; the grade's target check K7, flat timing X7, equivalence
proofs, scan shift and reset X simulations, floorplan and early constraint
checks; the base's six final DEFs rebuilt at commit 3a065af and compared by
hash with R3's; ECO 1's bench with its new cases on both RTLs, its mutants and
both routed netlists; and the test command on a clean clone of the release
commit (``grade_1500.rst``, section 7). Not run: the release bars on release
1.2, and the base's sign-off again, since its layouts did not change.

What was run for release 1.1: the flow of every level (run P1), revision B's
ECO (E10) and ECO 1 on both tops (G15); the six whole sign-off runs W6 (lane,
correlator, top, revision B, and ECO 1 on both tops), one at a time, each
ending in SIGNOFF PASS, with their figures recorded in ``runs/signoff.csv``; the
target check and flat timing of every revision; the equivalence proofs of every
level, of revision B and of ECO 1 (against the patched RTL and against the
start); the scan shift and reset X simulations; revision B's ECO check, its
bad inputs and its frozen list; ECO 1's bench on both RTLs and its spare
reports; ``make handoff`` (63 files); and the test command on a clean clone of
the release commit (33 steps passed, 0 failed, exit 0). Not run: ``make signoff`` with the release bars on a clean
clone, as run R2 did for release 1.0. The six runs take over two hours and did
not fit the time left after W6; W6 ran them without the release bars on the
same layouts, which rebuild from the release commit. Not run either: an LVS
deck (the kit has none), the DRC deck on unsampled windows, and timing at more
than the kit's one RC corner.
