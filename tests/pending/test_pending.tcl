# ----------------------------------------------------------------------------
# test_pending.tcl    Verdicts of the pending-row checks on set inputs
# ----------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow pending.tcl]

set failures 0
proc expect {want got what} {
    set verdict [lindex $got 0]
    if {$verdict eq $want} {
        puts "ok    $what: $got"
    } else {
        puts "WRONG $what: wanted $want, got $got"
        incr ::failures
    }
}

proc expect_error {what script} {
    if {[catch { uplevel 1 $script } message]} {
        puts "ok    $what: error $message"
    } else {
        puts "WRONG $what: no error"
        incr ::failures
    }
}

set rows [pending_rows [file join $here pending.sample]]
set into {u_corr/u_port/sq_addr[1]$_DFF_P_/D u_corr/u_port/sq_addr[5]$_DFF_P_/D}

# Flow-gate and ECO slack rows
expect open [slack_verdict $rows flow_meq_slice_eco1_setup_wns_func_ss -3.1] "listed figure"
expect open [slack_verdict $rows flow_meq_slice_eco1_setup_wns_func_ss -1.0] "better than listed"
expect fail [slack_verdict $rows flow_meq_slice_eco1_setup_wns_func_ss -3.2] "worse than listed"
expect fail [slack_verdict $rows flow_meq_slice_revb_eco1_setup_wns_func_ss -0.1] "unlisted"

# Flat timing rows
expect open [flat_verdict $rows meq_slice_eco1 setup func SS -4.7 $into] "listed setup miss"
expect open [flat_verdict $rows meq_slice_eco1 setup func SS -0.5 [lrange $into 0 0]] "smaller setup miss"
expect fail [flat_verdict $rows meq_slice_eco1 setup func SS -60.0 $into] "setup -60.0 ps in func at SS"
expect fail [flat_verdict $rows meq_slice_eco1 setup func SS -2.0 {u_lane0/u_sum/acc[3]$_DFF_P_/D}] \
    "setup miss outside the listed endpoints"
expect fail [flat_verdict $rows meq_slice_eco1 setup func SS -2.0 {}] "setup miss without endpoints"
expect fail [flat_verdict $rows meq_slice_eco1 setup shift SS -2.0 $into] "setup miss in shift"
expect fail [flat_verdict $rows meq_slice_eco1 hold shift FF -25.0 $into] "hold -25.0 ps in shift at FF"
expect fail [flat_verdict $rows meq_slice_eco1 hold func FF -3.0 $into] "hold -3.0 ps in func at FF, listed"
expect fail [flat_verdict $rows meq_slice setup func SS -4.7 $into] "another top"

# Rows that can't be read
expect_error "row without its figure" {
    flat_verdict $rows meq_slice_revb_eco1 setup func SS -1.0 $into
}
set handle [file tempfile bad_rows]
puts $handle "flat_timing_meq_slice_eco1_setup_func_ss -4.7 ps at u_corr/sq_addr"
close $handle
expect_error "row without endpoints" {
    flat_verdict [pending_rows $bad_rows] meq_slice_eco1 setup func SS -1.0 $into
}
file delete $bad_rows

# Every row of the project's own list begins with its figure, and flat timing rows name their endpoints.
set project [pending_rows [file join $here .. .. signoff pending]]
dict for {key text} $project {
    if {[catch { pending_figure $key $text } message]} {
        puts "WRONG signoff/pending: $message"
        incr failures
    }
    if {[string match flat_timing_* $key] && ![regexp {^\S+\s+ps\s+into\s+\S+} $text]} {
        puts "WRONG signoff/pending: $key names no endpoints"
        incr failures
    }
}
puts "signoff/pending: [dict size $project] rows read"

if {$failures} {
    puts "PENDING FAIL: $failures wrong verdicts"
    exit 1
}
puts "PENDING PASS"
