.. ----------------------------------------------------------------------------
.. early_constraints.rst    The constraints under the early sign-off check
.. ----------------------------------------------------------------------------

==========================================
Constraints under the early sign-off check
==========================================

1. Result
=========

``signoff run --early`` was run on the placed DEF of runs 4 and S7 at every
level. Lock, placement (taps), exceptions and constrained passed at all three
levels. The sdc check failed on two or four items a level, all of one kind::

    fail input_delay/shift: cfg_lms_en, cfg_mu[0], cfg_mu[1] and 233 more: no [[timing.port]]
         gives input_ns (the SDC has [0, 0.45] ns as written at SS)

At meq_slice the same item names the scan ports in func (0 ns) and the data
ports in shift.

2. Diagnosis
============

The constrained check wants a delay on every port in every mode, and the sdc
check wants a ``[[timing.port]]`` entry for every delay that the SDC writes.
The configurations give the data ports a budget in func only and the scan
ports one in shift only, so no SDC can pass both. A trial that dropped the
delays where no entry exists passed sdc and failed constrained on the same
ports, so the delays were kept.

3. Fix
======

The sign-off configurations now give the partitions' data ports their 450 ps
budget in shift as well, and the top's data ports their func budgets in shift.
A zero delay on the top's scan ports in func was read as no budget (``max above
0``), so the scan ports keep all but 10 ps of the core cycle in func. The early
check then passed at every level on the placed layouts of run C1.
