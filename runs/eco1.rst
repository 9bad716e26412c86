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

The bench's checks of the change were written from the patched interface and
specification, folded into existing runs (the bench may hold twelve runs):

- registers: ID reads 0x4D51_0108 at reset and later; CTRL reads 0 at reset;
  CTRL written and read back with 0x04, 0x08, 0x10, 0x20, 0x3C, 0x29, 0x16,
  0xFFFF_FFC3 (reads 0x03), 0x3F and 0.
- offsets: five steps, one frame each, holding lane 0, 1, 2, 3 and then lanes 0
  and 3, while the channel turns each step; each step reads CTRL back, all 32
  taps of each held lane (which must not move) and every third tap of the
  others (which must), and the outputs are checked every cycle.
- reset_core: CTRL written 0x3D before a core reset reads 0 after it.

The model gained the hold and the revision, and its own test the CTRL truth
table and held-lane cases (``model/test_meq_model.py`` in the patch).

``make eco1-bench`` runs the three changed runs on the patched RTL, where each
passes, and on the base's RTL, where each must fail. On the base RTL they fail
first at::

    registers   MISMATCH port op 0 (kind 2 addr 000) at cycle 33: read 4d510008, allowed 4d510108
    offsets     MISMATCH port op 71 (kind 2 addr 001) at cycle 3912: read 00000002, allowed 00000006
    reset_core  MISMATCH port op 262 (kind 2 addr 000) at cycle 1278: read 4d510008, allowed 4d510108

In offsets each lane's first tap mismatch falls inside its own hold step (lane
0 at op 72, 1 at op 149, 2 at op 226, 3 at op 303). All twelve runs pass on the
patched RTL in the simulator and in Verilator; the Verilator runs together
took 13.5 s against 15.3 s before the change. The ECO's routed netlist ran the
three runs at gate level with the kit's cell models: BENCH PASS each.

Not tested: a training commit while a lane is held (the specification says it
loads the taps; the model does so, the bench does not exercise it), a change of
``lms_hold`` in the middle of a frame, all four lanes held during traffic, and
a register-port reset with the hold bits set.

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
