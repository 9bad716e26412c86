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

The vector generator checks each new case on the model before it writes the
vectors: the held lanes' taps stay and the others move, and a slice without
the behaviour (the write within the frame left out, the commit skipped in the
held lanes, the hold bits masked) would differ in both the tap reads and the
output components of the lanes concerned, by 126 to 326 outputs per lane.

The patched interface now says what it had left open: CTRL may be written
within a frame when only ``lms_hold`` changes, and each update of a lane is
then applied or dropped as a whole by the bits in force when it is written. It
also says that a register port reset leaves the hold bits and the held lanes as
they are, which its section on that reset already implied, and the patched
specification that a held lane keeps the taps a commit loads. The model gained
the hold and the revision, and its own test the CTRL truth table and held-lane
cases (``model/test_meq_model.py`` in the patch).

2.2 Patched and base RTL
------------------------

``make eco1-bench`` runs the five changed runs on the patched RTL, where each
passes, and on the base's RTL, where each must fail. On the base RTL they fail
first at::

    registers     MISMATCH port op 0 (kind 2 addr 000) at cycle 33: read 4d510008, allowed 4d510108
    offsets       MISMATCH port op 71 (kind 2 addr 001) at cycle 3912: read 00000002, allowed 00000006
    commit_phase  MISMATCH port op 420 (kind 2 addr 001) at cycle 5055: read 00000003, allowed 00000017
    reset_core    MISMATCH port op 262 (kind 2 addr 000) at cycle 1278: read 4d510008, allowed 4d510108
    reset_port    MISMATCH port op 262 (kind 2 addr 000) at cycle 957: read 4d510008, allowed 4d510108

In offsets each lane's first tap mismatch falls inside its own hold step (lane
0 at op 72, 1 at op 149, 2 at op 226, 3 at op 303). In reset_port the first
mismatch of the new case is the CTRL read after the quiet-time reset, op 438
at cycle 1908 (read 00000002, allowed 0000001a). The bench reports 20
mismatches of each kind, so later ones show only in its per-lane and
per-component counts. The five runs took 4.1 s on both RTLs together.

All twelve runs pass on the patched RTL in the simulator with the vectors of
this record. Before the new cases they also passed in Verilator, where they
took 13.5 s against 15.3 s before the change; Verilator was not run again.

2.3 Mutants
-----------

``make eco1-bench-mutants`` copies the patched RTL once for each mutant in
``eco/eco1_mutants``, applies the mutant and runs the five runs on it. The run
named for the mutant must fail with a mismatch, the other runs may pass or fail
with one, and the unbroken copy must pass all five; a run that ends with
neither its pass line nor a mismatch fails the target.

.. table:: Mutants of the patched RTL

   ================= ============================================= ============
   Mutant            Behaviour broken                              Run
   ================= ============================================= ============
   commit_skips_held a held lane ignores a training commit         commit_phase
   hold_at_marker    a lane takes ``lms_hold`` only at a marker    offsets
   hold_port_reset   a register port reset clears ``lms_hold``     reset_port
   ================= ============================================= ============

Each mutant fails its own run and passes the other four. The first
mismatches are::

    commit_skips_held  MISMATCH cycle 5618: eq_valid 1 eq_frame 0 eq_data dedfe911d8f107f705edd9e5ee0fe7f3, expected 1 0 dedfe911deed0af705edd9e5e80decef
    hold_at_marker     MISMATCH cycle 6573: eq_valid 1 eq_frame 0 eq_data 04f5f844c19af04fb1255445d6ee5337, expected 1 0 02f4f845c29bef4fb1255445d6ed5337
    hold_port_reset    MISMATCH port op 440 (kind 2 addr 001) at cycle 1910: read 00000002, allowed 0000001a

With commit_skips_held, lanes 0 and 2 first differ 6 cycles after the commit
of the frame that holds them (cycle 5612), and lanes 1 and 3 after the next
frame's commit. With hold_at_marker, lanes 0, 2 and 3 first differ after the
first write within the frame (its window is cycles 6372 to 6522), and lane 1
at cycle 6893, after the second. With hold_port_reset, the CTRL read after the
quiet-time register port reset fails first; lanes 1 and 2 then differ in 23
tap reads each and in their outputs from cycle 2181. The target took 7.3 s. It
failed as it must with the reset mutant paired with registers, which passes on
it, and with a mutant that does not compile.

2.4 Gate level
--------------

``make eco1-bench-gates`` runs the five runs on the routed netlists of both ECO
tops, each linked with the routed lane and correlator netlists, on the kit's
cell models without timing (``ECO1_NETLIST_DIR`` names the build that holds
the netlists). A run that does not start or ends without its pass line fails
the target. Times are wall-clock with 4 threads and include the build.

.. table:: Gate-level runs of the ECO 1 bench

   ============ ============================= ===================================
   Run          meq_slice_eco1                meq_slice_revb_eco1
   ============ ============================= ===================================
   registers    BENCH PASS, 4.0 s             BENCH PASS, 2.5 s
   offsets      BENCH PASS, 2.7 s             BENCH PASS, 2.9 s
   commit_phase BENCH PASS, 5.2 s             BENCH PASS, 4.3 s
   reset_core   BENCH PASS, 2.7 s             BENCH PASS, 4.1 s
   reset_port   BENCH PASS, 4.2 s             BENCH PASS, 3.2 s
   ============ ============================= ===================================

The target took 35.8 s, and 35.2 s and 49.5 s in two earlier runs. With the base top's
netlist in place of the ECO's it failed commit_phase, and with a folder without
netlists it stopped at the first missing one.

2.5 Not tested
--------------

- A hold write that lands while updates are written back to back: which update
  first follows it is free, and the bench places its writes between updates.
- A write within a frame that changes ``train_en`` or ``lms_en`` as well, which
  the interface does not allow.
- A register port reset in the middle of a CTRL write that changes the hold
  bits (reset_transfer does this for MU only).
- A core reset while lanes are held with LMS on, and the lanes tracking again
  after it.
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
