.. ----------------------------------------------------------------------------
.. signoff_partitions.rst    Sign-off timing and layout of the routed partitions
.. ----------------------------------------------------------------------------

================================================
Sign-off timing and layout of the partitions, C2
================================================

1. Runs
=======

``signoff run signoff/LEVEL.toml --only timing,layout`` was run on the routed
meq_lane and meq_corr of run C2 (commit 1ecfd37). Every item run passed at
both levels. DRC, LVS and the function and logic groups were not part of these
runs. The correlator's paths through the memories are estimates, as their
timing views are typical only. Excerpts::

    meq_lane
    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        30 of 30 items passed, 193 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  clocks       10 of 10 items passed, 365 s
    PASS  ir           2 of 2 items passed, 431 s
    figures: ... power_mw=7.03 period_ns=0.709 setup_slack_ns=0.010491 hold_slack_ns=0.007539

    meq_corr
    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  routing      6 of 6 items passed, 269 s
    PASS  macros       11 of 11 items passed, 269 s
    PASS  ir           2 of 2 items passed, 378 s
    figures: ... power_mw=20.166 period_ns=0.709 setup_slack_ns=0.021402 hold_slack_ns=0.00936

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
scan-enable pins, against 320 ps.

.. table:: Lane sign-off before and after

   ======================== ============ ============ ============
   Figure                   B10          after RTL    C2
   ======================== ============ ============ ============
   setup slack (ps)         -25.9        -9.2         +10.5
   hold slack (ps)          +11.4        +11.4        +7.5
   port_buffers             pass         fail (2)     pass
   ======================== ============ ============ ============

3. Figures
==========

.. table:: Sign-off figures of C2

   ======================= ============ ============
   Figure                  meq_lane     meq_corr
   ======================= ============ ============
   placed cells            45,093       44,939
   utilisation (%)         69.4         66.3
   clock latency (ps)      194          196
   clock skew (ps)         14           22
   port skew (ps)          7            16
   power, workload (mW)    7.03         20.17
   static IR drop (%)      0.27         0.83
   ======================= ============ ============
