.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration of the slice
.. ----------------------------------------------------------------------------

=============================
Karri-MEQ Integration Notes
=============================

1. Hand-off
===========

The slice is delivered as a hardened block of 424.71 x 170.10 um, the cell
``meq_slice``, in two floorplan revisions, the base and revision B (section 5),
each also in metal revision 1, ECO 1 (section 6). ``make handoff`` gathers the
files of every level and of each top into ``build/handoff/``, each named after
its set (``meq_lane``, ``meq_corr``, ``meq_slice``, ``meq_slice_revb``,
``meq_slice_eco1`` and ``meq_slice_revb_eco1``), with a manifest. A set holds
the files listed below.

.. table:: Hand-off files of a set

   ================ =====================================================
   File             Contents
   ================ =====================================================
   SET.gds          merged layout, the top's with its partitions
   SET.lef          abstract with the signal and supply pins
   SET_CORNER.lib   timing view at SS, TT and FF (``ss``, ``tt``, ``ff``),
                    in func mode, written one corner a session from the
                    routed layout
   SET.v            final netlist, without tap and fill cells
   SET.spef         extracted parasitics of the level's own nets
   SET_MODE.sdc     constraints of each mode (``func``, ``shift``)
   SET_pins.csv     every signal pin with its edge, layer and position
                    along the edge, and x and y, in um
   ================ =====================================================

Revision B's set also holds ``meq_slice_revb_eco_cells.csv``, the record of
every standard cell that the ECO added, resized or moved: level, instance,
master before and after, place and orientation before and after, and the
change. ``make handoff`` runs the check of the ECO against its start, which
writes it, and fails with it. Each ECO 1 set also holds ``SET_eco1_spares.csv``,
the spare cells that ECO 1 brought into use: instance, cell, function and
connections.

The memories' cells in the GDS are empty, because the kit ships the memories
without a layout.

The kit's extraction rules hold a single RC corner, and the sign-off command
extracts that same corner for SS, TT and FF. Each level therefore has one SPEF,
which serves every corner. It is the flow's own extraction at the final stage,
and the sign-off command extracts afresh for its own timing. A SPEF holds one level's own nets only: to time
through the levels, each partition's SPEF is read under its instances
(``u_lane0`` to ``u_lane3`` and ``u_corr``), as the project's flat timing does.

The constraints are the project's, read by the layout tool with the mode set and
written out again, so they need no helper script. Times are in ps and
capacitances in fF, as in the kit's libraries. The port budgets count from the
clock pin of one register (``-reference_pin``), the register nearest the mean
clock arrival at SS, TT and FF, which stands for the mean of the Karri-MEQ
Specification, section 5.1. The port driver ``BUFx4_ASAP7_75t_L`` is named
without its library, so it is found at whichever corner is read.

1.1 Manifest
------------

``build/handoff/manifest.csv`` has one row for each file, with the columns
listed below.

.. table:: Manifest columns

   ========== ==========================================================
   Column     Contents
   ========== ==========================================================
   file       name in ``build/handoff/``
   level      ``meq_lane``, ``meq_corr`` or ``meq_slice``
   revision   ``base``, ``B``, ``base ECO 1``, ``B ECO 1``, or
              ``base at 1500`` for the 1.5 GHz grade
   corner     ``SS``, ``TT`` or ``FF`` for a timing view,
              ``all (one RC corner)`` for parasitics, ``all`` otherwise
   mode       ``func`` or ``shift`` for constraints, ``func`` for timing
              views, ``all`` otherwise
   commit     commit of the checkout that made the files, with
              ``-dirty`` when the working tree differed from it
   sha256     checksum of the file
   ========== ==========================================================

``make handoff`` fails when a file of any set is missing, revision B's included.
``HANDOFF_SETS`` names a subset of the sets for a partial hand-off, whose
manifest lists only that subset.

2. Clocks and resets
====================

``clk`` and ``rp_clk`` are asynchronous and need no phase relation. Both must run
while either reset is low. The reset lengths are in the Karri-MEQ Interface,
section 5.1. Both resets may be driven straight from the chip's reset controller,
since the slice synchronizes them. The slice takes its first beat on the fourth
``clk`` edge after the one that first samples ``rst_n`` high, so upstream logic may
start the stream at any time after release without losing the frame marker.

3. Placement in the chip
========================

Samples enter from the west at the lowest 25 um of the west edge, the equalized
output leaves at the highest 12 um of the east edge, the transmit bus enters at
the west half of the south edge and leaves at the west half of the north edge,
and the register port, scan, clock and reset pins are on the south edge. Every
pin's position is listed in the Karri-MEQ Specification, section 6.1, and in the
pin files. The slice uses M1 to M7 for signals and M8 and M9 for its supply mesh.

3.1 Partitions
--------------

The top's netlist holds the partitions as hardened macros: ``u_lane0`` to
``u_lane3`` of ``meq_lane`` and ``u_corr`` of ``meq_corr``. The top's GDS and LEF
already contain them, so the chip places ``meq_slice`` alone. Wherever the top's
netlist is read, for timing, power or equivalence, the partitions' LEF and
Liberty must be read with it, at the same corner as the top's libraries. The
correlator's views rest on the memories' typical-only view, scaled at every
corner as the kit's sequential cells scale between SS, TT and FF
(Specification, section 7.1), so every figure timed through them is an
estimate. The correlator's hand-off constraints carry the same derates.

3.2 Supply
----------

The slice has one supply, ``VDD`` and ``VSS``. Its supply pins are the top's M9
straps, which run north to south over the whole height, 1.6 um wide and 9.552 um
apart on each net, alternating between ``VDD`` and ``VSS``. They stand alike
over every lane, one pair over each lane's middle and one in each channel
between partitions. The chip feeds them from its bumps. The top's mesh on M8 and
M9 reaches the partitions' supply pins, horizontal M6 straps 5.4 um apart,
through stacked vias.

In operation the slice takes a valid beat on every clock. Its power and current
in operation are those of the workload's sustained section (Karri-MEQ
Specification, section 11), at the typical corner (0.7 V, 25 C), partitions
included. They are listed below for one slice and for the 24 slices of a
receiver. The memories have typical-only views, so the figures are estimates.

.. table:: Supply current and power in operation (runs W11)

   ================= ============= ============== ============= ===============
   Grade             Power a       Current a      Power, 24     Current a rail,
                     slice         rail a slice   slices        24 slices
   ================= ============= ============== ============= ===============
   base, 709 ps      158.62 mW     226.6 mA       3.81 W        5.44 A
   1.5 GHz, 666 ps   159.52 mW     227.9 mA       3.83 W        5.47 A
   ================= ============= ============== ============= ===============

The current a rail is the power over 0.7 V, and ``VSS`` returns what ``VDD``
carries, and leakage is under 1% of it at the typical corner. The whole-run figures of earlier releases (62.5 and 60.6 mW) averaged a run
whose samples were valid on 18% of the clocks and must not be used for the
chip's supply.

The static IR-drop limit is 3% of the supply, shared as 1.0% for each partition
and 2.0% for the top, with 4 mW assumed for each SRAM (Karri-MEQ Specification,
section 6). Sign-off measures each level over the sustained section, with the
supply held ideal on the level's own supply pins (M9 for the top, M6 for a
partition). Runs W11 measured 0.45% in the lane, 0.94% in the correlator and
1.08% in the top at the base grade, and 0.51%, 0.88% and 1.10% at the
1.5 GHz grade. The 3% thus begins at the M9 straps, and any drop in the chip's
grid above them comes on top of it.

4. Budgets
==========

The port budgets that the chip must meet outside the slice are those of the
Karri-MEQ Specification, section 5.1, counted from the mean clock arrival at the
slice's port registers. The slice's clock insertion delay to those registers
is 276 to 321 ps at SS and 175 to 212 ps at FF, and they lie within 32 ps of
the mean arrival over all 20,506 registers of the slice, partitions included
(flat timing, run X4).

5. Revision B
=============

In revision B the equalized output (``eq_data[127:0]``, ``eq_valid`` and
``eq_frame``) leaves the east edge for the east half of the north edge, on M5,
in the same bit order from west to east (Karri-MEQ Specification, sections 6.1
and 8). Every other pin stays where it is. The sample and output budgets grow
from 284 ps to 355 ps, and every other budget stays, so the chip has 71 ps more
on each side of those two interfaces.

Revision B's files carry the set name ``meq_slice_revb`` and the same cell name
``meq_slice`` as the base, so a chip reads the views of one revision only. Its
LEF and Liberty are written by the same abstract script as the base's, from
revision B's routed layout and constraints. Both revisions use the same
partitions.

6. Metal revision 1 (ECO 1)
===========================

ECO 1 changes the metal layers M1 to M7 and vias V1 to V6 of either top and
nothing else: every cell, the fill, the pins, M8, V7, V8 and M9 stay, and so do
the partitions. Its pins, LEF outline and budgets equal those of the floorplan
revision it is made on. CTRL bits 5:2 become ``lms_hold[3:0]``: lane c's pilot
LMS updates stop while its bit is 1; the bits reset to 0 and read back, and ID
bits 15:8 read 1. With the bits at 0 the block behaves as the base
(``runs/eco1.rst``; the change's interface text is in the patch
``eco/meq_slice_eco1.patch``).

Every level carries spare-cell clusters for later changes of the same kind
(Karri-MEQ Specification, section 9.1).

7. Speed grades
===============

The slice comes in two speed grades (Karri-MEQ Specification, section 10). The
base grade's sets are ``meq_lane``, ``meq_corr`` and ``meq_slice``, and revision
B and ECO 1 exist at the base grade only. The 1.5 GHz grade's sets are
``meq_lane_1500``, ``meq_corr_1500`` and ``meq_slice_1500``, with ``base at 1500``
in the manifest's revision column. Their cells are still named ``meq_lane``,
``meq_corr`` and ``meq_slice``, so one chip takes the views of one grade only.

.. table:: Views by grade

   ================= ===================== ==================================
   Item              Base grade            1.5 GHz grade
   ================= ===================== ==================================
   Core clock        709 ps                666 ps
   Sample, output    284 ps                267 ps
   Transmit bus      320 ps                301 ps
   Register port     4.0 ns, 2.0 ns a way  the same
   Outline, pins     424.71 x 170.10 um    the same, pin for pin
   Cell flavours     LVT, RVT              LVT, RVT, SLVT
   Hand-off sets     meq_lane, meq_corr,   meq_lane_1500, meq_corr_1500,
                     meq_slice, revision   meq_slice_1500
                     B and ECO 1 tops
   ================= ===================== ==================================

The two grades have the same outline, and their pin files are identical at
every level, so the chip floorplan need not change between them. The grade's GDS holds SLVT cells, whose layouts the kit's
SLVT GDS supplies. The grade's timing views and constraints are those of the
666 ps clock and are not to be mixed with the base's.

8. Software
===========

After reset the slice passes samples through zero taps, so it outputs zeros. Load
the training sequence into the sequence memory (0x100 to 0x1FF), set EQ_CFG and MU,
then set ``train_en`` and ``lms_en`` in CTRL. The first training block after that
loads the matched-filter taps, and the pilot loop tracks from there. While
``train_en`` is 1 every block that is captured in full reloads the taps when it is
committed, so clear it after the first commit to let the loop track. BLOCKS, DROPS,
COMMITS and FRAMES show the progress of training.
