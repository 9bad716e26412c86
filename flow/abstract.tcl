# ----------------------------------------------------------------------------
# abstract.tcl    Partition views for the top, one corner a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage $build_dir/6_final.odb
source $hooks_dir/extract_timing.tcl

set view $build_dir/$design
set name ${design}_[string tolower $corner]
write_timing_model -library_name $name -cell_name $design ${view}_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view.lef
}
