.. ----------------------------------------------------------------------------
.. flat_timing.rst    Run X1 of flat timing across the slice's levels
.. ----------------------------------------------------------------------------

=============================================
Run X1: flat timing across the slice's levels
=============================================

1. Run
======

``flow/flat_timing.tcl`` times meq_slice flat: it links the routed netlists of
the top and both partitions from the corner's Liberty, reads the top's SPEF
and each partition's SPEF once per copy (``read_spef -path u_lane0`` to
``u_lane3`` and ``u_corr``), and times func and shift as two scenes of one
session with the slice's SDC, ``clock_tree_built`` set and the clocks
propagated. The slice's SDC derates cells and nets by 5% but leaves the
memories in ``u_corr`` at that, so the script gives them 10%, as the
correlator's own constraints do. It writes ``OUT_DIR/flat_CORNER.metrics``
and ``OUT_DIR/flat_CORNER.rpt`` and exits with 1 on a missing or unreadable
file, a SPEF of another level, a black box, a wired net without parasitics,
a negative setup WNS at SS or hold WNS at either corner, a report it cannot
parse, or an input that changed while it ran.

Run X1 was started from the repository root at commit ``60d114d``, with the
script not yet committed, in one layout-tool session a corner with four
threads, both at once, as ``make flat-timing`` now runs it. Both exited with 0 after about 16 s. They read the ``6_final.v`` and
``6_final.spef`` of meq_lane (written 02:59 UTC), meq_corr (02:50) and
meq_slice (03:00). The levels were being rebuilt around the run, so copies
of these six files, with their SHA-256 sums, are kept in ``build/flat/X1``;
the files read were the same as the copies before and after the run.

2. Figures
==========

The design holds 4 x 43,675 lane cells, 46,499 correlator cells and 13,251
top cells. Of 135 drivers without parasitics none has a load, such as unused
carry outputs of full adders; no driver is annotated in part.

.. table:: Slack in ps, run X1

   ================================ ========== ========== ========== ==========
   Figure                           func SS    shift SS   func FF    shift FF
   ================================ ========== ========== ========== ==========
   setup WNS                        +9.5       +510.0     +241.6     +615.7
   setup TNS                        0.0        0.0        0.0        0.0
   hold WNS                         +27.3      +27.3      +10.1      +10.1
   hold TNS                         0.0        0.0        0.0        0.0
   setup through ``u_corr``'s pins  +12.5      +4456.5    +334.4     +4694.3
   setup through ``u_lane3``'s pins +27.6      +4701.8    +298.2     +4831.2
   hold through ``u_lane3``'s pins  +92.6      +90.9      +30.0      +30.2
   ================================ ========== ========== ========== ==========

The worst setup path at SS is inside each lane, from
``u_input.history[163]`` to ``u_product.pair_sums[1083]``; timed alone with
its own SDC, the lane gives the same path at +9.4 ps. The worst path across a boundary runs from
``u_corr/u_sequencer.sq_rdata[14]`` through eight repeaters to
``u_port_core.result[14]`` (+12.5 ps). Hold is worst at the top's scan hop
into ``u_input.beat_data[93]`` in both modes, since case analysis on the scan
enable leaves the SI checks timed; the lanes' worst hold is +11.0 ps and the
correlator's +13.8 ps at FF. In shift the worst setup slack is on the 709 ps
bound of the crossing from ``clk`` to ``rp_clk``, into
``u_reset.u_sync_core_to_port``.

.. table:: clk latency at the registers in ps, func (shift is the same)

   ========= ======= ======================= =======================
   Level     Flops   SS min / max / mean     FF min / max / mean
   ========= ======= ======================= =======================
   u_lane0   3,425   258.6 / 319.9 / 287.4   154.8 / 194.8 / 173.0
   u_lane1   3,425   263.3 / 325.3 / 292.5   159.6 / 200.5 / 178.2
   u_lane2   3,425   258.7 / 320.0 / 287.6   157.9 / 198.4 / 176.3
   u_lane3   3,425   257.3 / 318.3 / 286.0   160.6 / 201.7 / 179.3
   u_corr    5,130   240.3 / 310.8 / 273.6   147.5 / 195.5 / 169.2
   top       1,676   233.1 / 303.1 / 267.6   144.1 / 184.3 / 164.7
   all       20,506  233.1 / 325.3 / 283.0   144.1 / 201.7 / 173.8
   ========= ======= ======================= =======================

The global skew, latest late against earliest early arrival over all 20,506
registers, is 92.2 ps at SS and 57.6 ps at FF. ``report_clock_skew``, which
takes only registers joined by a path and counts the clock gates' pins, gives
166.6 ps (setup) and 113.5 ps (hold) at SS, and 111.0 and 66.6 ps at FF.

The 1,348 top registers on paths from or to ports on ``clk`` arrive at 250.4
to 280.5 ps at SS and 155.7 to 171.6 ps at FF. Against the mean of the top's
own registers they lie within 17.2 ps (SS) and 8.9 ps (FF); against the mean
of all registers, which is the one the SDC's port budgets count from in a
flat session, within 32.6 ps and 18.1 ps. The limit is 35.5 ps in func, 5% of
the period. Another 40 registers on port paths, the ends of scan chains 0 to
19, lie in the partitions and are left out of that figure.

Run X2 is the same script as ``make flat-timing`` runs it, at commit
``1feeeaf`` on the layouts of run C5, whose top has the denser M5 straps. Setup
is +9.5 ps at SS and +248.6 ps at FF, hold +30.1 ps at SS and +10.1 ps at FF,
TNS 0 in both modes. The mean clk latency over all 20,506 registers is 280.9
ps at SS and 171.9 ps at FF, the global skew 86.7 and 58.1 ps, and the port
registers lie within 18.8 ps (SS) and 15.8 ps (FF) of that mean.

3. Bad inputs
=============

Each case was run at SS with ``LEVELS_DIR`` and ``OUT_DIR`` set to a folder
under ``build/flat`` that holds the X1 copies except for the one file named.

================================ ==== ================================================
Input                            Exit What stopped the run
================================ ==== ================================================
correlator SPEF as the lane's    1    the SPEF describes meq_corr, not meq_lane
correlator SPEF missing          1    the file is missing, unreadable or empty
lane SPEF cut after 24,023 of    1    94,944 wired drivers without parasitics and
48,047 nets                           1,152 annotated in part; report written
correlator netlist with its      1    the link left cells that no Liberty file
module renamed                        defines
top netlist touched mid-run      1    the file changed during the run; report written
================================ ==== ================================================

With the lane SPEF cut in half, setup at SS still met (+6.5 ps) and so did
hold (+27.0 ps): only the annotation check stopped that run.

4. Not covered
==============

- The TT corner, electrical limits (slew, capacitance, fanout) and
  ``check_setup`` are not part of the script.
- The memories have a typical view only, so every path through them is an
  estimate at both corners, derate or not.
- In a flat session the SDC's port budgets count from the mean of all
  registers, partitions included, where the top's own sign-off counts from its
  own registers; at SS the reference register was ``u_lane2``'s. Port paths
  here are therefore timed against a reference about 15 ps (SS) and 9 ps (FF)
  later than in the top's sign-off.
- The port registers are those on paths with a port delay on ``clk`` at both
  ends; ``rp_clk`` and its port registers are not measured.
- A net counts as wired when another pin or a port is on it; the routing in
  the DEF is not read.
- A SPEF of the right level but from an older layout reads cleanly, and the
  check does not prove that the top was built on the partitions' current
  views.
- The timer is the layout tool's, where sign-off runs OpenROAD; the
  port-budget procedures that the constraints source take a different branch
  in each.

5. Run X3: register port registers and revision B
=================================================

The script now holds the register port's own registers to the clock-arrival
rule as well. These are the ``rp_clk`` registers that start or end a path
launched and captured by ``rp_clk`` from ``rp_req``, ``rp_write``,
``rp_addr`` or ``rp_wdata``, or to ``rp_ack`` or ``rp_rdata``. Each must lie
within the larger of 5% of the ``rp_clk`` period and 30 ps of the mean
arrival over all ``rp_clk`` registers, which is where ``at_mean_arrival
rp_clk`` counts the register port's 2.0 ns budgets from (Karri-MEQ
Specification, section 5.1). The limit is derived as the 35.5 ps of ``clk``
is, 5% of 709 ps, and comes to 200 ps in func (4 ns) and 500 ps in shift
(10 ns). Every ``rp_clk`` register is in the top, so the flat mean and the
top's mean are the same, and the script stops if one is found in a
partition. A register beyond the limit fails the run. The ``clk`` figure of
section 2 is still reported only.

The top's netlist, SPEF and SDC can be given as ``TOP_NETLIST``,
``TOP_SPEF`` and ``TOP_SDC``. Without them the script reads the same files
as before, so ``make flat-timing`` is unchanged. ``make flat-timing-revb``
gives it ``build/meq_slice_revb/6_final.v`` and ``.spef`` with
``constraints/meq_slice_revb.sdc`` and writes ``build/flat_revb``.

Run X3 was started from the repository root at commit ``889fb72``, with the
script changes not committed, one layout-tool session a corner with four
threads, with ``OUT_DIR`` set to a scratch folder and otherwise as ``make
flat-timing`` runs it. It read the final layouts written at 08:13 (lane),
08:15 (correlator) and 08:16 UTC (top), and revision B's written at 08:16
UTC by the ECO flow. Their SHA-256 sums were the same before and after the
run. The base and revision B each passed at both corners, in 14 to 20 s a
corner.

The register port's figures are listed below. They are the same in func and
shift, and the same for revision B, whose netlist is the base's.

.. table:: rp_clk port registers, run X3

   =============================== ================== ==================
   Figure                          SS                 FF
   =============================== ================== ==================
   rp_clk registers                84                 84
   Mean clock latency              93.7 ps            53.8 ps
   Registers on port paths         77                 77
   Their clock arrival             90.1 to 95.6 ps    52.3 to 54.7 ps
   Farthest from the mean          3.6 ps             1.5 ps
   Limit, func and shift           200 and 500 ps     200 and 500 ps
   =============================== ================== ==================

The 77 registers are as many as the register port's 44 inputs and 33
outputs. The base's other figures are those of run X2: setup +9.5 ps at SS
and +248.6 ps at FF, hold +30.1 and +10.1 ps, TNS 0, and the ``clk`` port
registers within 18.8 ps (SS) and 15.8 ps (FF) of the flat mean. Revision B
gives the same figures but for setup at FF, +162.3 ps, and clock means up to
0.1 ps later.

To see the new check fail, a copy of the base top's SPEF was given as
``TOP_SPEF`` at SS. In it the resistor on ``clknet_leaf_0_rp_clk`` into
``u_port_rp.rp_ack$_DFFE_PP_/CLK`` was raised from 41.8 ohm to 1.5 Mohm.
The run exited with 1:

.. code-block:: text

   rp     77 on register port paths arrive at 90.1 to 508.6 ps
   rp     farthest 410.0 ps from the mean, at u_port_rp.rp_ack$_DFFE_PP_
   FAIL  rp_clk port register u_port_rp.rp_ack$_DFFE_PP_ is 410.0 ps from the mean in func_ss, over 200.0 ps

Hold failed in the same run (-633.6 ps in both modes), because the delayed
register captures late. In shift the 410 ps stays within 500 ps. With 0.5
Mohm the register was 134.2 ps from the mean, and only hold failed.

The following were not covered:

- ``make flat-timing`` and ``make flat-timing-revb`` were not run as make
  targets, since they write ``build/flat`` and ``build/flat_revb``. The same
  commands were run with a scratch ``OUT_DIR``, and the revision B target was
  seen only as ``make -n``.
- A port register is found from one worst path a port. An output fed through
  logic from several registers would count only the worst of them.
- ``scan_in[23]`` and ``scan_out[23]`` are on ``rp_clk`` but are not register
  port pins, so the ends of chain 23 are outside the rule here.

6. Run X4: the layouts of run C7 and revision B's ECO E9
========================================================

Run X4 is ``make flat-timing`` and ``make flat-timing-revb`` on the final
layouts of run C7 and of the ECO run E9 (``eco_revb.rst``), at four and two
threads. The first try of revision B, with the ECO's setup target at 8 ps,
failed at SS with -0.2 ps on ``eq_data[72]``: flat timing counts the port
budgets from the mean arrival of every register, which lay 11.6 ps ahead of
the top's own mean. The ECO then repaired setup to 16 ps, and both targets
passed at both corners.

.. table:: Flat timing, run X4 (func; shift gives the same hold)

   ==================================== ============ ============ ============ ============
   Figure                               Base SS      Base FF      Rev. B SS    Rev. B FF
   ==================================== ============ ============ ============ ============
   Setup WNS / TNS (ps)                 +9.4 / 0     +219.1 / 0   +9.4 / 0     +169.8 / 0
   Hold WNS / TNS (ps)                  +32.6 / 0    +6.2 / 0     +32.6 / 0    +6.5 / 0
   ``clk`` port registers, arrival (ps) 276.0-320.9  174.8-211.5  276.7-320.9  175.2-211.5
   Farthest from the top's mean (ps)    24.5         19.6         23.9         19.5
   Farthest from the flat mean (ps)     32.0         31.6         32.0         31.6
   ``rp_clk`` port registers (ps)       100.2-102.8  57.2-59.6    100.2-102.8  57.2-59.6
   Farthest from their mean (ps)        1.5          1.4          1.5          1.4
   ==================================== ============ ============ ============ ============

The limit of the ``clk`` spread is 35.5 ps and that of ``rp_clk`` 200 ps in
func. The flat ``clk`` spread was 39.0 ps on the layout of run C6 and is
32.0 ps now. The setup WNS at SS is the lanes' own (+9.4 ps), as in every
run since C5. The worst hold at FF, 6.2 ps, is at the top's input
registers: S0 (``u_input.beat_data[187]``) and transmit stage 1 (6.3 to
7.6 ps), whose port budgets flat timing counts from the mean arrival of all
registers, 11.6 ps ahead of the top's own mean. The top's sign-off, which
counts from the top's mean, reads +13.6 ps.

Run X5 is ``make flat-timing``, ``flat-timing-revb`` and ``flat-timing-eco1``
on the layouts of run P1 (commit bec4c5e, spare cells in every level), of
revision B's ECO on it and of ECO 1 on both tops (run G15, ``eco1.rst``), at
four threads. Every target passed at both corners.

.. table:: Flat timing, run X5 (func)

   ==================================== ============ ============ ============ ============
   Figure                               Base         Rev. B       ECO 1        Rev. B ECO 1
   ==================================== ============ ============ ============ ============
   Setup WNS SS / TNS (ps)              +6.5 / 0     +6.5 / 0     +6.5 / 0     +2.7 / 0
   Hold WNS FF / TNS (ps)               +7.4 / 0     +7.5 / 0     +7.4 / 0     +7.6 / 0
   Hold WNS SS (ps)                     +33.7        +33.7        +33.7        +33.7
   ``clk`` port spread, flat SS (ps)    14.2         14.2         14.1         14.1
   ``rp_clk`` port spread, SS (ps)      1.5          1.5          1.5          1.5
   ==================================== ============ ============ ============ ============

The setup WNS at SS is inside the lanes (+6.5 ps), the lane's own path; the
lane alone signs off at +9.2 ps. On ECO 1 of revision B it is ``eq_data[13]``
(+2.7 ps against its 355 ps budget, counted from the mean arrival of all
registers): the ECO's reroute moved a neighbouring wire there, and revision B
alone reads +6.5 ps. The ECO 1 columns are those of run G15; on G14's layouts
they read +6.5 and +6.5 ps of setup and +6.7 ps of hold.
