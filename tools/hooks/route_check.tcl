# ----------------------------------------------------------------------------
# route_check.tcl    Router check and wiring check after fill
# ----------------------------------------------------------------------------

# The router's check writes one entry a violation, and an empty file when there is none.
file delete $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
    error "route: the router's check wrote no report"
}
set wiring [check_wiring]
