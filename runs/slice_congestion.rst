.. ----------------------------------------------------------------------------
.. slice_congestion.rst    Runs T1 to T6, M7 over the partitions
.. ----------------------------------------------------------------------------

=============================================
Runs T1 to T6: M7 over the partitions
=============================================

1. Failing figures
==================

Run C1 placed meq_slice with a setup slack of +60.3 ps, but global route
overflowed on 267 gcell edges, 266 of them vertical on M7::

    M6     291318    67699   23.24%   1 /  0 /    1
    M7    1237959   132575   10.71%   0 /  1 /  266

The congestion report named six gcell columns over the partitions, each over
by one track from y = 18 to 170 um::

    violation type: Vertical congestion
        srcs: net:_01335_ net:_03328_
        comment: capacity:1 usage:2 congestion:1
        bbox = (92.9100, 18.2400) - (93.4800, 18.8100) on Layer -

The columns at x = 92.9, 112.9, 116.3, 156.2, 157.9 and 160.7 um carried
transmit bits from stage 1 to stage 2. The sample fan-out from S0 to the far
pins of ``u_lane3`` missed by 9.2 ps at global route (``smp_data[165]``).

2. Causes
=========

- Supply stacks on M7. Each stack from an M9 strap down to a partition's M6
  pin was as wide as the strap, 1.6 um, with 20 wide V6 cuts, and stood on
  every one of the 29 pin rows. Every overflowed column lay at the edge of
  such a stack (straps at x = 92.48, 114.08, 117.28, 157.28 and 160.42 um),
  where a gcell keeps 1 to 3 of its six or so tracks. Over a partition a bit
  cannot turn, so a bit that climbs there has to jog in a channel instead.
- Transmit placement. The global placer piled both stages into mounds at x =
  60 to 110 and 140 to 165 um and left x = 50 to 60 and 110 to 140 um nearly
  empty. Bits lay up to 25 um from their pins, and at y = 90 um four or five
  bits crossed in some gcells. In 277 of 512 bits the inverter behind stage 1
  stood in the north channel, so stage 1's flop drove the wire across alone.
- Fan-out estimate. Placement timed the fan-out at +60.3 ps, and global
  route found 30 to 45% more capacitance on each repeater's wire (8.1 fF for
  a 34 um two-pin net that the estimate put at 6.1 fF). Over ten stages of
  BUFx2 and BUFx3 that lost 68 ps, and repair had stopped once the estimate
  met.

3. Fixes
========

- T1: stacks of plain cuts in at most 8 columns (``pdn(stack_columns)``),
  0.58 um wide on M7 in place of 1.6 um; each has 32 V6, 32 V7 and 24 V8
  cuts. Setup repair at placement aims 70 ps past zero
  (``place(setup_margin)``), the loss that C1 showed.
- T2: each bit's stage 1 flop and its inverter, and its stage 2 flop, stand
  under its pins in a staircase of rows from the die edge (``place(columns)``).
  They are placed so once after the first global placement, which the scan
  chains follow, and again after the timing-driven one.
- T3: setup repair moved some inverters to stage 2 and left four slew
  violations at placement, so the columns are placed again after repair.
- T4: the inverters were kept out of the stage 1 band, which holds only
  flops, and after repair some were CKINVDCx20, which the search missed. The
  inverter now joins its flop's region, and any inverter cell counts.

4. Figures
==========

==================== ====== ====== ====== ====== ====== ====== ======
Figure               C1     T1     T2     T3     T4     T5     T6
==================== ====== ====== ====== ====== ====== ====== ======
placed WNS (ps)      60.3   132.3  125.6  125.6  122.2  72.3   107.5
GR WNS (ps)          -9.2   54.5   61.3   52.0   75.5   18.0   14.6
overflow, M7         266    142    0      0      0      46     0
overflow, other      1      18     16     1      16     2      2
slew misses, placed  2      3      4      1      0      1      0
slew misses, GR      1      0      0      1      0      0      0
placed cells         9,808  9,419  9,310  9,310  9,285  9,467  9,402
==================== ====== ====== ====== ====== ====== ====== ======

T4's final table::

    M2     447255    74471   16.65%   1 /  0 /    5
    M4     427350    96612   22.61%   1 /  0 /    8
    M6     291318    65441   22.46%   1 /  0 /    3
    M7    1251705   152377   12.17%   0 /  0 /    0

C1 to T4 use the partition views of run C1. T5 is T4's flow after the lane's
timing views had been written again from the routed lane (its LEF is the
same), so the top was synthesized again; the correlator's views are those of
C1. Its fan-out came out with other repeaters: placement stopped at +72.3 ps,
just past the 70 ps margin, and global route took 54 ps of that, leaving
18.0 ps. T6 is the same flow once the correlator's views had been written
from its routed layout too (both LEFs unchanged). Its worst path at global
route is the sequence memory's read data into ``u_port_core.result``
(+14.6 ps); the sample fan-out has +32.9 ps. The partitions gave the same
figures with these scripts as in their own runs: the lane through global
route, the correlator through placement.

5. Open
=======

- In T5, though not in T6, one column over ``u_corr`` (x = 52.4 um, the VSS
  strap at 52.48 um) is over by one track from y = 18 to 170 um: three bits
  whose pins lie under the stack climb through two gcells that keep two
  tracks each. The next step is to set each bit's column clear of the
  stacks, or to leave the pins out from under them; both stay within the pin
  band.
- The other overflow, 1 to 16 edges from run to run (2 in T6), lies in the
  south channel at the M5 straps near x = 165 and 219 um, where the full
  sample bus passes the register port, the register file and their
  repeaters. The router rates that area at 96 to 98% of what detailed
  routing can fill.
- The stacks have fewer cuts than before (V7 32 against 80). Static IR drop
  is not yet measured.
- No register stage in the south channel is needed for the fan-out on these
  views; it has 32.9 ps at global route in T6, before clock tree and
  detailed route. The placement margin of 70 ps was sized on C1's views and
  left 14.6 to 75.5 ps at global route across T1 to T6.
