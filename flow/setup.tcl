# ----------------------------------------------------------------------------
# setup.tcl    Kit files, level settings and stage loading
# ----------------------------------------------------------------------------

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set platform  /opt/orfs/flow/platforms/asap7
# Steps that need the router's own commands or options
set hooks_dir $root_dir/tools/hooks

# Speed grade (constraints/grades.tcl): none is the base, 1500 the 1.5 GHz grade. A level's settings read it.
set grade ""
if {[info exists ::env(MEQ_GRADE)]} { set grade $::env(MEQ_GRADE) }
# Threshold flavours of the cells that a level loads; a grade's settings may add SLVT.
set vts {LVT RVT}

# ============================================================================
# Kit
# ============================================================================

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef \
                     $platform/lef/fakeram7_256x32.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib \
                     $platform/lib/NLDM/fakeram7_256x32.lib]

# One corner a session: SS for implementation, FF and TT for the views.
proc corner_libs {corner} {
    set dir $::platform/lib/NLDM
    set files {}
    foreach vt $::vts {
        lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                      $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                      $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }

# Hardened partitions of the top, as written by their abstract stage
set block_views {}
set block_lefs  {}
set block_libs  {}
if {[info exists ::env(BLOCK_VIEWS)]} {
    set block_views $::env(BLOCK_VIEWS)
    foreach view $block_views {
        lappend block_lefs $view.lef
        lappend block_libs ${view}_[string tolower $corner].lib
    }
}

# ============================================================================
# Level settings
# ============================================================================

source $flow_dir/$design.tcl

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
if {"SLVT" in $vts} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    # The filler placer matches each gap's flavour, so SLVT cells need SLVT fillers beside them.
    lappend filler_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# ============================================================================
# Loading
# ============================================================================

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] { read_lef $lef }
    foreach lib [concat [corner_libs $::corner] $::macro_libs $::block_libs] { read_liberty $lib }
}

proc read_constraints {} {
    set sdc $::root_dir/constraints/$::design.sdc
    if {[info exists ::env(SDC_FILE)]} { set sdc $::env(SDC_FILE) }
    read_sdc $sdc
    source $::platform/setRC.tcl
    # The kit's clock wire value is that of the lowest layers; the tree will run on M5.
    set_wire_rc -clock -layer M5
}

proc load_stage {odb} {
    read_kit
    read_db $odb
    read_constraints
    set_routing_layers -signal $::route(signal_layers) -clock $::route(clock_layers)
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Repairs keep to the cells that synthesis may use, scan flops and clock gates aside.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}

# Where a level loads SLVT, every repair keeps to LVT and RVT, and a resized cell leaves SLVT. Where a
# stage's settings allow it (place(slvt), cts(slvt), route(slvt)), setup repair is followed by a pass that
# only swaps the threshold of cells on paths that still fail, and that pass alone may take SLVT.
set slvt_cells *_ASAP7_75t_SL
if {"SLVT" in $vts} { lappend repair_dont_use $slvt_cells }

proc stage_allows_slvt {stage} {
    upvar #0 $stage settings
    expr {"SLVT" in $::vts && [info exists settings(slvt)] && $settings(slvt)}
}

proc setup_repair {stage args} {
    repair_timing -setup {*}$args
    if {![stage_allows_slvt $stage]} {
        upvar #0 $stage settings
        if {[info exists settings(size_recover)]} {
            recover_size $settings(size_recover)
            repair_design
        }
        return
    }
    unset_dont_use $::slvt_cells
    set status [catch {
        repair_timing -setup -sequence vt_swap {*}$args
        # The swap pass takes every cell of a failing path, and most of them then have slack to spare: those
        # go back to LVT. A second pass runs only where that lost the stage its positive slack, since it
        # swaps more than the paths that fail.
        upvar #0 $stage settings
        recover_slvt $settings(slvt_recover)
        if {[worst_slack -max] < 0} {
            repair_timing -setup -sequence vt_swap {*}$args
        }
    } result options]
    set_dont_use $::slvt_cells
    if {$status} { return -options $options $result }
    if {[info exists settings(size_recover)]} {
        recover_size $settings(size_recover)
        repair_design
    }
}

proc cell_setup_slack {cell} {
    set worst Inf
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# SLVT cells whose outputs have at least this much setup slack, in ps, go back to their LVT twins, the most
# slack first. Each cell's slack is read again before its swap, since earlier swaps load its paths.
proc recover_slvt {keep} {
    set cells [lmap cell [get_cells -quiet -filter "ref_name =~ $::slvt_cells"] {
        list $cell [cell_setup_slack $cell]
    }]
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $cells] {
        lassign $entry cell slack
        if {$slack < $keep} break
        if {[cell_setup_slack $cell] < $keep} continue
        replace_cell $cell [regsub {_SL$} [get_property $cell ref_name] {_L}]
        incr swapped
    }
    puts "recover_slvt: $swapped of [llength $cells] SLVT cells back to LVT, with $keep ps or more of setup slack"
}

# ============================================================================
# Power recovery
# ============================================================================

# Drive strengths of one function and flavour, smallest first. Clock inverters count as inverters, since
# repair takes them for long data wires too.
proc size_family {name} {
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)f?_ASAP7_75t_(L|R|SL)$} $name -> stem drive vt]} { return "" }
    if {$stem eq "CKINVDC"} { set stem INV }
    list $stem $vt
}

proc size_twins {} {
    set twins [dict create]
    foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
        if {[get_property $lib_cell dont_use]} continue
        set name [get_name $lib_cell]
        set family [size_family $name]
        if {$family eq ""} continue
        dict lappend twins $family [list $name [get_property $lib_cell area]]
    }
    dict map {family cells} $twins { lsort -real -index 1 [lsort -unique $cells] }
}

# Slowest edge at a cell's outputs and at the pins that they drive
proc cell_output_slew {cell} {
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pins [list $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == input"] }
        foreach load $pins {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} { set worst $slew }
        }
    }
    return $worst
}

# Partition pins and ports keep the edges that their limits ask for, which are sharper than size_slew.
proc drives_block_or_port {inst} {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { return 1 }
        }
    }
    return 0
}

# Cells whose outputs have at least this much setup slack, in ps, take the smallest drive of their function
# and flavour that keeps it, the most slack first. No edge at its outputs or their loads may grow past
# size_slew, in ps, or past its own if that is slower already, so that repair_design need not buffer them.
# Buffers keep their drives: on repeater chains a smaller one only brought more repeaters (run L5).
set size_slew 190
proc recover_size {keep} {
    set block [ord::get_db_block]
    set twins [size_twins]
    set entries {}
    foreach cell [get_cells *] {
        set name [get_name $cell]
        if {[string match clkbuf* $name]} continue
        set ref [get_property $cell ref_name]
        set family [size_family $ref]
        if {$family eq "" || ![dict exists $twins $family] || [lindex $family 0] eq "BUF"} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [drives_block_or_port $inst]} continue
        set slack [cell_setup_slack $cell]
        if {$slack eq "Inf" || $slack < $keep} continue
        lappend entries [list $cell $slack $ref]
    }
    set resized 0
    foreach entry [lsort -real -decreasing -index 1 $entries] {
        lassign $entry cell slack ref
        set area [get_property [lindex [get_lib_cells */$ref] 0] area]
        set smaller {}
        foreach twin [dict get $twins [size_family $ref]] {
            lassign $twin twin_name twin_area
            if {$twin_area < $area} { lappend smaller $twin_name }
        }
        if {![llength $smaller] || [cell_setup_slack $cell] < $keep} continue
        set slew_limit [expr {max([cell_output_slew $cell], $::size_slew)}]
        set kept $ref
        foreach twin $smaller {
            replace_cell $cell $twin
            if {[cell_setup_slack $cell] >= $keep && [cell_output_slew $cell] <= $slew_limit} {
                set kept $twin
                break
            }
        }
        if {$kept ne [get_property $cell ref_name]} { replace_cell $cell $kept }
        if {$kept ne $ref} { incr resized }
    }
    puts "recover_size: $resized of [llength $entries] cells smaller, with $keep ps or more of setup slack"
}

# Where a level names them, hold repair may also use the kit's delay cells, which give several times a
# buffer's delay for its power.
proc hold_repair {args} {
    if {![info exists ::cts(hold_cells)]} {
        repair_timing -hold {*}$args
        return
    }
    unset_dont_use $::cts(hold_cells)
    set status [catch { repair_timing -hold {*}$args } result options]
    set_dont_use $::cts(hold_cells)
    return -options $options $result
}
