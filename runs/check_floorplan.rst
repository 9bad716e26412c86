.. ----------------------------------------------------------------------------
.. check_floorplan.rst    The floorplan check on a bad input
.. ----------------------------------------------------------------------------

==================================
Floorplan check on a bad input
==================================

``flow/check_floorplan.tcl`` holds a placed database to the flow's settings:
utilization, macro orientation, channel widths, pin sides and bands, layers,
supply pins and the scan chains, which it walks from every ``scan_in`` to its
``scan_out``. It was run on a copy of the placed throwaway correlator (run F2)
in which one tap-bus pin was moved out of its band and the sequence memory
was turned back to R0. It failed as it should, with exit code 1::

    FAIL  orientation            u_seq.u_ram R0, wanted R90
    FAIL  pin_bands              337 pins in 3 bands, 1 outside: {tl_data[3] (M5 5.00 0.04)}
    check_floorplan: meq_corr FAILED, 2 checks

An earlier version of the chain walk counted output ports that a flop drives
through its port buffer as a fork in the chain and failed every chain of the
throwaway lane. The walk now follows only scan outputs. On the databases of
runs 4 and S6 all three levels pass.
