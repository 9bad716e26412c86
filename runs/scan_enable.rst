.. ----------------------------------------------------------------------------
.. scan_enable.rst    Runs 1 to 4, the scan enable in func mode
.. ----------------------------------------------------------------------------

======================================
Runs 1 to 4: scan enable in func mode
======================================

1. Failing paths
================

Runs 1 placed meq_lane and meq_corr with ``scan_en`` free in func and given
the partition input budget of 450 ps. Both missed the placed target of
-35 ps. In meq_corr every one of the 20 worst endpoints was the SE pin of a
scan flop, for example::

    450.0  450.0 v input external delay
     ...     ten buffers and inverters, 19 to 45 ps each
    690.3          u_array.g_rail[2].rail_term[162]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
    -64.9  623.1   library setup time
                   -67.2   slack (VIOLATED)

In meq_lane the SE endpoints missed by up to 33 ps, beside data paths of the
product and update stages.

2. Diagnosis
============

``scan_en`` reaches every flop and clock gate (3,425 and 5,130 sinks). After
the 450 ps budget and the 21 ps uncertainty, and with an SE setup of 53 to
71 ps on SDFHx1, the tree has about 170 ps, and the repair built one of ten
levels. Run 2 gave the enable 250 ps in func, which met in meq_corr (+19.4 ps)
and brought meq_lane to -3.1 ps, but it breaks the partition port budget that
the sign-off configuration holds every port to. Run 3 restored the 450 ps
and set a fan-out limit of 16 for the repair. The repair then built a tree as
deep as before, and meq_corr fell to -77.4 ps, so the limit was dropped.

3. Fix
======

The enable is a test input that never switches in func. The constraints now
hold it at 0 by case analysis in func and at 1 in shift, so it keeps no single
value in every mode, and its port delays stay at the budget. Run 4 met at
both levels.

========= ===================== ======== ======== ======== ======== ========
Level     Figure                Run 1    Run 2    Run 3    Run 4    GR, run 4
========= ===================== ======== ======== ======== ======== ========
meq_lane  setup WNS (ps)        -57.3    -3.1     -61.3    6.1      1.6
meq_lane  setup TNS (ps)        -78131   -7.2     -80644   0        0
meq_corr  setup WNS (ps)        -68.2    19.4     -77.4    23.7     14.1
meq_corr  setup TNS (ps)        -150710  0        -199518  0        0
========= ===================== ======== ======== ======== ======== ========

Run 1 of meq_lane read RTL that was being edited (``N_TAPS`` 7, 35,991 cells
from synthesis) and runs 2 to 4 read ``N_TAPS`` 8 (42,037 cells), so only the
meq_corr rows compare like for like (5,130 flops in every run).

4. Not checked
==============

With ``scan_en`` held in func, the shift paths get their hold repair only
from a run in shift mode or with the enable left free. The flow has no clock
tree or hold repair yet, so the stage that adds them must read the shift mode
as well. The worst lane paths in run 4 run through the pair sums of the
product stage (16 cells from ``u_input.samples`` to ``u_product.pair_sums``,
+6.1 ps) and through the error fan-out into ``u_update.updates``; they have
no margin left for the clock tree.
