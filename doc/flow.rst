.. ----------------------------------------------------------------------------
.. flow.rst    Repository, tools and make targets
.. ----------------------------------------------------------------------------

=================
Flow and checks
=================

1. Repository
=============

The folders are listed below.

.. table:: Folders

   ============== ============================================================
   Folder         Contents
   ============== ============================================================
   doc/           specification, interface, integration notes, plan review
   rtl/           SystemVerilog of the three levels and their wrappers
   model/         bit-exact reference model and its checks
   tb/            self-checking testbench and simulation models of kit cells
   tests/         generated vectors, scan, reset and ECO test inputs
   constraints/   SDC of each level for the func and shift modes, revision B
   flow/          one script per stage, with the settings of each level
   tools/         tool names and options, hooks, synthesis and equivalence
   signoff/       sign-off configurations, locked limits, pending items
   designs/       design descriptions for sign-off
   runs/          run table and records of the runs that decided something
   ============== ============================================================

2. Tools
========

The project needs the installed sign-off command ``signoff``, which is the
project's sign-off: a level is signed off only when its whole run ends in
SIGNOFF PASS. It also needs the synthesis, layout, simulation and equivalence
tools named in ``tools/README.rst`` with their versions. OpenROAD draws the
pictures, and KLayout's Python module merges the GDS. Python 3 with numpy
runs the model and the vector generator.

The project's own checks cover what the sign-off command does not measure:
flat timing through every level (``flow/flat_timing.tcl``); the
utilization, channel, outline, layer, SLVT, cell-count and port-budget
targets (``flow/check_targets.tcl``); the spare-cell report
(``flow/spare_report.tcl``); the layers that ECO 1 changes
(``flow/def_layers.py``) and its compare points against its start
(``tools/eco_points.py``); the revision B ECO against its start
(``flow/check_eco.tcl``); a scan shift through every chain; a four-state
simulation after both resets; and the floorplan and scan check of each
placed level. Each was seen to fail on a bad input (run records
``flat_timing.rst``, ``check_targets.rst``, ``eco_checks.rst``,
``check_floorplan.rst``, ``spares.rst``, ``eco1.rst`` and the scan and reset
tests).

3. Use
======

The main targets are listed below. Each stage of a level reruns when the
content of its inputs changes.

.. table:: Make targets

   ============================ ===================================================
   Target                       Result
   ============================ ===================================================
   ``make place``               every level synthesized, floorplanned and placed
   ``make groute``              global route of every level, with congestion
   ``make cts``                 clock tree of every level, repaired at SS and FF
   ``make route``               detailed route, fill and routed timing
   ``make final``               final database, DEF, netlist, SPEF and GDS
   ``make abstract``            LEF and Liberty of every level from its routed
                                layout, one corner a session
   ``make eco``                 revision B: the ECO on a copy of the routed top
   ``make eco1``                ECO 1 on the routed top of both revisions, the
                                patched sources and their synthesis
   ``make spares``              spare-cell report of every final database;
                                ``spares-eco1`` for the ECO 1 tops
   ``make check-eco``           the ECO against its start, with the record of
                                every touched cell
   ``make signoff``             every level rebuilt and the ECOs run, the
                                sign-off command on the lane, the correlator,
                                the top, revision B, ECO 1 on both tops and the
                                grade's three levels in turn, then the
                                project's own checks of all;
                                ``SIGNOFF_FLAGS=--release`` applies the release
                                bars
   ``make signoff-grade``       with ``GRADE=1500``, the grade's three levels
                                through the sign-off command, then its own
                                checks
   ``make base-hashes``         SHA-256 of the base's six final DEFs (base,
                                revision B and ECO 1 on both tops)
   ``make power-STAGE-LEVEL``   workload power of a level at place, groute, cts
                                or final, at TT, by group and by instance, over
                                the workload's sustained section, as sign-off
                                takes it
   ``make flat-timing``         setup and hold through all levels at SS and FF;
                                ``flat-timing-revb`` for revision B
   ``make check-pending``       the rules by which ``signoff/pending`` exempts a
                                miss, on set inputs and on every row: a row's
                                figure is the most that its check takes, and
                                flat timing exempts only a listed setup miss
                                at the listed endpoints
   ``make check-targets``       targets of the final layouts; ``-revb`` and
                                ``-eco1`` too
   ``make check-floorplan``     floorplan and scan targets of the placed levels
   ``make equiv``               final netlist of every level proved equal to
                                RTL; ``equiv-meq_slice_revb`` and
                                ``equiv-revb-base`` for revision B,
                                ``equiv-meq_slice_eco1`` and ``-start`` (and
                                the same for ``meq_slice_revb_eco1``) for ECO 1
   ``make scan-sim``            a pattern shifted through every scan chain
   ``make xcheck``              no unknown output after both resets, four-state
   ``make pins``                pin file of every level; ``pins-meq_slice_revb``
   ``make handoff``             GDS, LEF, Liberty, netlist, SPEF and SDC of
                                every level of both grades and of the revision B
                                and ECO 1 tops, with a manifest, in
                                ``build/handoff``
   ``make pictures``            pictures of the final levels in ``doc/images``;
                                ``pictures-revb`` for revision B
   ``make memory-pins``         slews and loads at the memories' pins of both
                                correlators, into ``constraints/memory_pins.csv``
   ``make memory-derates``      the memories' derates from the kit's sequential
                                tables over those ranges, into
                                ``constraints/memory_derates.tcl``
   ``make memory-timing``       worst slack of the memories' read, address, data
                                and enable paths in both correlators
   ``make eco1-bench-mutants``  ECO 1's bench on ten mutants of the patched
                                RTL, each caught by its own run
   ``make eco1-bench-gates``    ECO 1's bench on both ECO 1 routed netlists
   ``make GRADE=1500 ...``      the same stage and check targets for the 1.5 GHz
                                grade's levels (``meq_lane_1500`` and so on)
   ``make grade-configs``       the grade's sign-off configurations and design
                                descriptions against their generator
   ============================ ===================================================

``doc/integration.rst`` says how chip integration uses the hand-off views.
Note that ``make -n signoff`` and ``make -n signoff-grade`` run the sign-off
command: their recipes call make, and make carries out such a recipe even when
asked only to print it.

The test command is ``bash .ci/run``. It checks the model and the vectors, runs
the sign-off command's lock, design, bench, coverage and mutants checks at every
level, and the whole flow to GDS with its slack and overflow gate, the target
check, flat timing, the early constraint checks on each placed layout, the
floorplan check, the equivalence proofs, the scan shift simulation and the
reset X simulation; then the revision B ECO, its check against the start and
on bad inputs, sign-off's lock and frozen checks of revision B, its
equivalence proofs, targets and flat timing, and the pin files; the spare
report; and ECO 1 on both tops with its configurations, its bench on both
RTLs, on its mutants and on both routed netlists, sign-off's frozen checks, its
four proofs, spare report, targets and flat timing, and sign-off's function
checks of the patched design; and the 1.5 GHz grade's configurations, its flow
to GDS with its gate, floorplan check, target check, flat timing, early
constraint checks, equivalence proofs, and the scan shift and reset X
simulations of its netlists. The whole sign-off runs are not part of it,
because the nine runs take about three hours; ``make signoff`` runs them, the
base's six and then the grade's three, each grade's own checks after its runs.
