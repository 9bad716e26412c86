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
them. The tolerance of 4 points is that of the floorplan settings.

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
