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

2. Partition draws
==================

The first draws of ``meq_lane`` and ``meq_corr`` (commit d12e159) left
four survivors that a better test could reach. Bit 2 of ``out_shift`` stuck at 1
lived because every run used a shift of 5, 6, 7 or 15, and ``corr_lags`` now uses
3 at odd delays. A valid enable stuck at 1 at the lane's sample register and at the
correlator's capture lived because idle cycles carried zeros and no training block
had a gap. Idle cycles now carry random samples and markers, and ``corr_lags`` has
gaps inside its training blocks, one of them just before beat 255, where a capture
that follows an idle cycle ends early. All of them are caught now.

3. Counter carry
================

``low == 8'hFE`` stuck at 0 in the BLOCKS counter stops the carry into the high
byte, and it lived because no run counted more than 255 training blocks. The
``counters`` run now captures 256 blocks at the shortest spacing of 515 beats, with
a refused marker on each of the 259 beats between them, and reads BLOCKS and COMMITS
at 255 and 256. On the way it takes FRAMES across both of its first carries with
training off, and DROPS and FRAMES to saturation. The run adds about 133,000 cycles,
1.3 s in Verilator. The slice's draw on commit 65ac255 with this run added (sign-off
``--only bench,coverage,mutants``) caught the mutant in ``counters`` alone, and
caught 30 of 30 mutants over all modules and 19 of 20 in control logic. Its one
survivor is the lane input reset listed below.

4. Survivors that stay
======================

The survivors of the last runs are listed below with the reason no short test
catches them. Each run still meets its bars.

.. table:: Remaining survivors

   ============================================= ==========================================
   Mutant                                        Reason
   ============================================= ==========================================
   ``u_lane3.u_input.reset`` stuck at 0 in the    every other lane register is still in
   pin register of ``smp_valid``                  reset while this one follows the top's
                                                  S0 valid, which is itself reset one edge
                                                  later; only a core reset shorter than
                                                  the specified 16 cycles could show it
   lane ``load_valid`` stuck at 1                 the top holds the tap index and value
                                                  between loads, so the extra shadow
                                                  writes rewrite the same value
   lane output gate open in every cycle           Y changes only with a valid beat, so LO
                                                  loads the same value one cycle later
   lane ``error_flag`` or ``product_valid`` at 1   the flag is set only while the lane is
   in reset                                       in reset, and every register behind it
                                                  is reset with it or sees zero data
   correlator ``tl_data`` reset value, output     ``tl_data`` is read only with
   data gate without reset                        ``tl_valid``, which is reset
   correlator select gate without reset           the select registers are written before
                                                  the first accumulation of any pass
   ============================================= ==========================================

5. ECO 1's draw
===============

Sign-off run W6 of ``meq_slice_eco1`` drew its mutants over the patched copy of
the RTL (``build/eco1/src``) and passed the bars. Two fell in the patched logic,
and the bench caught both: bit 2 of CTRL's value inverted under reset (caught by
``reset_port``) and ``lms_en`` stuck at 1 in ``{4{lms_en}} & ~lms_hold``
(caught by ``reset_transfer``). The one survivor, 98, is the lane's input reset
stuck at 0 in ``u_lane3.u_input`` (the ``reset`` of ``beat_valid``), which
section 4 lists for the base as well.
