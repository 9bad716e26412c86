.. ----------------------------------------------------------------------------
.. specification.rst    Karri-MEQ specification and implementation plan
.. ----------------------------------------------------------------------------

==========================
Karri-MEQ Specification
==========================

1. Design
=========

Karri-MEQ is one slice of the receive equalizer of a 135 GBd coherent DSP. Every
core clock it takes one beat of eight T/2-spaced samples on each of the four real
rails (XI, XQ, YI, YQ, 6 bits each) and returns one beat of four equalized symbols
(8 bits per real component), with no stalls. The equalizer is a 4x4 real widely
linear FIR whose taps are first estimated from a training block by
cross-correlation and then tracked by an LMS loop on pilot symbols. The slice also
forwards the transmit path's 512-bit bus through two register stages.

The slice is built in ASAP7 as three levels, hardened bottom-up. The levels are
listed below. Their names and instance names are used by the sign-off
configurations, the constraints and the flow scripts.

.. table:: Levels

   ========== ====================== ================================================ ==============
   Level      Instances              Contents                                         Planned cells
   ========== ====================== ================================================ ==============
   meq_lane   u_lane0 .. u_lane3     FIR bank, adder trees, pilot error, LMS update,  39,000 each
                                     tap shadow
   meq_corr   u_corr                 training capture, sequence memory, correlators,  39,500
                                     tap scaling
   meq_slice  top                    input and output registers, sample fan-out,      4,200 own
                                     frame tracking, pilot generator, tap loading,
                                     register port, transmit stages, reset
                                     synchronizers
   ========== ====================== ================================================ ==============

Lane ``u_laneC`` produces output component C (0 XI, 1 XQ, 2 YI, 3 YQ). The four
lanes are one hardened design, so a lane learns its component only from its taps
and from the pilot bit that the top gives it.

The sizing parameter is ``N_TAPS`` (written N below), the taps per filter, set in
the package ``meq_pkg``. Every width and count below follows from it. Throughput is
four symbols per clock at any N. The first plan set N to 7 with 64,000 cells a
lane, 36,000 for the correlator and 27,000 for the top, about 320,000 placed. Trial
synthesis gave fewer cells than that at every N from 4 to 8, so N is 8, the value
nearest the planned size, and the table gives the sizes synthesized at N = 8,
about 200,000 cells in all. The ``cells`` entry of each level's sign-off limits
(128,000, 72,000 and 54,000) is not a planned size. It is the figure that the
sign-off size check multiplies, set at twice the first plan's estimate as a ceiling,
because synthesis settings alone move the count by half.

2. Data formats and function
============================

2.1 Samples and symbols
-----------------------

Samples and outputs are two's complement. Sample s (0 oldest) of rail r in a beat
is ``smp_data[48*r + 6*s +: 6]``, and symbol k (0 oldest) of component c is
``eq_data[32*c + 8*k +: 8]``. x_r[m] is the T/2 sample stream of rail r, counted
over valid beats only, so sample s of valid beat b is x_r[8b + s]. Symbol
n = 4b + k is the k-th symbol of valid beat b. Beats with ``smp_valid`` low carry
nothing and advance no history, counter or filter.

2.2 Equalizer
-------------

Each lane computes, for every symbol n,

.. code-block:: text

   sum_c[n] = sum over r = 0..3, t = 0..N-1 of w[c][r][t] * x_r[2n - t]
   y_c[n]   = sat8( (sum_c[n] + round) >>> out_shift )
   round    = 0 if out_shift = 0, else 2^(out_shift - 1)

so a lane holds 4N taps and forms 16N products per clock (128 at N = 8). The
history reaches N - 1 samples into the previous valid beat. After a core reset the
history is zero. The arithmetic is exact up to the final shift.

.. table:: Lane widths

   =================== ======= ======================================================
   Quantity            Bits    Rule
   =================== ======= ======================================================
   sample x            6       signed
   tap w               10      signed, bits 17:8 of the tap's accumulator
   product w * x       16      exact
   sum                 21      exact sum of 4N products (N up to 8)
   output y            8       round half up, arithmetic shift, saturate to -128..127
   pilot amplitude A   7       unsigned
   error e             10      e = A * p - y, exact, range -254..255
   update product u    16      u = e * x, exact
   accumulator         18      acc := sat18(acc + (u >>> mu)), -131072..131071
   =================== ======= ======================================================

``>>>`` is an arithmetic right shift (rounding toward minus infinity) and satN
clips to the N-bit two's-complement range.

2.3 Frames, training block and pilots
-------------------------------------

A frame begins with the valid beat that carries ``smp_frame``, its valid beat 0.
Valid beats 0 to 255 are the 1,024-symbol training block. In the payload that
follows, every 32nd symbol is a pilot: slot 0 of valid beats 256 + 8q (q = 0, 1,
...). Beats are counted within the frame until the next marker.

Pilot values are QPSK on each polarization. Pilot q of a frame carries bits 4q to
4q + 3 of a PRBS-15 sequence, bit 4q + c for component c, and p_c = +1 for bit 0
and -1 for bit 1. The generator is restarted at each marker with all ones in its
15-bit state s. Each bit of the sequence is o = s[14] xor s[13], after which
s := {s[13:0], o}.

2.4 Delay and pilot alignment
-----------------------------

The matched filter delays every symbol by D = (N - 1 + lag_offset) / 2 symbols, so
the estimate of symbol n is y_c[n + D]. ``lag_offset`` must make N - 1 + lag_offset
even with D from 0 to 7 (interface, section 4.2). The top sends the pilot strobe
with the valid beat that holds output symbol n + D, which is floor(D/4) valid beats
after the pilot's own beat, and the lane takes slot D mod 4 of that beat. A pilot
whose strobe beat would fall in the next frame is not sent. ``eq_frame`` marks the
output beat that holds y[n0 + D] of the frame's first symbol n0, in slot D mod 4.

2.5 LMS update
--------------

On each pilot strobe, when LMS is enabled, lane c forms e = A * p_c - y_c[n + D]
and updates every accumulator by

.. code-block:: text

   acc[r][t] := sat18( acc[r][t] + ((e * x_r[2(n + D) - t]) >>> mu_c) )

using the sample window of the output symbol n + D. The update from one pilot is
in the taps before the product stage of the next pilot, so the loop is never a
delayed LMS. After a core reset every accumulator is zero.

2.6 Training capture and correlation
------------------------------------

When training is enabled, the correlator captures each training block: valid beat
b of the block goes to address b of the three 256x64 memories
(``smp_data[64*m +: 64]`` into memory m). The 256x32 sequence memory holds training
symbol 4b + k in word b, bits ``8*k +: 8``, with component j in bits ``2*j +: 2``
of that byte as a 2-bit signed value s_j (the sequence uses +1 and -1; every
2-bit value is multiplied as written).

After the block, one pass reads the sample memories at addresses 0 to 255 and then
0, 1 and 2 again, and keeps the last four beats read in a window. With beats b - 1
to b + 2 in the window it accumulates sequence word b, so words 1 to 255 are taken
in order and word 0 last, with beats 255, 0, 1 and 2. Every correlation thus sees
the block as periodic at every legal D. The pass forms all 16N periodic
cross-correlations, four terms each per clock:

.. code-block:: text

   c[r][j][t] = sum over n = 0..1023 of x_r[(2n + t + lag_offset) mod 2048] * s_j[n]

in 18-bit accumulators, which hold the full sum. The matched-filter taps are

.. code-block:: text

   w[j][r][t] = sat10( c[r][j][N - 1 - t] >>> mf_shift )

They go to the top's tap loading, four per clock (one per lane, tap index
i = r * N + t in order 0 to 4N - 1), into each lane's shadow registers. All four
lanes then commit in one cycle: the shadow taps replace the taps, and every
accumulator becomes {tap, eight zeros}.

A commit cancels every pilot update whose product stage read the old taps, so no
error formed with old taps is added to new ones (section 3.2).

3. Pipeline and latency
=======================

3.1 Data path
-------------

Edge numbers count from the rising edge that ends the cycle in which a beat is at
the slice input (edge 1). The stages are listed below.

.. table:: Data path stages

   ====== ================================= ======== ==========================================
   Edge   Register                          Level    Note
   ====== ================================= ======== ==========================================
   1      S0 input register                 top      beside the west pins
   2      S1 partition input register       lane,    one cycle across the south channel; the
                                            corr     pilot strobe and bit arrive with their beat
   3      M products                        lane     taps read here
   4      A1 partial sums                   lane
   5      Y rounded output                  lane     pilot estimate known
   6      E error, LO lane output           lane
   7      U update products                 lane
   8      T accumulators written            lane     new taps in force
   7      O output register                 top      input to output is 7 cycles
   ====== ================================= ======== ==========================================

The pilot stages (Y to T) count from the strobe beat. With D below 4 the strobe
beat is the pilot's own beat. The first beat that uses a pilot's update enters M at
edge 9, so it is at the input in cycle 6 and leaves the slice in cycle 13. With D
from 4 to 7 and no gap in ``smp_valid`` the strobe beat is one cycle later, so the
pilot loop is at most 14 cycles against the limit of 20. Each extra distribution
stage costs 1 cycle, each extra stage from M to Y costs 2, and each extra stage
from Y to T costs 1. No stage is added without redoing this table.

While ``eq_valid`` is low, ``eq_data`` holds the last valid beat. The pipeline
registers behind ``smp_valid`` are clock-gated by their stage's valid bit.

3.2 Commit against updates in flight
------------------------------------

A commit writes the accumulators at a lane edge K. Every update of a pilot whose
strobe beat entered M at an edge from K - 5 to K is discarded: the one due at edge
K is overwritten by the commit, and the later ones were formed with old taps.
Updates of pilots that enter M after edge K proceed.

3.3 Training path
-----------------

Let L be the input cycle of valid beat 255 of the block. The correlator writes it
at edge L + 3 (edge W). The pass reads one address per edge from W + 1 to W + 259,
and its accumulators take the last terms at edge W + 263. The correlator's tap
outputs carry index i after edge W + 264 + i, and its commit strobe follows after
edge W + 264 + 4N. The top's tap loading adds one register and the lane's pin
register one more, so the lanes commit at edge K = L + 270 + 4N (L + 302 at N = 8).

The first beat equalized with the new taps enters M at edge K + 1, so it is at the
input in cycle K - 2 and leaves the slice in cycle K + 5. From the block's first
beat at the input to that output beat, with no gaps, takes 255 + 275 + 4N cycles
(562 at N = 8) against the limit of 1,200.

3.4 Training block acceptance
-----------------------------

A marker during capture discards the partial block and restarts capture at address
0 with the new block. A marker taken while ``train_en`` is 0 only ends a capture in
progress; its block is neither captured nor counted. The memories are busy from the end of capture until the
pass's last read, so a marker that arrives in cycle L + 259 or earlier (L of the
block being processed) is not captured and is counted in ``DROPS``. A marker in
cycle L + 260 or later is captured, while the pass pipeline drains or the taps
load; the next pass clears the accumulators when it starts. With no gaps a block of
the following frame is therefore used when the frame holds at least 515 valid
beats. The input condition is stated with margin: every training block is used
when every frame holds at least 520 valid beats.

4. Clocks, resets, modes and scan
=================================

4.1 Clocks
----------

The clocks are listed below. Each is an input of every level that uses it, with the
same SDC clock name as the port.

.. table:: Clocks

   ======== ======== ============= ============== ==========================================
   Clock    Port     Period func   Period shift   Domain
   ======== ======== ============= ============== ==========================================
   clk      clk      0.709 ns      10.0 ns        everything but the register port interface
   rp_clk   rp_clk   4.0 ns        10.0 ns        register port handshake, top only
   ======== ======== ============= ============== ==========================================

The two clocks are asynchronous. Every crossing goes through the synchronizer
wrapper, and the constraints bound it with ``set_max_delay -ignore_clock_latency``
of at most 0.709 ns and ``set_false_path -hold``, never with clock groups.
Uncertainty is 21 ps for setup and 8 ps for hold in both modes. Timing is signed
off at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

4.2 Resets
----------

All resets are synchronous, because ASAP7 has no scan flip-flop with an
asynchronous reset. ``rst_n`` and ``rp_rst_n`` each enter a two-stage synchronizer
in the top, and each domain's synchronized reset is also synchronized into the
other domain to clear that side of the register handshake. The top passes the core
reset to the partitions through one register stage, and each partition registers
it again at its pin. The top's own core flip-flops take their reset from a tap of
the same depth, so every level leaves reset on one edge and the first beat after
reset reaches every level. The resets' lengths and effects are given in the
interface document (section 5).

4.3 Clock gating
----------------

Clock gates are instantiated through a wrapper around ``ICGx1`` with its test enable
on ``scan_en``. The wrapper's enable is the functional enable or the domain's
synchronous reset, so every gated register with a reset value takes it. Gates stand
on the LMS accumulators, the correlator accumulators, the shadow taps, the pipeline
registers behind ``smp_valid`` and the register file. The lanes' S1 sample register
is the exception. Its enable would come straight from the ``smp_valid`` pin, and
both a gate, clocked well ahead of its registers, and an enable fanned out to 360
registers take more than the port budget leaves. S1 therefore takes every beat,
and the history register behind it follows the registered valid.

4.4 Modes and scan
------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 by case
analysis and both clocks run at 10 ns from the tester. Every flip-flop is a scan
flip-flop. Chains never mix clock domains, never end on a synchronizer's first
stage, and need no lockup latches. Each partition has 4 chains. The slice has 24:
0 to 15 are the lanes' (lane c on 4c to 4c + 3), 16 to 19 the correlator's, 20 to
22 the top's core flip-flops and 23 the ``rp_clk`` flip-flops. Scan ports stand in
the RTL with outputs tied low and are stitched after placement.

5. Timing budgets
=================

5.1 Slice ports
---------------

The slice's port budgets are listed below. Budgets count from the mean clock
arrival at the registers. Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded
with 5 fF.

.. table:: Slice port budgets

   ================== =================== ============================================
   Interface          Clock and mode      Input and output delay
   ================== =================== ============================================
   Samples            clk, func           284 ps (355 ps after revision B)
   Equalized output   clk, func           284 ps (355 ps after revision B)
   Transmit bus       clk, func           320 ps in and out
   Register port      rp_clk, func        2.0 ns in and out
   Scan               shift               5.0 ns in and out
   ================== =================== ============================================

5.2 Partition ports
-------------------

Every partition input and output is registered next to its pin, so every top path
runs from a register to a register across a channel. The 709 ps period less 21 ps
of uncertainty is shared as 450 ps for the top's side of each path (clock to
output, channel wire and repeaters) and the rest for the partition's pin-to-register
path. Each partition is constrained with an input and output delay of 450 ps
maximum and 0 minimum against the mean clock arrival. The longest top route, the
sample fan-out from S0 to ``u_lane3``, is about 460 um, which a buffered M5 route
covers in about 250 ps at the slow corner.

6. Floorplan
============

The floorplan follows the data flow. Samples run west to east along a south
channel, every partition takes them on its south edge, the lanes send results out
of their north edge, and the results run east along a north channel. The transmit
bus climbs from south to north on M7 over the partitions between its two stages.

.. code-block:: text

              txb_out (west half)              revision B eq_ pins (east half)
         +----------------------------------------------------------------+
         |  north channel: transmit stage 2, O registers                  |--> eq_ (base)
         +-----------+-----------+-----------+-----------+-----------+----+
         |  u_corr   |  u_lane0  |  u_lane1  |  u_lane2  |  u_lane3  |    |
         |  4 SRAMs  |           |           |           |           |    |
         +-----------+-----------+-----------+-----------+-----------+----+
 smp_ -->|  south channel: S0, fan-out, transmit stage 1, register port   |
         +----------------------------------------------------------------+
              txb_in (west half)               rp_, scan_, clocks, resets

The south and north channels are the bus channels. Every other channel, and the
west and east strips, is a plain channel of at most 12 um. The partitions are
placed at 62% utilization, within 2 points either way. The tolerance covers the
row grid (the core is whole rows of 0.27 um and whole sites of 0.054 um, under
0.1 point), the spare cells of section 9.1 (about 0.3 point), the growth that
repair and the clock tree add, which differs by up to 1.5 points between runs of
the same netlist, and, in the correlator, its memories, which count at their full
outline while their halos stay empty of cells. The correlator sits at the west end, because only the
sample bus and the narrow tap and sequence buses connect it. Its four memories sit
at its west or north side with their pins facing its logic and room for hold
buffers. The O registers sit in the east half of the north channel under the pins
that revision B moves there. The base ``eq_`` pins sit in the highest 12 um of the
east edge, and the sample pins in the lowest 25 um of the west edge with S0 at the
west end of the south channel.

Partitions route on M1 to M6 with their supply pins on M6. The top routes signals
on M1 to M7 and its supply mesh on M8 and M9, joined to the partitions' M6 pins.
The static IR-drop limit of 3% is shared as 1.0% for each partition and 2.0% for
the top, with 4 mW assumed for each SRAM. SLVT cells are at most 32% of the cells
of each level.

The outline is derived from the synthesized netlists at RTL freeze and then
held: the correlator keeps 102.87 um at both grades when a later netlist is
larger, as the one synthesized against the memory scaling of section 7.1 is.
Each partition's core holds its synthesized cell area, grown by the ratio of
routed to synthesized area that its flow was measured to add, plus its
memories, at 62% utilization. All partitions share one height, which is chosen so that the slice
comes out 2.5:1 and rounded up to whole rows of 0.27 um. With the partitions'
core height h, the slice is 48.6 + 52,570 / h um wide (the strips, gaps and
partition margins, and the partitions' core area) and 30.24 + h um tall (both
bus channels and the margins). For 2.5:1 this gives h = 139.7 um, or 518 rows
(139.86 um). The partitions are sized as listed below.

.. table:: Partition sizing at RTL freeze

   ========== ================ ======== ============== ============ ==============
   Partition  Synthesized      Growth   Memories       Core at 62%  Outline
              cell area (um2)           (um2)          (um2)        (um)
   ========== ================ ======== ============== ============ ==============
   meq_lane   5,493            1.086    0              9,629        71.01 x 142.02
   meq_corr   5,686            1.103    2,458          14,085       102.87 x 142.02
   ========== ================ ======== ============== ============ ==============

The slice's outline follows from the partitions and the channels, as listed
below.

.. table:: Slice outline at RTL freeze

   ============================ ============================================
   Item                         Size
   ============================ ============================================
   West and east strips         8.1 um each
   Gaps between partitions      5.4 um, four
   South channel                16.2 um
   North channel                11.88 um
   Die                          424.71 x 170.10 um (72,243 um2), 2.50:1
   Core                         422.55 x 167.94 um (70,963 um2)
   ============================ ============================================

6.1 Pin order
-------------

Every signal pin of a level stands on one edge of its die. Positions are the pin
centres in um from the level's own south-west corner, taken along the edge (x on
the north and south edges, y on the east and west edges). A row holds bits of one
bus placed in index order, and a bus whose bits alternate between two layers
lists both. The tables were generated from the final databases by ``make pins``
in run P1, which writes each level's pin file and these tables. The supply pins
are straps over the whole block, not edge pins, and stand only in the LEF.

6.1.1 Slice
~~~~~~~~~~~

The north edge of the slice carries the transmit bus outputs.

.. table:: North edge of meq_slice, west to east

   ======================== ====== ========= ======= =====
   Pins                     Layers From (um) To (um) Count
   ======================== ====== ========= ======= =====
   txb_out[0]..txb_out[511] M5     40.140    200.220 512
   ======================== ====== ========= ======= =====

The east edge carries the equalized output.

.. table:: East edge of meq_slice, south to north

   ======================== ====== ========= ======= =====
   Pins                     Layers From (um) To (um) Count
   ======================== ====== ========= ======= =====
   eq_data[0]..eq_data[127] M4, M6 158.652   169.360 128
   eq_valid                 M4     169.452   169.452 1
   eq_frame                 M6     169.552   169.552 1
   ======================== ====== ========= ======= =====

The south edge carries the transmit bus inputs, the clocks and resets, the
register port and the scan ports.

.. table:: South edge of meq_slice, west to east

   ========================= ====== ========= ======= =====
   Pins                      Layers From (um) To (um) Count
   ========================= ====== ========= ======= =====
   txb_in[0]..txb_in[511]    M5     40.140    200.220 512
   clk                       M5     206.364   206.364 1
   rst_n                     M5     210.348   210.348 1
   rp_clk                    M5     214.332   214.332 1
   rp_rst_n                  M5     218.364   218.364 1
   scan_en                   M5     225.180   225.180 1
   scan_in[0]..scan_in[23]   M5     226.860   265.068 24
   scan_out[0]..scan_out[23] M5     266.748   304.956 24
   rp_req                    M5     310.524   310.524 1
   rp_write                  M5     312.012   312.012 1
   rp_addr[0]..rp_addr[9]    M5     313.452   326.652 10
   rp_wdata[0]..rp_wdata[31] M5     328.140   373.596 32
   rp_ack                    M5     375.036   375.036 1
   rp_rdata[0]..rp_rdata[31] M5     376.524   421.980 32
   ========================= ====== ========= ======= =====

The west edge carries the samples.

.. table:: West edge of meq_slice, south to north

   ========================== ====== ========= ======= =====
   Pins                       Layers From (um) To (um) Count
   ========================== ====== ========= ======= =====
   smp_data[0]..smp_data[191] M4, M6 1.548     24.208  192
   smp_valid                  M4     24.300    24.300  1
   smp_frame                  M6     24.464    24.464  1
   ========================== ====== ========= ======= =====

6.1.2 Slice in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B the equalized output follows the transmit bus outputs on the north
edge, as listed below. The east edge has no pins. The south and west edges are
the same as in the base, row for row.

.. table:: North edge of meq_slice revision B, west to east

   ======================== ====== ========= ======= =====
   Pins                     Layers From (um) To (um) Count
   ======================== ====== ========= ======= =====
   txb_out[0]..txb_out[511] M5     40.140    200.220 512
   eq_data[0]..eq_data[127] M5     215.148   418.716 128
   eq_valid                 M5     420.300   420.300 1
   eq_frame                 M5     421.932   421.932 1
   ======================== ====== ========= ======= =====

6.1.3 Partitions
~~~~~~~~~~~~~~~~

The lane sends its symbols from its north edge. Its east and west edges have no
pins.

.. table:: North edge of meq_lane, west to east

   ======================= ====== ========= ======= =====
   Pins                    Layers From (um) To (um) Count
   ======================= ====== ========= ======= =====
   eq_data[0]..eq_data[31] M5     7.980     63.036  32
   ======================= ====== ========= ======= =====

The lane takes the samples, clock, reset, scan, pilot, configuration, tap loading
and read-back ports on its south edge.

.. table:: South edge of meq_lane, west to east

   ==================================== ====== ========= ======= =====
   Pins                                 Layers From (um) To (um) Count
   ==================================== ====== ========= ======= =====
   smp_data[0]..smp_data[191]           M5     2.124     43.692  192
   smp_valid                            M5     43.932    43.932  1
   clk                                  M5     45.612    45.612  1
   rst_n                                M5     45.996    45.996  1
   scan_en                              M5     46.380    46.380  1
   scan_in[0]..scan_in[3]               M5     46.764    47.868  4
   scan_out[0]..scan_out[3]             M5     48.252    49.356  4
   pil_strobe                           M5     49.740    49.740  1
   pil_bit                              M5     50.124    50.124  1
   cfg_lms_en                           M5     50.508    50.508  1
   cfg_mu[0]..cfg_mu[3]                 M5     50.892    51.996  4
   cfg_out_shift[0]..cfg_out_shift[3]   M5     52.380    53.484  4
   cfg_pilot_amp[0]..cfg_pilot_amp[6]   M5     53.868    56.124  7
   cfg_pilot_slot[0]..cfg_pilot_slot[1] M5     56.460    56.844  2
   tl_commit                            M5     57.228    57.228  1
   tl_data[0]..tl_data[9]               M5     57.612    60.972  10
   tl_index[0]..tl_index[4]             M5     61.356    62.844  5
   tl_valid                             M5     63.228    63.228  1
   rb_index[0]..rb_index[4]             M5     63.564    65.100  5
   rb_data[0]..rb_data[9]               M5     65.436    68.844  10
   ==================================== ====== ========= ======= =====

The correlator has pins on its south edge only.

.. table:: South edge of meq_corr, west to east

   ================================ ====== ========= ======= =====
   Pins                             Layers From (um) To (um) Count
   ================================ ====== ========= ======= =====
   smp_data[0]..smp_data[191]       M5     2.124     50.796  192
   smp_valid                        M5     51.036    51.036  1
   smp_frame                        M5     51.324    51.324  1
   clk                              M5     53.580    53.580  1
   rst_n                            M5     53.724    53.724  1
   scan_en                          M5     53.868    53.868  1
   scan_in[0]..scan_in[3]           M5     54.012    54.492  4
   scan_out[0]..scan_out[3]         M5     54.636    55.068  4
   cfg_delay[0]..cfg_delay[2]       M5     55.212    55.500  3
   cfg_mf_shift[0]..cfg_mf_shift[3] M5     55.692    56.124  4
   cfg_train_en                     M5     56.268    56.268  1
   sq_ack                           M5     56.412    56.412  1
   sq_addr[0]..sq_addr[7]           M5     56.556    57.612  8
   sq_rdata[0]..sq_rdata[31]        M5     57.756    62.412  32
   sq_req                           M5     62.556    62.556  1
   sq_wdata[0]..sq_wdata[31]        M5     62.700    67.356  32
   sq_write                         M5     67.500    67.500  1
   trn_drop                         M5     67.692    67.692  1
   trn_pass                         M5     67.836    67.836  1
   tl_valid                         M5     70.284    70.284  1
   tl_commit                        M5     70.956    70.956  1
   tl_index[0]..tl_index[4]         M5     71.580    74.220  5
   tl_data[0]..tl_data[39]          M5     74.892    100.524 40
   ================================ ====== ========= ======= =====

7. Memories
===========

The three 256x64 memories are ``fakeram_256x64`` and the 256x32 is
``fakeram7_256x32``, each behind a wrapper. Their pins are all on one edge at
M4. Both have one timing view, at TT, 0.7 V and 25 C: a clock-to-output delay
of 218 ps, and setup and hold of 50 ps on every input. Every figure that rests
on them is an estimate.

7.1 Timing at the slow and fast corners
---------------------------------------

The memories' delays and checks are scaled at SS and FF as the kit's own
sequential cells scale between those corners and TT. The ratios are read from
the flip-flops, latches and clock gates of the kit's sequential libraries in
the three flavours that the levels use (LVT, RVT and SLVT), over the slews and
loads that the memory pins see in the correlator's final layouts at both grades
and all three corners: a clock slew of 13.1 to 26.6 ps, a data slew of 9.5 to
270.4 ps and a read-data load of 0.82 to 26.8 fF. The clock-to-output ratio is
taken at every point of a 9 x 9 mesh over the clock slew and the load. A setup
or hold ratio is that of the table's largest value over the data and clock
slews. Tables under 20 ps at TT are left out, because a check of a few ps is
the difference of two internal delays and its ratio says nothing about a 50 ps
check (with them, the largest hold ratio is 2.52, from 7.4 to 18.6 ps).

The worst ratios against TT are listed below.

.. table:: Ratios of the kit's sequential cells to TT

   =============== ================================ ================================
   Quantity        Largest at SS                    Least at FF
   =============== ================================ ================================
   Clock-to-output 1.579 (RVT DLLx1, clock to Q)    0.684 (RVT DLLx1, clock to Q)
   Setup           1.635 (LVT SDFHx4, SE)           0.497 (RVT)
   Hold            1.518 (SLVT DFFHQNx3, D)         0.911 (SLVT); largest 1.121
   =============== ================================ ================================

The flow times SS and FF in one session with one SDC for each mode, so a derate
holds for both corners. One early and one late figure therefore serve every
corner, each at least as hard as that corner's own. A delay takes the 5% OCV on
its ratio and never less than the sign-off's 10% for a typical-only view. A
setup check is lengthened by the SS ratio, and a hold check by the largest hold
ratio at either corner, so it is never shorter than the typical figure. The
factors are listed below.

.. table:: Memory derates at every corner

   ============================ ======== ====================== ===============
   Derate                       Factor   Rule                   Result
   ============================ ======== ====================== ===============
   Delay, late                  1.658    1.579 x 1.05, >= 1.10  218 -> 361 ps
   Delay, early                 0.649    0.684 x 0.95, <= 0.90  218 -> 141 ps
   Setup check (late check)     1.635    SS ratio, >= 1         50 -> 81.8 ps
   Hold check (early check)     1.518    largest ratio, >= 1    50 -> 75.9 ps
   ============================ ======== ====================== ===============

The cost of one set is some pessimism: at FF a setup path reads the SS delay,
and at SS a hold path reads the FF delay and the SS hold. The output slew of
the view is not scaled. The factors are written by ``flow/memory_derates.py``
into ``constraints/memory_derates.tcl``, the one source that the correlator's
constraints, the flow's scenes, the partition views, flat timing and the
hand-off all read.

8. Revision B
=============

After base sign-off, revision B of the chip floorplan moves the carrier-recovery
block above the slice. The ``eq_`` pins move to the east half of the north edge in
the same bit order, and the sample and output budgets tighten to 355 ps. The change
is an ECO on the routed base database of ``meq_slice``: the clock tree, macros,
partition placements and all other pins stay as they are, and at most 3% of each
level's standard cells may be added, resized or moved. The ECO is proved equivalent
and signed off against the same limits with its own configuration.

The 130 ``eq_`` pins of revision B stand in one band on M5 along the north edge,
from x = 214.355 um (half the die width plus 2.0 um) to x = 422.71 um (the die
width less 2.0 um). They are placed from west to east in the order
``eq_data[0]`` to ``eq_data[127]``, ``eq_valid``, ``eq_frame``, pin i at the
band's start plus (i + 0.5) times 1.603 um (the band's width over 130), and each
is moved onto the die edge. The O registers already sit in the east half of the
north channel under the band. Section 6.1 lists the pins of both revisions.

9. Metal-only changes
=====================

A late functional change, made after the base layers are fixed, must be possible
in the metal layers alone. Every level carries spare cells for it, and the ID
register carries a revision field that metal sets.

9.1 Spare cells
---------------

Spare cells stand in clusters. One cluster holds, all RVT and of types that the
design's netlists already use:

- one scan flip-flop ``SDFHx1``, the type that scan insertion gives the design's
  registers, so that a flop brought into use can join a chain;
- two ``AO22x1``, one ``AO21x1``, two ``AND2x2``, one ``OR2x2``, one ``NAND2x1``,
  two ``NOR2x1`` and two ``INVx1``;
- one ``TIELOx1`` that ties every input of the cluster, the flop's clock
  included. Outputs stay open.

That is enough for a register with enable and synchronous reset (the flop, an
``AO22x1`` as the enable mux, an inverter on the flop's ``QN`` and a ``NOR2x1``
for the reset), a 2:1 mux (``AO22x1`` and an inverter for the select) and a few
and/or/inverting gates at once.

The clusters are placed after global placement, spread in farthest-point order
over the level's standard cells and its free rows (not over macros, partitions
or the top's region bands): each new cluster goes to the place then farthest from
any cluster. Their number is the larger of two: the share, about 0.5% of each
partition's standard cells and about 1% of the top's, and the reach, that every
standard cell of a partition and of the top's channels has a cluster centre
within about 30 um. At the top the reach sets the number: its cells stand in
channels 5.4 to 16.2 um wide and about 1,700 um long in all, and 30 um of reach
along them takes about 40 clusters, some 3% of the top's final cells, where 1%
would leave cells more than 80 um from a cluster.

Gates and tie cells are held from optimization. The flops are left free for the
clock-tree builder, which passes them by since their clocks are tied off.
Legalization then places every spare on free sites near its cluster's centre.
Spares count in the utilization of section 6; the target check also gives it
without them.

9.2 Metal revision
------------------

ID bits 15:8 are the metal revision (Karri-MEQ Interface, section 4.1). Each bit
is driven by a kept ``TIELOx1`` and has a kept ``TIEHIx1`` beside it, both held
from optimization with their nets. The base layers wire every bit to its low tie
and read 0; a metal-only revision moves a bit's wire to its high tie. This is an
RTL change after freeze: without it no metal-only change could say which revision
software reads.


10. Speed grades
================

The slice is built at two speed grades from the same RTL, ``N_TAPS``,
testbench and vectors. The base grade runs the core clock at 709 ps (1.41 GHz)
for the 135 GBd receiver. The 1.5 GHz grade runs it at 666 ps (1.502 GHz) for a
144 GBd receiver, in which 24 slices at 4 symbols a clock need 1.5 GHz. The
function, the cycle behaviour, the outline and the pins are the same at both
grades; only the implementation differs. Revision B and ECO 1 are built at the
base grade only. The grade's levels are named after it (``meq_lane_1500``,
``meq_corr_1500``, ``meq_slice_1500``).

10.1 Targets
------------

The targets of the two grades are listed below. Where the grade's column says
"base", the target of the earlier sections holds unchanged.

.. table:: Targets by grade

   ============================= ======================= ===============================
   Target                        Base grade              1.5 GHz grade
   ============================= ======================= ===============================
   Core clock                    709 ps                  666 ps, SS 0.63 V 100 C, 5% OCV
   Setup and hold uncertainty    21 ps, 8 ps             base; hold also at FF
   Samples, equalized output     284 ps                  267 ps
   Transmit bus in and out       320 ps                  301 ps
   Partition ports               450 ps                  423 ps
   Register port                 250 MHz, 2.0 ns a way   base
   Scan shift                    100 MHz                 base
   Crossings and reset bound     709 ps                  666 ps
   Pilot loop latency            at most 20 cycles       base
   Training block to taps        at most 1,200 cycles    base
   Throughput                    4 symbols a clock       base
   Outline, pins, channels       sections 6 and 6.1      base
   Routing layers                M1-M6, top M1-M7,       base
                                 supply M8-M9
   Utilization                   62% +- 2 points         base, with and without spares
   Spare cells                   section 9.1             base
   SLVT                          at most 32% a level     base (planned share below)
   Static IR drop                1% a partition, 2% top  base
   Power of the slice            none set                none set at release 1.4
   ============================= ======================= ===============================

The sample, output and transmit budgets scale with the period, because the
neighbours' share of each cycle shrinks with it. The partitions' port budget
scales the same way, so that a top path keeps the same share of the cycle on
each side of a partition pin. The register port, scan shift and their budgets
do not follow the core clock. The same RTL gives 14 cycles of pilot loop and 562
from training block to taps at both grades.

10.2 Cell flavours
------------------

The base grade uses LVT and RVT cells only. The 1.5 GHz grade adds the kit's
SLVT cells, which switch faster and leak several times more. Synthesis
chooses SLVT only where the clock needs it, because the leakiest twin of a
cell is priced 30% larger than its area. Every layout repair keeps to LVT and
RVT. After setup repair, only the cells of the paths that still fail may swap
to SLVT, and every SLVT cell that keeps 30 ps of setup slack then returns to
LVT. The planned SLVT shares are listed below. The headroom is what later
repairs, such as a metal-only change or a hold fix at integration, may spend
before a level reaches the 32% limit.

.. table:: Planned SLVT share of the 1.5 GHz grade

   ========== ============== ==============
   Level      Planned share  Headroom
   ========== ============== ==============
   meq_lane   15%            17 points
   meq_corr   5%             27 points
   meq_slice  5%             27 points
   ========== ============== ==============

Section 10.3 gives the shares measured at sign-off.

The 1.5 GHz grade's goal of 59.6 mW for the slice was set on the power of the
whole workload run, in which the samples are valid on 18% of the clocks. Power
is now taken over the workload's sustained section (section 11.1), so that
goal no longer applies, and the grade has no power goal at release 1.4. A goal
on the sustained section is to be set by a later release.

10.3 Measured shares
--------------------

The sign-off runs W11 give the SLVT shares and leakage below. Power and IR drop
are given in section 11.2.

.. table:: Leakage and SLVT share by grade

   ========== ======= ============== ============
   Level      Grade   Leakage (mW)   SLVT
   ========== ======= ============== ============
   meq_lane   base    0.036          0%
   meq_lane   1.5 GHz 0.069          11.35%
   meq_corr   base    0.546          0%
   meq_corr   1.5 GHz 0.553          1.42%
   meq_slice  base    0.016 own      0%
   meq_slice  1.5 GHz 0.015 own      0.18%
   ========== ======= ============== ============

Every level stays well under its planned SLVT share, so nearly all of the 32%
remains for later repairs.

11. Power and supply
====================

11.1 Activity basis
-------------------

Power and static IR drop are those of the bench's workload run over its
sustained section, in which the slice takes a valid beat on every clock, as it
does in operation. The bench prints the section's ends as ``stream_start_ns``,
at the clock edge that takes the first valid beat of the first frame, and
``stream_end_ns``, one period after the edge that takes the last valid beat of
the last frame. The section holds six frames of 560 to 700 beats, back to back,
each with its training block capture, correlation, tap load, pilots and LMS
updates. Its figures are listed below.

.. table:: Activity of the sustained section

   ================================ ===========================================
   Figure                           Value
   ================================ ===========================================
   Clock edges                      3,818, 2.711 us at 0.710 ns and 2.543 us at
                                    0.666 ns
   Valid beats                      3,818, a duty of 100%
   Training beats                   1,536, a share of 40.2%
   Sample memories enabled          80.9% of the edges
   Sequence memory enabled          40.2% of the edges
   Transmit bus                     a new random word every clock, each bit
                                    toggling on half of the edges
   Corner                           TT, 0.7 V, 25 C, extracted parasitics
   ================================ ===========================================

The training share follows from the workload's short frames. Frames longer
than the workload's lower the correlator's and the memories' activity and
leave the datapath's unchanged.

11.2 Power and IR drop
----------------------

The sign-off runs W11 give the figures below for both grades on the sustained
section. A top's power holds its partitions', each counted with its own run's
power. The memories have typical-only views, so the correlator's and the top's
figures are estimates.

.. table:: Power and static IR drop on the sustained section

   ========== ======= ========== ========== ========== ============ ============
   Level      Grade   Power (mW) Clock (mW) Leakage    IR drop VDD  IR drop VSS
                                            (mW)
   ========== ======= ========== ========== ========== ============ ============
   meq_lane   base    25.79      2.32       0.036      0.44%        0.45%
   meq_lane   1.5 GHz 25.64      2.22       0.069      0.50%        0.51%
   meq_corr   base    33.47      2.15       0.546      0.61%        0.94%
   meq_corr   1.5 GHz 35.39      2.28       0.553      0.59%        0.88%
   meq_slice  base    158.62     1.87       0.016      1.08%        1.05%
   meq_slice  1.5 GHz 159.52     1.81       0.015      1.06%        1.10%
   ========== ======= ========== ========== ========== ============ ============

The limit is 1.0% in a partition and 2.0% at the top (section 6). The
correlator of the base grade comes closest to its share. Its worst drop lies
at the memories' clock buffers, at the ends of rows that stop at a memory's
halo, whose rails are fed from one side only. Revision B and ECO 1 draw within 0.2 mW of the base top and drop the same
to 0.01 point.

11.3 Supply grid
----------------

The grid of each level is listed below. A partition's supply pins are its M6
straps, which the top reaches from its M9 straps through stacked vias.

.. table:: Supply grid as built

   ========== ===== ======== ============ ======================================
   Level      Layer Width    Pitch a net  Use
              (um)  (um)
   ========== ===== ======== ============ ======================================
   partitions M1/M2 0.018    0.54         rails along the cell rows
   partitions M5    0.12     5.4          vertical straps over the rows
   partitions M6    0.288    5.4          horizontal straps, the supply pins
   partitions M4    --       --           memory bars, joined to M5
   top        M1/M2 0.018    0.54         rails in the channels
   top        M5    0.312    5.4          vertical straps in the channels
   top        M8    1.6      10.8         horizontal straps in the channels
   top        M9    1.6      9.552        vertical straps over the whole die,
                                          the supply pins
   ========== ===== ======== ============ ======================================

The top's M9 pairs stand every 9.552 um, an eighth of the lanes' pitch of
76.416 um, so that every lane has a pair over its middle and every channel
between partitions has one. The stacks from M9 to a partition's M6 pins are
four cuts wide, to spare the M7 tracks of the transmit bus over the
partitions. The top's M5 straps are 0.312 um wide, because the partitions'
halos leave the south channel's upper rows 7 to 10 um from the nearest M8
strap. The rail stacks under them are two cuts wide, so that their M3 and M4
pads take no more of the channel's tracks than with straps of 0.12 um.
