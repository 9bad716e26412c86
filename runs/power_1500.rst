.. ----------------------------------------------------------------------------
.. power_1500.rst    Power recovery of the 1.5 GHz grade, runs L0 to L6
.. ----------------------------------------------------------------------------

===========================================
1.5 GHz grade power recovery, runs L0 to L6
===========================================

1. Power of release 1.2
=======================

Sign-off run W7 judged the grade's layouts of release 1.2 at 64.83 mW a slice
on the workload, at TT, against a goal of 59.6 mW (8% below W7, the locked
limits of ``meq_slice_1500``). The top's figure is its own cells plus each
partition's own sign-off figure. The groups were as follows.

.. table:: Power of W7 by group, mW (sign-off power check)

   ============== ======== ========= ======= ===== ========== ============= ======
   Level          Internal Switching Leakage Clock Sequential Combinational Macro
   ============== ======== ========= ======= ===== ========== ============= ======
   meq_lane_1500     4.171     2.871   0.097 1.194      2.336         3.608  0.000
   meq_corr_1500    18.889     1.970   0.558 1.007      1.659         2.062 16.690
   meq_slice_1500    8.386     6.458   0.020 1.906      5.600         7.357 49.971
   ============== ======== ========= ======= ===== ========== ============= ======

Of the slice's 64.83 mW, the four lanes are 28.55, the correlator 21.42 and
the top's own cells 14.86. The four memories draw 16.69 mW (25.7%). Their
Liberty charges 1.345 pJ for every clock edge, whether or not they are
enabled, so layout can't change that part. What layout can change is the
other 48.1 mW.

The units below come from ``flow/power_units.py`` on W7's
``power/instances.tsv``. A register belongs to its unit by name. A logic cell
is charged to the registers that its fan-out reaches, split by load pins, or
back to the registers that drive it where it reaches none. Hold and port
buffers of the top stay in their unit and are also listed as "of which" rows.

.. table:: Lane W7 by unit, mW

   ============= ===== ======== ========= ======= ===== =====
   Unit          Cells Internal Switching Leakage Total Share
   ============= ===== ======== ========= ======= ===== =====
   input          1126    1.164     0.092   0.009 1.265 17.7%
   product       22849    1.823     1.642   0.055 3.520 49.3%
   sum            4115    0.384     0.301   0.006 0.691  9.7%
   pilot           882    0.066     0.063   0.002 0.132  1.8%
   update        13401    0.119     0.080   0.022 0.221  3.1%
   shadow          777    0.021     0.004   0.001 0.025  0.4%
   clock tree      206    0.523     0.670   0.001 1.194 16.7%
   hold buffers   1396    0.071     0.020   0.000 0.091  1.3%
   ============= ===== ======== ========= ======= ===== =====

.. table:: Correlator W7 by unit, mW

   ================= ===== ======== ========= ======= ====== =====
   Unit              Cells Internal Switching Leakage Total  Share
   ================= ===== ======== ========= ======= ====== =====
   input and capture   816    0.253     0.117   0.000  0.370  1.7%
   window             3363    0.343     0.093   0.004  0.440  2.1%
   array             37286    1.438     1.108   0.034  2.580 12.0%
   sequencer           281    0.055     0.004   0.000  0.059  0.3%
   output             2206    0.106     0.009   0.003  0.119  0.6%
   memories              4   16.157     0.017   0.516 16.690 77.9%
   clock tree          213    0.431     0.575   0.001  1.007  4.7%
   hold buffers       1681    0.107     0.047   0.000  0.154  0.7%
   ================= ===== ======== ========= ======= ====== =====

.. table:: Top's own cells W7 by unit, mW

   ========================== ===== ======== ========= ======= ====== =====
   Unit                       Cells Internal Switching Leakage Total  Share
   ========================== ===== ======== ========= ======= ====== =====
   sample distribution (S0)    3745    0.841     0.887   0.010  1.739 11.7%
   of which hold buffers        855    0.074     0.032   0.000  0.106
   transmit stage 1            3729    3.821     1.715   0.004  5.540 37.3%
   of which hold buffers       2115    0.963     0.366   0.000  1.330
   of which port buffers        514    0.221     0.105   0.000  0.326
   transmit stage 2 (output)   2982    2.454     2.613   0.001  5.068 34.1%
   of which hold buffers        361    0.134     0.091   0.000  0.224
   of which port buffers        514    0.205     0.537   0.000  0.741
   register port               1403    0.032     0.008   0.002  0.042  0.3%
   tap load                     581    0.091     0.012   0.001  0.104  0.7%
   csr, frame, reset           1392    0.141     0.003   0.001  0.145  1.0%
   output                      1268    0.183     0.137   0.001  0.320  2.2%
   clock tree                   137    0.822     1.084   0.001  1.906 12.8%
   ========================== ===== ======== ========= ======= ====== =====

2. The two figures that stand out
=================================

2.1 Lane clock power
--------------------

The lane's clock power fell from 1.318 mW (W6, 709 ps) to 1.194 mW (W7,
666 ps), though the clock is 6.5% faster. Both trees are built with the same
settings (BUFx12f only, 30 ps skew, 50 ps slew) over the same 3,425 registers
and 40 clock gates. The grade's tree has 166 buffers against 187, all 21 fewer
on the ungated clock, which feeds 422 registers and 37 gates: 26 leaves and 21
trunk buffers against 33 and 31, so 18.4 registers a leaf against 14.8. An
ungated buffer costs the same 5.8 fJ a cycle in both, and the switched wire
is 1.073 pF against 1.098 pF. The energy per cycle fell 15% (0.795 against
0.935 pJ), which more than pays for the faster clock. The base's tree alone
would draw 1.40 mW at 666 ps. The cause is the tree builder grouping the same
sinks into fewer, fuller leaves on the grade's placement, not a change of
design or settings.

2.2 The top's own power
-----------------------

The top's own cells drew 14.86 mW from 15,918 cells (0.93 uW a cell), against
a lane's 7.14 mW from 44,974 (0.16 uW). Most of the top's cells carry the
512-bit transmit bus, which changes every cycle of the workload, through two
register stages and a 160 um climb over the partitions. The transmit path
drew 10.61 mW, 71% of the top:

- The stage 1 flops were SDFHx4 at 7.0 uW each (3.59 mW), against 2.9 uW for
  the SDFHx1 of stage 2. The flow sets them to the strongest flop and an INVx8
  on purpose, since their wire over the partitions may have no repeater.
  Repair then took the inverters to CKINVDCx20 (456, 1.41 mW), whose input
  load made the flops' own switching 1.13 mW. Stage 1 to stage 2 had 415 ps of
  setup slack, and the climb's edge was 31 ps (median). A CKINVDCx8 gives 42 ps.
- 2,115 hold buffers (BUFx2 and BUFx4, 1.33 mW) padded ``txb_in`` into stage
  1, whose flops are clocked up to 30 ps after the register that the port
  budgets count from. At FF the input was 33 ps short of hold before repair.
- The port buffers of the bus were 0.67 mW.

The lane's cells mostly sit in datapath cones that move only while samples
are valid, 18% of the workload (2,543 of 13,870 ns).

3. Plan
=======

The plan was drawn from these tables and from trials on W7's databases
(run L0) before the first flow run. Savings are at the slice, partitions
counted four times for the lanes.

.. table:: Levers and their estimates before the first run

   ================================= ======================================== ========
   Lever                             Basis                                    Estimate
   ================================= ======================================== ========
   Drive strengths down where slack  L0 on the top's tree database:           2.7 mW
   allows, at placement and after    3,000 of 4,215 cells with 40 ps took a
   the tree                          smaller drive, 14.7 to 12.0 mW
   Hold repair with the kit's delay  HB4xp67 gives 35 ps for 0.36 against     1.0 mW
   cells (HBnxp67)                   BUFx2's 14 ps for 0.66 (energy units of
                                     the FF Liberty); L0: 1,964 buffers or
                                     731 delay cells, 0.7 mW at the tree,
                                     more after route
   Clock tree settings               L0 on the lane's placement: 75 ps slew   0.2 mW
                                     aim 105 buffers and -0.05 mW, mixed
                                     sizes 173 buffers and +0.10 mW
   Power priced in placement and     switching is 40% of the lane; the        0.5 mW
   repair, by the workload's data    workload's ports for 2,048 cycles from
   window                            the first valid beat
   Leakage (LVT to RVT)              all cells' leakage is 0.45 mW outside    0.1 mW
                                     the memories
   ================================= ======================================== ========

That sums to about 4.5 mW, 60.3 mW at the slice, so the goal was expected to
be near, and to need every lever.

4. Runs
=======

4.1 Trials on release 1.2's databases (L0)
------------------------------------------

Run L0 tried each lever on W7's own databases in layout-tool sessions, with W7's
workload activity by pin and placement estimates at TT:

- ``repair_timing -recover_power 100`` on the top's tree database changed no
  cell, as it had on the lane in run H5. A script of the flow's own
  (``recover_size`` in ``flow/setup.tcl``) gave 3,000 of the 4,215 cells that
  had 40 ps of slack a smaller drive of the same function and flavour, each
  kept only if its slack stayed 40 ps or more, in 7 s. The top's own power
  fell from 14.7 to 12.0 mW, and the SDFHx4 flops from 587 to 64. The first
  version let edges grow to 450 ps, over the 320 ps limit on 1,025 pins; the
  script then held every output edge to 190 ps or its own, if slower.
- Removing the tree stage's 1,826 hold buffers left hold at -26.6 ps. Repair
  put back 1,964 buffers (869 of them BUFx4), or 731 delay cells (544 HB4xp67)
  where the delay cells were free, for 13.9 against 13.2 mW.
- The lane's tree, built again on its placement: as the flow builds it, 120
  buffers and 1.11 mW of clock; with a 75 ps slew aim, 105 and 1.06 mW; with
  BUFx4f, BUFx6f and BUFx8 beside BUFx12f, 173 and 1.21 mW. The tree was left
  as it is, since 0.05 mW a lane did not pay for a tree slower at the 60 ps
  clock-pin limit of sign-off.
- Synthesis of the lane with a power weight of 1 on the workload's port dump,
  clock gating off, gave 41,828 cells against 39,241 (+5.3% area) and missed
  the clock by 100 ps by its estimate, where the unweighted netlist met it with
  10 ps to spare. Synthesis was left as it is.

4.2 Flow runs (L1 to L5)
------------------------

Each run rebuilt the grade's three levels from synthesis with the flow as
changed, in a scratch copy of the repository. The power figures below are the
flow's own report at the final stage (``make power-final``), which reads the
lane 4.8% and the correlator 7.1% below sign-off (section 5), and the slice
total with each partition at its own report.

L1 recovered drives at every stage of every level (50, 40 and 30 ps of slack
kept at placement, tree and global route; 80 ps at the top's placement) and
freed the delay cells for hold. By the L0 estimate the top's own power fell
from 15.0 to 11.6 mW, the lane's by 0.06 and the correlator's by 0.13 mW. The
top failed setup after route by 63.6 ps at ``u_lane3/smp_data[82]``: on global
routes, whose estimate of the channel wires is the slow one the top already
repairs by sizing alone, the recovery took 1,680 cells down, and
``repair_design`` then put in 1,802 buffers. The path to ``u_lane3`` ran
through 18 BUFx12f.

L2 checked the edge at every load as well, and left the top's global routes
alone. The top met setup again (+8.0 ps at route) at 12.08 mW of its own,
2.83 mW under W7 by the same report. The lane came out worse, 6.878 against
6.792 mW, with 1,438 more cells and +1.4 ps: its cells are mostly the
smallest already, and ``repair_design`` buffered what the smaller drives left.

L3 left the lane's drives alone and kept only the delay cells for hold there:
6.716 mW and +9.1 ps. The slice came to 58.71 mW by the flow's report.

L4 priced the workload's power in placement and repair at every level
(``set_opt_config -area_per_power 1`` with the workload's first 2,048 valid
cycles). The lane fell to 6.477 mW (-3.6%) at +6.5 ps, the correlator to
19.694 mW at +3.2 ps. The top rose to 12.46 mW at +1.5 ps, so the top prices
no power. The slice came to 58.06 mW.

L5 left the top unpriced, and kept the drives of cells that feed partition
pins or ports, whose limits are sharper than the 190 ps of the recovery. The
top came to 12.71 mW at +1.6 ps, worse than L3. Its channel repeaters from
``repair_design`` had grown from W7's 2,100 (1.29 mW) to 2,890 (2.03 mW), and
those for wire length from 185 to 488: a smaller buffer on a repeater chain
only brought more repeaters. The final flow (L6) keeps every buffer's drive.

5. Final layouts L6 and sign-off W8
===================================

The final flow L6 is the committed flow, run in the repository's own build
(commit 9ddb835, ``make GRADE=1500 THREADS=4``): the lane and the correlator
price the workload's power and use delay cells for hold, the correlator also
takes smaller drives at every stage, and the top takes them at placement and
after the tree, but never for buffers, drivers of partition pins or ports.
The flow's report read 6.477, 19.700 and 12.223 mW of the top's own, 57.83 mW
for the slice. Sign-off run W8 judged these layouts with ``--record``, K8 is
the target check and X8 flat timing::

    meq_lane_1500: SIGNOFF PASS meq_lane_1500: 27 passed
    meq_corr_1500: SIGNOFF PASS meq_corr_1500: 28 passed
    meq_slice_1500: SIGNOFF OPEN meq_slice_1500 (not signed off): 28 passed; open: goals
        power_mw  fail  60.589 (at most 59.6), on the pending list

The picture of L6's top that release 1.3 kept was drawn again for release
1.4's top, whose grid changed (``power_window.rst``, section 5).

The slice draws 60.59 mW, 4.24 mW (6.5%) under W7 and 0.99 mW over the goal.
The top's run fails nothing else. Its pending row gives the figure and the
limit.

.. table:: Before (W7, K7, X7) and after (W8, K8, X8), by level

   ========================= ============= ============= ============= ============= ============== ==============
   Figure                    Lane W7       Lane W8       Corr. W7      Corr. W8      Top W7         Top W8
   ========================= ============= ============= ============= ============= ============== ==============
   Power, mW                 7.138         6.801         21.418        21.173        64.835         60.589
   Own power, mW             --            --            --            --            14.863         12.211
   Leakage, mW               0.097         0.091         0.558         0.556         0.020          0.019
   Clock power, mW           1.194         1.233         1.007         0.926         1.906          1.599
   Setup WNS / TNS, SS       +13.0 / 0 ps  +8.7 / 0 ps   +15.4 / 0 ps  +10.7 / 0 ps  +13.0 / 0 ps   +14.4 / 0 ps
   Hold WNS, FF              +10.4 ps      +9.0 ps       +8.8 ps       +9.8 ps       +17.9 ps       +18.0 ps
   SLVT share                10.74%        11.35%        0.75%         1.70%         0.08%          0.24%
   Cells (no taps, fill)     44,974        43,835        46,094        45,353        15,918         15,002
   Utilization (w/o spares)  63.01 (62.77) 61.35 (61.11) 62.52 (62.34) 61.68 (61.50) --             --
   Static IR drop            0.38%         0.32%         0.87%         0.91%         1.40%          1.24%
   ========================= ============= ============= ============= ============= ============== ==============

Flat timing through every partition copy at 666 ps gives setup +6.5 ps at SS
and hold +9.0 ps at FF, TNS 0 (X7: +8.5 and +9.3 ps). Pilot latency stays 14
and training 562 cycles, at four symbols a clock. The whole slice leaks
0.94 mW (1.5%). The equivalence proofs of the three final netlists end with
exit 0, the scan shift passes on 4, 4 and 24 chains, reset X passes at both
phases, and the floorplan, grade configuration and spare checks pass.

.. table:: Power of W8 by group, mW (sign-off power check)

   ============== ======== ========= ======= ===== ========== ============= ======
   Level          Internal Switching Leakage Clock Sequential Combinational Macro
   ============== ======== ========= ======= ===== ========== ============= ======
   meq_lane_1500     3.946     2.764   0.091 1.233      2.231         3.337  0.000
   meq_corr_1500    18.729     1.888   0.556 0.926      1.633         1.926 16.688
   meq_slice_1500    6.280     5.912   0.019 1.599      3.681         6.930 48.378
   ============== ======== ========= ======= ===== ========== ============= ======

.. table:: Lane and correlator by unit after (W8), mW

   ================== ===== ===== =================== ====== ======
   Lane unit          W7    W8    Correlator unit     W7     W8
   ================== ===== ===== =================== ====== ======
   input              1.265 1.119 input and capture    0.370  0.338
   product            3.520 3.392 window               0.440  0.439
   sum                0.691 0.661 array                2.580  2.519
   pilot              0.132 0.120 sequencer            0.059  0.059
   update             0.221 0.215 output               0.119  0.117
   shadow             0.025 0.025 memories            16.690 16.688
   clock tree         1.194 1.233 clock tree           1.007  0.926
   hold buffers       0.091 0.038 hold buffers         0.154  0.087
   ================== ===== ===== =================== ====== ======

.. table:: Top's own cells by unit after (W8), mW

   ========================== ====== ====== ===================================
   Unit                       W7     W8     Of which in W8
   ========================== ====== ====== ===================================
   sample distribution (S0)    1.739  1.691 hold 0.042, port buffers 0.034
   transmit stage 1            5.540  2.453 hold 0.310, port buffers 0.198
   transmit stage 2 (output)   5.068  5.853 hold 0.025, port buffers 0.750
   register port, tap load,    0.610  0.614
   csr, frame, reset, output
   clock tree                  1.906  1.600
   total                      14.863 12.211
   ========================== ====== ====== ===================================

Where the 4.24 mW went:

- The top's stage 1 gave 3.09 mW: 479 of its 512 flops are SDFHx1 now, 278
  of the climb's inverters stay CKINVDCx16 or x20 and the others are smaller,
  and its hold cells draw 0.31 against 1.33 mW. Of the top's 1,972 hold
  cells, 1,956 are delay cells.
- The top's clock gave 0.31 mW, from the smaller flops' clock pins.
- Each lane gave 0.34 mW (1.35 mW in all), from the power-priced placement,
  mostly in the input and product units, and from the delay cells for hold.
- The correlator gave 0.25 mW, in its tree, its hold cells and its array.
- Stage 2 of the transmit path rose by 0.79 mW, all of it switching (2.61 to
  3.40 mW). Its flops and port buffers are as before; the rise sits on the
  climb's nets, whose inverters stand in stage 2's unit, and was not traced
  further in this release.

The goal is missed by 0.99 mW after three attempts that each followed the
breakdown: drive strengths and delay cells (L1 to L3), power-priced placement
(L4), and the top's repeaters kept at their drives (L5, L6). The limit is
structural. The memories draw 16.69 mW, 27.5% of the slice, on every clock
edge, and the transmit path's 8.3 mW carries a bus that moves every cycle.
Layout reaches the other 35.6 mW, whose datapath cones switch only with valid
samples. The goal stays in ``signoff/pending`` with its figure, and section 6
lists what the RTL could save.

5.1 Weakness found after the release commit
-------------------------------------------

The stage recipes pass ``POWER_TEST_SCOPE`` empty: the scope table stands in
``tools/power.mk``, which the Makefile reads after it has expanded the stage
rules. The layout tool then takes the scope that holds the window's input ports
(each stage log names it: ``meq_slice_tb/dut/u_lane0`` for the lane), which
is the intended one, so the layouts are as meant. Release 1.4 reads the table
ahead of the stage rules (``power_window.rst``, section 7).

6. Power that only the RTL can save
===================================

The estimates below rest on the workload (20,827 clock edges, samples valid on
3,818 of them) and on the final layouts' power tables. They are proposals for
a later revision; release 1.3 changes no RTL.

.. table:: RTL proposals and their estimated savings at 666 ps

   ======================================== ================================================ =========
   Proposal                                 Basis                                            Saving
   ======================================== ================================================ =========
   Gate each memory's clock with its chip   The memory views charge 1.345 pJ for every       14.0 mW
   enable, through the clock gate wrapper   clock edge, enabled or not (4.04 mW each). The
                                            sample memories are enabled on 3,090 of the
                                            20,827 edges (14.8%), the sequence memory on
                                            1,792 (8.6%).
   Clock S1 (``samples``, which takes       360 registers a lane at 1.86 uW each for the     2.2 mW
   every beat) and the history (a mux       clock alone (registers that hold still, run L6),
   enable) through a gate on the beat's     for the 82% of the workload without valid beats
   valid
   Put the lane's static configuration      about 60 ungated registers a lane at 1.86 uW     0.4 mW
   registers behind a gate that opens on
   a register write or a commit
   Clock the top's S0 through a gate on     192 registers, 0.18 mW, idle 82% of the time     0.15 mW
   ``smp_valid``
   ======================================== ================================================ =========

The memories' gate alone would take the slice from 60.59 to about 46.6 mW,
22% under the goal. The transmit stages carry another block's bus every cycle
and have no idle time to gate.

These estimates rest on the whole run. Release 1.4 estimated them again on
the workload's sustained section, where they save far less
(``power_window.rst``, section 6).
