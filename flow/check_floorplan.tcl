# ----------------------------------------------------------------------------
# check_floorplan.tcl    Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/scan_walk.tcl

set checked $build_dir/4_place.odb
if {[info exists ::env(CHECK_ODB)]} { set checked $::env(CHECK_ODB) }
load_stage $checked

set block    [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
set die      [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc verdict {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

# ============================================================================
# Utilization
# ============================================================================

if {$floorplan(kind) eq "partition"} {
    set use [dict get [cell_figures] utilization]
    verdict utilization [expr {abs($use - $floorplan(utilization)) <= $floorplan(tolerance)}] \
        "$use % against $floorplan(utilization) +- $floorplan(tolerance) %"
}

# ============================================================================
# Macros
# ============================================================================

proc check_orient {master_name orient} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        verdict orientation [expr {[$inst getOrient] eq $orient}] "[$inst getName] [$inst getOrient], wanted $orient"
    }
}

if {[info exists macros(column_master)]} {
    check_orient $macros(column_master) $macros(column_orient)
    check_orient $macros(north_master)  $macros(north_orient)
}

if {$floorplan(kind) eq "top"} {
    set boxes {}
    foreach name $floorplan(partitions) {
        set inst [$block findInst $name]
        verdict orientation [expr {[$inst getOrient] eq "R0"}] "$name [$inst getOrient], wanted R0"
        lappend boxes [$inst getBBox]
    }
    set west [um [[lindex $boxes 0] xMin]]
    set east [expr {$die_width - [um [[lindex $boxes end] xMax]]}]
    verdict west_strip [expr {$west <= $floorplan(max_channel)}] [format "%.2f um" $west]
    verdict east_strip [expr {$east <= $floorplan(max_channel)}] [format "%.2f um" $east]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set gap [um [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes [expr {$index - 1}]] xMax]}]]
        verdict channel [expr {$gap >= 0 && $gap <= $floorplan(max_channel)}] \
            [format "%s to %s %.2f um" [lindex $floorplan(partitions) [expr {$index - 1}]] [lindex $floorplan(partitions) $index] $gap]
    }
    set south [um [[lindex $boxes 0] yMin]]
    set north [expr {$die_height - [um [[lindex $boxes 0] yMax]]}]
    verdict south_channel [expr {abs($south - $floorplan(south_channel)) < 0.01}] [format "%.2f um" $south]
    verdict north_channel [expr {$north <= $floorplan(max_channel)}] [format "%.2f um" $north]
}

# ============================================================================
# Pins
# ============================================================================

proc pin_place {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] \
                        [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
        }
    }
    return {}
}

set banded {}
set misplaced {}
foreach band $pins(bands) {
    lassign $band edge begin end layers patterns
    set begin [expr $begin]
    set end   [expr $end]
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            lappend banded $name
            lassign [pin_place [$block findBTerm $name]] layer x y
            switch $edge {
                bottom { set side [expr {$y < 0.5}];                  set along $x }
                top    { set side [expr {$y > $die_height - 0.5}];    set along $x }
                left   { set side [expr {$x < 0.5}];                  set along $y }
                right  { set side [expr {$x > $die_width - 0.5}];     set along $y }
            }
            if {$layer eq "" || !$side || $along < $begin - 0.1 || $along > $end + 0.1 || $layer ni $layers} {
                lappend misplaced "$name ($layer [format %.2f $x] [format %.2f $y])"
            }
        }
    }
}
verdict pin_bands [expr {[llength $misplaced] == 0}] \
    "[llength $banded] pins in [llength $pins(bands)] bands, [llength $misplaced] outside: [lrange $misplaced 0 4]"

set unbanded {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $banded} { lappend unbanded [$bterm getName] }
}
verdict pin_coverage [expr {[llength $unbanded] == 0}] "[llength $unbanded] ports in no band: [lrange $unbanded 0 4]"

# ============================================================================
# Layers
# ============================================================================

set wanted [expr {$floorplan(kind) eq "top" ? "M7" : "M6"}]
verdict top_layer [expr {$route(top_layer) eq $wanted && [lindex [split $route(signal_layers) -] end] eq $wanted}] \
    "signals up to [lindex [split $route(signal_layers) -] end], wanted $wanted"

set high {}
set wanted_level [[[ord::get_db_tech] findLayer $wanted] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer [lindex [pin_place $bterm] 0]
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $wanted_level} { lappend high [$bterm getName] }
}
verdict pin_layers [expr {[llength $high] == 0}] "[llength $high] signal pins above $wanted"

set supply_layers {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list $pdn(pin_layer)]}] "supply pins on $supply_layers, wanted $pdn(pin_layer)"

# ============================================================================
# Scan chains
# ============================================================================

set expected [llength $scan(chains)]
if {[info exists scan(port_chain)]} { incr expected [llength $scan(port_chain)] }
if {[info exists scan(partition_chains)]} {
    dict for {name indexes} $scan(partition_chains) { incr expected [llength $indexes] }
}

# Spare flops (spare_*) join no chain until a change brings them into use (Karri-MEQ Specification,
# section 9.1); they are counted apart.
set spare_flops 0
set flops [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops; continue }
    $inst getName
}]
set visited {}
set chains 0
set faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set domain ""
    set length 0
    for {set step 0} {$step <= [llength $flops]} {incr step} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} { lappend faults "chain $index splits or stops after $length flops"; break }
        lassign [lindex $loads 0] kind name pin
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$index\]"} { lappend faults "chain $index ends at $name" }
            incr chains
            break
        }
        if {$kind eq "block"} {
            set part [$block findInst $name]
            regexp {\[(\d+)\]} $pin -> local
            set net [[$part findITerm scan_out\[$local\]] getNet]
            incr length
            continue
        }
        set inst [$block findInst $name]
        if {$name in $visited} { lappend faults "chain $index passes $name twice"; break }
        lappend visited $name
        set root [clock_root $inst]
        if {$domain eq ""} { set domain $root }
        if {$root ne $domain} { lappend faults "chain $index mixes $domain and $root at $name" }
        set net [[$inst findITerm QN] getNet]
        incr length
    }
}
verdict scan_chains [expr {$chains == $expected}] "$chains chains end at their own scan_out, wanted $expected"
verdict scan_cover  [expr {[llength $visited] == [llength $flops]}] \
    "[llength $visited] of [llength $flops] flops on a chain, $spare_flops spare flops apart"
verdict scan_faults [expr {[llength $faults] == 0}] "[llength $faults] faults: [lrange $faults 0 3]"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "check_floorplan: $design FAILED, $failures checks"
    exit 1
}
puts "check_floorplan: $design passed"
