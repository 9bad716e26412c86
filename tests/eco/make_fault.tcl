# ----------------------------------------------------------------------------
# make_fault.tcl    One frozen item broken in a copy of the ECO
# ----------------------------------------------------------------------------

set fault  $::env(FAULT)
set source $::env(SOURCE)
set copy   $::env(COPY)

read_db $source
set block [ord::get_db_block]
set db    [ord::get_db]

proc on_clock {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

switch $fault {
    clock_buffer {
        # One site east, the buffer that drives the first clock leaf
        set inst NULL
        foreach net [$block getNets] {
            if {[string match clknet_leaf_* [$net getName]] && [$net getFirstOutput] ne "NULL"} {
                set inst [[$net getFirstOutput] getInst]
                break
            }
        }
        if {$inst eq "NULL"} { error "fault: no clock leaf buffer found" }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        puts "fault: [$inst getName] ([[$inst getMaster] getName]) moved 0.054 um east"
    }
    partition {
        set inst [$block findInst u_lane2]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 270}]
        $inst setPlacementStatus $status
        puts "fault: u_lane2 moved 0.27 um north"
    }
    pin {
        set bterm [$block findBTerm {txb_in[5]}]
        set box   [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x     [expr {([$box xMin] + [$box xMax]) / 2000.0 + 1.0}]
        place_pin -pin_name {txb_in[5]} -layer [[$box getTechLayer] getName] -location [list $x 0] -force_to_die_boundary
        puts "fault: txb_in\[5\] moved 1 um east"
    }
    resize {
        # Buffers off the clock network step up one drive, 1% of the cells past the 3% limit.
        set cells 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} { incr cells }
        }
        set wanted [expr {int(ceil(0.04 * $cells))}]
        set steps {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
                   BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                   BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
        set resized 0
        foreach inst [$block getInsts] {
            if {$resized >= $wanted} break
            set master [[$inst getMaster] getName]
            if {![dict exists $steps $master] || [on_clock $inst]} continue
            $inst swapMaster [$db findMaster [dict get $steps $master]]
            incr resized
        }
        if {$resized < $wanted} { error "fault: only $resized of $wanted buffers found to resize" }
        puts "fault: $resized of $cells standard cells resized"
    }
    default {
        error "fault: no such fault $fault"
    }
}

write_db $copy
