# ----------------------------------------------------------------------------
# write_netlist.tcl    Placed netlist of one level as Verilog
# ----------------------------------------------------------------------------

read_db $::env(BUILD_DIR)/4_place.odb

# Tap cells have no logic view, so the logic checks take the netlist without them.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(NETLIST_FILE)
