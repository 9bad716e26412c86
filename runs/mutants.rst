.. ----------------------------------------------------------------------------
.. mutants.rst    Mutation runs of the testbench and their survivors
.. ----------------------------------------------------------------------------

===============
Mutation runs
===============

1. First draw
=============

The first mutation run of ``meq_slice`` (sign-off ``--only mutants``, commit
cbb45a5) passed its bars with four survivors. Two of them were the top bit of a
lane's step size stuck at 0, in ``u_lane3`` and in the shift of ``u_lane1``. No run
gave lanes 1 to 3 a step size of 8 or more, so those bits were never exercised.
The ``races`` run now programs step sizes of 15, 9, 10 and 12, which sets bit 3 in
every lane, and the second run caught both.

2. Survivors that stay
======================

The two survivors of the second run are listed below with the reason no short test
catches them.

.. table:: Remaining survivors

   ============================================= ==========================================
   Mutant                                        Reason
   ============================================= ==========================================
   ``u_lane3.u_input.reset`` stuck at 0 in the    every other lane register is still in
   pin register of ``smp_valid``                  reset while this one follows the top's
                                                  S0 valid, which is itself reset one edge
                                                  later; only a core reset shorter than
                                                  the specified 16 cycles could show it
   ``low == 8'hFE`` stuck at 0 in the BLOCKS      the byte-full flag matters only once 255
   counter                                        training blocks have been counted, which
                                                  takes about 131,000 cycles, beyond a
                                                  short run
   ============================================= ==========================================
