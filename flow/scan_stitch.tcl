# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by cell location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_walk.tcl]

# ============================================================================
# Netlist walks
# ============================================================================

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_qn"]
        $term connect $net
    }
    return $net
}

# Flops and ports within a few gates ahead of a pin
proc fanin_sources {iterm levels} {
    set sources {}
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { lappend sources port:[$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return $sources }
    set cell [$driver getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        return [concat $sources [list flop:[$cell getName]]]
    }
    if {$levels == 0} { return $sources }
    foreach term [$cell getITerms] {
        if {[$term isInputSignal]} {
            set sources [concat $sources [fanin_sources $term [expr {$levels - 1}]]]
        }
    }
    return $sources
}

# The flop whose D a first stage feeds, through at most one inverter
proc second_stage {inst} {
    set found {}
    foreach term [[output_net $inst] getITerms] {
        if {[$term isOutputSignal]} continue
        set cell [$term getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "D"} {
            lappend found $cell
        } elseif {[string match INV* $master]} {
            foreach load [[[$cell findITerm Y] getNet] getITerms] {
                set next [$load getInst]
                if {[string match SDFH* [[$next getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $next
                }
            }
        }
    }
    if {[llength $found] == 1} { return [lindex $found 0] }
    return ""
}

# ============================================================================
# Ordering
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Columns of the core, up one and down the next, so that every chain ends near the south edge
proc snake_order {flops columns} {
    set core [[ord::get_db_block] getCoreArea]
    set width [expr {double([$core xMax] - [$core xMin]) / $columns}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set column [expr {min($columns - 1, int(($x - [$core xMin]) / $width))}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along [$inst getName] $inst]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -real [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

# A synchronizer's first stage goes right ahead of its second stage, so that no chain ends on it.
proc keep_synchronizers {order domain async_ports} {
    set names [lmap inst $order { $inst getName }]
    foreach inst $order {
        set foreign 0
        foreach source [fanin_sources [$inst findITerm D] 3] {
            lassign [split $source :] kind name
            if {$kind eq "port" && $name in $async_ports} { set foreign 1 }
            if {$kind eq "flop" && [clock_root [[ord::get_db_block] findInst $name]] ne $domain} { set foreign 1 }
        }
        if {!$foreign} continue
        set next [second_stage $inst]
        if {$next eq "" || [$next getName] ni $names} continue
        set order [lsearch -all -inline -not -exact $order $inst]
        set order [linsert $order [lsearch -exact $order $next] $inst]
        set names [lmap cell $order { $cell getName }]
    }
    return $order
}

proc split_chains {order count} {
    set chains {}
    set total [llength $order]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

# ============================================================================
# Connection
# ============================================================================

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_${name}_net"]
        $bterm connect $net
    }
    return $net
}

# Removes the tie cell of a scan output that the RTL left constant
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
    }
    odb::dbNet_destroy $net
}

proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    drop_tie $old
}

proc connect_input {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    drop_tie $old
}

proc stitch_chain {index flops} {
    set net [port_net scan_in\[$index\]]
    foreach inst $flops {
        connect_input [$inst findITerm SI] $net
        set net [output_net $inst]
    }
    drive_port scan_out\[$index\] $net
    puts "scan stitch: chain $index, [llength $flops] flops"
}

# ============================================================================
# Chains
# ============================================================================

set async_ports {}
if {[info exists scan(async_ports)]} { set async_ports $scan(async_ports) }

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set domains {}
foreach inst $flops {
    dict lappend domains [clock_root $inst] $inst
}

# Core flops
set order [snake_order [dict get $domains clk] $scan(columns)]
set order [keep_synchronizers $order clk $async_ports]
foreach index $scan(chains) chain [split_chains $order [llength $scan(chains)]] {
    stitch_chain $index $chain
}

# Register port flops
if {[info exists scan(port_chain)]} {
    set order [snake_order [dict get $domains rp_clk] 2]
    set order [keep_synchronizers $order rp_clk $async_ports]
    stitch_chain $scan(port_chain) $order
}

# Chains through the partitions
if {[info exists scan(partition_chains)]} {
    dict for {name indexes} $scan(partition_chains) {
        set part [$block findInst $name]
        foreach index $indexes local {0 1 2 3} {
            connect_input [$part findITerm scan_in\[$local\]] [port_net scan_in\[$index\]]
            set term [$part findITerm scan_out\[$local\]]
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
                if {$net ne "NULL"} { $term disconnect; odb::dbNet_destroy $net }
                set net [odb::dbNet_create $block "scan_${name}_out_$local"]
                $term connect $net
            }
            drive_port scan_out\[$index\] $net
        }
    }
}

set open [llength [lmap inst $flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    set inst
}]]
if {$open} {
    error "scan stitch: $open flops left off every chain"
}
