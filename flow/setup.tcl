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
    foreach vt {LVT RVT} {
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
