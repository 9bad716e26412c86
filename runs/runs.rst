.. ----------------------------------------------------------------------------
.. runs.rst    Implementation runs and their figures
.. ----------------------------------------------------------------------------

====
Runs
====

1. Conditions
=============

Every run below used the flow of this repository on top of commit ``fb26e26``
(lane RTL) or a later one, with the flow files not yet committed and ``N_TAPS`` at 8 in the
working tree from run 2 on. Runs 1 to C1 and T1 to T6 stopped at global
route; runs B1 to B10 took the partitions through the clock tree and the
route, with a DRC count from B4 on. Timing is at the SS corner with ideal
clocks, 5% derates, the 21 ps setup uncertainty and the 10% derate on the
memories, whose typical-only view makes every meq_corr figure an estimate.
The top reads the partitions through views written from their placed
databases, so its figures are estimates too. Runs F1 to F3 are on a small
throwaway design with the real ports, made only to exercise the scripts.
Runs 4 and S7 were repeated from synthesis with the final scripts and gave the
same figures.

2. Table
========

The table gives the worst setup slack (WNS) and total negative slack (TNS) in
ps after placement and after global route (GR), the worst hold slack before
the clock tree, the global-route overflow, the placed standard cells and the
utilization of the core (cells, taps and macros).

===== ========= ====== ===== ========= ====== ========= ===== ======== ==== ======= =====
Run   Level     Stage  WNS   TNS       GR WNS GR TNS    Hold  Overflow DRC  Cells   Use %
===== ========= ====== ===== ========= ====== ========= ===== ======== ==== ======= =====
F1    lane      groute -76.0 -20787    -85.4  -25201    15.6  0        --   14,717  64.9
F2    corr      groute -84.8 -110429   -85.6  -138942   15.4  3        --   19,912  64.4
F3    slice     groute 58.6  0         -1.4   -1.4      21.5  12,644   --   9,075   72.8
1     meq_lane  groute -57.3 -78131    -61.9  -75346    17.2  0        --   38,114  64.4
1     meq_corr  groute -68.2 -150710   -65.9  -142391   19.7  0        --   41,395  64.6
2     meq_lane  groute -3.1  -7.2      -4.5   -13.3     21.6  0        --   44,459  64.6
2     meq_corr  groute 19.4  0         13.6   0         19.6  1        --   42,006  65.2
3     meq_lane  groute -61.3 -80644    -66.8  -77123    23.2  0        --   45,798  64.8
3     meq_corr  groute -77.4 -199518   -76.5  -184233   19.7  0        --   42,362  64.9
4     meq_lane  groute 6.1   0         1.6    0         26.0  1        --   44,908  65.3
4     meq_corr  groute 23.7  0         14.1   0         19.4  4        --   43,911  65.7
S1    meq_slice groute -19.9 -31.8     -80.1  -969      19.6  3,100    --   12,025  80.1
S2    meq_slice groute 43.7  0         -48.8  -452      2.2   714      --   13,477  80.3
S3    meq_slice groute 38.9  0         -49.0  -812      19.6  867      --   14,465  80.6
S4    meq_slice groute -19.7 -34.9     -84.8  -2289     0.9   450      --   13,118  80.4
S5    meq_slice groute -16.0 -66.4     -74.5  -2006     12.6  10,039   --   13,663  80.5
S6    meq_slice groute 43.3  0         -28.5  -243      19.9  225      --   9,410   79.9
S7    meq_slice groute 60.1  0         -21.4  -169      19.6  316      --   9,518   80.1
C1    meq_lane  groute 6.1   0         1.6    0         25.0  1        --   44,908  65.3
C1    meq_corr  groute 23.7  0         14.1   0         19.5  4        --   43,911  65.7
C1    meq_slice groute 60.3  0         -9.2   -27.7     19.7  267      --   9,808   80.1
T1    meq_slice groute 132.3 0         54.5   0         19.8  160      --   9,419   80.1
T2    meq_slice groute 125.6 0         61.3   0         19.6  16       --   9,310   80.2
T3    meq_slice groute 125.6 0         52.0   0         19.6  1        --   9,310   80.2
T4    meq_slice groute 122.2 0         75.5   0         19.7  16       --   9,285   80.3
T5    meq_slice groute 72.3  0         18.0   0         20.3  48       --   9,467   80.3
T6    meq_slice groute 107.5 0         14.6   0         19.5  2        --   9,402   80.4
B1    meq_lane  cts    -42.9 -49.7     --     --        8.0   --       --   45,911  66.6
B1    meq_corr  cts    -45.0 -51.9     --     --        8.2   --       --   45,240  66.4
B2    meq_lane  cts    -40.1 -40.1     --     --        8.0   --       --   45,811  66.5
B2    meq_corr  cts    -30.3 -30.3     --     --        8.1   --       --   44,575  65.9
B3    meq_lane  cts    -42.5 -42.5     --     --        6.6   --       --   45,106  66.8
B3    meq_corr  cts    17.0  0         --     --        8.1   --       --   44,718  66.4
B4    meq_lane  route  -27.6 -27.6     --     --        8.9   0        0    45,574  67.3
B7    meq_corr  route  21.5  0         --     --        10.9  1        0    45,280  66.7
B9    meq_lane  route  -25.2 -6,333    --     --        2.9   2        0    43,833  65.9
B10   meq_lane  route  -12.8 -1,796    --     --        13.1  2        0    44,220  66.3
C2    meq_lane  route  7.3   0         0.7    0         7.5   2        0    45,093  69.4
C2    meq_corr  route  21.7  0         16.2   0         9.4   1        0    44,939  66.3
C2    meq_slice groute 116.1 0         55.1   0         19.5  6        --   --      --
C3    meq_lane  route  10.6  0         7.9    0         8.9   0        0    43,308  62.2
C3    meq_corr  route  21.7  0         16.2   0         8.7   1        0    44,939  66.4
C3    meq_slice groute 128.4 0         45.5   0         19.3  10       --   --      --
C4    meq_lane  route  9.4   0         5.8    0         11.0  0        0    43,675  62.5
C4    meq_corr  route  15.7  0         17.8   0         13.8  0        0    46,495  62.9
C4    meq_slice route  10.0  0         44.6   0         10.1  19       0    13,251  80.8
C5    meq_slice route  13.6  0         -2.2   -3.5      10.1  28       0    13,216  80.8
C6    meq_lane  route  9.4   0         5.8    0         11.0  0        0    43,675  62.5
C6    meq_corr  route  19.0  0         16.1   0         10.0  0        0    45,758  62.4
C6    meq_slice route  3.0   0         30.9   0         10.6  0        0    14,878  80.8
C7    meq_lane  route  9.4   0         5.8    0         11.0  0        0    43,675  62.5
C7    meq_corr  route  19.0  0         16.1   0         10.0  0        0    45,758  62.4
C7    meq_slice route  11.6  0         51.0   0         18.2  0        0    15,471  80.8
P1    meq_lane  route  6.4   0         --     --        11.0  0        0    44,402  63.4
P1    meq_corr  route  16.9  0         --     --        12.8  0        0    46,060  62.6
P1    meq_slice route  9.4   0         --     --        18.0  0        0    15,691  81.0
H7    lane_1500 route  8.6   0         2.1    0         10.5  0        0    44,974  63.0
H7    corr_1500 route  12.9  0         1.8    0         9.3   0        0    46,094  62.5
H7    top_1500  route  8.7   0         -20.6  -35.2     18.1  9        0    15,918  81.1
L1    lane_1500 route  5.3   0         --     --        11.0  --       --   --      62.5
L1    corr_1500 route  11.4  0         --     --        9.8   --       --   --      61.9
L1    top_1500  route  -63.6 -8406.2   --     --        11.1  --       --   16,806  80.5
L2    lane_1500 route  1.4   0         --     --        8.4   --       --   46,412  63.7
L2    corr_1500 route  8.3   0         --     --        11.6  --       --   46,671  62.1
L2    top_1500  route  8.0   0         --     --        18.1  --       --   --      80.7
L3    lane_1500 route  9.1   0         --     --        8.0   --       --   44,641  62.4
L3    top_1500  route  11.0  0         --     --        17.9  --       --   15,202  80.6
L4    lane_1500 route  6.5   0         --     --        9.0   --       --   43,835  61.4
L4    corr_1500 route  3.2   0         --     --        12.7  --       --   46,121  62.0
L4    top_1500  route  1.5   0         --     --        18.0  --       --   16,477  80.8
L5    corr_1500 route  9.7   0         --     --        13.4  --       --   46,097  62.1
L5    top_1500  route  1.6   0         --     --        18.3  --       --   15,357  80.8
L6    lane_1500 route  6.5   0         -0.6   -1.1      9.0   0        0    43,835  61.4
L6    corr_1500 route  8.0   0         11.5   0         10.2  0        0    45,353  61.7
L6    top_1500  route  8.7   0         15.8   0         18.2  21       0    15,002  80.8
Q3    top       route  15.0  0         29.2   0         18.2  25       0    16,331  81.1
Q3    top_1500  route  8.7   0         -17.9  -17.9     18.0  22       0    14,389  80.8
N1    corr      route  22.7  0         12.7   0         11.4  0        0    46,978  63.3
N1    corr_1500 route  9.6   0         8.6    0         13.6  2        0    45,346  61.5
N1    top       route  9.5   0         3.5    0         18.1  6        0    16,439  81.1
N1    top_1500  route  15.0  0         -13.7  -51.8     18.1  17       0    14,678  80.7
N2    corr      route  19.5  0         --     --        9.4   0        0    47,475  64.1
N3    corr      route  9.0   0         19.0   0         9.7   1        0    46,525  63.4
N3    corr_1500 route  9.6   0         8.6    0         13.6  2        0    45,346  61.5
N3    top       route  11.0  0         -33.9  -312.7    12.9  4        0    15,225  80.8
N3    top_1500  route  15.0  0         -13.7  -51.8     18.1  17       0    14,678  80.7
V1    top       route  10.6  0         -6.9   -6.9      18.0  0        0    15,430  81.0
V1    top_1500  route  8.6   0         -2.6   -2.6      18.1  27       0    15,902  80.8
===== ========= ====== ===== ========= ====== ========= ===== ======== ==== ======= =====

For runs B1 to B10 the WNS and TNS are those at the stage named, at SS in
func, the hold column is the worst hold slack at FF after repair in func and
shift, the overflow is that of the route stage's own global route, and the
cells leave out taps and fillers. Runs B9 and B10 read the lane's RTL with S1
held through its enable in place of the sample gate.

Run C2 is the flow at commit 1ecfd37, after the lane's sample register change
and the port-net hold. Its partition rows give hold and cells from sign-off on
the routed layout (``signoff_partitions.rst``); its top row is at global route.

Run C3 is the flow at commit 3ab7395: the lane sized for its placement
growth, and the scan enable's tree made strong before route. Its partition
rows take hold and cells from sign-off as C2's do.

Run C4 is the flow at commit 7b56a90: the partitions 518 rows tall for a
2.5:1 slice, and the top through its clock tree, route, fill and GDS
(``top_backend.rst``). Its rows give the flow's own figures after route, with
the route stage's own overflow and hold at FF.

Run C5 is the top of run C4 with M5 straps 5.4 um apart and capped stacks
from M5 to M8 (commit 1feeeaf), after the top's first whole sign-off; the
partitions are those of C4. Its global-route figures are at ideal clocks
before the tree, which later delays the top's registers to the partitions'
insertion delay (``top_backend.rst``).

Run C6 is the flow at commit 9f93e18 after the south channel's track count
(``slice_channel_tracks.rst``): the register port in the east quarter of the
south edge, the pads of the rail stacks on tracks, and the correlator placed
at a density of 0.65. The lane is that of C5, byte for byte. Its overflow
column is the route stage's own, which is 0 at every level; the top's global
route stage leaves 7 edges (``signoff/pending``).

Run C7 is the flow at commit 040dae8 after the top's sign-off run W4 on C6
(``slice_closure.rst``): the core grid reaches the partition edges so that
every channel between partitions has both rails from M9, the top's port
budgets are read again on its global routes, setup is repaired by sizing alone
there, and the transmit bus is open to hold repair after route. The
partitions' routed databases and DEFs are those of C6, byte for byte; their GDS
files differ in the header date alone. The top's global route stage leaves 16
edges one track over the reserve (``signoff/pending``).

Run P1 is the flow at commit bec4c5e: spare-cell clusters in every level and
the metal revision's tie cells at the top (``spares.rst``). Its rows give the
flow's own figures after route, cells with the spares; the global-route
stages leave 15 edges at the top and 1 in the correlator (``signoff/pending``).

Runs L1 to L5 rebuilt the 1.5 GHz grade's levels in scratch copies of the
repository while its power was recovered, and L6 is the committed flow at
commit 9ddb835 in the repository's own build (``power_1500.rst``). Their rows
give the route stage's figures; "--" marks a figure that the run's record does
not hold. A level missing from a run kept the previous run's layout. L6's global-route
rows are at ideal clocks, and its overflow column is the route stage's own
(``signoff/pending``).

Run Q3 is the flow at commit 86ad372, with the top's grid for the workload's
sustained activity (``power_window.rst``). The partitions are those of P1 and
L6, byte for byte, and the grid runs Q1, Q2, Q3a, Q3b and Q4 are recorded there.
Its rows give the route stage's figures, with the global-route stage's at ideal
clocks; the overflow column is the route stage's own (``signoff/pending``).

Run N1 is the flow at commit 66f628e, with the memories' timing scaled as the
kit's sequential cells scale between corners (``memory_timing.rst``). The
correlators and tops were built again; the lanes are those of P1 and L6, byte
for byte. N1's base correlator broke its die goal, so N2 held its outline,
which took it to 64.10% of utilization, and N3 let its hold repair use delay
cells; N3's grade levels equal N1's byte for byte. The rows give the route
stage's figures, with the global-route stage's at ideal clocks; the overflow
column is the route stage's own, and N3's global-route stages leave 0, 3, 2
and 20 edges (``signoff/pending``).

Run C1 is the whole flow from an empty build folder at commit 0f94463, as
continuous integration runs it; it took 38 s for all three levels on 12 cores.
Its top gives the slice's scan ports a 10 ps budget in func, where run S7 had
a zero delay that the sign-off constraint check does not take as a budget. The
placement came out differently, and the sample fan-out to ``u_lane3`` misses by
9.2 ps at global route, against 21.4 ps in S7.

Runs T1 to T4 took the top from C1 with the partition views of C1: narrower
supply stacks over the partitions, a setup margin at placement, and the
transmit stages placed bit by bit under their pins. T5 is T4's flow after
the lane's timing views were written again from the routed lane, and T6
after the correlator's were too.

3. Sizes
========

The sizes of run 4 and S7 are listed below against the plan. Run C4's
outline is derived in the specification, section 6. SLVT was not
offered to synthesis or repair, so every level has 0% SLVT cells.

========= ================ ============ ============= ==================
Level     Synthesis cells  Planned      Placed cells  Outline (um)
========= ================ ============ ============= ==================
meq_lane  42,037           64,000       44,908        61.8 x 157.1
meq_corr  39,526           36,000       43,911        86.9 x 157.1
meq_slice 4,237 with the   27,000 own   9,518         371.8 x 185.2
          5 partitions
========= ================ ============ ============= ==================

The slice outline of run S7 was 2.0 to 1, against about 2.5 to 1 in the plan,
because the lanes were 62 um wide and not 87. Run C4's is 424.71 x 170.10 um,
2.50 to 1.

4. Records
==========

``signoff.csv`` is written by the sign-off command with ``--record`` and holds
the main figures of run W2 for each level; later runs are held within 2% of
them.

The runs that decided something have a record of their own:

- ``scan_enable.rst``: runs 1 to 4, the scan enable in func mode.
- ``slice_channels.rst``: runs S1 to S7, logic and repeaters in the plain
  channels of the top.
- ``check_floorplan.rst``: the floorplan check seen to fail on a bad input.
- ``early_constraints.rst``: the constraints under the early sign-off check.
- ``backend.rst``: runs B1 to B11, the clock tree and the route of the
  partitions, and their sign-off.
- ``slice_congestion.rst``: runs T1 to T6, M7 over the partitions and the
  sample fan-out at global route.
- ``signoff_partitions.rst``: sign-off timing and layout of the routed
  partitions in run C2.
- ``sizing.rst`` and ``mutants.rst``: the choice of N_TAPS and the mutation
  runs.
- ``top_backend.rst``: run C4, the outline at 2.5:1 and the top's clock tree
  and route.
- ``flat_timing.rst``: runs X1 and X2, flat timing through every level, and
  its bad inputs.
- ``check_targets.rst``: runs K1 and K2, the target check on the final
  layouts, and its bad inputs.
- ``signoff_levels.rst``: the whole sign-off runs of every level, W1 to W5
  and the release runs.
- ``slice_channel_tracks.rst``: run C6, the south channel's tracks.
- ``slice_closure.rst``: run C7, the top's channel rails, port budgets and
  sample fan-out.
- ``drc_seeds.rst``: the rule deck on further windows of each final GDS.
- ``eco_revb.rst``: runs E1 to E9, the revision B ECO of the top.
- ``grade_1500.rst``: runs H1 to H7, the 1.5 GHz grade of every level, and
  its sign-off W7.
- ``memory_timing.rst``: runs U1, N1 to N3, W10 and X10, the memories' timing
  at SS and FF.
- ``register_port.rst``: runs V1, E13, G18, X11, K11 and W11, the register
  port's requests across resets, the tops rebuilt on its mend, and the pending
  rows held to their figures.
- ``register_port_figures.rst``: run D1, the register port's acknowledge behind
  a lowered request and the take of a request cut by a port reset.
