.. ----------------------------------------------------------------------------
.. interface.rst    Karri-MEQ ports, registers, resets and ordering
.. ----------------------------------------------------------------------------

=====================
Karri-MEQ Interface
=====================

1. Overview
===========

This document gives what is seen at the ports and registers of ``meq_slice`` and
at the ports of its partitions. Data formats, the pipeline and the training rules
are in the Karri-MEQ Specification, sections 2 and 3. N is ``N_TAPS``.

2. Slice ports
==============

The slice's ports are listed below. All ports but the register port, ``rp_clk``
and ``rp_rst_n`` are in the ``clk`` domain.

.. table:: meq_slice ports

   ======================= ===== ==== ==================================================
   Port                    Dir   Bits Function
   ======================= ===== ==== ==================================================
   clk                     in    1    core clock, 1.41 GHz
   rst_n                   in    1    core reset, active low, asynchronous
   smp_data                in    192  eight samples per rail, rail r in bits 48r + 47..48r
   smp_valid               in    1    beat valid
   smp_frame               in    1    first valid beat of a frame (with smp_valid)
   eq_data                 out   128  four symbols per component, component c in 32c + 31..32c
   eq_valid                out   1    output beat valid
   eq_frame                out   1    beat that holds the estimate of the frame's first symbol
   txb_in                  in    512  transmit bus from the south
   txb_out                 out   512  transmit bus to the north, txb_in two cycles later
   rp_clk                  in    1    register port clock, 250 MHz, asynchronous to clk
   rp_rst_n                in    1    register port reset, active low, asynchronous
   rp_req                  in    1    request, four-phase
   rp_write                in    1    1 write, 0 read
   rp_addr                 in    10   word address
   rp_wdata                in    32   write data
   rp_ack                  out   1    acknowledge, four-phase
   rp_rdata                out   32   read data
   scan_en                 in    1    scan shift enable
   scan_in                 in    24   scan chain inputs
   scan_out                out   24   scan chain outputs
   ======================= ===== ==== ==================================================

2.1 Samples and output
----------------------

A beat is taken at every rising edge of ``clk`` at which ``smp_valid`` is 1, with no
stall. ``smp_frame`` is read only with ``smp_valid``. The output beat of input beat
b leaves exactly 7 cycles after it: ``eq_valid`` is ``smp_valid`` delayed by 7
cycles. While ``eq_valid`` is 0, ``eq_data`` holds the last valid output beat and
``eq_frame`` is 0. After a core reset ``eq_data`` is 0 until the first valid output
beat.

``eq_frame`` is 1 on the output beat of input valid beat floor(D/4) of each frame
(Specification, section 2.4). A frame of fewer than floor(D/4) + 1 valid beats has
no ``eq_frame`` beat.

2.2 Transmit bus
----------------

``txb_out`` is ``txb_in`` delayed by exactly two ``clk`` cycles. The transmit stages
belong to another path and are not reset, so they keep forwarding through a slice
reset.

3. Register port
================

3.1 Handshake
-------------

The register port is a four-phase request and acknowledge on ``rp_clk``. The master
raises ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` valid, and holds
them for as long as ``rp_req`` is high. The slice performs the access and raises
``rp_ack``, with ``rp_rdata`` valid for a read. The master then lowers ``rp_req``,
and the slice lowers ``rp_ack``. A new request may be raised once ``rp_ack`` is low.
``rp_rdata`` changes only when ``rp_ack`` rises and holds until the next rise. For a
write it becomes 0, and a reset also sets it to 0 (section 5).

``rp_ack`` rises at most 5 ``rp_clk`` edges after the first edge that samples
``rp_req`` high, or 6 where that edge is the first after the fall of ``rp_ack``.
Where the previous request was lowered before its ``rp_ack`` rose (section 5.4),
the slice first completes that access unanswered, and ``rp_ack`` rises at most 9
edges after the first edge that samples the new request. A sequence memory access,
or one lowered before it, can wait up to about 300 ``clk`` cycles more while a
correlation pass runs. There is no time-out.

3.2 Address map
---------------

Addresses are 32-bit word addresses. The windows are listed below.

.. table:: Address windows

   ============= ============================================= ==========
   Addresses     Contents                                      Access
   ============= ============================================= ==========
   0x000-0x0FF   control and status registers                  see 4
   0x100-0x1FF   sequence memory, word (address - 0x100)       read, write
   0x200-0x27F   tap readback, 0x200 + 32c + i                 read
   0x280-0x3FF   none                                          reads 0
   ============= ============================================= ==========

Sequence memory word b holds training symbol 4b + k in bits ``8k +: 8``, with
component j in bits ``2j +: 2`` of that byte (Specification, section 2.6).

Tap readback at 0x200 + 32c + i returns tap i = r * N + t of lane c, w[c][r][t],
sign-extended to 32 bits. Indices from 4N to 31 read 0. Writes to the readback
window and to unlisted addresses are ignored.

4. Registers
============

4.1 Register map
----------------

The control and status registers are listed below. Unlisted bits read 0 and are
ignored on writes. Unlisted addresses in 0x000-0x0FF read 0.

.. table:: Control and status registers

   ======= ========== ====== ========= =================================================
   Address Name       Bits   Reset     Function
   ======= ========== ====== ========= =================================================
   0x000   ID         7:0    N         read only: the tap count N
                      15:8   0         read only: metal revision, 0 in the base layers
                      31:16  0x4D51    read only: block code
   0x001   CTRL       0      0         train_en: capture and load training blocks
                      1      0         lms_en: pilot LMS updates in every lane
   0x002   EQ_CFG     3:0    6         out_shift
                      8:4    see 4.2   lag_offset, signed
                      15:12  8         mf_shift
                      22:16  64        pilot amplitude A
   0x003   MU         3:0    4         mu_0, step size of lane 0
                      7:4    4         mu_1
                      11:8   4         mu_2
                      15:12  4         mu_3
   0x004   BLOCKS     15:0   0         training blocks captured (passes started)
   0x005   DROPS      15:0   0         markers refused while the memories were busy,
                                       counted only with ``train_en`` at 1
   0x006   COMMITS    15:0   0         tap commits
   0x007   FRAMES     15:0   0         frame markers seen
   ======= ========== ====== ========= =================================================

ID bits 15:8 are the metal revision. Each bit is driven through kept tie cells of
both polarities, so that a change to the metal layers alone can set any value; the
base layers read 0, and each metal-only revision states its value.

Each counter counts its event within 8 ``clk`` cycles of its beat or of the
commit. The four counters saturate at 0xFFFF. A write of any value to a counter
sets it to 0. An event in the same cycle as that write is counted after it, so the
counter then reads 1.

4.2 lag_offset
--------------

``lag_offset`` is a 5-bit signed field. A value is legal when N - 1 + lag_offset is
even and D = (N - 1 + lag_offset) / 2 lies from 0 to 7. A write to EQ_CFG whose
``lag_offset`` is not legal is ignored as a whole, and the register keeps its old
value. The reset value is (N - 1) mod 2, which gives D = floor(N/2).

4.3 Configuration changes
-------------------------

EQ_CFG and CTRL are static configuration: they are written before traffic or
between frames. A change of EQ_CFG, CTRL or MU is in force in the lanes and the
correlator before ``rp_ack`` rises. A frame is in flight from its marker until the
last of these that it has: its last output beat has left the slice, its last pilot
update is written and its block is committed. Outputs, pilots and correlations of a
frame that is in flight during a change of EQ_CFG are not specified. ``train_en``
is read at each frame marker, so a block whose marker was taken with ``train_en``
at 1 completes and is committed. ``lms_en`` is read when a pilot's update is
written.

A MU write may arrive at any time. Each update uses either the old or the new step
size of its lane as a whole; which one depends on the timing of the write, and is
free.

5. Resets
=========

5.1 Lengths
-----------

``rst_n`` and ``rp_rst_n`` are asserted asynchronously and released asynchronously;
the slice synchronizes both. Both clocks must run during a reset. ``rp_clk`` may
stop while ``rp_req`` and ``rp_ack`` are low and neither reset is active. ``rst_n``
must be low for at least 16 ``clk`` cycles and at least 3 ``rp_clk`` cycles, so
that the core reset crosses into the register port's domain. ``rp_rst_n`` must be
low for at least 3 ``rp_clk`` cycles. The same lengths hold when both are low
together, in any overlap.

5.2 Core reset
--------------

A core reset returns every ``clk`` register of the slice to its reset value: the
registers of section 4, the taps, shadow taps and accumulators (0), the sample
history (0), the correlator (idle, accumulators free), the frame tracking (no frame
until the next marker), and the pipelines (``eq_valid``, ``eq_frame`` and
``eq_data`` 0). The memories keep their contents, so the training sequence
survives a core reset. The transmit bus is not reset. The register port's
handshake is cleared on both sides (section 5.4), and ``rp_rdata`` is set to 0.

A core reset acts at the fourth ``clk`` edge after the first that samples ``rst_n``
low. Output beats leave as usual until that edge, so a beat taken in the three
cycles before that first low sample or later never leaves the slice. No beat is
taken while the core is in reset. Let E0 be the first rising edge of ``clk`` at
which ``rst_n`` is sampled high. The first beat taken is the one sampled at edge
E0 + 4, and every level leaves reset on that edge, so a marker on that beat starts
a frame in every partition.

5.3 Register port reset
-----------------------

A reset of ``rp_rst_n`` alone clears the register port's handshake on both sides,
``rp_ack`` and ``rp_rdata`` (0). Traffic, taps, registers and counters are not
affected. An access has begun when the port took its request by the first
``rp_clk`` edge after ``rp_rst_n`` fell, unless an earlier access cut by a port
reset is still completing there. The port takes a request at the second edge in a
row that samples it high, or at the third where the first of them is the first
after the fall of ``rp_ack``, and behind a request lowered before its ``rp_ack``
rose only once that access has completed (section 3.1). An access that the core
side had already begun completes there, so a write that was waiting for the
sequence memory is performed. Its result is discarded, and the core side takes no
new request until it has completed.

5.4 Accesses and resets
-----------------------

No request is taken while either reset, or its synchronized copy in the register
port's domain, is active. Because both resets pass through synchronizers, an
acknowledge already under way can still rise in the first 3 ``rp_clk`` cycles of
``rp_rst_n`` or the first 4 of ``rst_n``, but only while its request is still up.
From then until the port leaves reset, ``rp_ack`` and ``rp_rdata`` are 0. The port
leaves reset at the third ``rp_clk`` edge after ``rp_rst_n`` rises, and by the
fourth after ``rst_n`` rises. An access interrupted by a reset is lost. A request
that is high when the port leaves reset, raised before or during the resets or in
the first cycle after them, is then taken as a new request at the next edge.

6. Where requests meet
======================

The outcomes where requests meet on one register or resource are listed below.

.. table:: Ordering outcomes

   ============================== ==========================================================
   Case                           Outcome
   ============================== ==========================================================
   sequence memory access during  the access waits until the pass has made its last read
   a pass                         of the sequence memory; the pass uses the contents as
                                  they stood when it began
   sequence memory access and a   the pass goes first and the access waits
   pass starting in one cycle
   tap readback against an LMS    the value is the tap as it stood at one ``clk`` edge
   update or a commit             during the access, before or after the update or commit
                                  (free), never a mix of two values
   MU write during an update      the update uses the old or the new step size, as a whole
                                  (free)
   counter write and event in     the counter reads 1 afterwards
   one cycle
   frame marker during capture    the partial block is discarded and capture restarts at
                                  address 0 with the new block (Specification, 3.4)
   frame marker while the         the marker is not captured, and DROPS counts it only
   memories are busy (pass)       with ``train_en`` at 1
   frame marker while the pass    the marker is captured as a new block
   drains or the taps load
   commit against updates in      every update of a pilot whose product stage read the old
   flight                         taps is discarded (Specification, 3.2)
   register port reset during a   the access completes in the core and its result is
   waiting access                 discarded; the next access returns its own result
   ============================== ==========================================================

7. Input conditions
===================

Every training block is used when every frame holds at least 520 valid beats
(Specification, section 3.4). A shorter frame's following block may be refused and
counted in DROPS. ``lag_offset`` is legal (section 4.2). No other condition is
placed on ``smp_valid``, which may have gaps of any length.

8. Partition ports
==================

The partition ports are listed below. Every partition input and output is
registered next to its pin. The pin edges follow the floorplan (Specification,
section 6).

.. table:: meq_lane ports

   ================ ===== ==== ====== ==============================================
   Port             Dir   Bits Edge   Function
   ================ ===== ==== ====== ==============================================
   clk              in    1    south  core clock
   rst_n            in    1    south  synchronous reset, active low
   scan_en          in    1    south  scan shift enable
   scan_in          in    4    south  scan chain inputs
   scan_out         out   4    south  scan chain outputs
   smp_data         in    192  south  samples, as at the slice
   smp_valid        in    1    south  beat valid
   pil_strobe       in    1    south  this beat holds the estimate of a pilot
   pil_bit          in    1    south  pilot bit of this lane's component (1 is -1)
   cfg_out_shift    in    4    south  out_shift
   cfg_pilot_slot   in    2    south  D mod 4
   cfg_pilot_amp    in    7    south  A
   cfg_mu           in    4    south  this lane's step size
   cfg_lms_en       in    1    south  lms_en
   tl_valid         in    1    south  tap load strobe
   tl_index         in    5    south  tap index i = r * N + t
   tl_data          in    10   south  tap value
   tl_commit        in    1    south  commit the shadow taps
   rb_index         in    5    south  readback index
   rb_data          out   10   south  readback tap, two cycles after rb_index
   eq_data          out   32   north  four output symbols
   ================ ===== ==== ====== ==============================================

.. table:: meq_corr ports

   ================ ===== ==== ====== ==============================================
   Port             Dir   Bits Edge   Function
   ================ ===== ==== ====== ==============================================
   clk              in    1    south  core clock
   rst_n            in    1    south  synchronous reset, active low
   scan_en          in    1    south  scan shift enable
   scan_in          in    4    south  scan chain inputs
   scan_out         out   4    south  scan chain outputs
   smp_data         in    192  south  samples
   smp_valid        in    1    south  beat valid
   smp_frame        in    1    south  frame marker
   cfg_train_en     in    1    south  train_en
   cfg_delay        in    3    south  D
   cfg_mf_shift     in    4    south  mf_shift
   sq_req           in    1    south  one-cycle strobe: start an access
   sq_write         in    1    south  1 write, 0 read
   sq_addr          in    8    south  word address
   sq_wdata         in    32   south  write data
   sq_ack           out   1    south  one-cycle acknowledge
   sq_rdata         out   32   south  read data, valid with sq_ack and held after it
   trn_drop         out   1    south  one-cycle strobe: a marker was refused
   trn_pass         out   1    south  one-cycle strobe: a pass has started
   tl_valid         out   1    south  tap output strobe, 4N cycles in a row
   tl_index         out   5    south  tap index
   tl_data          out   40   south  lane j's tap in bits 10j + 9..10j
   tl_commit        out   1    south  one cycle after the last tap
   ================ ===== ==== ====== ==============================================

The sequence memory protocol is a strobe pair: the top pulses ``sq_req`` for one
cycle and holds the other ``sq_`` inputs until ``sq_ack``. The correlator performs
the access once the memory is free and pulses ``sq_ack`` for one cycle. The top
sends no new request before ``sq_ack`` of the last one.
