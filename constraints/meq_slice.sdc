# ----------------------------------------------------------------------------
# meq_slice.sdc    Slice top-level constraints, func and shift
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
# Clocks clk and rp_clk
# ============================================================================

if {$mode eq "shift"} {
    set clk_period    10000
    set rp_clk_period 10000
} else {
    set clk_period    [dict get $grade_budgets period]
    set rp_clk_period 4000
}
create_clock -name clk    -period $clk_period    [get_ports clk]
create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk rp_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk rp_clk}]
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

source /opt/signoff/sdc.tcl

# ============================================================================
# Interfaces on clk
# ============================================================================

set outside [at_mean_arrival clk]

set sample_inputs [get_ports {smp_data* smp_valid smp_frame}]
set_input_delay  {*}$outside -max [dict get $grade_budgets sample] $sample_inputs
set_input_delay  {*}$outside -min 0   $sample_inputs

set output_ports [get_ports {eq_data* eq_valid eq_frame}]
set_output_delay {*}$outside -max [dict get $grade_budgets sample] $output_ports
set_output_delay {*}$outside -min 0   $output_ports

set_input_delay  {*}$outside -max [dict get $grade_budgets transmit] [get_ports txb_in*]
set_input_delay  {*}$outside -min 0   [get_ports txb_in*]
set_output_delay {*}$outside -max [dict get $grade_budgets transmit] [get_ports txb_out*]
set_output_delay {*}$outside -min 0   [get_ports txb_out*]

# The scan ports carry nothing in func and keep all but 10 ps of the cycle there; in shift they get the
# tester's budget. A zero delay would read as no budget at all.
if {$mode eq "shift"} {
    set scan_budget 5000
} else {
    set scan_budget 10
}
set core_scan_inputs  [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$outside -min 0            $core_scan_inputs
set_output_delay {*}$outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$outside -min 0            $core_scan_outputs

# ============================================================================
# Register port on rp_clk
# ============================================================================

set port_outside [at_mean_arrival rp_clk]

set request_inputs [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set_input_delay  {*}$port_outside -max 2000 $request_inputs
set_input_delay  {*}$port_outside -min 0    $request_inputs

set response_outputs [get_ports {rp_ack rp_rdata*}]
set_output_delay {*}$port_outside -max 2000 $response_outputs
set_output_delay {*}$port_outside -min 0    $response_outputs

# Chain 23 holds the rp_clk flops, so its scan ports belong to rp_clk.
set_input_delay  {*}$port_outside -max $scan_budget [get_ports {scan_in[23]}]
set_input_delay  {*}$port_outside -min 0            [get_ports {scan_in[23]}]
set_output_delay {*}$port_outside -max $scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$port_outside -min 0            [get_ports {scan_out[23]}]

# ============================================================================
# Asynchronous resets and crossings
# ============================================================================

# Both resets enter two-stage synchronizers, so only the wire to each first stage is bounded.
set_max_delay [dict get $grade_budgets period] -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
# A synchronizer's first stage resolves whatever the reset does, so it has no hold check.
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# Every crossing from clk to rp_clk goes through a synchronizer, so the bound only limits the skew between bits.
set_max_delay [dict get $grade_budgets period] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
# Every crossing from rp_clk to clk goes through a synchronizer, so the bound only limits the skew between bits.
set_max_delay [dict get $grade_budgets period] -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]
# Hold between asynchronous clocks has no meaning, and the synchronizers absorb it.
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
