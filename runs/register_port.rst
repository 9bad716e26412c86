.. ----------------------------------------------------------------------------
.. register_port.rst    Register port requests across resets, runs V1 to W11
.. ----------------------------------------------------------------------------

=====================================================================
Register port requests across resets, runs V1, E13, G18, X11 and W11
=====================================================================

1. Cause
========

The rp_clk side of the register port (``meq_slice_port_rp``) raised
``request_level`` on ``request_pin``, the copy of ``rp_req`` registered one
``rp_clk`` cycle earlier, and loaded the access word from the pins at that same
edge. A request whose ``rp_req`` had fallen at that edge was therefore taken with
whatever fields were then on the pins. While it waited, the port raised
``rp_ack`` and loaded ``rp_rdata`` on the synchronized acknowledge alone, so the
acknowledge of an access that the master had lowered answered the master's next
request. Two cases showed it:

- A request raised inside a reset took the acknowledge of the access that the
  reset had cut. With ``rp_rst_n`` falling one or two cycles before that
  acknowledge, ``rp_ack`` rose at the second edge of the reset with ``rp_req``
  low, and the read that the master raised next was answered with the write's
  result (0) and never performed.
- A request kept up after its acknowledge through a reset was taken again when
  the resets ended. A master that lowered it one to seven cycles later had its
  next read answered with the old ID read's data, or had the free fields on the
  pins performed as a write.

2. Mend and test
================

The port now takes a request only while ``rp_req`` is high at the edge as well
as one cycle before. A new register, ``request_held``, records that ``rp_req``
has stayed high since the request was taken, and ``rp_ack`` and ``rp_rdata``
rise only while it is set and ``rp_req`` is still high. Otherwise the core
side's acknowledge completes the four-phase handshake unanswered, and the port
goes idle once it falls. Interface 5.4 says that an acknowledge under way rises
only while its request is still up.

The testbench's ``reset_transfer`` run now also drives both cases at each reset kind
(``rp_rst_n``, ``rst_n``, both), with the reset falling at every ``rp_clk``
cycle from the request to three or five cycles past its acknowledge, and the
master lowering its request at each of the first eight cycles after the resets
end. An acknowledge watch fails any ``rp_ack`` that rises with ``rp_req`` low,
at the first edge of a request, or for a request raised in a reset less than
two edges after it. Every read is checked against the register's value, and a
write from fields driven while ``rp_req`` was low fails the next read.

The trials were first a run of their own, which sign-off's design check refused
(13 runs, at most 12), so they joined ``reset_transfer``, whose subject they
share. The figures below are of the run of its own (507 trials) and of
``reset_transfer`` with them.

.. table:: The trials on the port before and after the mend

   ====================== ============== ============== ===================
   RTL                    Own run        reset_transfer Verilator (bench)
   ====================== ============== ============== ===================
   before the mend        FAIL, 255 of   FAIL, 408      not run
                          507 trials     mismatches
   after the mend         PASS           PASS           PASS, 12 runs
   ====================== ============== ============== ===================

Before the mend, case 1 failed at k = 3 for every reset kind and every drop
cycle (rp_ack at reset edge 2 with rp_req low), and wherever the master dropped
its read 3 to 6 cycles after the resets; case 2 failed at drop cycles 3 to 6,
with MU written as 0xD00D from the free fields (cycle 3) or the MU read answered
with 0x4D510008 (cycles 4 to 6)::

   MISMATCH port op 56 (kind 9 addr 003) at cycle 175: rp_ack rose at an rp_clk edge with rp_req low
   MISMATCH port op 492 (kind 10 addr 003) at cycle 1047: register reads 0000d00d after reset 1, expected 0000e2e1
   MISMATCH port op 494 (kind 10 addr 003) at cycle 1051: read after the held ID read returned 4d510008, expected 0000e2e1

The first whole sign-off of the top failed its gate-level runs of
``reset_transfer`` on the synthesized and the final netlist, at every trial
whose master lowered its held read three edges after the resets::

   fail synth/test=reset_transfer: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH
   port op 592 (kind 10 addr 003) at cycle 1247: read after the held ID read returned 0000d00d, expected 0000e2e1

The master changed the free fields at the same edge as it lowered ``rp_req``,
the edge at which the port takes the request taken again after the resets. In
the gate-level runs, which have no delays, the port's gated word register is
clocked a step after its other registers and took the new fields. A master's
outputs change after its clock edge, so the fields now change half a cycle
after ``rp_req`` falls. The run still fails on the port before the mend (MU
written with 0xD00D) and passes after it, and the gate-level runs of the base
top and of ECO 1 then passed 24 of 24.

The simulator and Verilator place some acknowledges one edge apart and differ
on whether a write cut one cycle into an ``rp_rst_n`` lands; the test allows
both, as interface 5.3 does. ECO 1's mutant ``port_cut_write_taken`` raised
the request from the pin in place of its register; it now drops the register
from the mended take, and ``reset_transfer`` still fails on it.

3. Layouts (run V1)
===================

The mend adds one register to the top. Both tops were laid out again from
synthesis at both grades; the partitions' layouts are unchanged and their
final DEFs equal run N3's byte for byte.

.. table:: Tops of run V1 against run N3

   ============ ======= ======= ======== ======== ======== ============
   Top          Run     Cells   GR WNS   Route    Route    Final DEF
                                / ovfl   WNS/hold overflow (SHA-256)
   ============ ======= ======= ======== ======== ======== ============
   meq_slice    N3      15,225  -33.9/2  11.0/12.9 4       f6ec7e87
   meq_slice    V1      15,430  -6.9/4   10.6/18.0 0       32e62da2
   1.5 GHz top  N3      14,678  -13.7/20 15.0/18.1 17      f260d032
   1.5 GHz top  V1      15,902  -2.6/19  8.6/18.1  27      323cb74f
   ============ ======= ======= ======== ======== ======== ============

Utilization is 80.99% and 80.83%. Every global-route overflow is in the south
channel, one track over the reserve on edges with free tracks, and detailed
routing is clean on both. The 1.5 GHz top's route-stage figure rose from 17 to
27 tracks (at most 3 on one edge) and stands in ``signoff/pending`` with its
other rows.

4. Revision B and ECO 1 (runs E13 and G18)
==========================================

The scripts ran unchanged on the new base top. Revision B's repair resized one
buffer and moved no cell (0.01% of 15,430, limit 456): +17.6 ps setup and
+17.9 ps hold by the router's extraction. Its frozen table now excepts the
``eq_`` ports alone.

ECO 1 used 35 spares and routed 70 nets on both tops, with 0 of the
components changed and the same 13 masks (M1 to M7, V1 to V6). Its own check
reads +9.8 ps setup and +15.2 ps hold on both, so the rows of its miss of
release 1.5 (-3.1 and -2.5 ps into ``u_corr/sq_addr``) are gone. It took two
other spare flops than before, which the ECO 1 configurations now list.

.. table:: Final DEFs of the ECOs (SHA-256, first 8 digits)

   =================== ========= =========
   Layout              N3 base   V1 base
   =================== ========= =========
   revision B          58a2b172  6e6f1416
   ECO 1               65a17035  8d76243a
   revision B, ECO 1   6171a035  f6bcd2d4
   =================== ========= =========

5. Flat timing and targets (runs X11 and K11)
=============================================

.. table:: Flat timing of every top, run X11 (ps)

   =================== ========== ========== ==========
   Top                 Setup SS   Hold FF    Result
   =================== ========== ========== ==========
   base                +6.4       +8.6       PASS
   revision B          +6.4       +8.6       PASS
   ECO 1               +6.4       +8.6       PASS
   revision B, ECO 1   +6.4       +8.6       PASS
   1.5 GHz             +6.5       +9.0       PASS
   =================== ========== ========== ==========

Shift mode reads +8.8 ps of hold at FF on the base tops. Flat hold at FF was
+1.2 ps on the transmit bus's input at release 1.5; the new top's hold repair
left +8.6 ps. The target check passed at every set (utilization 63.44% and
63.35% in the base partitions, 61.35% and 61.54% in the grade's, SLVT 0% in
the base).

6. Pending rows
===============

Flat timing's results section keyed its exemption on the top's folder alone:
once ``flat_timing_<folder>`` was listed, every slack miss of that top was
reported as open, hold misses of any size in either mode included. The flow
gate and ECO 1's own check accepted any value of a listed figure. Now:

- A row's text begins with its figure, and a measured figure worse than it
  fails the flow gate and ECO 1's check.
- A flat timing row is ``flat_timing_<folder>_setup_<mode>_<corner>``, and its
  text gives the figure and the endpoints (``-4.7 ps into u_corr/*sq_addr*``).
  A setup miss is open only where it is no worse and every failing endpoint
  matches. Every hold miss fails.

``make check-pending`` runs the rules on set inputs and on every committed row.
It fails the three invented misses that the old section reported as open (hold
-25.0 ps in shift at FF, hold -3.0 ps in func at FF, setup -60.0 ps in func at
SS), a listed hold row, a miss outside the listed endpoints, a figure worse
than its row and a row without its figure. It failed on the committed list
while that still held the old flat timing rows. The old flow gate, run in its
place, passes three of its cases that must fail (an overflow over its row, a
slack worse than its row, and a row without its figure). The old flat timing
script was not run on the invented misses, since its rule had no procedure of
its own to call.

7. Sign-off (run W11)
=====================

W11 is ``signoff run signoff/LEVEL.toml --record -j 8`` at every configuration,
one at a time, on the layouts above, from 14:16 to 16:41 UTC on 2026-12-26
(``signoff_levels.rst``, section 16). Every run ended in SIGNOFF PASS.

.. table:: Sign-off of run W11

   =================== ======== ========= ======== ============ =========
   Configuration       Checks   Setup SS  Hold FF  IR VDD/VSS   Power, mW
                       passed   (ps)      (ps)     (%)
   =================== ======== ========= ======== ============ =========
   meq_lane            27       +9.2      +11.1    0.44 / 0.45  25.79
   meq_corr            28       +17.2     +8.9     0.61 / 0.94  33.47
   meq_slice           29       +19.2     +17.9    1.08 / 1.05  158.62
   revision B          30       +26.3     +17.9    1.08 / 1.05  158.75
   ECO 1               30       +12.9     +17.9    1.08 / 1.05  158.65
   revision B, ECO 1   30       +12.9     +17.9    1.08 / 1.05  158.78
   meq_lane_1500       27       +8.7      +9.0     0.50 / 0.51  25.64
   meq_corr_1500       28       +13.2     +13.4    0.59 / 0.88  35.39
   meq_slice_1500      29       +16.5     +17.0    1.06 / 1.10  159.52
   =================== ======== ========= ======== ============ =========

The partitions' figures equal W10's. The base top's setup rose from +16.8 to
+19.2 ps and its hold from +12.9 to +17.9 ps, and its power from 157.28 to
158.62 mW with 6.7% more cell area (2,308 against 2,163 um2), which was not
traced to its cells. ECO 1 passes with +12.9 ps where W10 read +11.5 and +11.3 ps. The
project's own checks (``make signoff``'s list at both grades, the flow gate
and the floorplan check) then all passed in the repository's build on the same
layouts. Not run: the release bars.
