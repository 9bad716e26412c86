.. ----------------------------------------------------------------------------
.. grade_1500.rst    The 1.5 GHz grade of every level
.. ----------------------------------------------------------------------------

============================
1.5 GHz grade, runs H1 to H7
============================

Release 1.3 rebuilt the grade's layouts to recover power with the same RTL
(runs L0 to L6 and sign-off W8, ``power_1500.rst``). The figures below are
release 1.2's.

1. First timing and plan
========================

Run H1 timed release 1.1's routed levels (run P1's layouts) against the
grade's constraints: 666 ps, the partitions' port budget scaled to 423 ps and
the top's sample, output and transmit budgets to 267 and 301 ps
(``flow/retime.tcl``, one corner a session, with the final parasitics). The
failing ends at SS, grouped by launching and capturing register, were::

    meq_lane_ss setup: WNS -36.6 ps, TNS -14143.6 ps, 1049 failing ends
         273     -36.6  u_input.history -> u_product.pair_sums
         313     -36.2  u_input.samples -> u_product.pair_sums
         211     -33.1  u_input.mu -> u_update.accumulators
          67     -24.5  u_product.pair_sums -> u_sum.part_sums
         116     -22.1  u_pilot.pilot_window -> u_update.updates
          30     -21.1  u_sum.part_sums -> u_sum.symbols
          15     -19.1  u_input.out_shift -> u_sum.part_sums
          16     -18.1  u_pilot.error -> u_update.updates
           8     -13.4  u_update.accumulators -> u_product.pair_sums
    meq_corr_ss setup: WNS -26.1 ps, TNS -3480.5 ps, 549 failing ends
         304     -26.1  u_window.sequence_word -> u_array.g_rail.rail_term
         162     -22.6  u_sequencer.acc_first -> u_array.g_rail.rail_acc
          63     -21.9  u_window.select -> u_array.g_rail.rail_term
          18     -17.7  u_output.pick -> u_output.tl_data
           2     -14.5  u_array.g_rail.rail_term -> u_array.g_rail.rail_acc
    meq_slice_ss setup: WNS -33.6 ps, TNS -355.2 ps, 27 failing ends
          11     -33.6  clk -> u_port_core.result
          11     -32.9  u_input.beat_data -> u_lane3
           2      -9.3  u_port_core.state -> u_port_core.result
           1      -7.8  u_input.beat_data -> u_lane2
           2      -6.4  u_port_core.access_data -> u_corr

Hold passed at SS and at FF (lane +11.0, correlator +12.8, top +12.9 ps at
FF). Every failing path misses by 6 to 37 ps, about what the 43 ps shorter
period takes from the base's 6 to 10 ps of slack. No single stage dominates:
the lane's product stage (586 ends) and its LMS accumulate and update paths
(343 ends) miss alike, and at the top the 11 ends into ``u_port_core.result``
start at the partitions' read-data outputs and the other 12 are the sample
fan-out to ``u_lane3`` and ``u_lane2`` through the channel repeaters. The
plan was therefore:

- The kit's SLVT cells in synthesis, at a price that keeps them to the late
  cones, and a threshold swap after setup repair only on the cells of paths
  that still fail. That covers every failing group at once and changes no
  area, so the outline and the utilization stay the base's.
- The same RTL, settings and floorplan otherwise: the outline, pins,
  channels, macro places and spare clusters of the base, the grade's
  settings standing beside the base's in each level's settings file.
- Only if the swap left paths short: useful skew on the product stage,
  repeaters in the channels to ``u_lane3``, and the placement of the
  product and sum stages, each justified by the paths left.

2. Runs
=======

H2, synthesis of the lane at 666 ps with three sets of libraries::

    LVT, RVT                     42,981 cells, area 5,575.2, the clock missed by 13 ps (estimate)
    LVT, RVT, SLVT (price 4%)    39,187 cells, area 5,188.6, met by 9 ps, 43.0% SLVT
    LVT, RVT, SLVT (price 30%)   39,241 cells, area 5,191.6, met by 10 ps,  8.1% SLVT
    LVT, RVT, SLVT (price 100%)  42,558 cells, area 5,551.8, met by 5 ps,   1.5% SLVT
    (base, LVT and RVT at 709)   39,143 cells, area 5,243.8, met by 5 ps

Without SLVT the grade's netlist grows 6% and still misses; the kit's default
price puts 43% of the cells on SLVT, over the 32% limit by itself. A price of
30% (``synth(leak_price)``) gives a netlist smaller than the base's with 8%
SLVT in the late cones; the correlator came out at 4.3%.

H3, placement with SLVT free to every move of setup repair: the lane's
repair started at -174 ps on placement estimates and ended at +22 ps with 45%
SLVT and 5.6% less area, which left utilization at 56.5%. H4, the same with
SLVT barred at placement and free after the tree: 47% in the lane and 32%
in the correlator, whose placement had already met. Repair takes SLVT for
every sizing move, not only where slack is short. From then on every repair
keeps to LVT and RVT, and only ``repair_timing -sequence vt_swap`` may take
SLVT, after the plain repair.

H4 also showed the grade's correlator floorplan at 64.6% after the tree: the
floorplan had sized the grade's die from its own, smaller netlist (99.25 um
wide against 102.87). The grade now takes the base's die width from its
settings (``floorplan(die_width)``), so both grades share one outline.

H5, on the lane's clock-tree database of H4 (14,447 SLVT cells, +13.7 ps):
``repair_timing -recover_power 100``, also with ``-skip_size_down`` or
``-sequence vt_swap``, changed no cell. The SLVT cells' own slack showed why
the share had grown: 13,000 of them had 30 ps or more. Returning those cells
to LVT, most slack first and each cell's slack read again before its swap,
took 8,911 back and left +7.2 ps; a swap pass then took 3,123 again, for 19.6%
SLVT at +11.3 ps (with 20 ps: 21.1% at +11.4). That is ``recover_slvt`` in
``flow/setup.tcl``, with 30 ps kept as the threshold (80 ps at the top's
placement, whose repair aims 70 ps past zero).

H6, the partitions through route with the swap pass, recovery and a second
swap pass at placement, tree and global route:

============ ======== ========= ========= ========= ========= ========
Level        Stage    WNS ps    TNS ps    Hold ps   SLVT      Use %
============ ======== ========= ========= ========= ========= ========
meq_lane     place    +14.4     0         +15.0     20.2%     60.5
meq_lane     cts      +11.6     0         +8.2      25.6%     61.7
meq_lane     route    +7.7      0         +8.3      14.7%     62.4
meq_corr     place    +12.3     0         +20.3     10.4%     61.2
meq_corr     cts      +14.4     0         +8.3      11.2%     62.3
meq_corr     route    +20.3     0         +8.7      18.0%     62.6
============ ======== ========= ========= ========= ========= ========

Both routed without overflow or DRC. The second swap pass took SLVT where
the design already met: the correlator had met at placement with 82 SLVT
cells, and the pass still swapped 10,806 cells, ending with 4,604 on SLVT.
In H7 the second pass runs only where recovery lost the stage its positive
slack, and the route stage returns cells again after the routed repair (the
LVT and SLVT cells share their layouts, so no wire changes).

H7 is the grade's flow at commit 3a065af, every level through route, final
views and GDS; the top reads H7's partition views. Its figures are the flow's
own (SS, with the router's extraction after route):

============ ======== ========= ========= ========= ========= ======== ========
Level        Stage    WNS ps    TNS ps    Hold ps   SLVT      Use %    Overflow
============ ======== ========= ========= ========= ========= ======== ========
meq_lane     place    +8.8      0         +15.4     11.1%     60.5     --
meq_lane     groute   +2.1      0         +15.3     11.1%     60.5     0
meq_lane     cts      +7.4      0         +8.1      13.8%     61.9     --
meq_lane     route    +8.6      0         +10.5     10.7%     63.0     0
meq_corr     place    +13.2     0         +20.3     0.05%     61.2     --
meq_corr     groute   +1.8      0         +20.1     0.05%     61.2     0
meq_corr     cts      +14.2     0         +8.2      2.8%      62.3     --
meq_corr     route    +12.9     0         +9.3      0.75%     62.5     0
meq_slice    place    +73.8     0         +19.9     0%        --       --
meq_slice    groute   -20.6     -35.2     +19.7     0%        --       4
meq_slice    cts      +37.4     0         +8.0      0%        --       --
meq_slice    route    +8.7      0         +18.1     0.08%     --       9
============ ======== ========= ========= ========= ========= ======== ========

The swap pass at placement took the lane's product and update cones
(``recover_slvt`` then returned 5,962 of 10,787 SLVT cells), and the route
stage returned 666 of 5,497 more after the routed repair. The correlator met
at placement on LVT and RVT alone; its netlist from synthesis at 666 ps
carries 4.3% SLVT, of which repair resized most away. The top needed almost
no SLVT: its placement repair, which aims 70 ps past zero, met without it, and
13 cells took SLVT after the route.

The top's global-route stage times the placed database with ideal clocks: 3
ends miss, at ``u_port_core.result[0]`` by 20.6 ps from ``u_corr/sq_rdata[0]``,
about 300 um of south channel through seven buffers, and the tree and the
route stage's repair on global routes close them (+8.7 ps). Its route stage
leaves 9 horizontal edges in the south channel (x = 122 to 261 um) one or two
tracks over the reserve, all with free tracks, and detailed routing ends with
0 violations. These three flow-gate items stand in ``signoff/pending``.

Both grades' outlines and pins are the same: the pin files of every level are
identical, and the target check (K7, ``make GRADE=1500 check-targets``) finds
the base's outline, channels and port budgets at the grade's values::

    meq_lane   slvt_share    10.74 % (4831 of 44974)    at most 32.0 %    PASS
    meq_lane   utilization   63.01 %                    62.0 +- 2.0 %     PASS
    meq_corr   slvt_share    0.75 % (348 of 46094)      at most 32.0 %    PASS
    meq_corr   utilization   62.52 %                    62.0 +- 2.0 %     PASS
    meq_slice  slvt_share    0.08 % (13 of 15918)       at most 32.0 %    PASS
    meq_slice  sample_inputs_func   194 ports at 267 / 0 ps               PASS
    check_targets: passed

Without spares the partitions are at 62.77% and 62.34%. The grade's spares are
placed as the base's: 17 clusters in the lane (0.49%), 19 in the correlator
(0.54%) and 42 at the top (3.43%).

Flat timing X7 (``make GRADE=1500 flat-timing``) through every partition copy:
setup +8.5 ps at SS (TNS 0), hold +9.3 ps at FF (TNS 0), the top's own
registers +11.8 and +18.2 ps.

Proofs and simulations on the grade's netlists: the equivalence of each
level's final netlist with the RTL (``make GRADE=1500 equiv``) ended
EQUIVALENT, exit 0, for all three; the scan shift passed 4, 4 and 24 chains
(1,113, 1,539 and 1,539 shift cycles); the reset X simulation of the grade's
synthesized netlists passed at both ``rp_clk`` phases; the floorplan check and
the early constraint checks of the three placed levels passed. The scan shift
first failed on the grade: the chain plan counted only LVT and RVT scan flops,
510 short in the lane, and the cell model list had been written before it held
SLVT copies. Both were mended (commits 596a9ef and 5a11cb4), and the plan's
failure is the check failing on a bad input.

3. Sign-off W7
==============

Run W7 is ``signoff run signoff/NAME_1500.toml --record -j 8`` on each level of
run H7, one run at a time, the partitions before the top, from 05:26 to 06:10
UTC. Every run passed::

    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    meq_slice_1500: SIGNOFF PASS meq_slice_1500: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ``record`` check wrote the runs' figures to ``runs/signoff.csv``, against
which later runs of the grade are held. Every run gives 4.000 symbols a cycle,
a pilot loop of 14 cycles and 562 cycles from training block to taps, the
figures of the base, since the RTL is the same.

4. Before and after
===================

The base figures are release 1.1's (W6, K5, X5), the grade's W7, K7 and X7.
Setup is at SS, hold at FF; flat timing is through every partition copy. Cells
are the placed standard cells without taps and fill. Power is at TT on the
workload; a top's power holds its partitions'.

.. table:: Base and 1.5 GHz grade by level

   ===================== ============ ============ ============ ============ ============ ============
   Figure                lane base    lane 1500    corr base    corr 1500    top base     top 1500
   ===================== ============ ============ ============ ============ ============ ============
   Period                709 ps       666 ps       709 ps       666 ps       709 ps       666 ps
   Setup WNS, SS         +9.2 ps      +13.0 ps     +10.0 ps     +15.4 ps     +9.4 ps      +13.0 ps
   Setup TNS, SS         0            0            0            0            0            0
   Hold WNS, FF          +11.1 ps     +10.4 ps     +12.6 ps     +8.8 ps      +17.8 ps     +17.9 ps
   Flat setup / hold     --           --           --           --           +6.5 / +7.4  +8.5 / +9.3
   SLVT share            0%           10.74%       0%           0.75%        0%           0.08%
   Cells                 44,402       44,974       46,060       46,094       15,691       15,918
   Utilization           63.44%       63.01%       62.57%       62.52%       --           --
   Without spares        63.20%       62.77%       62.38%       62.34%       --           --
   Power                 7.10 mW      7.14 mW      20.25 mW     21.42 mW     62.48 mW     64.83 mW
   Leakage               0.045 mW     0.097 mW     0.549 mW     0.558 mW     0.018 mW     0.020 mW
   Static IR drop        0.25%        0.38%        0.86%        0.87%        1.29%        1.40%
   Port skew             7.0 ps       11.2 ps      18.2 ps      11.6 ps      9.9 ps       12.0 ps
   ===================== ============ ============ ============ ============ ============ ============

The lane's power barely rises with the clock, because its clock power fell
from 1.32 to 1.19 mW; the cause was not traced further. Its leakage doubles with 10.7% of its cells on SLVT, and stays 1.4% of its power.

5. Base layouts unchanged
=========================

The flow that builds the grade also builds the base. A clean clone of commit
3a065af (``make final eco eco1 THREADS=4``) gave the six final DEFs of the
base, revision B and ECO 1 byte for byte as run R3 rebuilt them from release
1.1's commit 6d8de6b::

    meq_lane             b17bb5edf07b8c13f9af49224f961a07e06f1bc23a6ffc5888cb1d6530cdf742
    meq_corr             c432d98229d9f352da713d50a756aceece1afdde62c777bda4238a3f1e74dc40
    meq_slice            8fea0591528278a6df991227298d17a942d513dcbc30459f6670cafe89751889
    meq_slice_revb       a2d23ed8a1e86f141ae1a0994aaa80c5bfb18f04f1169ab9ffa9ccaeaa53d7f1
    meq_slice_eco1       3f16eac611cb7a30d94f8db020842c6911d88c3370e44198f44f803b8561fdbd
    meq_slice_revb_eco1  45f2ef64767f6db96963275ff730f76a7c4b793bb18e6255b1cda3bb30903851

The later commits change no command of the base's flow, so the base was not
signed off again.

6. Not run and open
===================

- The release bars were not run on the grade: W7 ran each level whole with
  ``--record``, and a release-bar run of all nine runs takes about three
  hours.
- The grade's top leaves the three flow-gate items of section 2 in
  ``signoff/pending``.
- Useful skew, channel repeaters and placement of the product stage were not
  needed and not tried: the threshold swap closed every level.
- The grade keeps the base's weaknesses: typical-only memory views, one RC
  corner, the DRC deck's sampled windows, no LVS deck.

7. Test command and hand-off
============================

The test command on a clean clone of commit ebf6af5, release 1.2, with an
empty home folder, ran from 06:10 to 06:39 UTC (29 min 19 s) and passed 45 steps
of 45, the grade's 13 among them, with exit 0. Its nine final DEFs equal those
that W6 and W7 judged, byte for byte: the base's six as listed in section 5, and
the grade's::

    meq_lane_1500   59c19456d237c2e5af4fe6824515b9df23670aa15a4fec0fce871291e1659e34
    meq_corr_1500   31c13a8da5a96017f794c03fb2236a9e6fecb4651cd7c70b68d54990307d029f
    meq_slice_1500  f49f52caea49fbbfa234351f77370845b5f348c2e9696865a1b3384ad2cde036

``make handoff`` in that clone wrote 93 files, the grade's 30 among them, with
the manifest naming commit ebf6af5 without changes.
