.. ----------------------------------------------------------------------------
.. eco_revb.rst    Runs E1 to E9, the revision B ECO of the top
.. ----------------------------------------------------------------------------

==============================================
Runs E1 to E9: revision B ECO of the slice top
==============================================

1. Conditions
=============

Revision B moves the 130 ``eq_`` pins (``eq_data[0]`` to ``eq_data[127]``,
``eq_valid``, ``eq_frame``) from the east edge to the east half of the north
edge and sets the sample and output budgets to 355 ps, as the Karri-MEQ
Specification, section 8, lays down. The ECO runs on a copy of the routed base
top, ``build/meq_slice/6_final.odb`` with sha256 ``e658c1d1...0497d05``. Its
route figures are those of run C5 (setup +13.6 ps at SS, hold +10.1 ps at FF,
13,216 standard cells, no router DRC). The base's stage stamps are older than
the flow scripts now in the working tree, so a rebuilt base may differ, and
``make eco`` then runs again from it.

Every run is at four threads. Timing is the router's own, on its extracted
wires, in the func and shift modes at SS (setup) and FF (hold). Paths through
the correlator's memories rest on their typical-only view with a 10% derate, so
they are estimates.

The constraints of revision B read the base's constraints and set the maximum
delay of the sample inputs and the ``eq_`` outputs again, at 355 ps, against
the same clock and reference pin. Written out by the router, each of the 324
ports then has one minimum delay of 0 and one maximum delay of 355 ps in both
modes, and no delay of 284 ps is left.

2. Scratch session
==================

The scratch session loaded the base with the partitions' views and both modes
at SS and FF, read the revision B constraints, removed the fillers, moved the
pins to the band, took the wires off their 130 nets and routed them globally.
It then timed the layout in the views listed below, the first with the pins
still in their base places.

.. table:: Scratch timing views

   ============================================== ============= ============ ==========
   View                                           Setup SS (ps) Hold FF (ps) Misses
   ============================================== ============= ============ ==========
   Base pins, extracted wires                     +13.6         +10.1        none
   Moved nets from global routes, rest extracted  +13.6         +10.1        none
   Every net from global routes                   -26.6         +10.6        1 setup
   Every net from global routes, second session   -47.9         +10.9        11 setup
   ============================================== ============= ============ ==========

The mixed view, with extracted wires on every net that the ECO leaves alone,
is the one that decides. Its worst moved output was ``eq_data[0]`` at +34.2 ps
and its worst sample input ``u_input.beat_data[89]`` at +44.8 ps. The misses of
the estimated views are listed below, all at SS in func. Each runs on nets that
the ECO does not touch, and the base layout with the base constraints shows
the same -26.6 ps miss under the same estimate, so they are the estimate's own
error on the two paths that bind the base (+13.6 ps each when extracted).

.. table:: Paths that miss in the estimated views

   ======================================= ======================================= ============
   Start                                   End                                     Slack (ps)
   ======================================= ======================================= ============
   ``u_corr/sq_rdata[13]``                 ``u_port_core.result[13]$_DFF_P_/D``    -26.6, -47.9
   ``u_input.beat_data[48]$_DFF_P_/QN``    ``u_lane3/smp_data[48]``                -19.0
   ``u_input.beat_data[103]$_DFF_P_/QN``   ``u_lane3/smp_data[103]``               -12.7
   ``u_input.beat_data[181]$_DFF_P_/QN``   ``u_lane3/smp_data[181]``               -11.2
   ``u_input.beat_data[79]$_DFF_P_/QN``    ``u_lane3/smp_data[79]``                -9.3
   ``u_input.beat_data[14]$_DFF_P_/QN``    ``u_lane3/smp_data[14]``                -6.6
   ``u_input.beat_data[109]$_DFF_P_/QN``   ``u_lane3/smp_data[109]``               -6.5
   ``u_input.beat_data[182]$_DFF_P_/QN``   ``u_lane3/smp_data[182]``               -4.8
   ``u_input.beat_data[130]$_DFF_P_/QN``   ``u_lane3/smp_data[130]``               -4.7
   ``u_input.beat_data[66]$_DFF_P_/QN``    ``u_lane3/smp_data[66]``                -2.6
   ``u_input.beat_data[3]$_DFF_P_/QN``     ``u_lane3/smp_data[3]``                 -1.3
   ======================================= ======================================= ============

No hold check missed in any view. The ECO therefore needs no cell edit: the
pins move and their 130 nets are routed again. Repair stays in the script for
a base that misses after the reroute.

3. The ECO
==========

``make eco`` copies the base database to ``eco_start.odb`` and runs
``flow/eco_revb.tcl`` on it. The script holds the clock tree (114 cells, of
them 12 clock gates, and 116 nets) with dont_touch, removes the fillers, places
the 130 pins on M5 in the band from 214.355 to 422.710 um along the north edge,
checks that each is one shape in the band in bit order, destroys the wires of
their nets and routes them again, globally and in detail. It then times the
routed layout. A setup miss or a hold slack under the 8 ps margin starts a
repair that may change only the cells on the missing paths. Unchanged cells
are then LOCKED while the placement is made legal, and the nets of new,
resized and moved cells are routed again. Fill, supply connections, the
router's check, the antenna check, a search for unrouted nets and a comparison
of every cell and clock connection with the start follow. The database, DEF
and netlist take their final names, and the parasitics are written, only if
all of these pass and no setup or hold check misses. The GDS is merged as the
base's. The script ends with its figures, one per line::

    eco: 130 eq_ pins on M5 from 214.355 to 422.710 um
    eco: routed 13.6 ps setup and 10.1 ps hold in func
    eco: cells_touched        0
    eco: drc                  0

The detailed route needed three iterations from 3 violations to none. Beside
the 130 moved nets the router changed the wires of one net (``_03121_``) and
of no clock net. The components of the final DEF, fillers included, equal the
base's, and the netlist is the same file byte for byte.

4. Runs
=======

The runs are listed below in order. E3 to E6 gave the script altered budgets
from a test copy of the constraints (``SDC_FILE``) in the scratch folder, to
drive its repair and its failures; they are no revision B results.

.. table:: Runs of the ECO script

   ===== ================================ =============================================== ========
   Run   Input                            Result                                          Exit
   ===== ================================ =============================================== ========
   E1    ``make eco``                     stopped in the script: a variable name taken    error
                                          by the level settings (``pins``)
   E2    ``make eco``                     routed clean, no cell touched                   pass
   E3    budgets 410 ps                   setup -19.2 ps after route; free repair         fail
                                          touched 431 cells (406 resized, 12 added, 191
                                          moved), over the 396 allowed
   E4    budgets 410 ps                   repair held to the 38 cells of the missing      pass
                                          paths: 15 resized, 4 of them shifted by
                                          legalization, setup +1.1 ps
   E5    budgets 600 ps                   setup -211.4 ps left; no final files written    fail
   E6    355 ps, -50 ps minimum output    86 hold misses; 303 hold buffers (2.29%),       pass
         delay                            hold +10.1 ps at FF
   E7    ``make eco``                     as E2                                           pass
   ===== ================================ =============================================== ========

E3 showed that the router's repair, let free, spreads its sizing far beyond
the paths that miss. Every standard cell off those paths is now held with
dont_touch while repair runs, which E4 confirmed. E5 is the script's failure
on an input it cannot mend.

E7 took 22.4 s for ``make eco`` at ``THREADS=4``: 0.6 s for the input hash
and the copy, 7.1 s for the layout session and 14.7 s for the GDS merge.

5. Cells touched
================

The top has 13,216 standard cells at the start, taps (7,320), fillers and the
five partitions not counted, so at most 396 (3%) may be added, resized or
moved. Run E7 touched none. The script counts against the start by name,
writes every touched cell to ``eco_touched.csv`` and fails above the limit, on
any removed cell and on any change to a clock cell or to the pins of a clock
net.

6. Base and revision B
======================

The figures of the base and of run E7 are compared below, each timed with its
own constraints, so the base's port budgets are 284 ps. The base column was
timed in the scratch session, and its first five rows equal run C5's route
figures.

.. table:: Base against revision B

   ================================== ============== ==============
   Figure                             Base           Revision B, E7
   ================================== ============== ==============
   Setup WNS, func SS                 +13.6 ps       +13.6 ps
   Setup TNS, func SS                 0              0
   Setup WNS, shift SS                +497.2 ps      +497.2 ps
   Hold WNS, func FF                  +10.1 ps       +10.1 ps
   Hold WNS, shift FF                 +10.1 ps       +10.1 ps
   Worst ``eq_`` output, setup SS     +121.8 ps      +38.0 ps
   Worst ``smp_`` input, setup SS     +115.8 ps      +44.8 ps
   Worst ``eq_`` output, hold FF      +35.0 ps       +36.1 ps
   Worst ``smp_`` input, hold FF      +26.1 ps       +26.1 ps
   Standard cells                     13,216         13,216
   Cells added, resized, moved        none           0
   Router DRC, antennas, wiring       0, 0, 0        0, 0, 0
   Routed wire length                 274,421 um     278,354 um
   ================================== ============== ==============

The 71 ps longer budgets take 71 ps from every port path. The pin move costs
the worst output another 12.8 ps: on the base layout with the revision B
budgets ``eq_data[21]`` has +50.8 ps, and after the move ``eq_data[0]``, whose
pin now lies 126 um west of its output buffer, has +38.0 ps.

7. Not checked
==============

Sign-off, the comparison with the start and the equivalence proof of the
revision B top were not run here. No design-rule deck beyond the router's own
check was run on the GDS. The step that routes again after a route stops on a
pin without access (DRT-1231) never ran, since no route stopped. The hold
repair and the held setup repair ran only on the altered budgets of E4 and E6.
The revision B constraints were read without error by OpenROAD on the final
DEF in both modes, but not by the sign-off command. The electrical report of E7
lists no slew or capacitance violator.

8. Runs E8 and E9 on the later bases
====================================

Sections 1 to 7 describe runs E1 to E7 on the base of run C5. The ECO ran
again, unchanged in its edits, on each later base.

E8 ran on the base of run C6 (top at +3.0 ps setup, +10.6 ps hold). After
the pin move and the reroute, one path missed, ``u_input.beat_frame`` to
``u_lane3`` at -18.7 ps; the held repair resized 3 cells on it and the top
ended at +3.0 ps setup and +10.6 ps hold, 3 of 14,878 standard cells touched
(limit 446). The base's sign-off run W4 then failed on IR drop and on the
transmit stage 1 inputs, so E8 was not signed off (``slice_closure.rst``).

E9 is the ECO on the base of run C7, with three changes to the script: the
constraints are read again on the start's extracted wires, so that the port
budgets count from the register that sign-off takes as the mean arrival;
setup is repaired to 16 ps and hold to the 18 ps of the top's routed repair;
and the ends within those targets after the reroute are written to the log
before any edit. A first try with a setup target of 8 ps (the top's routed
margin) ended at +7.2 ps, and flat timing of revision B, which counts the port
budgets from the mean arrival of every register, 12 ps ahead of the top's
mean, then read -0.2 ps on ``eq_data[72]``.

The timing of the routed base with the revision B budgets, the pins at their
new places and the moved nets routed again, before any edit, had 19 ends
within 16 ps of setup at SS, none missing, and no hold end within 18 ps at FF.
These decide the edits:

.. table:: Ends within the setup target after the pin move, E9, func SS

   ================================== ======================================== ==========
   Start                              End                                      Slack (ps)
   ================================== ======================================== ==========
   ``u_output.eq_data[93]``           ``eq_data[93]``                          +2.3
   ``u_output.eq_data[71]``           ``eq_data[71]``                          +4.1
   ``u_output.eq_data[82]``           ``eq_data[82]``                          +6.5
   ``u_output.eq_data[101]``          ``eq_data[101]``                         +7.9
   ``u_output.eq_data[72]``           ``eq_data[72]``                          +8.3
   ``u_output.eq_data[81]``           ``eq_data[81]``                          +9.5
   ``u_output.eq_data[102]``          ``eq_data[102]``                         +9.6
   ``u_output.eq_data[104]``          ``eq_data[104]``                         +10.5
   ``u_output.eq_data[99]``           ``eq_data[99]``                          +10.9
   ``u_output.eq_data[97]``           ``eq_data[97]``                          +11.2
   ``u_output.eq_data[77]``           ``eq_data[77]``                          +11.4
   ``u_corr/sq_rdata[10]``            ``u_port_core.result[10]``               +11.6
   ``u_output.eq_data[79]``           ``eq_data[79]``                          +11.7
   ``u_output.eq_data[78]``           ``eq_data[78]``                          +12.9
   ``u_output.eq_data[107]``          ``eq_data[107]``                         +13.7
   ``u_corr/sq_rdata[4]``             ``u_port_core.result[4]``                +14.2
   ``u_output.eq_data[118]``          ``eq_data[118]``                         +14.5
   ``u_output.eq_data[84]``           ``eq_data[84]``                          +14.5
   ``u_output.eq_data[87]``           ``eq_data[87]``                          +15.6
   ================================== ======================================== ==========

The output registers sit in the east half of the north channel under the
new pins, so the paths within the target are those whose registers lie
farthest from their pins. The held repair worked on the 142 cells of these
paths and rerouted 76 nets:

.. table:: Base C7 against revision B, E9 (router's timing, each with its own constraints)

   ================================== ============== ==============
   Figure                             Base, C7       Revision B, E9
   ================================== ============== ==============
   Setup WNS, func SS                 +11.6 ps       +16.3 ps
   Setup TNS, func SS                 0              0
   Setup WNS, shift SS                +513.4 ps      +513.4 ps
   Hold WNS, func FF                  +18.2 ps       +18.2 ps
   Hold WNS, shift FF                 +18.2 ps       +18.2 ps
   Worst end after the pin move       --             +2.3 ps
   Standard cells                     15,471         15,471
   Cells added / resized / moved      --             0 / 37 / 29
   Cells touched (at most 464, 3%)    --             40 (0.26%)
   Router DRC, antennas, wiring       0, 0, 0        0, 0, 0
   ================================== ============== ==============

A resized cell that legalization shifted counts once. The check of the ECO
against its start (``make check-eco``) passed: the clock tree (112 nets, 110
cells, 1,875 loads), the five partition instances, their views, the 1,348
pins other than the 130 moved ones and the 7,320 taps are unchanged, and 40 of
15,471 standard cells (0.26%) were touched; the partitions have none touched.
Both equivalence proofs of the revision B netlist, against the RTL and against
the base netlist, ended with exit 0, and flat timing of revision B passed at
SS and FF (``flat_timing.rst``). Its sign-off runs are in
``signoff_levels.rst``.

9. Run E10 on the spare-cell base
=================================

Run E10 is ``make eco`` at commit 5fc7e41 on the top of run P1, which carries
the spare-cell clusters and the metal revision's ties; the script is that of
E9. The router's figures after the ECO: setup WNS +16.4 ps at SS (TNS 0), hold
+18.0 ps at FF, router DRC, antennas and wiring faults 0. Of 15,691 standard
cells 9 were touched (0.06%, limit 470): 9 resized, 4 of them moved by at most
0.54 um across and 1.62 um up or down; none added or removed, and no spare
touched. ``make check-eco`` and ``check-eco-faults`` pass;
``make frozen-except`` wrote the 4 moved cells into the frozen table, after a
first sign-off run with the stale list of 29 failed its frozen check alone.
The routed netlist is proved equal to the RTL and to the base's routed
netlist (exit 0 both). Sign-off run W6 passes (``signoff_levels.rst``).

10. Run E11 on the top of release 1.4
=====================================

Release 1.4 rebuilt the base top with a new supply grid (run Q3,
``power_window.rst``), so ``make eco`` ran revision B's script again on that
top, unchanged. It touched 3 of the 16,331 standard cells (3 resized, one of
them moved by 0.108 um), against a limit of 489, and kept the outline, macros,
pins, clock tree and taps (``make check-eco``, with its bad inputs). The moved
cell, ``max_length12747``, replaced the four cells of E10 in the frozen table's
exceptions (``make frozen-except``). The ECO's own report reads +17.2 ps of
setup at SS and +18.2 ps of hold at FF; sign-off's figures are those of run W9
(``signoff_levels.rst``, section 12).


11. Run E12 on the top of release 1.5
=====================================

Release 1.5 rebuilt the base top on the correlator's new views (run N3,
``memory_timing.rst``), so ``make eco`` ran revision B's script again on that
top. After the pin move the routed top read +11.0 ps of setup and +12.9 ps of
hold in func, the hold that the start's own route stage had left on a scan
hop (``u_input.beat_data[74]`` to ``[73]/SI``, whose driver also feeds a setup
path with 15 ps). The script repairs hold to the route stage's 18 ps margin,
and with every other cell held the repair put in 836 buffers and left that
hop at 12.9 ps: 859 of 15,225 standard cells touched, over the limit of 456
(3%), so the run stopped. On the first top of N1 it had touched 115.

The script now repairs hold only to the start's own worst hold at FF where that
is under the margin, so that it restores what it found and does not finish the
start's repair. With that the ECO resized 6 cells and moved 2 of them, added
none (0.04%), and ended at +19.2 ps of setup at SS and +12.9 ps of hold at FF.
``make check-eco`` passed, with its bad inputs (``check-eco-faults``). Of the
first N1 run's 115, 78 had been added cells, which ``flow/frozen_except.py``
stopped on, since it took every row of the ECO's record for a cell of the
start. It now skips rows marked ``added`` that have a place after the ECO,
stops on any other row without a start place (seen on a bad record), and wrote
the 2 moved cells of E12 into the frozen table. Sign-off's figures are those of
run W10 (``signoff_levels.rst``).
