# ----------------------------------------------------------------------------
# final.tcl    Final database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
read_db $build_dir/7_route.odb

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Taps and fillers have no logic view.
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $build_dir/6_final.v

# Parasitics for timing across the levels
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
