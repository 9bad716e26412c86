# ----------------------------------------------------------------------------
# route_repair.tcl    Timing repair on extracted routed wires
# ----------------------------------------------------------------------------

# Each round reroutes only the nets that it changed and is undone if it gains too little.
repair_routed_timing -hold_margin $cts(hold_margin) \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
