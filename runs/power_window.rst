.. ----------------------------------------------------------------------------
.. power_window.rst    Power and IR drop on the sustained workload
.. ----------------------------------------------------------------------------

======================================================================
Power and static IR drop on the sustained workload, runs M1, Q1 to Q4
======================================================================

1. Window
=========

In operation the slice takes a valid beat on every clock. Up to release 1.3
every level's power and static IR drop averaged the whole workload run, in
which samples are valid on 3,818 of 20,827 clock edges. The rest of that run is
the sequence load, configuration and readback through the 250 MHz register
port, with the datapath's stage registers gated. Release 1.4 takes both figures
over the run's sustained section. The bench prints its ends as two figures,
``stream_start_ns`` at the clock edge that takes the first valid beat of the
first frame and ``stream_end_ns`` one period after the edge that takes the
last valid beat of the last frame. Every sign-off configuration reads them as
``[power] from_ns`` and ``to_ns``.

The six frames of the workload run back to back inside the window, so every
edge in it takes a valid beat. Each frame brings its training block capture,
correlation and tap load, its pilots and LMS updates. The window's figures are
listed below, from the sign-off runs' bench figures and from an RTL run of the
workload that counted the memories' enables.

.. table:: The power window

   ============================== ================== ==================
   Figure                         Base grade         1.5 GHz grade
   ============================== ================== ==================
   Clock in the sign-off run      0.710 ns           0.666 ns
   Window                         9,340.42 to        9,336.33 to
                                  12,051.20 ns       11,879.10 ns
   Clock edges in the window      3,818              3,818
   Valid beats                    3,818 (100%)       3,818 (100%)
   Training beats                 1,536 (40.2%)      1,536 (40.2%)
   Sample memories enabled        3,090 (80.9%)      3,090 (80.9%)
   Sequence memory enabled        1,536 (40.2%)      1,536 (40.2%)
   Transmit bus toggles a bit     0.5 a clock        0.5 a clock
   Corner                         TT, 0.7 V, 25 C    TT, 0.7 V, 25 C
   ============================== ================== ==================

The bench drives a new random word onto the transmit bus on every clock, so
each of its bits toggles on half of the clocks. The training share follows
from the workload's frames of 560 to 700 beats,
each opening with a 256-beat training block. Longer frames in operation give a
smaller share, and with it less correlator and memory activity.

2. Measurement on the released layouts (run M1)
===============================================

Run M1 took ``signoff run --only power,ir`` on the final layouts of release 1.3
at all nine configurations, each into its own folder. A top counts each
partition with the power of that partition's own sign-off run, and only a run
that says PASS counts. The partitions' first M1 runs were partial, so each top
was measured twice: alone, and then with the partitions' whole window runs
(W9, on the same layouts). The table gives the second.

.. table:: Power, whole run against window (mW, TT)

   ======================= ======== ======== ======== ======== ======== ======== ======== ========
   Level                   Whole    Window   Internal Switch.  Leakage  Clock    Sequen.  Combin.
   ======================= ======== ======== ======== ======== ======== ======== ======== ========
   meq_lane                7.10     25.79    13.91    11.84    0.036    2.32     6.79     16.68
   meq_corr                20.25    33.69    25.34    7.80     0.543    2.32     6.32     9.29
   meq_slice               62.48    159.05   11.94    10.23    0.016    2.05     6.10     14.04
   meq_slice_revb          62.51    159.19   11.94    10.38    0.016    2.05     6.10     14.18
   meq_slice_eco1          62.50    159.07   11.95    10.25    0.016    2.06     6.11     14.05
   meq_slice_revb_eco1     62.53    159.22   11.95    10.40    0.016    2.06     6.11     14.19
   meq_lane_1500           6.80     25.64    13.67    11.90    0.069    2.22     7.01     16.41
   meq_corr_1500           21.17    35.33    26.61    8.17     0.550    2.32     6.79     9.47
   meq_slice_1500          60.59    159.06   10.60    10.58    0.015    1.85     4.73     14.61
   ======================= ======== ======== ======== ======== ======== ======== ======== ========

A top's groups are its own cells'. Its partitions add 136.86 mW at the base
grade and 137.87 mW at the 1.5 GHz grade. The correlator's memories draw 15.76
and 16.74 mW of its power, the same per clock edge as over the whole run. The
lane rises 3.6 times and the top's own cells 1.7 times, since their registers
and products now switch on every clock.

The units that carry the window's power are listed below, from
``flow/power_units.py`` on the power tables of runs M1 and W9 (mW). The
correlator was split at the base grade only.

.. table:: Power by unit on the window (mW)

   =========== ======================================= ======== ========
   Level       Unit                                    Base     1.5 GHz
   =========== ======================================= ======== ========
   meq_lane    product                                 16.05    16.49
   meq_lane    sum                                     3.35     3.19
   meq_lane    input                                   2.18     1.99
   meq_lane    pilot, update and shadow                1.56     1.56
   meq_lane    clock tree                              2.32     2.22
   meq_lane    hold buffers                            0.33     0.19
   meq_corr    memories                                15.76    --
   meq_corr    array                                   11.39    --
   meq_corr    window, input and capture               3.11     --
   meq_corr    clock tree and hold buffers             3.23     --
   meq_corr    sequencer and output                    0.19     --
   meq_slice   sample distribution (S0)                8.62     9.06
   meq_slice   transmit stage 1                        5.07     2.45
   meq_slice   transmit stage 2                        4.67     5.86
   meq_slice   output                                  1.47     1.64
   meq_slice   clock tree                              2.05     1.85
   meq_slice   register port, CSR, tap load, others    0.31     0.33
   =========== ======================================= ======== ========

The lane's products take 62 to 64% of its power. Over the whole run their
registers held still for 82% of the clocks. At the top, S0 and its fan-out to
the five partitions now lead, at 8.6 to 9.1 mW against about 1.7 over the whole
run. The transmit stages carry the same bus as before and barely change.

Static IR drop on the window is listed below. The worst instance is named with
its place in um.

.. table:: Static IR drop, whole run against window (M1)

   =================== =============== ============= ============= ==========================================
   Level               Rail            Whole run     Window        Worst place on the window
   =================== =============== ============= ============= ==========================================
   meq_lane            VDD / VSS       0.25%         0.44 / 0.45%  clock leaves at (37.4, 34.3), (42.8, 20.5)
   meq_corr            VDD / VSS       0.86%         0.42 / 0.87%  memory clock buffers at (19.4, 131.2), rails
   meq_slice           VDD / VSS       1.29 / 1.18%  1.77 / 2.03%  u_corr pins; rows at (136.3, 14.0)
   revision B, ECO 1   VDD / VSS       1.30 / 1.18%  1.77 / 2.03%  as meq_slice
   meq_lane_1500       VDD / VSS       0.32%         0.50 / 0.51%  clock tree at (33.3, 37.5), (37.5, 65.9)
   meq_corr_1500       VDD / VSS       0.91%         0.61 / 0.95%  memory clock buffers at (19.4, 42.7), rails
   meq_slice_1500      VDD / VSS       1.11 / 1.24%  1.85 / 2.26%  u_corr pins; rows at (157.6, 14.6)
   =================== =============== ============= ============= ==========================================

Every partition stays within its 1.0% at both grades. The correlator of the
1.5 GHz grade comes closest, at 0.95% of VSS. Its worst cells are the
memories' clock buffers at the ends of rows that stop at a memory's halo.
Those rails are fed from one side only, by an M5 strap about 5 um away, and
5.4 of the 6.7 mV lie on the M1 and M2 rails. In the lane, the cells under the
M5 straps see 1.5 mV and the clock buffers midway between two straps 3.2 mV,
so the rails carry half of its drop and the stacks and straps the rest. Every top exceeds its
2.0%, on VSS, by 0.03 points at the base grade and 0.26 at the 1.5 GHz grade.

3. Causes and plan
==================

The ``ir`` check writes the current of each grid segment and the voltage of
each supply pin. Two places bound the tops.

The rows at the top of the south channel, 12 to 15 um above the die's edge,
hold the sample fan-out's repeaters and the transmit bus's first stage. The
partitions' halos start at 15.2 um, and they cut the M8 pair that would lie
there, so the channel has only the pair at 3.3 and 6.5 um. At x = 136.3 um the
cells next to the VSS M8 strap see 5.8 mV, and the drop grows along the column
to 14.2 mV at 14.0 um. The rails between two M5 straps add 1.3 mV of that. So
about 7 mV lies on the 0.12 um M5 straps, 3.9 ohm a micron, that carry the rows'
current 10 um down to M8, and about 5 mV on the M8 strap and the stacks to it.

The partitions' current enters the top's analysis at the middle of each M6 pin
of a partition. There it runs along the 0.288 um pin, 1.32 ohm a micron, to the
nearest stack from an M9 strap of its net. In the correlator the nearest
stacks stood 10.15 um to either side, and each of its 26 VSS pins carried
0.96 mA each way: 12.9 of the 13.8 mV. The lanes lay 5.7 to 10.1 mV down, as
the M9 straps of pitch 21.6 um happened to fall against their middles.

The plan, with the drop each step was estimated to take off:

- M5 straps of 0.312 um, the nearest width the grid allows above 0.3 um: about
  4 mV off the south channel's rows. M5 is the channel's least used layer (7%),
  and each strap takes 7 of its 0.048 um tracks against 3.
- M9 pairs at a pitch that puts one on the middle of every lane and one in each
  channel between partitions: the lanes' pitch of 76.416 um over 8, 9.552 um.
  The correlator's VSS pins then have stacks 4.8 um to either side: about 8 mV
  off there. The M8 straps in the channels reach an M9 strap of their net twice
  as often: about 1 mV off the south channel.
- Stacks from M9 to the partitions' pins of four columns instead of eight, so
  that the denser pairs take no more of M7, where the transmit bus crosses the
  partitions.
- Rail stacks of two columns, so that the wider M5 straps do not widen their
  M3 and M4 pads, which the south channel's horizontal routes need.

4. Grid runs
============

Each run rebuilt the top from its grid stage in a copy of the build, and was
judged by the ``ir`` check on its routed layout, with the partitions' window
runs, and by the route stage's global route. The partitions' grids did not
change. The base's route stage of release 1.3 ended with no overflow, and the
grade's with 21 edges, all in the south channel.

.. table:: Grid runs on the tops (IR drop with the partitions' window power)

   ===== ============================================ =============== =============== ============= ============== ===========
   Run   Change                                       Base VDD / VSS  Grade VDD / VSS Route stage   Route stage    Outcome
                                                                                      setup, base / overflow,
                                                                                      grade         base / grade
   ===== ============================================ =============== =============== ============= ============== ===========
   M1    release 1.3                                  1.77 / 2.03%    1.85 / 2.26%    +9.4 / +8.7   0 / 21         over 2%
   Q1    M8 pairs 7.2 um apart, two in the south      1.24 / 1.29%    1.16 / 1.13%    +17.8 / +8.1  19 / 38        rejected
         channel                                      (own cells)     (own cells)
   Q2    M5 straps of 0.312 um                        0.83 / 1.13%    --              +12.3 / --    14 / --        led to Q3
                                                      (own cells)
   Q3a   Q2, M9 pitch 10.8 um, rail stacks of three   2.72 / 1.00%    3.64 / 1.17%    +9.1 / +8.5   61 / 29        rejected
         columns
   Q3b   Q3 with M5 straps of 0.12 um                 1.67 / 2.06%    --              +11.0 / --    17 / --        rejected
   Q3    M5 0.312 um, rail stacks of two columns,     0.80 / 1.05%    1.02 / 1.08%    +15.0 / +8.7  25 / 22        taken
         M9 pitch 9.552 um on the lanes' middles,
         four-column stacks to the partitions
   Q4    Q3 with three rows in the stacks from M5 to  --              --              +9.5 / +2.1   21 / 64        not taken
         M8
   ===== ============================================ =============== =============== ============= ============== ===========

Q1 and Q2 were measured before the partitions' window runs had passed, so
their figures hold the top's own cells only. Q1's second pair cut the south
channel's rows' drop as far as Q2 did, but its stacks from M5 to M8 took M6
tracks in the channel's upper half, where the channel is tightest, and the
grade's route stage overflowed by 38 edges with its global-route stage at
-2.7 ps. Q2 widened the rail stacks to eight columns, and their M3 and M4 pads
with them.

In Q3a the channels between the partitions held no M9 strap of VDD. Their M8
pieces reached none, and the rows there drew from the channels' ends: 2.72% at
(191.5, 85.1), between lane 0 and lane 1. The lane-aligned pitch of Q3 puts a
pair in each of those channels. Q3b, with the straps of 0.12 um, dropped 2.06%
of VSS in the south channel, so the wider M5 straps are needed. Q4 freed M6
tracks under the M8 straps of the channels but did not lower the overflow, and
it cost the grade 6.6 ps.

The route stage's global route is not steady against any change of the grid:
the same channel overflowed by 0 to 64 edges in these runs, always one or two
tracks over the reserve with free tracks left, and detailed routing was clean
in every run. Q3's global-route stage leaves 17 edges at the base top (15 in
P1) and 24 at the grade's (2 in L6).

5. Final layouts and sign-off (run W9)
======================================

Run Q3 is the flow at commit 86ad372 in the repository's build. The partitions'
grids did not change, and their final DEFs stayed byte for byte those of P1
and L6. Both tops were rebuilt from synthesis, and revision B and ECO 1 were
made again on the new base top by their scripts (``eco_revb.rst``, section
10, and ``eco1.rst``, section 5.1). Runs W9 signed off all nine configurations
with ``--record`` (``signoff_levels.rst``, section 12). Power and IR drop
before and after are listed below: the whole run of W6 and W8, the window on
release 1.3's layouts (M1) and the window on release 1.4's (W9).

.. table:: Power and IR drop before and after (mW, TT)

   ======================= ======== ======== ======== ======== ======== ============= =============
   Level                   Whole    Window   Window   Clock    Leakage  IR VDD / VSS  IR VDD / VSS
                           run      M1       W9       W9       W9       M1            W9
   ======================= ======== ======== ======== ======== ======== ============= =============
   meq_lane                7.10     25.79    25.79    2.32     0.036    0.44 / 0.45%  0.44 / 0.45%
   meq_corr                20.25    33.69    33.69    2.32     0.543    0.42 / 0.87%  0.42 / 0.87%
   meq_slice               62.48    159.05   159.82   2.06     0.016    1.77 / 2.03%  0.80 / 1.05%
   meq_slice_revb          62.51    159.19   159.97   2.06     0.016    1.77 / 2.03%  0.80 / 1.05%
   meq_slice_eco1          62.50    159.07   159.85   2.07     0.016    1.77 / 2.03%  0.80 / 1.05%
   meq_slice_revb_eco1     62.53    159.22   159.99   2.07     0.016    1.77 / 2.03%  0.80 / 1.05%
   meq_lane_1500           6.80     25.64    25.64    2.22     0.069    0.50 / 0.51%  0.50 / 0.51%
   meq_corr_1500           21.17    35.33    35.33    2.32     0.550    0.61 / 0.95%  0.61 / 0.95%
   meq_slice_1500          60.59    159.06   159.19   1.95     0.016    1.85 / 2.26%  1.02 / 1.08%
   ======================= ======== ======== ======== ======== ======== ============= =============

The tops' power rose by 0.1 to 0.8 mW with the new layouts, their own cells'
power, and their leakage stayed 0.016 mW. The worst drop of the base top is
now 7.36 mV of VSS at (32.7, 14.6) um in the south channel, and of the
grade's 7.53 mV at (281.8, 14.6) um, both at the rows under the partitions'
halos. The correlator now drops 7.1 mV and each lane 3.7 to 4.0 mV at the top.

The other targets before and after are listed below, from W6 and W8 against
W9, the target checks K5 and K8 against K9, and the route stage's own global
route.

.. table:: Timing, utilization, overflow and cells before and after

   ======================= ================ ================ ============== ========== ==================
   Level                   Setup WNS, SS    Hold WNS, FF     Utilization    Route      Placed standard
                           (TNS 0)                                          overflow   cells
   ======================= ================ ================ ============== ========== ==================
   meq_lane                +9.2 / +9.2 ps   +11.1 / +11.1    63.44%         0 / 0      44,402
   meq_corr                +10.0 / +10.0    +12.6 / +12.6    62.57%         0 / 0      46,060
   meq_slice               +9.4 / +20.6     +17.8 / +17.5    81.0 / 81.1%   0 / 25     15,691 / 16,331
   meq_slice_revb          +24.0 / +23.4    +17.8 / +17.6    as the top     --         as the top
   meq_slice_eco1          +9.2 / +11.8      +17.8 / +17.5    as the top     --         as the top
   meq_slice_revb_eco1     +22.8 / +11.7     +17.8 / +17.6    as the top     --         as the top
   meq_lane_1500           +8.7 / +8.7      +9.0 / +9.0      61.35%         0 / 0      43,835
   meq_corr_1500           +10.7 / +10.6    +9.8 / +9.8      61.68%         0 / 0      45,353
   meq_slice_1500          +14.4 / +13.6    +18.0 / +15.5    80.8 / 80.8%   21 / 22    15,002 / 14,389
   ======================= ================ ================ ============== ========== ==================

Flat timing through every partition copy stays at +6.5 ps of setup at SS at
every revision and both grades, and hold at FF rose to +11.0 ps at the base and its
revisions (from +7.4 to +7.6 ps) and stays at +9.0 ps at the 1.5 GHz grade (X9).
SLVT stays at 0% in the base and at 11.35, 1.70 and 0.24% in the grade's
levels. The pilot loop stays at 14 cycles, training at 562 and the throughput
at four symbols a clock. The equivalence proofs of every final netlist, and of
revision B and ECO 1 against their RTL and their start, ended with exit 0; the
scan shift passed on 4, 4 and 24 chains and the reset X runs at both phases;
the floorplan, target and spare checks passed, and ECO 1 remade the same 13
masks as before (M1 to M7, V1 to V6). The base top's route stage now leaves 25
edges one or two tracks over the reserve in the south channel, where it left
none, and the grade top's global-route stage reads -17.9 ps at a register-port
path with ideal clocks: both are flow-gate items in ``signoff/pending``.

The pictures below are the final tops of both grades (``make pictures``).

.. image:: ../doc/images/meq_slice_final.png
   :width: 500

.. image:: ../doc/images/meq_slice_1500_final.png
   :width: 500

6. RTL proposals on the window
==============================

Release 1.3 estimated four RTL changes on the whole run (``power_1500.rst``,
section 6). They are estimated again below on the window, with the memories'
dynamic power taken as the same on every clock edge, which the window bears
out: the correlator's memories draw 15.76 mW at the base grade, against 15.69
over the whole run.

.. table:: RTL proposals on the window

   ======================================= ============================================ ========== ==========
   Proposal                                Basis on the window                          Base       1.5 GHz
   ======================================= ============================================ ========== ==========
   Gate each memory's clock with its chip  3.81 and 4.06 mW of dynamic power a memory.  4.5 mW     4.7 mW
   enable                                  The sample memories are enabled on 80.9% of
                                           the edges and the sequence memory on 40.2%,
                                           the training share.
   Clock S1 and the lane history through   valid is high on every edge                  none       none
   a gate on the beat's valid
   Put the lane's static configuration     about 60 registers a lane that hold still    0.4 mW     0.4 mW
   registers behind a gate
   Clock the top's S0 through a gate on    valid is high on every edge                  none       none
   ``smp_valid``
   ======================================= ============================================ ========== ==========

Release 1.3's 14.0 and 2.2 mW came from the idle 82% of the whole run, which
operation does not have. On the window the four proposals save about 5 mW of
159, 3%. The memories' gate saves more as frames grow longer than the
workload's, since their enables follow the training block's capture and
correlation. Without them it would save the memories' whole dynamic power,
15.2 and 16.2 mW. The lanes' products, 64 to 66
mW of the slice, switch on every clock with new samples and have no idle time
to gate.

7. What was run and what was not
================================

Run: the bench's window figures on the RTL and the gate-level sign-off runs;
``signoff run --only power,ir`` on release 1.3's layouts at all nine
configurations (M1), each into its own folder, the tops again with the
partitions' window runs; the unit split of the window's power tables; an RTL
run that counted the memories' enables in the window; the grid runs Q1 to Q4,
each judged by the ``ir`` check and the route stage's global route; the flow
at commit 86ad372 (Q3) in the repository's build, with revision B and ECO 1
made again on its top; the whole sign-off runs W9 with ``--record``; the
project's target checks, flat timing, equivalence proofs, scan shift and reset
X simulations, ECO checks, spare reports, configuration checks and flow gate
on W9's layouts; and a grade lane's placement stage again in a copy of the
build to show the power scope passed.

The placement stage of ``meq_lane_1500``, rerun with its stamp removed, passed
``POWER_TEST_SCOPE=meq_slice_tb/dut/u_lane0`` to the layout tool. Its log holds
no note that the scope was missing and taken from the dump, which every grade
stage log of release 1.3 held, and its database equals L6's byte for byte
(4_place.odb 385cb9c7…).

Not run: a power goal, since release 1.4 sets none; the partitions' grids,
since both partitions stayed within their share; Q1 and Q2 with the
partitions' window power, since those runs had not passed when they were
judged; the flow's own power report on the window (``make power-final-*``
still reads the whole run); and power at the slow corner.

8. The flow's power report on the window (release 1.5)
======================================================

Since release 1.5 the flow's own report (``make power-STAGE-LEVEL``) takes the
same section. ``flow/power_vcd.py span`` reads ``FIGURE stream_start_ns`` and
``stream_end_ns`` from the workload run's log, counts the clock's rises
between them against ``FIGURE stream_cycles``, and cuts the dump there; the
macros' activities come from the cut. A log without either figure, an
unreadable figure or a count that differs fails the target, and the report
stops on activity that names no window. The stage log and the table name the
window. The final stage on release 1.4's layouts, in a copy of the build, gave
the figures below beside sign-off's (run W9) and the whole-run report's.

.. table:: The flow's power report on the window, final stage (mW)

   =============== =========== ============= ==============
   Level           Whole run   Window        Sign-off (W9)
   =============== =========== ============= ==============
   meq_lane        6.77        26.44         25.79
   meq_corr        18.90       32.79         33.69
   meq_lane_1500   --          26.24         25.64
   =============== =========== ============= ==============

The flow's report plays the ports through the netlist from 64 random register
states, sign-off from its own run, so the two differ by 2 to 3%. For the
correlator, the energy to the window's end less that to its start gave 12.7 mW
of its own cells, against 17.0 mW from the cut and 17.9 mW in sign-off; that
difference was not looked into. The log of each run reads::

    power: meq_lane at 6_final, 26.4385 mW over 10376.305 to 13087.084 ns, 3818 cycles
