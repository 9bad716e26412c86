# ----------------------------------------------------------------------------
# eco_revb.tcl    Revision B pin move and budgets on the routed top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl

# The base's own folder is only read; every result goes to the revision B folder.
set eco_dir $::env(ECO_DIR)
set sdc     $root_dir/constraints/meq_slice_revb.sdc
if {[info exists ::env(SDC_FILE)]} { set sdc $::env(SDC_FILE) }

# ============================================================================
# Loading
# ============================================================================

# As load_scenes, with the revision B constraints in both modes
set ::clock_tree_built 1
set first_mode [lindex $scene_modes 0]
define_corners {*}[lmap corner $scene_corners { scene_name $first_mode $corner }]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
foreach corner $scene_corners {
    foreach lib [corner_files $corner] { read_liberty -corner [scene_name $first_mode $corner] $lib }
}
read_db $eco_dir/eco_start.odb
foreach mode $scene_modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
}
unset ::SIGNOFF_MODE
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach mode [lrange $scene_modes 1 end] {
    foreach corner $scene_corners {
        define_scene [scene_name $mode $corner] -mode $mode -liberty [corner_files $corner]
    }
}
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_dont_use [lsearch -all -inline -not $repair_dont_use SDF*]

# Port budgets count from the register nearest the mean clock arrival: the constraints are read again on the
# start's extracted wires, so that the reference is the register that sign-off finds.
source $hooks_dir/extract_timing.tcl
foreach mode $scene_modes {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc
}
unset ::SIGNOFF_MODE

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The start's own worst hold at FF, with revision B's constraints
set start_hold [tcl::mathfunc::min {*}[lmap mode $scene_modes { worst_slack -min -scene [scene_name $mode FF] }]]

# ============================================================================
# Start state
# ============================================================================

# Standard cells are counted without taps, fillers and macros.
proc standard_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![standard_cell $inst]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}

set start_cells [cell_state]
set start_count [dict size $start_cells]
set cell_limit  [expr {int(floor(0.03 * $start_count))}]
puts [format "eco: start %d standard cells, at most %d may change" $start_count $cell_limit]

# ============================================================================
# Frozen clock tree
# ============================================================================

# Every cell with an output in a clock network, the nets of those outputs and the clock ports' nets are held
# before any repair. Their connections are kept to compare at the end.
proc clock_network {} {
    set cells {}
    set nets [lmap port [get_ports {clk rp_clk}] { get_full_name [get_nets -of_objects $port] }]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![standard_cell $inst]} continue
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
            if {$pin eq "" || ![sta::is_clock $pin]} continue
            lappend cells [$inst getName]
            lappend nets [[$term getNet] getName]
        }
    }
    list [lsort -unique $cells] [lsort -unique $nets]
}

proc net_pins {names} {
    set block [ord::get_db_block]
    lmap name $names {
        set net [$block findNet $name]
        list $name [lsort [lmap term [$net getITerms] { format %s/%s [[$term getInst] getName] [[$term getMTerm] getName] }]]
    }
}

# Clock networks are known once the timing graph is built.
report_checks -path_delay max -scenes [scene_name func SS] -format end > /dev/null
lassign [clock_network] clock_cells clock_nets
if {![llength $clock_cells]} { error "eco: no clock cells found" }
set clock_pins [net_pins $clock_nets]
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
puts [format "eco: clock tree held, %d cells and %d nets" [llength $clock_cells] [llength $clock_nets]]

# ============================================================================
# Pin move
# ============================================================================

remove_fillers
set_global_routing_layer_adjustment $route(signal_layers) $route(adjustment)
global_route -start_incremental

# Revision B band in the east half of the north edge, in bit order from west to east
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set band_begin [expr {$die_width * 0.5 + 2.0}]
set band_end   [expr {$die_width - 2.0}]
set eq_ports   [concat [lsort -dictionary [lmap port [get_ports {eq_data[*]}] { get_full_name $port }]] eq_valid eq_frame]
if {[llength $eq_ports] != 130} { error "eco: [llength $eq_ports] eq_ ports, not 130" }
set step [expr {($band_end - $band_begin) / [llength $eq_ports]}]

set moved_nets {}
set index 0
foreach port $eq_ports {
    set along [expr {$band_begin + ($index + 0.5) * $step}]
    place_pin -pin_name $port -layer M5 -location [list $along $die_height] -force_to_die_boundary
    lappend moved_nets [[$block findBTerm $port] getNet]
    incr index
}

# Each pin must now be one M5 shape on the north edge within the band, west of its successor.
set last_x 0
foreach port $eq_ports {
    set port_pins [[$block findBTerm $port] getBPins]
    set boxes [concat {*}[lmap pin $port_pins { $pin getBoxes }]]
    if {[llength $boxes] != 1} { error "eco: $port has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {[[$box getTechLayer] getName] ne "M5" || [$box yMax] != [[$block getDieArea] yMax]
        || $x < $band_begin || $x > $band_end || $x <= $last_x} {
        error "eco: $port is not in its place in the band"
    }
    set last_x $x
}
puts [format "eco: %d eq_ pins on M5 from %.3f to %.3f um" [llength $eq_ports] $band_begin $band_end]

foreach net $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ============================================================================
# Detailed route
# ============================================================================

# An ECO route can stop on a pin without an access point (DRT-1231) on a net that was not touched. The nets
# it names lose their wires too, and the route runs once more.
proc eco_route {report} {
    set block [ord::get_db_block]
    if {![catch {detailed_route -bottom_routing_layer M2 -top_routing_layer $::route(top_layer) \
                     -output_drc $report -verbose 1} message]} {
        return
    }
    if {![string match *DRT-1231* $message]} { error $message }
    set nets {}
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} { set net [[$inst findITerm $pin_name] getNet] }
        }
        if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    if {![llength $nets]} { error "eco: no net found in the router's stop: $message" }
    puts "eco: route stopped on [llength $nets] nets without access, their wires go: [lmap net $nets { $net getName }]"
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer $::route(top_layer) -output_drc $report -verbose 1
}

eco_route $eco_dir/eco_route.drc.rpt

# ============================================================================
# Repair on extracted wires
# ============================================================================

source $hooks_dir/extract_timing.tcl
set routed [scene_figures]
# Setup is repaired to 16 ps: the level's routed repair aims 8 ps past zero for what sign-off's extraction
# reads above the router's, and flat timing counts the port budgets from the mean arrival of every register,
# which lies 12 ps ahead of the top's own mean (run C7).
set setup_target 16
set hold_target $cts(hold_margin)
if {[info exists route(hold_margin)]} { set hold_target $route(hold_margin) }
# The ECO restores the hold that it found: a start whose own route stage ended under the margin is not
# finished here, since repair among held cells then pads hundreds of other paths (run E12).
if {$start_hold < $hold_target} { set hold_target [expr {max(0.0, floor($start_hold * 10.0) / 10.0)}] }
puts [format "eco: start hold %.1f ps at FF, hold target %.1f ps" $start_hold $hold_target]
set repair_setup 0
set repair_hold  0
dict for {name value} $routed {
    if {[string match setup_wns_* $name] && $value < $setup_target} { set repair_setup 1 }
    if {[string match hold_wns_* $name] && $value < $hold_target} { set repair_hold 1 }
}
puts "eco: routed [dict get $routed setup_wns_func_ss] ps setup and [dict get $routed hold_wns_func_ff] ps hold in func"

# Repair may change only the cells on the paths that miss or come within the margin: every other standard cell is held while it runs,
# since a free repair spread its sizing over hundreds of cells for a dozen late ends.
proc missing_path_cells {} {
    set cells [dict create]
    foreach mode $::scene_modes {
        foreach {kind corners limit} [list max SS $::setup_target min $::scene_corners $::hold_target] {
            foreach corner $corners {
                set paths [find_timing_paths -path_delay $kind -scenes [scene_name $mode $corner] -slack_max $limit \
                               -group_path_count 100000 -endpoint_path_count 1]
                foreach path $paths {
                    foreach point [get_property $path points] {
                        set pin [get_property $point pin]
                        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
                        dict set cells [get_full_name $cell] 1
                    }
                }
            }
        }
    }
    dict keys $cells
}

# The ends within the targets after the reroute, for the run record
foreach mode $scene_modes {
    foreach {kind corner limit} [list max SS $setup_target min FF $hold_target] {
        foreach path [find_timing_paths -path_delay $kind -scenes [scene_name $mode $corner] -slack_max $limit \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set start [get_full_name [get_property $path startpoint]]
            set end   [get_full_name [get_property $path endpoint]]
            puts [format "eco: near %s %s %s %s to %s %.1f" $mode $corner $kind $start $end [get_property $path slack]]
        }
    }
}

if {$repair_setup || $repair_hold} {
    set repair_cells [missing_path_cells]
    set held_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![standard_cell $inst] || $name in $clock_cells || $name in $repair_cells} continue
        lappend held_cells $name
    }
    set_dont_touch [get_cells $held_cells]
    puts "eco: repair on the [llength $repair_cells] cells of the paths that miss"

    global_route -start_incremental

    # Sizes and buffers alone: no cell is moved, removed or cloned and no logic is rebuilt.
    if {$repair_setup} {
        repair_timing -setup -setup_margin $setup_target -sequence size,buffer -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp
    }
    if {$repair_hold} {
        repair_timing -hold -hold_margin $hold_target
    }
    unset_dont_touch [get_cells $held_cells]

    # Only new and resized cells may move while the placement is made legal.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells [$inst getName]]} continue
        if {[lindex [dict get $start_cells [$inst getName]] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Nets of new, resized and moved cells are routed again.
    set touched_nets {}
    foreach inst [$block getInsts] {
        if {![standard_cell $inst]} continue
        set name [$inst getName]
        if {[dict exists $start_cells $name]
            && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched_nets} { lappend touched_nets $net }
        }
    }
    foreach net $touched_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    puts "eco: repair touched [llength $touched_nets] nets"
    eco_route $eco_dir/eco_route.drc.rpt
}

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ============================================================================
# Checks
# ============================================================================

set drc_report $eco_dir/eco_route.drc.rpt
source $hooks_dir/route_check.tcl
set report [open $drc_report]
set text [read $report]
close $report
set violations [regexp -all -line {^violation type:} $text]
if {!$violations && [string trim $text] ne ""} { error "eco: router check report not parsed" }
set antennas [check_antennas -report_file $eco_dir/eco_route.antenna.rpt]
foreach {name value} [list antennas $antennas wiring $wiring] {
    if {![string is integer -strict $value]} { error "eco: $name count not parsed: $value" }
}

# A signal net with more than one pin and no wire is left unrouted.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# Touched cells against the start, by name
proc micron {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set final_cells [cell_state]
set added   0
set resized 0
set moved   0
set removed 0
set touched 0
set record [open $eco_dir/eco_touched.csv w]
puts $record "cell,change,start_master,final_master,start_x_um,start_y_um,final_x_um,final_y_um"
dict for {name final} $final_cells {
    lassign $final master x y
    if {![dict exists $start_cells $name]} {
        incr added
        incr touched
        puts $record [join [list $name added {} $master {} {} [micron $x] [micron $y]] ,]
        continue
    }
    lassign [dict get $start_cells $name] start_master start_x start_y
    set changes {}
    if {$start_master ne $master} { incr resized; lappend changes resized }
    if {$start_x != $x || $start_y != $y} { incr moved; lappend changes moved }
    if {![llength $changes]} continue
    incr touched
    puts $record [join [list $name [join $changes +] $start_master $master \
        [micron $start_x] [micron $start_y] [micron $x] [micron $y]] ,]
}
dict for {name start} $start_cells {
    if {[dict exists $final_cells $name]} continue
    incr removed
    incr touched
    lassign $start master x y
    puts $record [join [list $name removed $master {} [micron $x] [micron $y] {} {}] ,]
}
close $record

# The clock tree keeps its cells, sizes, places and sinks.
set clock_changes {}
foreach name $clock_cells {
    if {![dict exists $final_cells $name] || [dict get $final_cells $name] ne [dict get $start_cells $name]} {
        lappend clock_changes $name
    }
}
foreach entry [net_pins $clock_nets] start_entry $clock_pins {
    if {$entry ne $start_entry} { lappend clock_changes [lindex $entry 0] }
}

unset_dont_touch [get_cells $clock_cells]
unset_dont_touch [get_nets $clock_nets]

set failures {}
if {$violations > 0}          { lappend failures "$violations router DRC violations" }
if {$antennas > 0}            { lappend failures "$antennas antenna violations" }
if {$wiring > 0}              { lappend failures "$wiring wiring faults" }
if {[llength $unrouted]}      { lappend failures "[llength $unrouted] unrouted nets: [lrange $unrouted 0 9]" }
if {$touched > $cell_limit}   { lappend failures "$touched cells touched, over $cell_limit" }
if {$removed > 0}             { lappend failures "$removed cells removed" }
if {[llength $clock_changes]} { lappend failures "clock tree changed at [lrange $clock_changes 0 9]" }

# ============================================================================
# Outputs
# ============================================================================

# The router's patches are dropped by extraction, so the database is written first, under a working name
# that becomes the final one only once every check has passed.
set routed_name $eco_dir/eco_routed
write_db  $routed_name.odb
write_def $routed_name.def
# Taps and fillers have no logic view.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $routed_name.v

# ============================================================================
# Routed timing and figures
# ============================================================================

source $hooks_dir/extract_timing.tcl
set timing [scene_figures]
dict for {name value} $timing {
    if {![string is double -strict $value]} { lappend failures "unparsed figure $name: $value" ; continue }
    if {[string match setup_wns_* $name] && $value < 0} { lappend failures "setup misses at $name: $value ps" }
    if {[string match hold_wns_* $name] && $value < 0}  { lappend failures "hold misses at $name: $value ps" }
}

report_checks -path_delay max -scenes [scene_name func SS] -group_path_count 20 -format end > $eco_dir/eco.setup_ends.txt
report_checks -path_delay max -scenes [scene_name func SS] -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $eco_dir/eco.setup_paths.txt
report_checks -path_delay min -scenes [scene_name func FF] -group_path_count 5 -digits 1 > $eco_dir/eco.hold_paths.txt
report_checks -path_delay max -scenes [scene_name func SS] -to [get_ports {eq_*}] -group_path_count 5 \
    -endpoint_path_count 1 -format end > $eco_dir/eco.output_ends.txt
report_checks -path_delay max -scenes [scene_name func SS] -from [get_ports {smp_*}] -group_path_count 5 \
    -endpoint_path_count 1 -format end > $eco_dir/eco.input_ends.txt
report_check_types -max_slew -max_capacitance -violators > $eco_dir/eco.electrical.txt

set figures [dict merge $timing [dict create \
    start_cells $start_count cell_limit $cell_limit cells_touched $touched \
    cells_added $added cells_resized $resized cells_moved $moved cells_removed $removed \
    touched_pct [format %.2f [expr {100.0 * $touched / $start_count}]] \
    moved_nets [llength $moved_nets] drc $violations antennas $antennas wiring $wiring \
    unrouted [llength $unrouted]]]
set metrics [open $eco_dir/eco.metrics w]
dict for {name value} $figures {
    puts $metrics [format "%-20s %s" $name $value]
    puts [format "eco: %-20s %s" $name $value]
}
close $metrics

if {[llength $failures]} {
    error "eco: [join $failures {; }]"
}

# Parasitics for timing across the levels
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
foreach extension {odb def v} {
    file rename -force $routed_name.$extension $eco_dir/6_final.$extension
}
