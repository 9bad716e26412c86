# ----------------------------------------------------------------------------
# synth.tcl    Synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set threads  $::env(THREADS)

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The level's settings file names the threshold flavours and the price of leakage for its grade
# (MEQ_GRADE); the flow passes every flavour's views, and those that the settings name are read.
set grade ""
if {[info exists ::env(MEQ_GRADE)]} { set grade $::env(MEQ_GRADE) }
set vts {LVT RVT}
source [file join [file dirname [file normalize [info script]]] .. flow $design.tcl]
if {[info exists synth(vts)]} { set vts $synth(vts) }
set lib_files {}
foreach file $::env(LIB_FILES) {
    if {![regexp {_(LVT|RVT|SLVT)_} [file tail $file] -> vt]} {
        error "synth: no threshold flavour in the name of $file"
    }
    if {$vt in $vts} { lappend lib_files $file }
}
puts "synth: grade '$grade', flavours $vts, [llength $lib_files] cell libraries"
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$lib_files
if {$::env(MACRO_LIBS) ne ""} {
    read_liberty {*}$::env(MACRO_LIBS)
}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ============================================================================
# Design
# ============================================================================

read_rtl -top $design {*}$::env(RTL_FILES)

# Registers stay one for one with the RTL, flops keep their polarity for the scan swap.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Clock gates are instantiated through the wrapper; an always-enabled one would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The metal revision's tie cells are instantiated in the RTL and kept with their nets, so that the ID read
# takes its bits through them and a metal-only change can rewire any bit.
set revision_ties [get_cells -quiet -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]
}

# ============================================================================
# Build and reports
# ============================================================================

# Inner stages guide the equivalence check; they leave the netlist as it is.
set stage_options {}
if {[info exists ::env(STAGES_DIR)]} {
    set stage_options [list -stages $::env(STAGES_DIR)]
}
# In libraries of several flavours, the leakiest twin of a cell counts as this share larger.
if {[info exists synth(leak_price)]} {
    set_layout_estimate -figures [list leak_price $synth(leak_price)]
}
synthesize -effort medium {*}$stage_options

report_results      > $out_dir/synth_results.txt
report_cell_usage   > $out_dir/synth_cells.txt
report_estimate     > $out_dir/synth_estimate.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_memories     > $out_dir/synth_memories.txt
write_netlist $out_dir/1_synth.v
