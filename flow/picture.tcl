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

save_image -width 900 {*}$hidden $::env(IMAGE)
