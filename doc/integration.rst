.. ----------------------------------------------------------------------------
.. integration.rst    Notes for chip integration of the slice
.. ----------------------------------------------------------------------------

=============================
Karri-MEQ Integration Notes
=============================

1. Hand-off
===========

The slice is delivered as a hardened block of 424.71 x 170.10 um with the
views listed below. Every level's views are built by ``make final`` and ``make
abstract`` from a clean checkout, into ``build/LEVEL/``.

.. table:: Hand-off views

   ================= =====================================================
   View              Contents
   ================= =====================================================
   GDS               merged layout of meq_slice with its partitions
   LEF               abstract of meq_slice, signal pins on M4 to M6 and
                     supply pins on M9
   Liberty           timing views at SS, TT and FF, written one corner a
                     session from the constraints without driving cells
   Netlist           final Verilog netlist of every level
   SPEF              extracted parasitics of every level's own nets
   SDC               constraints of each mode
   Pin order         the pin placement script's order for each edge
   ================= =====================================================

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
output leaves at the highest 12 um of the east edge (revision B: the east half of
the north edge, in the same bit order), the transmit bus enters at the west half of
the south edge and leaves at the west half of the north edge, and the register
port, scan, clock and reset pins are on the south edge. The slice uses M1 to M7 for
signals and M8 and M9 for its supply mesh. Supply is fed from the chip's bumps onto
the M9 straps.

4. Budgets
==========

The port budgets that the chip must meet outside the slice are those of the
Karri-MEQ Specification, section 5.1, counted from the mean clock arrival at the
slice's port registers. The slice's clock insertion delay to those registers
is about 282 ps at SS and 172 ps at FF, and the partitions' registers are
clocked within about 20 ps of them (run records, sign-off runs W1 and W2 and
flat timing).

5. Software
===========

After reset the slice passes samples through zero taps, so it outputs zeros. Load
the training sequence into the sequence memory (0x100 to 0x1FF), set EQ_CFG and MU,
then set ``train_en`` and ``lms_en`` in CTRL. The first training block after that
loads the matched-filter taps, and the pilot loop tracks from there. BLOCKS, DROPS,
COMMITS and FRAMES show the progress of training.
