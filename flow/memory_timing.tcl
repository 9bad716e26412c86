# ----------------------------------------------------------------------------
# memory_timing.tcl    Memory paths of a routed level, one corner a session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/memory_paths.tcl

if {![info exists ::env(OUT_CSV)]} { error "memory timing: OUT_CSV is not set" }
set modes {func shift}
set libraries [concat [corner_libs $corner] $macro_libs]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach library $libraries { read_liberty $library }
read_db $build_dir/6_final.odb

proc scene_of {mode} { return ${mode}_[string tolower $::corner] }
foreach mode $modes { set_mode $mode }
foreach mode $modes { define_scene [scene_of $mode] -mode $mode -liberty $libraries }
read_spef $build_dir/6_final.spef

set sdc $root_dir/constraints/$design.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc $::env(SDC_FILE) }
set ::clock_tree_built 1
foreach mode $modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
}
unset ::SIGNOFF_MODE
read_spef $build_dir/6_final.spef

set level_name [expr {$grade eq "" ? $design : "${design}_$grade"}]
set out [open $::env(OUT_CSV) w]
puts $out "level,corner,mode,group,setup_ps,hold_ps"
foreach mode $modes {
    set scene [scene_of $mode]
    dict for {group pair} [memory_path_slacks $scene] {
        puts $out [join [list $level_name $corner $mode $group {*}$pair] ,]
    }
    puts $out [join [list $level_name $corner $mode level \
        [format %.1f [worst_slack -max -scene $scene]] [format %.1f [worst_slack -min -scene $scene]]] ,]
    puts $out [join [list $level_name $corner $mode level_tns \
        [format %.1f [total_negative_slack -max -scene $scene]] [format %.1f [total_negative_slack -min -scene $scene]]] ,]
}
close $out
puts "memory timing: $level_name at $corner to $::env(OUT_CSV)"
