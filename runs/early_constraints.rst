.. ----------------------------------------------------------------------------
.. early_constraints.rst    The constraints under the early sign-off check
.. ----------------------------------------------------------------------------

=========================================
Constraints under the early sign-off check
=========================================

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

3. Needed
=========

The sign-off configurations need port entries for the remaining cases: the
partitions' data ports in shift (the SDC keeps 0.45 ns there) and, at the
top, the scan ports in func (0 ns, the whole cycle) and the data ports in
shift (the func budgets). These are budget decisions outside the flow.
