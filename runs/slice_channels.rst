.. ----------------------------------------------------------------------------
.. slice_channels.rst    Runs S1 to S7, the top's plain channels
.. ----------------------------------------------------------------------------

==========================================
Runs S1 to S7: the top's plain channels
==========================================

1. Failing figures
==================

Run S1 placed meq_slice between partition views of runs 2 and met at
placement within -20 ps, but global route overflowed on 3,100 gcell edges,
all of them vertical, and all in the 5.4 um channel between ``u_corr`` and
``u_lane0``::

    M3    556340   106375   19.12%   0 /  2 / 1043
    M5    399015    63128   15.82%   0 /  2 /  713
    M7   1235329    49084    3.97%   0 /  2 / 1314

The channel held 2,919 cells, most of them buffers, and the congested edges
named the transmit bus (``txb_in``, ``txb_out``) 1,853 times.

2. Diagnosis and fixes
======================

The plain channels are the only rows between the south and north channels,
so the placer put there what lies between them: the transmit flops first
(S1), then, once global placement kept out of the channels, the repeaters
that repair set along the 160 um nets from transmit stage 1 to stage 2
(S5 held 1,689 cells in the same channel). The fixes, in order:

- S2: soft keep-outs over the plain channels and strips, and placement
  regions for S0, both transmit stages and the O registers. Hard keep-outs
  failed the placement check, because the rows' end caps stand in them.
- S3: scan port 23 timed against ``rp_clk``, whose chain it carries.
- S5: the transmit pins start 40 um from the west corner, away from the
  sample pins. Overflow rose, since more repeaters fell into the one channel
  of the west half.
- S6: the nets from stage 1 to stage 2 get no repeaters (``dont_touch``);
  1,282 slew violations followed, up to 834 ps against 320.
- S7: stage 1 flops are SDFHx4 and their inverters INVx8; one slew
  violation of 2.3 ps is left.

==================== ======== ======== ======== ======== ========
Figure               S1       S2       S4       S6       S7
==================== ======== ======== ======== ======== ========
placed WNS (ps)      -19.9    43.7     -19.7    43.3     60.1
GR WNS (ps)          -80.1    -48.8    -84.8    -28.5    -21.4
GR TNS (ps)          -969     -452     -2289    -243     -169
overflow             3,100    714      450      225      316
placed cells         12,025   13,477   13,118   9,410    9,518
==================== ======== ======== ======== ======== ========

S4 took the partition views of runs 4, whose input timing differs from those
of runs 2, so S1 to S3 and S4 to S7 form two series.

3. Open
=======

The paths that still miss at global route in S7 are the sample fan-out from
S0 at the west end to ``u_lane3`` (-21.4 ps, 12 repeaters over about 340 um
into a pin that its view wants at 550 to 580 ps) and the sequence memory's
read data from ``u_corr`` to ``u_port_core.result`` (-28.5 ps in S6). The
first is the risk that the plan answers with a register stage in the middle
of the south channel; the second wants ``u_port_core`` near the correlator's
south pins or a register on ``sq_rdata``. Both are RTL or floorplan decisions
and were left as they are. The global route of S7 still overflows on 316
edges of M7, and one held net breaks the slew limit by 2.3 ps. No detailed
route was run.
