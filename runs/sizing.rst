.. ----------------------------------------------------------------------------
.. sizing.rst    Trial synthesis counts and the choice of N_TAPS
.. ----------------------------------------------------------------------------

=====================
Sizing run, N_TAPS
=====================

1. Counts
=========

The plan sized the slice at about 320,000 placed cells, with N_TAPS = 7 taps per
filter and 4 to 8 allowed once trial synthesis gave the area. Every level was
synthesized at full size against the SS LVT and RVT libraries at 709 ps, with
registers kept and the clock gates instantiated. The counts are listed below.

.. table:: Synthesized cells by N_TAPS

   ======== ============ ============ ===============================
   N_TAPS   meq_lane     meq_corr     Source
   ======== ============ ============ ===============================
   4        21,107                    lane trial synthesis
   5        25,559                    lane trial synthesis
   6        31,646                    lane trial synthesis
   7        35,983       34,336       lane and correlator trials
   8        42,037       39,526       flow synthesis, run C1 (commit 0f94463)
   ======== ============ ============ ===============================

The top's own logic is 4,237 cells at N_TAPS = 8 (run C1), against the
27,000 planned. It holds the registers and control of the plan and nothing else,
and the plan's figure had counted on more of the top.

2. Choice
=========

Every value gives fewer lane cells than the planned 64,000, so N_TAPS = 8, the
largest and nearest value, was chosen. The design was neither padded nor cut. The
corrected sizes at N_TAPS = 8 are 42,000 cells a lane, 39,500 for the correlator
and 4,200 for the top, about 212,000 synthesized and 233,000 placed with taps and
repair buffers (run C1). The correlator's count rose from 38,030 to 39,526 when
the constraints took scan_en out of the func timing, which let synthesis size
the data paths alone. The specification's level
table carries these figures.

The locked limits give planned sizes of 128,000, 72,000 and 54,000 cells, twice
the requirements' estimates. They are kept as locked and the difference is listed
in the pending table.

3. Later change
===============

Taking ``smp_valid`` off the lane's sample register enables (commit b1658dc)
left S1 without reset or enable, and the lane synthesizes to 39,143 cells in
run C2. The specification's table gives 39,000.
