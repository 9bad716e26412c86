.. ----------------------------------------------------------------------------
.. slice_channel_tracks.rst    Run C6, tracks of the south channel
.. ----------------------------------------------------------------------------

========================================
Run C6: tracks of the south channel
========================================

1. Failing figures
==================

Run C5 left the slice with 22 overflowed gcell edges at global route and 28
in the route stage's own global route, all horizontal and one track over the
reserve, and a setup miss of -2.2 ps at global route on the sample fan-out to
``u_lane3``. The correlator had 4 vertical edges over at its densest logic.
Detailed routing was clean at every level.

2. Track count
==============

The south channel is 15.1 um of rows between the core edge (y = 1.08 um) and
the partitions (y = 16.2 um). With the reserve of 25% it offers about 266 M2,
253 M4 and 190 M6 tracks across any vertical cut, about 710 in all. The
global routes of C5 were counted across cuts of the channel (every net whose
guide on M2, M4 or M6 crosses the cut):

.. table:: Horizontal guides across the south channel, runs C5 and C6

   ============ ===== ===== ===== ===== =====
   Cut x (um)   Run   M2    M4    M6    Sum
   ============ ===== ===== ===== ===== =====
   200          C5    231   215   139   585
   250          C5    316   277   162   755
   200          C6    216   229   138   583
   250          C6    198   194   130   522
   260          C6    262   266   152   680
   290          C6    197   184   105   486
   ============ ===== ===== ===== ===== =====

At x = 250 um the channel carried 755 guides against about 710 tracks. Of the
508 nets that crossed there, 340 ran between cells less than 40 um apart: the
CSR, the register port's two halves and their gates (770 cells between x = 240
and 260 um), which the register port's pins from x = 224 um had pulled onto the
sample fan-out. The other crossings were the sample fan-out's repeater chains,
which run one chain a destination partition, so that about 450 nets cross x =
200 um for 194 sample bits.

Every edge that still overflowed lay in the column of an M5 strap pair (at x =
3.78 + 5.4 k um), not at a fixed height: the pads of the cut stacks from each
M2 rail to the straps took about a third of M4's tracks in those columns.

3. Fixes
========

- The register port's pins take the east quarter of the south edge (from
  0.72 of the die width), and the scan pins the band between it and the clock
  pins. The CSR and the port logic settle at x = 255 to 300 um, past the
  sample pins of ``u_lane1``, where only the fan-out to ``u_lane2`` and
  ``u_lane3`` passes. The busiest cut falls from 755 to 680 guides.
- The rail stacks of the top's straps put their M3 and M4 pads on the routing
  tracks (``-ongrid``), so that each pad takes one track.
- The correlator places at a target density of 0.65 in place of 0.70, which
  its mean use of 62% allows.

4. Tried and left
=================

Each was judged at global route from the same synthesis, and where named
carried to route and a sign-off run of only ``ir``, ``drc`` and the timing
checks.

.. table:: Attempts on the slice's south channel

   ======================================= ===== ===== ====== ====== ========================
   Change (over the register port move)    GR    GR    Route  Route  Outcome
                                           ovfl  WNS   ovfl   WNS
   ======================================= ===== ===== ====== ====== ========================
   None (register port move alone)         15    41.6  1      9.0    kept
   South 17.28 um, north 10.8 um           21    26.5  --     --     more M8 stacks in the
                                                                     channel
   Stack rows 3, 4 or 2                    13-16 -41.7 --     --     rows 2 lost 42 ps
                                                 to 44
   M5 straps 10.8 um apart                 11    48.5  --     --     drop of 2.15% (run W1)
   M8 straps off the top rows              15-20 14-44 --     --     overflow stayed in the
                                                                     strap columns
   Placement density 0.50 or 0.45          16-20 18-44 15-26  0.5-9  no better
   Straps on M3, 0.09 um                   3     41.5  2      9.4    VDD drop 5.31%
   Straps on M3, 0.234 um                  0     24-30 8-9    0.1-2  drop 1.58%; cells in a
                                                                     5.4 um gap failed to
                                                                     legalize
   Rail stack pads on tracks               10    35.3  6      33.6   kept; VDD drop 1.71%
   ======================================= ===== ===== ====== ====== ========================

Straps on M3 cleared the global route, but the narrow ones dropped 5.31% of
VDD at a clock buffer in a gap between partitions and the wide ones left no
room for two cells in such a gap once the correlator's views changed. The
figures of one change spread by 10 to 40 ps of route-stage slack, because the
clock tree's offset from the partitions moves between runs (section 6).

5. Figures
==========

.. table:: Flow figures before and after, SS, ps

   ============================ ======= =======
   Figure                       C5      C6
   ============================ ======= =======
   Slice GR overflow            22      7
   Slice GR setup WNS           -2.2    +30.9
   Slice route-stage overflow   28      0
   Slice routed setup WNS       +13.6   +3.0
   Slice routed hold WNS, FF    +10.1   +10.6
   Slice router DRC             0       0
   Correlator GR overflow       4       0
   Correlator routed setup WNS  +15.7   +19.0
   Correlator routed hold, FF   +13.8   +10.0
   ============================ ======= =======

6. Open
=======

- Seven edges stay over the reserve at the top's global route, in two strap
  columns at x = 186.4 to 187.5 um and 256.5 to 257.6 um, with free tracks
  left. The route stage's own global route has none, and the detailed route
  is clean (``signoff/pending``).
- The tree puts the top's registers 10 to 24 ps after the partitions' own at
  SS in C6, against -12 to +6 ps in C5. The sample fan-out into ``u_lane3``
  carries that offset, so the routed setup slack is +3.0 ps; the sign-off
  runs give the judged figure.
