.. ----------------------------------------------------------------------------
.. eco1.rst    ECO 1, the metal-only functional change: runs G1 to G15
.. ----------------------------------------------------------------------------

=====================================
ECO 1: per-lane LMS holds, metal only
=====================================

1. The change
=============

The change request: the host stops the pilot LMS updates of one lane while the
others keep tracking. CTRL bits 5:2 become ``lms_hold[3:0]`` (reset 0, read back
as written), lane c takes ``lms_en & ~lms_hold[c]`` as its LMS enable, and ID
bits 15:8 read 1 (metal revision 1). A held lane's training commits still load
its taps. With the bits at 0 the slice behaves as release 1.0.

The RTL, model, specification, interface and bench changes are
``eco/meq_slice_eco1.patch``; ``make eco1-src`` applies it to a copy in
``build/eco1/src`` and writes that copy's vectors, and ``make eco1-synth``
synthesizes the patched RTL (``files.synth`` of both ECO configurations). The
base's sources do not change.

2. The bench
============

2.1 Checks
----------

The bench's checks of the change were written from the patched interface and
specification, folded into existing runs (the bench may hold twelve runs):

- registers: ID reads 0x4D51_0108 at reset and later; CTRL reads 0 at reset;
  CTRL written and read back with 0x04, 0x08, 0x10, 0x20, 0x3C, 0x29, 0x16,
  0xFFFF_FFC3 (reads 0x03), 0x3F and 0.
- offsets: five steps, one frame each, holding lane 0, 1, 2, 3 and then lanes 0
  and 3, while the channel turns each step; each step reads CTRL back, all 32
  taps of each held lane (which must not move) and every third tap of the
  others (which must), and the outputs are checked every cycle. Then one frame
  of 48 pilots that starts with lane 2 held, in which CTRL is written twice
  while beats flow, to hold lanes 0 and 3 and then lane 1, so that every lane's
  bit is set or cleared within the frame. The beats around each write are
  spread out so that no update is written while the write may land. All taps
  are read back after the frame.
- commit_phase: three frames with training and LMS on, holding lanes 0 and 2,
  then 1 and 3, then all four. Each frame's commit loads every lane; the held
  lanes keep the loaded taps to the end of the frame (all 32 read back), the
  others track on from theirs (every third tap read back), and with all four
  held no update is applied.
- reset_core: CTRL written 0x3D before a core reset reads 0 after it.
- reset_port: CTRL written 0x1A (LMS on, lanes 1 and 2 held), a register port
  reset in quiet time, then two more during the pilots of a frame of 40
  pilots. CTRL still reads 0x1A after the first and after the frame, lanes 1
  and 2 keep their taps and lanes 0 and 3 track.

Four more cases were added later to reset_core, commit_phase and reset_transfer
(section 2.5), and a fifth to reset_transfer (section 2.6).

The vector generator checks each new case on the model before it writes the
vectors: the held lanes' taps stay and the others move, and a slice without
the behaviour (the write within the frame left out, the commit skipped in the
held lanes, the hold bits masked) would differ in both the tap reads and the
output components of the lanes concerned, by 126 to 326 outputs per lane.

The patched interface now says what it had left open. CTRL may be written
within a frame, and each update of a lane is applied or dropped as a whole by
the bits in force when it is written (section 2.5 gives the rest). A register
port reset leaves the hold bits and the held lanes as they are, which its
section on that reset already implied, and the patched specification says that
a held lane keeps the taps a commit loads. The model gained the hold and the
revision, and its own test the CTRL truth table and held-lane cases
(``model/test_meq_model.py`` in the patch).

2.2 Patched and base RTL
------------------------

``make eco1-bench`` runs the six changed runs on the patched RTL, where each
passes, and on the base's RTL, where each must fail. On the base RTL they fail
first at::

    registers      MISMATCH port op 0 (kind 2 addr 000) at cycle 33: read 4d510008, allowed 4d510108
    offsets        MISMATCH port op 71 (kind 2 addr 001) at cycle 3912: read 00000002, allowed 00000006
    commit_phase   MISMATCH port op 420 (kind 2 addr 001) at cycle 5055: read 00000003, allowed 00000017
    reset_core     MISMATCH port op 262 (kind 2 addr 000) at cycle 1278: read 4d510008, allowed 4d510108
    reset_port     MISMATCH port op 262 (kind 2 addr 000) at cycle 957: read 4d510008, allowed 4d510108
    reset_transfer MISMATCH port op 102 (kind 2 addr 001) at cycle 271: read 00000002, allowed 00000016

In offsets each lane's first tap mismatch falls inside its own hold step (lane
0 at op 72, 1 at op 149, 2 at op 226, 3 at op 303). In reset_port the first
mismatch of the new case is the CTRL read after the quiet-time reset, op 438
at cycle 1908 (read 00000002, allowed 0000001a). The bench reports 20
mismatches of each kind, so later ones show only in its per-lane and
per-component counts. The six runs took 6.4 s on both RTLs together, and each
run took 0.4 to 0.7 s on the patched RTL.

All twelve runs pass on the patched RTL in the simulator with the vectors of
this record, and on both routed ECO netlists (section 2.4). Before the new
cases they also passed in Verilator, where they took 13.5 s against 15.3 s
before the change; Verilator was not run again.

2.3 Mutants
-----------

``make eco1-bench-mutants`` copies the patched RTL once for each mutant in
``eco/eco1_mutants``, applies the mutant and runs the six runs on it. The run
named for the mutant must fail with a mismatch, the other runs may pass or fail
with one, and the unbroken copy must pass all six. A run that ends with
neither its pass line nor a mismatch fails the target.

The mutants and the runs that must catch them are listed below. Four of them
belong to the cases of section 2.5 and the last to that of section 2.6.

.. table:: Mutants of the patched RTL

   ======================== ================================================= ==============
   Mutant                   Behaviour broken                                  Run
   ======================== ================================================= ==============
   commit_skips_held        a held lane ignores a training commit             commit_phase
   hold_at_marker           a lane takes ``lms_hold`` only at a marker        offsets
   hold_port_reset          a register port reset clears ``lms_hold``         reset_port
   ctrl_write_drops_updates no lane takes an update for 24 cycles after a     reset_core
                            CTRL write
   lms_en_at_marker         a lane takes ``lms_en`` only at a marker          commit_phase
   hold_cut_write           a register port reset that cuts a CTRL access     reset_transfer
                            clears ``lms_hold``
   hold_core_reset          a core reset leaves ``lms_hold`` as it was        reset_core
   hold_core_cut            a core reset leaves ``lms_hold`` as it was while  reset_transfer
                            a CTRL write is open
   ======================== ================================================= ==============

Every mutant fails its own run with a mismatch. The outcome of every run on
every mutant is given below (M for a mismatch, P for the pass line).

.. table:: Runs of the ECO 1 bench on the mutants

   ======================== ========= ======= ============ ========== ========== ==============
   Mutant                   registers offsets commit_phase reset_core reset_port reset_transfer
   ======================== ========= ======= ============ ========== ========== ==============
   unbroken                 P         P       P            P          P          P
   commit_skips_held        P         P       M            M          P          P
   hold_at_marker           P         M       M            M          P          P
   hold_port_reset          P         P       P            P          M          M
   ctrl_write_drops_updates P         P       P            M          P          P
   lms_en_at_marker         P         P       M            M          M          P
   hold_cut_write           P         P       P            P          P          M
   hold_core_reset          M         P       P            M          P          M
   hold_core_cut            P         P       P            P          P          M
   ======================== ========= ======= ============ ========== ========== ==============

The first mismatches of the first three in their own runs are::

    commit_skips_held  MISMATCH cycle 5618: eq_valid 1 eq_frame 0 eq_data dedfe911d8f107f705edd9e5ee0fe7f3, expected 1 0 dedfe911deed0af705edd9e5e80decef
    hold_at_marker     MISMATCH cycle 6573: eq_valid 1 eq_frame 0 eq_data 04f5f844c19af04fb1255445d6ee5337, expected 1 0 02f4f845c29bef4fb1255445d6ed5337
    hold_port_reset    MISMATCH port op 440 (kind 2 addr 001) at cycle 1910: read 00000002, allowed 0000001a

With commit_skips_held, lanes 0 and 2 first differ 6 cycles after the commit
of the frame that holds them (cycle 5612), and lanes 1 and 3 after the next
frame's commit. With hold_at_marker, lanes 0, 2 and 3 first differ after the
first write within the frame (its window is cycles 6372 to 6522), and lane 1
at cycle 6893, after the second. With hold_port_reset, the CTRL read after the
quiet-time register port reset fails first. Lanes 1 and 2 then differ in 23
tap reads each and in their outputs from cycle 2181. The new cases of section
2.5 catch the first three as well where their runs touch the same behaviour.
The target took 22.7 s with seven mutants. With three it had failed as it must
with the reset mutant paired with registers, which passes on it, and with a
mutant that does not compile.

2.4 Gate level
--------------

``make eco1-bench-gates`` runs the six runs on the routed netlists of both ECO
tops, each linked with the routed lane and correlator netlists, on the kit's
cell models without timing (``ECO1_NETLIST_DIR`` names the build that holds
the netlists). A run that does not start or ends without its pass line fails
the target. Times are wall-clock with 4 threads and include the build.

The runs and their times are listed below.

.. table:: Gate-level runs of the ECO 1 bench

   ============== ============================= ===================================
   Run            meq_slice_eco1                meq_slice_revb_eco1
   ============== ============================= ===================================
   registers      BENCH PASS, 4.5 s             BENCH PASS, 3.9 s
   offsets        BENCH PASS, 3.9 s             BENCH PASS, 2.8 s
   commit_phase   BENCH PASS, 4.9 s             BENCH PASS, 5.4 s
   reset_core     BENCH PASS, 4.0 s             BENCH PASS, 3.9 s
   reset_port     BENCH PASS, 2.8 s             BENCH PASS, 4.1 s
   reset_transfer BENCH PASS, 1.9 s             BENCH PASS, 1.9 s
   ============== ============================= ===================================

The target took 44.2 s (55.5 s in a second run), against 35.2 to 49.5 s with
five runs. With the base
top's netlist in place of the ECO's it had failed commit_phase, and with a
folder without netlists it stopped at the first missing one. The other six
runs of the bench (workload, markers, corr_lags, seq_wait, races and counters)
also pass on both netlists with the patched testbench, in 2.0 s (seq_wait) to
21.9 s (counters) each.

2.5 Four further cases
----------------------

Four cases that the first bench left open were added to existing runs, so the
bench still holds twelve runs. reset_transfer joins the ECO's runs. The
patched interface had been silent or restrictive on each of them, so its text
now states what a user would expect, and the bench checks that text. The model
already behaved so, since it reads ``train_en`` at markers and ``lms_en`` with
``lms_hold`` when an update is written. Its own test gained a frame with two
CTRL writes (``check_ctrl_in_frame``), which failed as it must on a copy of the
model that read the enables at the product stage.

The cases, their runs and their mutants are listed below, with the section of
the patched interface that each case checks.

.. table:: Cases added to the ECO 1 bench

   ============== ======================== ================================================
   Run            Mutant                   Case (interface section)
   ============== ======================== ================================================
   reset_core     ctrl_write_drops_updates hold write among back-to-back updates (4.3)
   commit_phase   lms_en_at_marker         CTRL write within a frame that changes
                                           ``train_en`` and ``lms_en`` (4.3)
   reset_transfer hold_cut_write           register port reset during a CTRL write (5.3)
   reset_core     hold_core_reset          core reset with lanes held (5.2)
   ============== ======================== ================================================

Hold write among back-to-back updates. A frame of 780 beats runs with training
and LMS on and lane 1 held, with no gaps. At beat 610, after its commit, CTRL
is written to hold lane 2 instead, while every lane writes an update each 8
cycles. The vector generator models the write before each of the 12 updates in
its window and after the last, and writes the 13 outcomes for the cycles in
which they differ (2747 to 2905). The testbench keeps, for each output
component, the outcomes that it has matched in every cycle so far. The four
components must share an outcome, and that outcome must keep the old bits for
updates before the request and use the new ones from 4 cycles after the
acknowledge. The core reset after the frame's last beat ends the differences.
On the patched RTL the request rose at cycle 2739 and the acknowledge at 2767,
five outcomes were in time, and lanes 1 and 2 both took the new bits from the
update at edge 2757::

    free write 0: request at cycle 2739, acknowledge at 2767, in time 0000001f
    free write 0: outcomes left per component 00001fff 00000004 00000004 00001fff

Lanes 0 and 3, held in neither state, have one outcome, so a lost update shows
in them. Two changed copies of the RTL were run once to see the two shared
checks fail: with lane 2 taking its bit 16 cycles late the lanes took the write
from different updates, and with every bit 40 cycles late the outcome left
(outcome 7) fell outside the request and acknowledge.

CTRL write within a frame. Three frames of 452, 700 and 400 beats start with
CTRL 0x06 (LMS on, lane 0 held). In a gap of 180 idle cycles after pilot 12 of
the first frame CTRL is written 0x11 (training on, LMS off, lane 2 held), and
during the second frame's training block 0x22 (training off, LMS on, lane 3
held). No update is written while either write may land. The generator checks
that the taps stand still from the first write to the second, that the first
frame starts no pass and the second frame's block is committed, and that lane 3
keeps the committed taps while the others track. BLOCKS and COMMITS read 12.
A slice that missed the change of ``lms_en`` would differ in 638 to 842 outputs
of each lane concerned.

Register port reset during a CTRL write. Sixteen trials write CTRL 0x16 and then
0x29, or the reverse. The two values differ in all six bits and hold two lanes
each. ``rp_rst_n`` falls at rp_clk cycle 0 to 11 of the second write's transfer
with the request dropped, and at cycles 0, 2, 4 and 6 with it held high through
the reset. CTRL must then read the old or the new value. A last cut write of
0x26 keeps its request high, so it is taken again after the reset and its
value is known, and its holds (lanes 0 and 3) apply through a frame of 30
pilots with LMS on. On the RTL and both netlists every trial that raised its
request read the new value, because the request reaches the core side before
the reset leaves its synchronizer. The lost outcome is allowed but was not
seen.

Core reset with lanes held. The reset that ends the first case falls with lane
2 held, LMS on and updates in flight. CTRL then reads 0 and every tap reads 0.
CTRL 0x27 (training and LMS on, lanes 0 and 3 held) is written next, and in
the following frame of 700 beats the commit loads every lane, lanes 0 and 3
keep those taps and lanes 1 and 2 track, as in the model.

On the base RTL each of the three runs fails before its new case, at the
mismatches of section 2.2. Within the new cases the base RTL fails at the
first CTRL read of each (0x0B in reset_core, 0x06 in commit_phase) and at
every trial of reset_transfer. The first mismatches of the new mutants in
their own runs are::

    ctrl_write_drops_updates  MISMATCH cycle 2763: component 0 of eq_data f00ff32d follows no outcome of free write 0
    lms_en_at_marker          MISMATCH cycle 7787: eq_valid 1 eq_frame 0 eq_data fed5d3011ef6110122fae5dd01f400f1, expected 1 0 fed5d3011ef6110121fae5de00f501f1
    hold_cut_write            MISMATCH port op 116 (kind 5 addr 001) at cycle 603: after reset 1 at transfer cycle 1 (hold 0) read 00000002, allowed 00000029 00000016
    hold_core_reset           MISMATCH port op 403 (kind 2 addr 001) at cycle 2123: read 0000003c, allowed 00000000

With ctrl_write_drops_updates, components 0 and 3 differ in 139 and 135
outputs, and lanes 1 and 2 are left on different outcomes. With
lms_en_at_marker, the first frame keeps tracking after the write at cycles
7598 to 7748. It also fails the older parts of reset_core and reset_port,
where CTRL is written just after a marker. hold_cut_write fails the three
trials with the reset at cycles 1 to 3, in which the request is still open
when the reset reaches the core. hold_core_reset fails the earlier CTRL read
of reset_core first and the new case's read after the reset next (op 417,
read 00000010). Its bits have no reset at all, so registers sees them unknown.
Note that a hold bit that survives a core reset shows only in the CTRL
readback, because ``lms_en`` is 0 after the reset and the next CTRL write sets
all four bits.

The run times of two runs of each target are listed below. ``make eco1-src``
takes longer than the 20 s it took before, because the generator models the
write among updates 13 times.

.. table:: Run times with the four cases

   ============================ ========= ========== ==========================
   Target                       First run Second run Runs
   ============================ ========= ========== ==========================
   ``make eco1-src``            27.1 s    34.5 s     12 vector sets
   ``make eco1-bench``          6.4 s     6.4 s      6 runs on 2 RTLs
   ``make eco1-bench-mutants``  22.7 s    25.8 s     6 runs on 8 copies
   ``make eco1-bench-gates``    44.2 s    55.5 s     6 runs on 2 netlists
   ============================ ========= ========== ==========================

2.6 Core reset during a CTRL write
----------------------------------

The patched interface said that a core reset clears ``lms_hold`` and that an
access cut by a reset is lost, but not what a core reset leaves when it cuts a
CTRL write. Its section 5.2 now says that such a reset, at any point from the
rise of the request to the end of the handshake, leaves CTRL at 0 in all six
bits whether or not the write landed before it, and that no lane is then held
or updated unless the request is still high when the resets end and is taken
again as a new write. The RTL does so, and no check had to be listed as a miss.
The case went into reset_transfer, the run of resets at each cycle of a
transfer. In reset_core, whose generator models its write among updates 13
times, its 20,000 cycles would have added an estimated 20 s to ``make
eco1-src``.

The span of the write was taken from the RTL and the port's timing, in clk
cycles from the one in which ``rp_req`` rises on rp_clk (cycle 0). The request
reaches the core after two rp_clk and two clk stages, and the write lands near
cycle 16. ``rp_ack`` rises 5 rp_clk cycles after the request and falls 8 after
it, the core's acknowledge falls 3 clk cycles later, and the port's copy of it
falls 10 rp_clk cycles after the request, in cycle 56 or 57 by the phase of the
clocks. Only then can the port take a new request, so the span is cycles 0 to
57.

The port gained an operation that raises a CTRL write and drives ``rst_n`` low
at the k-th clk edge after the request rises (k = 0 with it) for
``core_reset_rp_cycles`` periods of rp_clk, 12 ns, which 16 clk and 3 rp_clk
edges sample. A request still waiting at the reset's first rp_clk edge is
lowered there, so the write is never taken again. ``rp_ack`` must be 0 from
the fourth rp_clk edge of the reset and at its end. The last trial must start
its reset two rp_clk edges after ``rp_ack`` fell, which shows that the trials
reach past the handshake. Each of the 59 trials (k = 0 to 58) writes CTRL 0x16
or 0x29 and reads it back, cuts a write of the other value, reads all eight
registers and then runs a frame of 292 beats with 4 pilots. The two values
differ in all six bits and hold two lanes each. The generator models each cut
write as landing just before its reset, and checks that CTRL then reads 0 and
no pilot update is applied. A slice that kept the written ``lms_en`` and holds
through the reset would read them back in every trial, and differ in 1276
outputs of lanes 1 and 3 after the writes of 0x16. The model's own test gained
a CTRL write landing in each cycle around a core reset
(``check_ctrl_core_reset``), which failed as it must on a copy of the model
whose reset kept the holds.

The case, its mutant and its results are listed below.

.. table:: Core reset during a CTRL write

   ============== =================================== ============= ======================================
   Run            Case and checks                     Mutant        Results
   ============== =================================== ============= ======================================
   reset_transfer 59 core resets, in clk cycles 0 to  hold_core_cut patched RTL: pass, 0.5 to 0.7 s. Base
                  58 of a CTRL write: CTRL 0 and the                RTL: fails at the first readback (0x02
                  other registers at reset after                    for 0x16). Mutant: fails in 4 trials,
                  each, no update in the frame                      and no other run fails. Both netlists:
                  after, rp_ack 0 from the fourth                   pass, 4.6 to 6.3 s
                  rp_clk edge of the reset
   ============== =================================== ============= ======================================

The trials with the reset in cycles 0 to 13 saw no acknowledge. From about cycle
11 the write landed before the reset reached CTRL, so two or three of them cut
a write that had landed without its acknowledge. From cycle 14 ``rp_ack`` rose,
at cycle 31 as the bench samples it, within the reset up to trial 28 and before
it after that. From trial 48 it had also fallen before the reset. CTRL read 0
after every trial on the RTL and both netlists::

    core reset in clk cycle 13 of CTRL write 16: no acknowledge
    core reset in clk cycle 14 of CTRL write 29: rp_ack rose in cycle 31, fell in 37
    core reset in clk cycle 58 of CTRL write 29: rp_ack rose in cycle 31, fell in 48

On the base RTL reset_transfer now fails first in this case, at the readback
of 0x16 before the first cut, and then at every ID read. Its CTRL reads after
the resets pass there, because a core reset clears the base's two bits as well.
hold_core_cut keeps the holds through a core reset while the synchronized
request of a CTRL write is high. It fails the trials with the reset in cycles
9 and 10, which keep the old holds, and 14 and 15, which keep the written ones.
In the others the request falls before the reset ends. It passes the other
five runs of the ECO and the other six runs of the bench, and it passed
reset_transfer without this case. hold_core_reset now fails reset_transfer too::

    base RTL         MISMATCH port op 102 (kind 2 addr 001) at cycle 271: read 00000002, allowed 00000016
    hold_core_cut    MISMATCH port op 203 (kind 2 addr 001) at cycle 3465: read 00000028, allowed 00000000
    hold_core_reset  MISMATCH port op 104 (kind 2 addr 001) at cycle 306: read 00000014, allowed 00000000

The case runs before the older trials of reset_transfer, so their op numbers
and cycles have moved since section 2.5: hold_cut_write now fails first at op
765, cycle 21312, in the same trial.

The port's two checks were seen to fail once: with the sweep ended at cycle 50
the last trial reported that its reset started inside the handshake, and with
``rp_ack`` allowed only to the first rp_clk edge the trials from cycle 14
failed. All twelve runs pass on both netlists with the new testbench
(counters took 21.3 s). The run times are listed below, with those of section
2.5 for comparison.

.. table:: Run times with the core reset case

   ============================ ============ ================== ====================
   Target                       Section 2.5  With this case     Runs
   ============================ ============ ================== ====================
   ``make eco1-src``            27.1, 34.5 s 28.6, 27.8 s       12 vector sets
   ``make eco1-bench``          6.4, 6.4 s   6.0, 5.4, 5.4 s    6 runs on 2 RTLs
   ``make eco1-bench-mutants``  22.7, 25.8 s 24.9, 23.0, 25.0 s 6 runs on 9 copies
   ``make eco1-bench-gates``    44.2, 55.5 s 39.0, 42.3, 44.4 s 6 runs on 2 netlists
   All twelve runs, patched RTL 5.5 s        4.9, 5.7 s         one after another
   ============================ ============ ================== ====================

The sign-off command's function checks of the ECO (``--only
lock,design,bench,coverage,mutants``) pass in this build, which has no layout:
design, bench (16 items, the twelve runs simulating for 5.2 s against the
40 s allowed), coverage (536 of 536 lines, 161 of 161 branches) and mutants
(30 of 30, and 19 of 20 in control logic, in 381 s). Lock was not applicable
there, for want of the shared lock folder, and the verdict is PARTIAL.

2.7 Cases of release 1.5
------------------------

Three cases were added to reset_transfer, after its earlier trials, whose
ops and cycles are unchanged. The patched interface now states both new
outcomes in its sections 5.2 and 5.3.

- A CTRL write lost to a register-port reset (3 trials). The request rises at
  the ``rp_clk`` edge where ``rp_rst_n`` falls, or one edge later, and falls
  before the reset ends. No ``rp_ack`` may follow, CTRL must read its old
  value (0x3C or 0x14, ``lms_en`` 0 with lanes held), a frame with 4 pilots
  after each trial must take no update, and every tap must read back as the
  model says. A request raised one edge before the reset is performed, as the
  earlier trials show, so this is the only timing in which the slice loses a
  cut write.
- A CTRL write whose request stays high through a core reset (7 trials). The
  request is raised during the reset, at the edge where it ends (the port
  first sees it in the first cycle after), or 0 to 4 ``rp_clk`` cycles before
  it. The write must be acknowledged after the reset, CTRL must hold the
  written value in all six bits and the other registers their reset values,
  and in the frame after, held lanes keep their taps and free lanes track.
- The sweep of section 2.6 at four more phases. The earlier 59 trials run with
  the clocks' free phase; four more sweeps of 59 raise every request at an
  ``rp_clk`` edge 92, 272, 452 or 632 ps before a ``clk`` edge, by the choice
  of edge, with the clocks unchanged.

Each case has a mutant of its own. ``port_cut_write_taken`` raises the port's
request from the ``rp_req`` pin instead of its register, and is caught by the
two trials whose request rises with the reset (the third cannot see a boundary
moved by one edge). ``hold_reset_late`` lets the hold bits leave reset 32 clk
cycles after the rest of CTRL, and is caught in 7 of 7 trials. Both pass the
other five runs. ``hold_core_cut`` is caught at every phase, as listed below.

.. table:: Trials of 59 that catch hold_core_cut, by phase

   ================ ======== ==========================
   Phase            Trials   Clk cycles of the trials
   ================ ======== ==========================
   Free             4        9, 10, 14, 15
   92 ps            5        10, 11, 14, 15, 16
   272 ps           5        9, 10, 14, 15, 16
   452 ps           5        9, 10, 14, 15, 16
   632 ps           4        9, 10, 14, 15
   ================ ======== ==========================

A scan of all 71 reachable phases (2 to 702 ps in 10 ps steps, outside the
bench) caught it in 4 or 5 trials at each, and the unbroken RTL passed every
one. On the patched RTL ``make eco1-bench`` passes its 6 runs and each fails
with a mismatch on the base RTL (reset_transfer first at op 102). ``make
eco1-bench-mutants`` passes the unbroken copy on all runs and catches all ten
mutants by their named runs. ``make eco1-bench-gates`` passes all 12 runs on
release 1.4's ECO 1 netlists (reset_transfer 15.4 and 14.8 s) and again on
those of run N1 (sign-off run W10's own checks). reset_transfer now takes
108,237 cycles and 4,000 ops, so the bench's limits rose to 32,768 stimulus
lines and 8,192 ops, and ``make eco1-src`` takes about 38 s.

2.8 Not tested
--------------

- hold_core_cut shows only in the CTRL readback, one mismatch for each trial
  that catches it, since ``lms_en`` is 0 after the reset.
- In each trial whose request is held through a core reset, the barrier cycle
  and the 5 cycles after it are not checked, because the reset comes while the
  stimulus is stalled there.
- The phase of the clocks is set only to a 10 ps grid, since the simulator runs
  the clk half-period at 355 ps. Stretching ``rp_clk`` instead made the
  gate-level run about 50 times slower.
- ``hold_reset_late`` is a fault written for the test (a 32-cycle delay), not a
  likely slip.
- The interface's exact bound on the write among updates. The testbench takes
  the request and the acknowledge at the ``clk`` edge after they rise, so its
  bound may be one cycle off.
- The netlists with timing: the gate-level runs are zero-delay, and the mutants
  are of the RTL only.

3. The flow
===========

``flow/eco1.tcl`` runs on a copy of a routed top (``make eco1`` on the base and
on revision B). It computes no patch from the netlists: it finds the signals
that the change reads by query and builds the cones of the patched RTL from
spare cells:

- The CTRL write enable and its complement are the nets that both CTRL
  registers' next-state gates read, one the other's inverse; which of the two
  is the enable is decided by evaluating the cells of its cone with the core
  reset asserted. The core reset register, the access data and address
  registers and the read-data registers are found by name.
- Each ``lms_hold`` bit is a spare scan flop whose own mux is the enable mux: SE
  takes the write enable (true under reset), SI the written value (not reset
  and the data bit) and D the held value. It is clocked from the clk leaf of the
  nearest ordinary register. Such a flop is on no scan chain.
- Address 1 is decoded from spares (AO22 and AO21 with their B inputs left on
  the tie serve as AND gates), and the decode is evaluated through its cells
  for all 256 addresses before routing.
- Each read-back gate (an OR2x2, AO21 or AO22) stands beside its read-data
  register, in series with that register's late base input.
- Each lane gate (an AND2x2) stands beside the lane's ``cfg_lms_en`` pin and
  takes the base's enable there; wires past 60 um get spare repeaters.
- ID bit 8 moves from ``u_metal_rev.g_bit[0].u_low`` to ``.u_high``.

Only the nets whose pins changed lose their wires; the router rebuilds them
with the rest in place. Fill and every cell stay: the script fails on any
added, removed, moved, resized or turned instance, on router DRC, antenna or
wiring faults, unrouted nets, and setup or hold misses, and writes the final
database, DEF, netlist and SPEF. ``flow/def_layers.py`` then lists the layers
whose shapes differ from the start's DEF, and the GDS is merged.

4. Closure, runs G1 to G15
==========================

The first runs took the spares nearest each load and missed setup by up to
274 ps. What each run showed and what the next changed:

- G1: the new loads of the write enable, the address decode and the reset
  made their base drivers slow (slew to 435 ps): shared signals reach the
  change through one spare buffer beside their driver.
- G2 to G4: a long inverter of the enable and far read-back gates: the
  read-back gates are taken first and nearest; the enable mux reads no
  inverted enable.
- G5 to G7: the base netlist's enable decode is an OA21 of complemented terms,
  so the first query took the complement of the enable and a wrong address
  decode; the gate-level bench failed (ID read 0x4D51_013C). The enable is now
  chosen by evaluating its cone under reset, and address 1 is decoded from
  spares and evaluated for every address.
- G8 to G10: the hold registers far from their lanes missed the lanes' input
  budgets by up to 146 ps: repeaters every 60 um; the scan mux as the enable
  mux, which takes the enable to one pin.
- G11 and G12: one hold register was clocked from an rp_clk leaf (a name match
  that took both clocks); only ``clknet_leaf_N_clk`` leaves now count. Spares
  were exhausted near the register block: drives come from any cluster, and
  the bits whose lanes lie farthest take their spares first.
- G13: the written value went through the true reset, which arrives late: it is
  made beside the flop from the reset register's QN.
- G14 (commit 5fc7e41): met at the router. Its revision B top then failed
  sign-off's slew check at one pin (323.6 ps against 320): a read-back AND
  stood 75 um from the inverter that drove it, because the repeater step was
  measured to the OR2 beside the register and not to the AND. A first mend
  (repeaters every 40 um) took more spares than the block had near it and
  missed setup by 33.5 ps; run G15 measures the step to the gate that reads the
  wire, every 60 um.
- G15 (the commit that adds this record): met on both tops. Two tries for
  fewer masks had failed on the way: the router's top layer at M5 routes anew
  every net with wire above it (10,040 violations), and global-route guides
  held to M2 to M4 with the touched nets routed first did not keep the router
  off M5 to M7.

5. Figures of run G15
=====================

=============================== ============================ ============================
Figure                          base top (meq_slice_eco1)     revision B (meq_slice_revb_eco1)
=============================== ============================ ============================
Spares used                     34 of 492                     34 of 492, the same cells
Nets routed again               69                            69
Cells added, moved, resized     0                             0
Setup WNS / TNS, SS (router)    +8.8 ps / 0                   +7.9 ps / 0
Hold WNS, FF (router)           +12.9 ps                      +12.8 ps
Slew and load misses            0                             0
Router DRC, antennas, wiring    0, 0, 0                       0, 0, 0
Layers changed                  M1 to M7, V1 to V6            M1 to M7, V1 to V6
Layers kept                     M8, V7, V8, M9, all cells     M8, V7, V8, M9, all cells
Nets changed on M2              72 (3 neighbours moved)       70 (1 neighbour moved)
Flat timing, SS setup / FF hold +6.5 / +7.4 ps, TNS 0          +2.7 / +7.6 ps, TNS 0
=============================== ============================ ============================

A metal-only revision built this way remakes 13 masks: M1 to M7 and V1 to
V6. The spares used are listed with their functions and connections in
``build/meq_slice_eco1/eco1_spares.csv`` (handed off as
``meq_slice_eco1_eco1_spares.csv``): eight for the address decode, two
buffers of shared signals, four flops, four inverters, four written-value
gates, four read-back gates (one with its AND), four lane gates and three
repeaters.

5.1 Run G16 on the top of release 1.4
-------------------------------------

Release 1.4 rebuilt the base top with a new supply grid (run Q3,
``power_window.rst``), so ``make eco1`` ran the same script again on the new
base top and on revision B made from it (run E11). The ECO's figures are listed
below, with G15's.

.. table:: ECO 1 on the base and revision B tops, G15 against G16

   ============================= ================= =================
   Figure                        G15               G16
   ============================= ================= =================
   Spare cells used              34 on each top    33 on each top
   Nets routed again             69 on each top    68 on each top
   Masks remade                  13 (M1 to M7,     13 (M1 to M7,
                                 V1 to V6)         V1 to V6)
   Setup WNS at SS, base / B     +8.8 / +7.9 ps    +8.9 / +8.8 ps
   (router)
   Hold WNS at FF, base / B      +12.9 / +12.8 ps  +18.2 / +18.2 ps
   (router)
   Router DRC, antennas, wiring  0, 0, 0           0, 0, 0
   Flat timing, SS / FF, base    +6.5 / +7.4 ps    +6.5 / +11.0 ps
   ============================= ================= =================

``flow/def_layers.py`` compared each ECO's final DEF with its start: 406,822
components on the base top and 406,824 on revision B's, none changed, and the
same 13 layers changed as in G15, M1 to M7 and V1 to V6. The frozen tables'
exceptions name the spare flops that G16 took (``flow/eco1_configs.py``). The
equivalence proofs against the patched RTL and against the start, the spare
reports, the target check and flat timing passed on both tops (runs K9 and
X9); sign-off's figures are those of W9 (``signoff_levels.rst``, section 12).

5.2 Run G17 on the top of release 1.5
-------------------------------------

Release 1.5 rebuilt both correlators and both tops on the memory scaling (run
N3, ``memory_timing.rst``), so ``make eco1`` ran on the new base top and on
revision B made from it. The unchanged script missed setup by 29.5 ps (TNS
-102.8 ps) in its own check at SS, on the SE pins of the four hold registers.
The CTRL write enable leaves the base's INVx1 at 823.9 ps, behind the core
reset register, which the tree clocks at 351 ps, and four buffers of the
reset's fan-out; one spare AND2x2 then drove all four SE pins, 29 fF, in 149 ps
with a 228 ps edge, and the SE check took 78 ps of it::

   4.9   77.0   45.5  823.9 ^ _06236_/Y (INVx1_ASAP7_75t_R)
  28.8  227.7  149.0  972.9 ^ spare_08_and2x2_1/Y (AND2x2_ASAP7_75t_R)
        228.9    9.9  982.8 ^ spare_38_sdfhx1_0/SE (SDFHx1_ASAP7_75t_R)
              -78.2  953.3   library setup time
                     -29.5   slack (VIOLATED)

The ways to drive those pins were tried once each, on the same base top, by
the ECO's own check.

.. table:: ECO 1's enable drive on the top of run N3 (setup WNS at SS, router)

   ===================================================== ============ ======================================
   Drive of the four SE pins                             Setup WNS    Result
   ===================================================== ============ ======================================
   One spare AND2x2 beside the driver (release 1.4)      -29.5 ps     the 228 ps edge above
   A spare AND2 or OR2 for each pin, beside the driver   -20.8 ps     the fourth spare lay far off and
                                                                      loaded the INVx1 to a 201 ps edge
   One spare beside the driver, a spare for each pin     -53.3 ps     one stage more, and the second-level
   beside it                                                          spares again far off
   The same, each register on the latest clock leaf      -63.0 ps     no gain in the capture clock
   within 25 um
   A spare NAND2 or NOR2 for each pin on the enable's    -44.4 ps     x1 drives on long wires
   complement
   Hold registers in the cluster of their read-data      -27.5 ps     SE wires shorter, the rest as before
   register (none of the way to the lane)
   **Two AND2x2 beside the driver, two pins each**       **-3.1 ps**  SE paths +8.4 ps; the worst path is
                                                                      the base's into ``u_corr/sq_addr[1]``
   ===================================================== ============ ======================================

The last is kept. Its worst path is not the change's: the address-1 decode
taps the access address registers' QN, and its wires to the spare clusters
slow the base's path into ``u_corr/sq_addr[1]`` from +45.0 ps to -3.1 ps
(``sq_addr[5]`` -2.4 ps). On revision B's top the ECO ends at -2.5 ps on
``sq_addr[5]``. Sign-off's timing of both ECO 1 tops passes (``--only
timing``, each with its own ``--out``: 36 of 36 slack items), where it reads
the partitions through their views; flat timing through the partitions reads
-4.7 ps (TNS -9.0 ps) on the base top. The ECO's check now reports a slack miss
as open where ``signoff/pending`` lists it under ``flow_<folder>_<figure>``, as
the flow gate does, and writes its results; it failed first with the miss not
listed. Both misses and the flat-timing miss stand there. Moving the decode's
taps off the QN nets (a spare beside each register) was not tried: it would add
a stage to the read-back paths, whose worst has 15.1 ps.

The ECO took 35 spare cells and routed 69 nets again on each top, and changed
no cell: ``flow/def_layers.py`` found 0 of 413,704 components changed on the
base top and 0 of 413,702 on revision B's, and the same 13 layers changed, M1
to M7 and V1 to V6. The router read +12.9 ps of hold at FF on both, with no
DRC, antenna or wiring fault. The frozen tables name the spare flops that G17
took (``flow/eco1_configs.py``). Sign-off's figures are those of run W10.

6. Proofs and checks
====================

- The routed netlist against the patched RTL (``make equiv-meq_slice_eco1``,
  and ``-revb_eco1``): EQUIVALENT, exit 0, both.
- The routed netlist against its start, registers paired
  (``make equiv-meq_slice_eco1-start``): 9,158 compare points compared; the 17
  that differ are the four lanes' ``cfg_lms_en``, the next state of read data
  2 to 5 and 8, and the clock and next state of the four spare flops taken;
  all others proved equal. ``tools/eco_points.py`` passes only on exactly that
  set; it failed as it must on an empty points list (17 points outside) and
  without the spare record (8 points outside).
- Sign-off's frozen check passes on both ECO tops: ports, placement, base
  layers (cells and fill in place), pins, pin order, outline, the clock tree
  with the four spare flops as its only new sinks, and M8, V8 and M9 unchanged.
- Target check of both ECO tops: every target passes
  (``make check-targets-eco1``).

7. Weaknesses
=============

- 13 masks change, not few: the router does not keep a rerouted net to the
  guides' layers (section 4).
- The four hold registers are on no scan chain: their scan muxes serve as the
  enable muxes. Stuck-at faults in them are seen only through function.
- The top's spares near the register block did not suffice for the closest
  choice, so some gates come from clusters 30 to 40 um away and two wires need
  repeaters. A register block that expects changes would want a denser spare
  share than the specification's 1%.
