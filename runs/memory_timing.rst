.. ----------------------------------------------------------------------------
.. memory_timing.rst    Memory timing at the slow and fast corners
.. ----------------------------------------------------------------------------

==========================================================================
Memory timing at the slow and fast corners, runs U1, N1 to N3, W10 and X10
==========================================================================

1. Cause
========

The memories have one timing view, at TT. Up to release 1.4 the correlator's
constraints and flat timing derated their delays by 10% early and late at
every corner, and left their 50 ps setup and hold checks alone, since a
``-cell_delay`` derate does not touch timing checks. The kit's own sequential
cells slow by far more between TT and SS (0.63 V, 100 C): RVT DFFHQNx1's
clock-to-Q rises from 46.9 to 68.9 ps at the smallest slew and load (1.47x).
A memory that scaled like them would read 330 to 345 ps at SS before OCV,
where 10% gave 240 ps.

Release 1.5 scales the memories' delays and checks as the kit's sequential
cells scale. The derivation and the factors are in the specification, section
7.1. ``flow/memory_pins.tcl`` read the slews and loads at the memory pins of
release 1.4's correlators at both grades and all three corners
(``constraints/memory_pins.csv``), and ``flow/memory_derates.py`` wrote
``constraints/memory_derates.tcl`` from them and the kit's tables
(``make memory-pins memory-derates``).

.. table:: Memory derates before and after

   ====================== ================ ===================
   Derate                 Release 1.4      Release 1.5
   ====================== ================ ===================
   Delay, late / early    1.10 / 0.90      1.658 / 0.649
   Setup check            1.00             1.635
   Hold check             1.00             1.518
   ====================== ================ ===================

The derates act as intended in the timer. On the correlator's final layout at
SS, a late check derate of 1.50 moved a memory address pin's library setup
time from 50.0 to 75.0 ps, and an early check derate of 1.20 moved its
library hold time from 50.0 to 60.0 ps. The 5% cell derate of the constraints
left both at 50.0 ps.

2. Measurement on release 1.4's layouts (run U1)
================================================

Run U1 timed release 1.4's final layouts with the new constraints and with the
old, both on the same parasitics. The correlators were timed by sign-off
(``--only timing``, each with its own ``--out``) and by ``make memory-timing``.
The tops were timed by sign-off and by flat timing at both grades and for
revision B, ECO 1 and revision B with ECO 1. The memory paths in each flat top
read exactly as in its correlator, since the copies are the same layout.
The worst memory paths in func are listed below (shift has the same hold
figures, and its setup has the 10 ns clock).

.. table:: Worst slack of the memory paths in func, run U1 (ps, old -> new)

   ============== ==================== ==================== ==================== ====================
   Path           Base, setup SS       Base, hold FF        1.5 GHz, setup SS    1.5 GHz, hold FF
   ============== ==================== ==================== ==================== ====================
   Read data      269.6 -> 148.0       173.0 -> 118.3       233.3 -> 111.7       181.1 -> 126.4
   Address        154.2 -> 122.4       29.9 -> 4.0          124.0 -> 92.2        16.6 -> -9.3
   Write data     262.2 -> 230.5       19.4 -> **-6.5**     197.8 -> 166.1       19.2 -> **-6.7**
   Enables        210.4 -> 178.7       33.2 -> 7.3          162.4 -> 130.6       33.1 -> 7.2
   ============== ==================== ==================== ==================== ====================

The levels' figures with the new constraints are listed below. Sign-off's own
extraction reads the correlators' hold 1 to 2 ps worse than the flow's.

.. table:: Levels with the new constraints on release 1.4's layouts, run U1

   ===================== ============== ====================================== =========================
   Configuration         Setup SS, TNS  Hold FF                                Flat timing SS / FF
   ===================== ============== ====================================== =========================
   meq_corr              +9.95 ps, 0    **-7.4 ps**, 22 of 10,538 endpoints,   --
                                        -65.6 ps in all, at u_sequence_ram
                                        wd_in[31]
   meq_corr_1500         +10.7 ps, 0    **-11.3 ps**, 25 endpoints, -72.1 ps,  --
                                        at g_sample_ram[1] addr_in[3]
   meq_slice             +20.6 ps, 0    +17.5 ps                               +6.5 / **-6.5** (TNS -31.7)
   meq_slice_revb        +23.4 ps, 0    +17.6 ps                               +6.5 / **-6.5**
   meq_slice_eco1        +11.8 ps, 0    +17.5 ps                               +6.5 / **-6.5**
   meq_slice_revb_eco1   +11.7 ps, 0    +17.6 ps                               +6.5 / **-6.5**
   meq_slice_1500        +13.6 ps, 0    +15.5 ps                               +6.5 / **-9.3** (TNS -39.7)
   ===================== ============== ====================================== =========================

The tops' own sign-off figures did not move. They read the correlator as a
view, in which the memory paths are inside. Views written from the old layouts
with the new constraints differed from the released ones only in the clock
pin's minimum period, at TT (494.2 to 530.4 ps) and FF (393.6 to 515.2 ps),
both far inside the period.

3. Cause of the hold misses and plan
====================================

Every miss is a hold check at a memory input at FF. The worst path of the base
correlator runs from ``u_input.request_data[31]``, through two hold buffers
already there, to the sequence memory's ``wd_in[31]``. The memory's clock
arrives 27 ps after the launching register's, from a leaf buffer of its own
beside the nearest ungated register's leaf, and the hold check grew from 50 to
75.9 ps::

   0.1203 ^ u_input.request_data[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.2101 v u_sequence_ram.u_ram/wd_in[31] (fakeram7_256x32)
   0.1475 ^ u_sequence_ram.u_ram/clk (fakeram7_256x32)
   0.0759    0.2175   library hold time
             -0.0074   slack (VIOLATED)

Setup into and out of the memories kept 92 ps or more at SS, so there is room
for more delay on the inputs. The plan was the flow alone: the flow's scenes
read the new constraints, so the tree and route stages repair hold at the
memory inputs against the longer check. No RTL change was called for, since
no report showed a memory path limited by logic.

4. Layouts on the new constraints (runs N1 to N3)
=================================================

Run N1 is ``make`` at commit 66f628e, which brought the scaling. The
correlator's constraints changed, so both correlators were built again from
synthesis; their views changed, so both tops were built again, and revision B
and ECO 1 were made again by their scripts on the new base top. The lanes did
not change (their DEFs equal release 1.4's). The flow repaired every memory
hold at FF, to +24 ps at the worst input. Two runs followed, for causes that
N1's results showed:

- **N1.** Synthesis reads the constraints, and the base correlator's netlist
  grew from 39,522 to 39,868 cells. The floorplan sizes the base correlator's
  die from the netlist, so it came out 103.302 um wide: 14,671 um2 against the
  goal of at most 14,650 um2, which sign-off's goals check failed in the first
  whole run (stopped there). The grade's outline was already held at release
  1.1's 102.870 um.
- **N2.** The outline held at 102.870 um at both grades. The base correlator
  then placed 47,475 cells at 64.10%, over the 62% +- 2 target, with about
  2,500 hold buffers.
- **N3.** Hold repair in the base correlator may use the kit's delay cells
  (HB1xp67 to HB4xp67), as the grade's has since run L1: 46,525 cells at
  63.35%. The grade's correlator came out byte for byte as in N1, and so did
  its top.

On N3's base top, revision B's script routed at +11.0 ps of setup and +12.9 ps
of hold after the pin move, the start's own hold at FF. The script repaired
hold to the route stage's 18 ps margin, and repair among held cells put in 836
buffers: 859 cells touched, over its limit of 456 (3%). The script now repairs
hold only to the start's own figure where that is under the margin, so that it
restores what it found (run E12, ``eco_revb.rst``): 6 cells resized, 2 of them
moved, +19.2 ps of setup and +12.9 ps of hold.

ECO 1 on N3's base top missed setup by 29.5 ps in its own check, on the hold
registers' SE: one spare AND2x2 drove the CTRL write enable to all four
registers across the die, 29 fF with a 228 ps edge. Five changes of the script
were tried, each once (run G17, ``eco1.rst``). The one kept splits the four
pins over two spares beside the enable's driver. The SE paths then meet at
+8.4 ps, but the change's address-1 decode, which taps the access address
registers' QN, slows the base's path into ``u_corr/sq_addr[1]`` from +45.0 ps
to -3.1 ps by the router's extraction (-2.5 ps on revision B's top). Sign-off's
timing of both ECO 1 tops passes, and flat timing reads -4.7 ps there. Both
stand in ``signoff/pending``.

The correlators' memory paths after N3 are listed below.

.. table:: Worst slack of the memory paths in func after run N3 (ps)

   ============== ================ ================ ================ ================
   Path           Base, setup SS   Base, hold FF    1.5 GHz, setup   1.5 GHz, hold
   ============== ================ ================ ================ ================
   Read data      135.4            139.5            113.3            117.5
   Address        108.7            25.0             39.3             23.9
   Write data     135.1            22.3             73.9             27.7
   Enables        125.9            33.2             47.6             33.1
   ============== ================ ================ ================ ================

The flow's figures are listed below, beside release 1.4's.

.. table:: Flow figures of run N3 (route stage)

   ================= ====================== ====================== ==================== ==================
   Level             Cells                  Utilization            Global route /       Setup / hold
                                                                   route overflow
   ================= ====================== ====================== ==================== ==================
   meq_corr          46,060 -> 46,525       62.57 -> 63.35%        1 / 0 -> 0 / **1**   +9.0 / +9.7 ps
   meq_corr_1500     45,353 -> 45,346       61.68 -> 61.54%        0 / 0 -> **3 / 2**   +9.6 / +13.6 ps
   meq_slice         16,331 -> 15,225       81.12 -> 80.78% (top)  17 / 25 -> 2 / 4     +11.0 / +12.9 ps
   meq_slice_1500    14,389 -> 14,678       80.78 -> 80.71% (top)  24 / 22 -> 20 / 17   +15.0 / +18.1 ps
   ================= ====================== ====================== ==================== ==================

Both correlators now leave new global-route edges, each one track over the
reserve with free tracks left and a clean detailed route: the base's route
stage one at (55.9, 94.6) um, the grade's global-route stage 3 and its route
stage 2, vertical, at (54.7 to 57.6, 53.6 to 57.0) um in its middle. That is
new overflow, so those rows stand in ``signoff/pending`` and the rule of no new
global-route overflow is not kept in the correlators. Both tops have fewer
edges than in release 1.4. The base top's global-route stage now reads -33.9 ps
with ideal clocks on register-port paths (the grade's -13.7 ps), closed by its
tree and route stages.

The final DEFs' hashes (first eight digits of the SHA-256) are listed below.

.. table:: Final DEFs of run N3

   ===================== ============ ============
   Configuration         Release 1.4  Run N3
   ===================== ============ ============
   meq_lane              b17bb5ed     b17bb5ed
   meq_corr              c432d982     e6c14f2e
   meq_slice             e8fd2c0f     f6ec7e87
   meq_slice_revb        9da27657     58a2b172
   meq_slice_eco1        76ca965c     65a17035
   meq_slice_revb_eco1   dd69fced     6171a035
   meq_lane_1500         2d268031     2d268031
   meq_corr_1500         a617ccd8     27dd9018
   meq_slice_1500        5f8e1ae2     f260d032
   ===================== ============ ============

5. The new scripts on bad inputs
================================

Each new script was seen to stop on a bad input:

- ``flow/memory_derates.py`` with the read-data rows taken out of the pin
  table: ``the pin tables lack a clock, data or load range``, exit 1.
- ``flow/memory_derates.py`` with a flavour the kit lacks:
  ``asap7sc7p5t_SEQ_XVT_TT_nldm_220123.lib is missing``, exit 1.
- ``derate_memories`` in a session with no memory library loaded:
  ``memory derates: no Liberty cell fakeram_256x64 is loaded``. The first
  build of N1 stopped at the tree stage, where both corners' libraries hold
  the memories, because the proc then still expected exactly two cells; it now
  takes every loaded copy.
- ``flow/eco1.tcl`` with its setup miss not yet in ``signoff/pending``:
  ``setup misses at setup_wns_func_ss: -3.1 ps, not in signoff/pending as
  flow_meq_slice_eco1_setup_wns_func_ss``, and the make target failed.
- ``flow/frozen_except.py`` on a record whose added cell has no place after
  the ECO: ``bogus1 has no place in the start and is not an added cell``,
  exit 1.
- ``flow/memory_pins.tcl`` and ``flow/memory_timing.tcl`` stop on a level
  without memories, on a missing figure and on a group without a path; flat
  timing stops when a memory group has no path in a scene. These stops were
  not provoked.
