# ----------------------------------------------------------------------------
# cts.tcl    Clock tree, timing repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/reports.tcl
source $flow_dir/scenes.tcl

load_scenes $build_dir/4_place.odb
if {[info exists place(area_per_power)]} { source $hooks_dir/power_test.tcl }
set block [ord::get_db_block]

# Scan flops may change size, though no new one may come in.
set_dont_use [lsearch -all -inline -not $repair_dont_use SDF*]

# ============================================================================
# Memory clock pins
# ============================================================================

# The tree builder would put the memories on a tree of their own and clock them ahead of the registers. Their
# clock pins come off the clock before the tree; the registers that share their net are ungated and later
# lend them a leaf.
set memory_clocks {}
set ungated {}
foreach inst [$block getInsts] {
    if {$floorplan(kind) ne "partition" || ![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    foreach load [[$pin getNet] getITerms] {
        set cell [$load getInst]
        if {[string match SDFH* [[$cell getMaster] getName]] && $cell ni $ungated} { lappend ungated $cell }
    }
    lappend memory_clocks $pin
    $pin disconnect
}

# ============================================================================
# Tree
# ============================================================================

# At the top the partitions are sinks whose views give their insertion delay, and the tree builder delays
# the top's registers to match them.

estimate_parasitics -placement
source $hooks_dir/cts_tree.tcl

proc nearest {pin cells} {
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance Inf
    foreach cell $cells {
        lassign [$cell getLocation] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $cell
        }
    }
    return $best
}

# Each memory gets a leaf buffer of its own beside the leaf of the nearest ungated register, so that it is
# clocked with the registers; on that leaf itself its 25 fF pin would slow the edge of every register there.
set memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach pin $memory_clocks {
    set leaf [[[nearest $pin $ungated] findITerm CLK] getNet]
    set driver [lindex [lmap term [$leaf getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
    set branch [[[$driver getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [[$pin getInst] getName]/clk by [$buffer getName] from [$branch getName]"
    incr index
}
detailed_placement

# Partition clock pins against the top's registers: pin arrival plus the view's mean insertion delay
if {$floorplan(kind) eq "top"} {
    estimate_parasitics -placement
    report_partition_clocks
}

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_modes

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_design
setup_repair cts -repair_tns 100

# Setup repair leaves knots of rebuffered nets that overflow global routes by a track; annealing for room
# undoes most of them before hold buffers come in.
improve_placement
hold_repair -hold_margin $cts(hold_margin)
detailed_placement

# Hold buffers and legalizing move registers away from their leaves; the tree is evened out again at its
# own limits.
source $hooks_dir/cts_rebalance.tcl
detailed_placement
check_placement -verbose

# ============================================================================
# Figures
# ============================================================================

estimate_parasitics -placement
report_stage 6_cts [dict merge [scene_figures] [clock_figures]]

save_stage 6_cts
