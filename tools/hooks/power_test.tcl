# ----------------------------------------------------------------------------
# power_test.tcl    Workload power priced in placement and repair
# ----------------------------------------------------------------------------

# The price holds for this session only, so every stage sets it again.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope $::env(POWER_TEST_SCOPE)
set_opt_config -area_per_power $place(area_per_power)
