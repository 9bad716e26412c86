.. ----------------------------------------------------------------------------
.. backend.rst    Runs B1 to B11, clock tree and route of the partitions
.. ----------------------------------------------------------------------------

================================================
Runs B1 to B11: clock tree and route, partitions
================================================

1. Conditions
=============

The runs took meq_lane and meq_corr from their placed databases through the
clock tree (``flow/cts.tcl``), the route (``flow/route.tcl``) and the final
files (``flow/final.tcl``, ``flow/merge_gds.py``). Each session holds the
func and shift modes at SS and FF. Setup is quoted at SS in func, hold at FF,
where it is worst in both modes. Figures at the clock tree rest on placement
estimates, those after route on extracted wires; the correlator's rest on the
memories' typical view with its 10% derate, so they are estimates.

2. Runs
=======

B1, first tree
--------------

The tree took BUFx4f, BUFx6f and BUFx12f cells with a skew limit of 30 ps and
a slew aim of 50 ps. The session had the corners twice, as scenes of the
corner list and again as scenes of the func mode, and the tree builder judged
slew where the leaves met it. The timer then found leaves of BUFx6f that
drove 35 registers with a 103 ps edge at SS, and that edge cost the
correlator's scan output 45 ps. The memories' clock pins had gone onto the
nearest register's leaf, which was a leaf behind the window's clock gate, so
the memories would have been clocked only with that gate open.

B2, one scene list and BUFx12f alone
------------------------------------

With each corner once and BUFx12f as the only tree cell, the lane missed by
40.1 ps and the correlator by 30.3 ps. The correlator's miss was the same
scan output, launched from a leaf that now also carried a memory's 25 fF
clock pin (77 ps edge).

B3, memory leaves and scan flop sizes
-------------------------------------

Each memory now takes a BUFx12f of its own, fed from the branch above the
leaf of the nearest register that shared the memory's clock before the tree,
so it is clocked with the ungated registers. Repair may also resize the scan
flops within their family. The correlator met (+17.0 ps). The lane missed at
one end only, the enable of ``u_input.u_sample_gate`` (-42.5 ps); the next
end had +10.4 ps. That path is::

    670.5  input external delay (450 ps after the mean clock arrival)
     23.9  input223/Y (BUFx6f)
     39.3  OR2x6, enable or reset
    742.5  u_input.u_sample_gate.u_icg/ENA
    772.8  gate clock at 63.8 ps of tree latency, less 21 ps uncertainty
    -52.1  gating setup of ICGx1

The port ``smp_valid`` drives the gate's enable through the wrapper's OR, with
no register at the pin. The gate clocks 360 registers spread over the whole
height of the lane, so the tree reaches it about 150 ps before its registers,
and the 238 ps that the port budget leaves to the partition shrink by that
much. No tree setting recovers it within the skew limit.

B4, first route
---------------

The lane routed globally without overflow and in detail without a violation.
The correlator's global route left 5 edges one track over the 25% reserve, all
with free tracks, at its densest logic (about 74% cell use in 7 by 8 um, 112
setup repair buffers); a lower reserve on M3 alone left one.

B5, annealing after setup repair
--------------------------------

``improve_placement`` after setup repair cut the correlator's global demand by
4% and its overflow to one edge, and cost 4 ps of hold, which the hold repair
that follows takes back. The detailed route then stopped with DRT-0073: the
sequence memory, turned a quarter in the north-east corner, had its M4 pins
in a row along M4's direction, and no pin had an access point.

B6, sequence memory upright
---------------------------

Upright against the north edge beside the column (orientation MY), the memory
routed, but it stood in front of the upper pins of the third capture memory,
and 48 edges of M6 over it overflowed.

B7, sequence memory in the north-east corner
--------------------------------------------

Upright in the north-east corner (orientation R0, pins facing west, base on
the 48 nm M4 pitch), the correlator's global route left one edge one track
over the reserve with free tracks, which the detailed router took without a
violation. The correlator's flow has stayed so since.

B8, sample gate split by place
------------------------------

A trial on the placed lane of B7 split ``u_input.u_sample_gate`` into six
copies, each over one band of its registers. The copies took their clock 60 ps
later, but the enable from ``smp_valid`` now ran 58 ps longer to reach them
all, so they still missed by 43 ps, and the product stage lost 39 ps to the
later sample registers. The split was not kept.

B9, S1 held through its enable
------------------------------

The lane's RTL in the working tree then dropped the sample gate, and S1 holds
through its enable. The lane came out of synthesis with 40,395 cells and a
core of 8,988 um2. It missed by 7.1 ps at placement already, by 32.8 ps after
the tree and by 25.2 ps after route, where ``smp_valid`` now reaches 360 enable
muxes over the lane's height (an OR with the reset, three inverter levels and
an AO32; 176 ps after the pin), and S1's early clock comes 36 ps, derates
included, ahead of the late mean arrival that the port budget counts from. The next ends, from S1 into
``u_product.pair_sums``, lose about 30 ps to the skew and derates between the
two trees' leaves.

B10, repair on extracted wires
------------------------------

``repair_routed_timing`` after the detailed route, which reroutes only what
it changes, took the lane from -25.2 ps (TNS -6,333 ps) to -12.8 ps (TNS
-1,796 ps) and its hold at FF from +2.9 to +13.1 ps in 24 s. It found nothing
to do in the correlator, whose database stayed the same.

B11, tree late for inputs
-------------------------

A trial of the lane's tree with ``-latency_for_inputs 30`` gave the same tree
and the same -32.8 ps under the 30 ps skew limit, and was not kept.

3. Figures
==========

The figures below are those of the flow as it stands: the correlator of B7
and the lane of B10.

.. table:: Figures of the partitions

   ===================================== ============ ============
   Figure                                meq_lane     meq_corr
   ===================================== ============ ============
   setup WNS, func SS, clock tree (ps)   -32.8        +15.6
   hold WNS, FF, clock tree (ps)         +2.2         +8.2
   setup WNS, func SS, routed (ps)       -12.8        +21.5
   setup TNS, func SS, routed (ps)       -1,796       0
   hold WNS, SS, routed (ps)             +33.5        +25.2
   hold WNS, FF, routed (ps)             +13.1        +10.9
   tree latency and skew, SS (ps)        199 to 213,  206 to 218,
                                         14           12
   global route overflow                 2            1
   router violations after fill          0            0
   antenna violations                    0            0
   cells without taps and fill           44,220       45,280
   utilization (%)                       66.3         66.7
   ===================================== ============ ============

Hold is the worse of func and shift, which were equal at every corner. The
tree figures are the tree builder's own, between registers. The setup skew
that the timer reports (165 ps at SS at both levels) is that between a
register and a clock gate's clock pin.

4. Checks on bad inputs
=======================

The route stage counts the router's violations from the entries of its
report. On a copy of the correlator's routed layout with three inverters
moved by two sites, the count was 45, as the router's own. The GDS merge
stops on a placed cell without a layout: given only the LVT cells' GDS, it
failed on the RVT cells.

5. Sign-off
===========

``signoff run --only timing,layout`` passed every item that it ran on the
correlator of B7 (setup +25.4 ps, hold +10.4 ps; the figures that rest on the
memories are estimates). On the lane of B7 it failed only setup in func at
SS, by 25.9 ps at the sample gate's enable. On the lane of B10 it failed
only setup in func at SS again: 185 of 6,890 ends miss, by 9.2 ps at worst
(from ``smp_valid`` into ``u_input.history[164]``) and 452 ps in all; hold
held at +11.4 ps. Every other item of the two topics passed at both levels,
clock slew and port skew included.

6. Open
=======

- The lane misses setup by 12.8 ps after route (9.2 ps at sign-off), from
  ``smp_valid`` into the S1 enable muxes and from S1 into the product stage;
  it missed by 7.1 ps at placement already. A trial of ``-all_gains`` in the
  repair on extracted wires gained 1.5 ps and was not kept.
- The correlator's one edge and the lane's two edges over the global-route
  reserve are left to the detailed router, which closes them; the route stage
  stops only on edges without free tracks.
- The memories have no layout in the kit, so their cells stay empty in the
  GDS.
