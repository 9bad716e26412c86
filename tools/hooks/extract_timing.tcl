# ----------------------------------------------------------------------------
# extract_timing.tcl    Extraction of routed wires for timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
