.. ----------------------------------------------------------------------------
.. spares.rst    Spare cells and the metal revision in the base: run P1
.. ----------------------------------------------------------------------------

=======================================
Spare cells and metal revision, run P1
=======================================

1. What changed
===============

Karri-MEQ Specification, section 9, asks for spare-cell clusters in every level
and for a metal-programmable revision in ID bits 15:8. Both are in the base from
run P1 on:

- ``rtl/meq_metal_rev.sv``: a kept ``TIEHIx1`` and ``TIELOx1`` for each of the
  eight bits, every bit wired to its low tie. Synthesis and the floorplan hold
  the ties and their nets (``tools/synth.tcl``, ``flow/floorplan.tcl``), so the
  ID read keeps one wire from each tie (checked in the synthesized netlist: the
  read logic of bits 15:8 takes ``u_csr.metal_revision[0..7]``).
- ``flow/spares.tcl``, called in ``flow/place.tcl`` after the timing-driven
  global placement: clusters of one ``SDFHx1``, two ``AO22x1``, one ``AO21x1``,
  two ``AND2x2``, one ``OR2x2``, one ``NAND2x1``, two ``NOR2x1`` and two
  ``INVx1`` (all RVT), tied through one ``TIELOx1``; gates, ties and tie nets
  held, flops free. The share is 0.5% of a partition's cells and 1% of the top's;
  the reach 25 um at placement in the partitions and 30 um at the top.
- ``flow/spare_report.tcl`` (``make spares``) writes the spare report of each
  final database; ``flow/check_targets.tcl`` gives utilization with and without
  spares against 62% +- 2 points; ``flow/picture.tcl`` marks each cluster.

2. Placement of the top's clusters
==================================

The share alone would give the top about 8 clusters. Its standard cells lie in
channels 5.4 to 16.2 um wide and some 1,700 um long in all, so the 30 um reach
sets the count. Three ways of placing them were tried on the top's placement
stage alone (the stage's setup WNS at ideal clocks, against +121.3 ps without
spares):

======================================================== ========= ==================
Clusters spread over (15 cells a cluster then)           Clusters  Placement WNS
======================================================== ========= ==================
cells and all free rows, 28 um                           51        -116.0 ps
cells and all free rows, 35 um                           32        +74.8 ps
cells only, 30 um                                        35        +126.7 ps
cells and free rows outside the region bands, 30 um      48        +111.8 ps
======================================================== ========= ==================

Clusters in the region bands (the transmit stages and O registers held to their
pins) pushed those flops out of their columns. Free rows count because repair
and the tree add cells after the step (with cells only, a repeater ended 39.8 um
from a cluster). The flow keeps bands and macros free of clusters, counts the
other free rows, and uses the 13-cell cluster of section 1 (one flop), which
needs fewer cells for the same reach.

3. Figures of run P1
====================

Run P1 is ``make final abstract`` at commit ``bec4c5e`` from the base of release
1.0 with the changes above, four threads a level. ``make spares`` and ``make
check-targets`` read its final databases.

=================== ============ ============ =============
Figure              meq_lane     meq_corr     meq_slice
=================== ============ ============ =============
Clusters            17           20           41
Spare cells + ties  204 + 17     240 + 20     492 + 41
Share of std cells  0.50%        0.56%        3.40%
Farthest std cell   22.8 um      25.4 um      31.8 um
Mean distance       11.8 um      12.1 um      12.5 um
Utilization         63.44%       62.57%       --
Without spares      63.20%       62.38%       --
Standard cells      44,402       46,060       15,691
Route setup WNS SS  +6.4 ps      +16.9 ps     +9.4 ps
Route hold WNS FF   +11.0 ps     +12.8 ps     +18.0 ps
=================== ============ ============ =============

Every flow gate of ``flow/check_metrics.py`` passes but two open rows: the
top's global-route stage has 15 edges over the reserve (16 in C7), and the
correlator's one (usage 16 of 18), both with none in the route stage and clean
detailed routing (``signoff/pending``). The correlator's edge was first seen in
the clean run of the test command: the work folder's global-route report of
the correlator dated from before the spares, since ``make final`` does not pass
through that reporting stage. The share at the top is 3.4%,
not about 1%: the reach sets it (section 2). The slice holds 239,359 cells
without taps and fill and 254,658 with taps (target check, run P1).

4. Bad inputs
=============

``flow/spare_report.tcl`` was run on the lane's power-grid database, which has
no spares, and on a database path that does not exist: it exited with 1 and
``ERROR meq_lane: no spare cells`` and ``ERROR meq_lane: no database ...``. The
target check's spare figures stop on a level without spares (``error "no spare
cells"``); its utilization verdict was seen to fail on a narrowed correlator
core in run K1 (``check_targets.rst``).
