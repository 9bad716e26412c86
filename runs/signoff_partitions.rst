.. ----------------------------------------------------------------------------
.. signoff_partitions.rst    Sign-off timing and layout of the routed partitions
.. ----------------------------------------------------------------------------

================================================
Sign-off timing and layout of the partitions, C3
================================================

1. Runs
=======

``signoff run signoff/LEVEL.toml --only timing,layout`` was run on the routed
meq_lane and meq_corr of run C3 (commit 3ab7395). Every item run passed at
both levels. DRC, LVS and the function and logic groups were not part of these
runs. The correlator's paths through the memories are estimates, as their
timing views are typical only. Excerpts::

    meq_lane
    PASS  electrical   13 of 13 items passed, 195 s
    PASS  slack        30 of 30 items passed, 195 s
    PASS  routing      6 of 6 items passed, 213 s
    PASS  ir           2 of 2 items passed, 378 s
    PASS  clocks       10 of 10 items passed, 407 s
    figures: ... power_mw=6.9893 period_ns=0.709 setup_slack_ns=0.01109 hold_slack_ns=0.00885

    meq_corr
    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  macros       11 of 11 items passed, 269 s
    PASS  ir           2 of 2 items passed, 378 s
    figures: ... power_mw=20.168 period_ns=0.709 setup_slack_ns=0.02245 hold_slack_ns=0.008674

2. Misses on the way
====================

Before this run the lane failed two items. Setup missed by 25.9 ps at the
sample register's clock gate, whose enable came from the ``smp_valid`` pin, and
by 9.2 ps once that gate was replaced by an enable fanned out to 360 registers;
the RTL now lets S1 take every beat (commit b1658dc). Then ``port_buffers``
failed on ``cfg_mu[0]`` and ``cfg_out_shift[2]``, which setup repair had hung
straight on the ports; placement now holds each net from a port to its own
buffer (commit 1ecfd37). A first try that held the buffers themselves froze the
scan enable's tree and gave the correlator seven slew misses of up to 340 ps on
scan-enable pins, against 320 ps. Once the lane was sized for its placement
growth (commit 907cfb5), 19 scan-enable pins behind a
BUFx2 had 373 ps edges. The scan enable is constant in both modes, so repair
never sees an edge on it; the route stage now makes every buffer of its tree a
BUFx6f (commit 3ab7395).

.. table:: Lane sign-off before and after

   ======================== ============ ============ ============ ============
   Figure                   B10          after RTL    C2           C3
   ======================== ============ ============ ============ ============
   setup slack (ps)         -25.9        -9.2         +10.5        +11.1
   hold slack (ps)          +11.4        +11.4        +7.5         +8.9
   port_buffers             pass         fail (2)     pass         pass
   scan-enable slew         pass         pass         pass         pass
   ======================== ============ ============ ============ ============

3. Figures
==========

.. table:: Sign-off figures of C3

   ======================= ============ ============
   Figure                  meq_lane     meq_corr
   ======================= ============ ============
   placed cells            43,308       44,939
   utilisation (%)         62.2         66.4
   clock latency (ps)      185          196
   clock skew (ps)         18           22
   port skew (ps)          7            16
   power, workload (mW)    6.99         20.17
   static IR drop (%)      0.28         0.83
   ======================= ============ ============
