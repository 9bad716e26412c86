# ----------------------------------------------------------------------------
# meq_slice_revb.sdc    Slice top-level constraints of revision B
# ----------------------------------------------------------------------------

# The base constraints hold for both modes, clocks, exceptions and derates included. Revision B only
# lengthens the sample and output budgets, so those two port groups are set again below.
set base_sdc constraints/meq_slice.sdc
if {[info script] ne ""} { set base_sdc [file join [file dirname [info script]] meq_slice.sdc] }
source $base_sdc

# ============================================================================
# Sample and output interfaces on clk
# ============================================================================

set revision_b_budget 355

# The base's reference to the mean clock arrival is used again, so that each new maximum delay replaces
# the base's on the same clock and reference pin instead of standing beside it.
set sample_inputs [get_ports {smp_data* smp_valid smp_frame}]
set_input_delay  {*}$outside -max $revision_b_budget $sample_inputs

set output_ports [get_ports {eq_data* eq_valid eq_frame}]
set_output_delay {*}$outside -max $revision_b_budget $output_ports
