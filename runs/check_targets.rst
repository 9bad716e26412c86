.. ----------------------------------------------------------------------------
.. check_targets.rst    Run K1 of the target check on the final layouts
.. ----------------------------------------------------------------------------

==================================
Target check on the final layouts
==================================

1. Run
======

``flow/check_targets.tcl`` holds the final database of each level to the
targets that the sign-off command does not measure: the partitions'
utilization, the plain channels, the outline, the routing layers and the SLVT
share (Karri-MEQ Specification, section 6), with the outline of about 2.5 to 1
from the plan. It reads each level's ``6_final.odb`` in turn, writes
``build/targets/targets.metrics`` and ``build/targets/targets.rpt``, and exits
with 1 on a miss, a missing database or a figure it cannot compute.

Run K1 was started from the repository root at commit ``60d114d``, with the
check not yet committed, as ``make check-targets`` (one layout-tool session
with four threads). It passed with exit code 0 in about a second, on the
final databases of run C4 (``runs.rst``).

2. Figures
==========

======================== ================= ================= ===================== =============
Figure                   meq_lane          meq_corr          meq_slice             Target
======================== ================= ================= ===================== =============
Die (um)                 71.01 x 142.02    102.87 x 142.02   424.71 x 170.10       --
Die area (um2)           10,084.8          14,609.6          72,243.2              --
Core (um)                68.85 x 139.86    100.71 x 139.86   422.55 x 167.94       --
Core area (um2)          9,629.4           14,085.3          70,963.0              --
Outline ratio            0.50              0.72              2.50, a rectangle     2.4 to 2.6
Utilization              62.45%            62.85%            --                    62% +- 4
Standard cells           43,675            46,495            13,251                --
SLVT cells               0 (0.00%)         0 (0.00%)         0 (0.00%)             at most 32%
Signal layers            M2 to M6          M2 to M6          M2 to M7              M6, top M7
Supply layers            M1 to M6          M1 to M6          M1 to M9              top M8/M9
======================== ================= ================= ===================== =============

The plain channels of the top measure 8.11 um for the west strip, 5.42, 5.41,
5.41 and 5.36 um between the partitions from west to east, and 8.10 um for
the east strip, against at most 12 um. The south and north bus channels are
16.20 and 11.88 um, as designed. The outline ratio is judged at the top only;
the partitions' ratios are given for reference. No signal net was left
without a detailed route at any level.

The standard cells exclude taps, fillers and decaps, and the utilization counts
cells, taps and macros over the core, both as the flow's own metrics count
them. The tolerance of 4 points was that of the floorplan settings; from run K5 on the
check holds the specification's 2 points.

Run K2 is the same check as ``make check-targets`` runs it, at commit
``1feeeaf`` on the layouts of run C5. It passed with the figures above, but for
the top's 13,216 standard cells.

3. Bad inputs
=============

Damaged copies of the final databases were written by a throwaway odb script
in ``build/targets/bad`` and given to the check through
``TARGETS_ODB_<level>``, one at a time, with ``TARGETS_DIR`` set so that the
K1 report stayed as it was. Each run exited with code 1 and named only the
damage:

================================================ =====================================================================
Copy                                             Result
================================================ =====================================================================
Lane, 15,000 cells swapped to their SLVT twins   ``FAIL slvt_share 34.34 % (15000 of 43675)``
Lane, one M7 segment added to a signal net       ``FAIL signal_layers M2 M3 M4 M5 M6 M7``, against M1 to M6
Correlator, core narrowed by 10 um               ``FAIL utilization 69.78 %``, against 62.0 +- 4
Top, ``u_lane3`` moved 7 um east                 ``FAIL channel_u_lane2_u_lane3 12.36 um``
Top, die widened by 20 um                        ``FAIL outline_ratio 2.61:1`` and ``FAIL east_strip 28.10 um``
Top at global route, correlator database absent  ``ERROR`` on the missing database, and on 10,448 nets without a detailed route
================================================ =====================================================================

4. Not covered
==============

- ``read_db`` drops the libraries read before it and keeps those stored in
  the database. The kit and partition LEFs that the check reads first have no
  effect, so the cells are judged as they were routed, and the top's view of
  each partition is not compared with the partition's own final database.
- The threshold voltage is taken from the cell name alone. A cell without an
  ``L``, ``R`` or ``SL`` suffix stops the check rather than being counted.
- The SLVT share is counted per level. The whole slice, with four lanes, is
  not counted, although it cannot exceed the largest share of a level.
- The layers are those of the level's own wires, special wires and pins. The
  check asks that the top's supply reaches M8 and M9 and nothing lies above
  M9; the straps on M5 and the stacks through M6 and M7 are expected and not
  judged.
- The channels are measured between the partitions' outlines and the die
  edge. They differ from the floorplan's 8.1 and 5.4 um by up to 0.04 um;
  the cause was not looked into.
- The bus channels are held to the heights in the top's settings, not to a
  figure of the specification.
- The rectangle, supply layer and bus channel verdicts were not seen to fail
  on a bad input.

5. Run K3: cell counts and port budgets
=======================================

The check now also counts the placed standard cells of each final database
and holds the slice's sample and output budgets.

Every instance that is neither a macro nor a partition is a standard cell.
It counts as a tap (``TAPCELL``, well taps and end caps), as fill (class
CORE SPACER: fillers, and decaps, of which there are none) or otherwise as
logic, tie cells included. A cell that is not placed stops the level. The
copies of each partition are taken from the top's database, and the slice is
4 x lane + correlator + top. The counts have no limit. They are printed in
the report and written to the metrics as ``LEVEL_placed_logic``,
``_taps``, ``_fill`` and ``_all`` and as ``slice_placed_*``.

For the budgets the top's final database is read with the SS libraries, and
the constraints in func and shift as the sign-off reads them after the clock
tree (``clock_tree_built`` set), so that ``at_mean_arrival clk`` names a
reference register. The timer writes the constraints back, and every
``smp_`` input and ``eq_`` output must carry one maximum and one minimum
delay for each edge, 284 and 0 ps, on ``clk``, with no other option and with
the reference pin that ``at_mean_arrival clk`` gives once the file is read.
With ``TARGETS_REVISION=B``, as ``make check-targets-revb`` runs it, the top's
database is ``build/meq_slice_revb/6_final.odb``, and
``constraints/meq_slice_revb.sdc`` is held to 355 and 0 ps in the same way
besides the base file. A missing constraints file is an error. The
revision B check is a target of its own, so that ``make check-targets``
never waits for the ECO.

Run K3 was started from the repository root at commit ``889fb72``, with the
check changes not committed, in one layout-tool session with four threads
and ``TARGETS_DIR`` set to a scratch folder, on the final layouts of run X3
(``flat_timing.rst``). The base check passed in 3 s and the revision B check
in 6 s, both with exit code 0 and the same layout figures as run K2.

The placed standard cells are listed below. Revision B's top gives the same
counts as the base top.

.. table:: Placed standard cells, run K3

   ========== ====== ========= ======== =========== =========== ======
   Level      Copies Logic     Taps     Fill        All placed  Macros
   ========== ====== ========= ======== =========== =========== ======
   meq_lane   4      43,675    1,556    129,211     174,442     0
   meq_corr   1      46,495    1,755    175,368     223,618     4
   meq_slice  1      13,216    7,320    390,965     411,501     5
   Slice             234,411   15,299   1,083,177   1,332,887
   ========== ====== ========= ======== =========== =========== ======

The slice holds 234,411 placed cells without taps and fill, 249,710 with
taps and 1,332,887 with taps and fill, against about 320,000 in the first
plan (Karri-MEQ Specification, section 1). That plan counted logic cells, so
234,411 is the figure to compare, 73% of it. The four memories and the five
partition instances are not counted.

Every budget passed. Both files in both modes gave 194 sample inputs and 130
outputs on ``clk``, with the reference pin
``u_port_core.access_address[0]$_DFF_P_/CLK`` that ``at_mean_arrival clk``
named:

.. code-block:: text

   meq_slice        sample_inputs_func                 194 ports at 284 / 0 ps            284 / 0 ps at clk mean   PASS
   meq_slice_revb   output_delays_shift                130 ports at 355 / 0 ps            355 / 0 ps at clk mean   PASS

To see the budget check fail, the revision B check was run with
``TARGETS_SDC_meq_slice_revb`` naming a scratch file, one case at a time.
Each run exited with code 1:

============================================= =================================================================
Revision B constraints                        Result
============================================= =================================================================
Base file, 300 ps for samples and outputs     ``FAIL`` in all four rows, ``194 of 194 ports off: smp_data[0]
                                              -max -rise 300 ps``
Base file, 355 ps, samples on ``-clock clk``  ``FAIL`` for the samples in both modes, ``smp_data[0] counts
                                              from '', not at_mean_arrival's 'u_port_core...'``
No such file                                  ``ERROR: no file ...``, ``FAILED, 0 misses, 1 errors``
============================================= =================================================================

In the second case the samples were set with ``-clock clk`` in place of
``{*}$outside``. The same base file with 355 ps and ``{*}$outside`` passed.

The following were not covered:

- ``make check-targets`` and ``make check-targets-revb`` were not run as make
  targets, since they write ``build/targets`` and ``build/targets_revb``. The
  same commands were run with a scratch ``TARGETS_DIR``.
- The reference register is chosen in this session, without parasitics. The
  check compares the delays with ``at_mean_arrival``'s answer here, not with
  the register that the sign-off picks on the extracted layout.
- Only the sample and output budgets are held. The transmit bus, register
  port and scan budgets are not.
- The cell counts have no limit. An unplaced cell, which stops a level, was
  not seen on a bad input.

6. Run K4: the layouts of run C7
================================

Run K4 is ``make check-targets`` and ``make check-targets-revb`` on the
final layouts of run C7 and of the ECO run E9. Both passed. The outline,
channels, layers and budgets are those of K3; the correlator, placed at a
density of 0.65 since run C6, and the top have new cell counts:

.. table:: Placed standard cells, run K4

   ========== ====== ========= ======== =========== =========== ======
   Level      Copies Logic     Taps     Fill        All placed  Macros
   ========== ====== ========= ======== =========== =========== ======
   meq_lane   4      43,675    1,556    129,211     174,442     0
   meq_corr   1      45,758    1,755    177,993     225,506     4
   meq_slice  1      15,471    7,320    390,125     412,916     5
   Slice             235,929   15,299   1,084,962   1,336,190
   ========== ====== ========= ======== =========== =========== ======

The slice holds 235,929 placed cells without taps and fill, 251,228 with
taps, against about 320,000 in the first plan. The difference comes from
``N_TAPS`` = 8 (``sizing.rst``). Revision B's top has the same counts as the
base top: its ECO resized and moved cells but added none.

Run K5 is ``make check-targets``, ``check-targets-revb`` and
``check-targets-eco1`` on the layouts of run P1 and of the ECOs on it, with
the utilization tolerance narrowed to 2 points (Karri-MEQ Specification,
section 6) and the utilization given with and without spare cells. Every
target passed: lane 63.44% (63.20% without spares), correlator 62.57%
(62.38%), the plain channels and outline as in K1, the sample and output
budgets 284 ps in the base and ECO 1 and 355 ps in revision B and its ECO 1,
and 239,359 placed cells without taps and fill (254,658 with taps).
