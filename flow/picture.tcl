# ----------------------------------------------------------------------------
# picture.tcl    Layout picture of a placed or routed level
# ----------------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen: DESIGN, BUILD_DIR, STAGE, IMAGE.
source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
read_def $build_dir/$::env(STAGE).def

# Supply straps and the lower metals hide the cells, so only cells, pins and M5 to M7 are drawn.
set hidden {}
foreach layer {M1 M2 M3 M4 M6 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
lappend hidden -display_option [list "Nets/Power" false] -display_option [list "Nets/Ground" false]

# Each spare-cell cluster is marked by an obstruction on the pad layer, which holds nothing else, over its
# cells and 5 um wider on every side. The marks exist only in this drawing session. With SPARES_ONLY set, the
# picture shows cells and the clusters' marks alone.
set block [ord::get_db_block]
set margin [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> tag]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $tag]} {
        lassign [dict get $clusters $tag] x1 y1 x2 y2
        dict set clusters $tag [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
        dict set clusters $tag [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set marker [[ord::get_db_tech] findLayer Pad]
dict for {tag box} $clusters {
    lassign $box x1 y1 x2 y2
    odb::dbObstruction_create $block $marker [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}
puts "picture: [dict size $clusters] spare clusters marked"
if {[info exists ::env(SPARES_ONLY)]} {
    foreach layer {M5 M7} { lappend hidden -display_option [list "Layers/$layer" false] }
}

save_image -width 900 {*}$hidden $::env(IMAGE)
