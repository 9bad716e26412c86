# ----------------------------------------------------------------------------
# pdn.tcl    Supply grid of a partition or of the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage $build_dir/2_floorplan.odb

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Partition grid
# ============================================================================

if {$floorplan(kind) eq "partition"} {
    define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pdn(m5_pitch) -offset 1.5
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn(m6_pitch) -offset 1.5
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # The memories' supply bars run on M4 and meet the M5 stripes that cross them.
    set memories [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        [$inst getMaster] getName
    }]]
    if {[llength $memories]} {
        define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {1.0 1.0 1.0 1.0}
        add_pdn_connect -grid memories -layers {M4 M5}
    }
}

# ============================================================================
# Top grid
# ============================================================================

if {$floorplan(kind) eq "top"} {
    # M8 and M9 have no resistance in the kit's files; give them the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pin_layer)
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) -spacing $pdn(strap_spacing) \
        -pitch $pdn(strap_pitch) -offset 2.7
    add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing 1.6 -pitch $pdn(m8_pitch) -offset 3.0
    add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing 1.6 -pitch $pdn(m9_pitch) -offset $pdn(m9_offset)
    add_pdn_connect -grid core -layers {M1 M2}
    # The pads between the layers sit on the routing tracks, so that each takes as few tracks as it can.
    add_pdn_connect -grid core -layers [list M2 $pdn(strap_layer)] -ongrid $pdn(rail_ongrid) \
        -max_columns $pdn(rail_columns)
    # Stacked cuts through V6 and V8 keep the spacing that the rule deck asks for. A full-width stack under a
    # 1.6 um M8 strap leaves M6 pads wider than the 0.64 um the deck allows, so the rows of cuts are capped.
    add_pdn_connect -grid core -layers [list $pdn(strap_layer) M8] -cut_pitch {0.078 0.078} \
        -max_rows $pdn(stack_rows)
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # The partitions bring their supply pins up to M6; the mesh reaches them from M9.
    set blocks [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        [$inst getMaster] getName
    }]]
    # Each stack from M9 down to a partition's M6 pin blocks M7 over its width, and M7 carries the transmit bus
    # over the partitions. Plain cuts in a few columns keep the stacks narrow; wide V6 cuts span the whole strap.
    # The core grid runs up to the partitions' edges. With a halo of 0.5 um, the 5.4 um channels between the
    # partitions lost the M8 straps that reach the M9 straps over a partition's edge, and two channels' rails
    # were fed only from the channel's ends, 80 um away.
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $blocks -halo {0 0 0 0}
    add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.078 0.078} \
        -dont_use_vias {widePWR} -max_columns $pdn(stack_columns)
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
