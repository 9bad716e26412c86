# ----------------------------------------------------------------------------
# power_profile.tcl    Workload activity played from a port VCD
# ----------------------------------------------------------------------------

# The ports are played through the netlist without delays, the way sign-off counts the toggles of its gate
# simulation, so glitches stay out of both.
report_power_profile -input_vcd $power_vcd -scope $power_scope
