# ----------------------------------------------------------------------------
# meq_corr.sdc    Correlator partition constraints, func and shift
# ----------------------------------------------------------------------------

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]}      { set mode $::SIGNOFF_MODE }
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# ============================================================================
# Speed grade
# ============================================================================

# The grade file stands beside this one; a copy elsewhere (the views' constraints) reads it from the root.
set grades_file [file join [file dirname [info script]] grades.tcl]
if {![file exists $grades_file]} { set grades_file constraints/grades.tcl }
source $grades_file

# ============================================================================
# Clock clk
# ============================================================================

if {$mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period [dict get $grade_budgets period]
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# ============================================================================
# Modes
# ============================================================================

if {$mode eq "shift"} {
    # Shift holds scan_en high, so that only the chains are timed, at 10 ns.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # scan_en is a test input that never switches in func, so its paths to the SE pins are not timed there.
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Interfaces on clk
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [get_ports {rst_n smp_* cfg_* sq_req sq_write sq_addr* sq_wdata*}]
set data_outputs [get_ports {sq_ack sq_rdata* trn_* tl_*}]
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

set_input_delay  {*}$outside -max [dict get $grade_budgets partition] $data_inputs
set_input_delay  {*}$outside -min 0   $data_inputs
set_output_delay {*}$outside -max [dict get $grade_budgets partition] $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs

if {$mode eq "shift"} {
    set scan_budget 5000
} else {
    set scan_budget [dict get $grade_budgets partition]
}
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have only a typical view. Their delays and checks are scaled as the kit's own sequential
# cells scale between corners (specification, Memories), one early and one late figure for every corner.
set memory_derates_file [file join [file dirname [info script]] memory_derates.tcl]
if {![file exists $memory_derates_file]} { set memory_derates_file constraints/memory_derates.tcl }
source $memory_derates_file
derate_memories
