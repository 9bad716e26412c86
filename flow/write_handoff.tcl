# ----------------------------------------------------------------------------
# write_handoff.tcl    Plain constraints of one mode for integration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

set mode $::env(SIGNOFF_MODE)
set odb_file $build_dir/6_final.odb
if {[info exists ::env(ODB_FILE)]} { set odb_file $::env(ODB_FILE) }
set sdc_file $root_dir/constraints/$design.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }

# ============================================================================
# Layout at every corner of the views
# ============================================================================

set corners {SS TT FF}
define_corners {*}[lmap corner $corners { string tolower $corner }]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
foreach corner $corners {
    foreach lib [corner_files $corner] { read_liberty -corner [string tolower $corner] $lib }
}
read_db $odb_file

# The port budgets refer to the register nearest the mean clock arrival at all three corners, so the wires
# are extracted before the constraints are read.
set ::clock_tree_built 1
source $hooks_dir/extract_timing.tcl
read_sdc $sdc_file

# ============================================================================
# Constraints
# ============================================================================

set out_file $::env(SDC_OUT)
write_sdc -no_timestamp $out_file

# The driving cells come out tied to the first corner's library, which is missing from a session at another
# corner, so the library name is dropped and the cell is found at whatever corner is read.
set handle [open $out_file]
set text [read $handle]
close $handle
set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set handle [open $out_file w]
puts -nonewline $handle $text
close $handle

puts "write_handoff: $mode constraints of $design, $drivers driving cells"
