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
   8        42,037       38,030       flow synthesis, commit de921ca
   ======== ============ ============ ===============================

The top's own logic is 4,232 cells at N_TAPS = 8 (flow synthesis), against the
27,000 planned. It holds the registers and control of the plan and nothing else,
and the plan's figure had counted on more of the top.

2. Choice
=========

Every value gives fewer lane cells than the planned 64,000, so N_TAPS = 8, the
largest and nearest value, was chosen. The design was neither padded nor cut. The
corrected sizes at N_TAPS = 8 are 42,000 cells a lane, 38,000 for the correlator
and 4,200 for the top, about 210,000 synthesized and 233,000 placed with taps,
buffers and fill (placement run of commit de921ca). The specification's level
table carries these figures.

The locked limits give planned sizes of 128,000, 72,000 and 54,000 cells, twice
the requirements' estimates. They are kept as locked and the difference is listed
in the pending table.
