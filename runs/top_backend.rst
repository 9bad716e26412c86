.. ----------------------------------------------------------------------------
.. top_backend.rst    Run C4, the outline and the top's tree and route
.. ----------------------------------------------------------------------------

==============================================
Run C4: outline, and the top's tree and route
==============================================

1. Conditions
=============

Run C4 is the flow at commit ``7b56a90`` from the partitions' floorplans on,
with four threads a stage, as ``make final`` runs it. The top reads views
written from the routed partitions, one corner a session. Setup is quoted at
SS in func and hold at FF, where both modes are worst. The correlator's
figures rest on the memories' typical view with its 10% derate, so they are
estimates.

2. Outline
==========

At run C3 the partitions were 157.14 um tall, so the lanes came out 64.26 um
wide and the slice 381.8 x 185.2 um, 2.1:1. The correlator's core was sized
from its synthesized area alone and reached 66.4% at sign-off. The partitions
now have 518 rows in place of 574, and the correlator's core counts its
measured growth of 1.103 (6,272 um2 routed from 5,686 synthesized). The
derivation stands in the specification, section 6.

.. table:: Outline and utilization, runs C3 and C4

   ======================= ================== ==================
   Figure                  C3                 C4
   ======================= ================== ==================
   Lane outline (um)       64.26 x 157.14     71.01 x 142.02
   Correlator outline (um) 86.94 x 157.14     102.87 x 142.02
   Slice die (um)          381.8 x 185.2      424.71 x 170.10
   Aspect ratio            2.1:1              2.50:1
   Lane utilization        62.2%              62.45%
   Correlator utilization  66.4%              62.85%
   ======================= ================== ==================

Both partitions route with no overflow and no router DRC, at setup +9.4 ps
(lane) and +15.7 ps (correlator) after route in the flow.

3. The top's clock tree
=======================

The partitions' views carry their insertion delay as clock tree paths, 151 to
186 ps in the lane and 165 to 216 ps in the correlator at SS. The tree builder
reads them and delays the top's own registers to match. The flow then writes
each partition's pin arrival plus the mean of its view's shortest and longest
path against the mean of the top's registers::

    partition clocks at SS: top registers 286.4 ps (1676)
    partition clocks at SS: u_corr   pin 105.3 + view 178.2 = 283.4 ps, -2.9 ps from the top's
    partition clocks at SS: u_lane2  pin 134.2 + view 166.4 = 300.6 ps, +14.2 ps from the top's
    partition clocks at FF: top registers 177.1 ps (1676)
    partition clocks at FF: u_lane3  pin 84.6 + view 104.0 = 188.6 ps, +11.5 ps from the top's

Every partition lies within 15 ps of the top's registers at both corners.
Flat timing on the final layouts (run X1) gives mean latencies of 286.0 to
292.5 ps in the lanes, 273.6 ps in the correlator and 267.6 ps at the top's
registers at SS.

4. Hold on a held scan hop
==========================

The first route of the top missed hold by 3.3 ps at FF in func, on a scan hop
from a transmit stage 1 flop to the next flop of its chain::

    172.9  172.9   clock network delay (propagated)
     35.0  207.8 v u_transmit.stage[464]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
      1.1  208.9 v u_tap_load.tl_data[17]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    206.6  206.6   clock network delay (propagated)
     -3.3   slack (VIOLATED)

Stage 1 drives its wire across the partitions with no repeater, so its output
net is held, and hold repair could add nothing to it. The scan input now
hangs on a buffer of its own (``flow/place.tcl``), and the top's routed hold
at FF is +10.1 ps.

5. Route
========

The top routes its signals on M2 to M7 with no router DRC. Its own global
route leaves 19 edges one track over the reserve in the south channel, where
the sample bus, transmit stage 1 and the register port share it; all have free
tracks, and the detailed router leaves no violation. The worst setup path
after route (+10.0 ps) runs from ``u_corr``'s ``sq_rdata[14]`` across the
south channel to ``u_port_core.result[14]``. The figures are listed below.

.. table:: Flow figures of run C4 after route

   ========== ======== ======== ======== ===== ======= =======
   Level      Setup    Hold FF  Overflow DRC   Cells   Use %
   ========== ======== ======== ======== ===== ======= =======
   meq_lane   +9.4     +11.0    0        0     43,675  62.45
   meq_corr   +15.7    +13.8    0        0     46,495  62.85
   meq_slice  +10.0    +10.1    19       0     13,251  80.79
   ========== ======== ======== ======== ===== ======= =======

The top's utilization counts the partitions as macros over its whole core.

6. Supply grid after the first sign-off (run C5)
================================================

The top's first whole sign-off (run W1 in ``signoff_levels.rst``) failed two
checks on run C4's layout::

    FAIL  ir           1 of 2 items passed, 412 s
            fail drop/VDD: 2.147 % (at most 2), 15 mV at u_transmit.stage[313]$_DFF_P_ (138.915, 2.43)
    FAIL  drc          3 of 5 items passed, 1750 s
            fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm' at (252.18, 4.08) ...
            fail rule/V7.M7.EN.1: 6 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

The drop report showed a step at y = 6 um: the rows of the south band, which
hold transmit stage 1's SDFHx4 flops and INVx8 wire drivers, sat 5 to 10 mV
below the rows above, with a minimum halfway between two VDD straps on M5,
10.8 um apart. The M2 rails carry that band's current sideways to the straps,
so the top's M5 straps now stand 5.4 um apart, as in the partitions.

Both DRC rules fired on the stacks from M5 to M8. A full stack under a 1.6 um
M8 strap had 21 rows of cuts and M6 pads 1.54 um tall, against the deck's
0.64 um for M6, and its outer V7 rows sat at the edge of their M7 pads. The
stacks now have six rows of cuts, and the tallest M6 supply shape is 0.44 um.

The change moved the top's placement. The routed top has setup +13.6 ps at SS,
hold +10.1 ps at FF, no router DRC and 28 global-route edges one track over
the reserve with free tracks. Before the tree, at global route, the sample
fan-out to ``u_lane3`` misses by 2.2 ps with ideal clocks; the tree then
delays the top's registers by about 290 ps at SS to meet the partitions'
insertion delay, and that path has slack again after it. Flat timing on
run C5 (``make flat-timing``) gives setup +9.5 ps at SS, hold +30.1 ps at SS
and +10.1 ps at FF, TNS 0, and port registers within 18.8 ps of the mean
arrival.
