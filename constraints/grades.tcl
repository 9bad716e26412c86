# ----------------------------------------------------------------------------
# grades.tcl    Core clock period and the budgets that follow it, by speed grade
# ----------------------------------------------------------------------------

# Times in ps. The base grade is release 1.1's. The 1.5 GHz grade scales the sample, output and transmit
# budgets and the partitions' port budget with the period; the register port, the scan shift and the
# reset keep the base's (specification, Speed grades). The grade comes from MEQ_GRADE, as a Tcl or an
# environment variable; none, or an empty one, is the base.
set grade_table {
    base {period 709 sample 284 transmit 320 partition 450}
    1500 {period 666 sample 267 transmit 301 partition 423}
}

set grade_name base
if {[info exists ::env(MEQ_GRADE)] && $::env(MEQ_GRADE) ne ""} { set grade_name $::env(MEQ_GRADE) }
if {[info exists ::MEQ_GRADE] && $::MEQ_GRADE ne ""}           { set grade_name $::MEQ_GRADE }
if {![dict exists $grade_table $grade_name]} {
    error "grades.tcl: no speed grade named '$grade_name'"
}
set grade_budgets [dict get $grade_table $grade_name]
