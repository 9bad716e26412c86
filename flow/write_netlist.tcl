# ----------------------------------------------------------------------------
# write_netlist.tcl    Netlist of one level's stage as Verilog
# ----------------------------------------------------------------------------

set stage 4_place
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
read_db $::env(BUILD_DIR)/$stage.odb

# Tap, fill and decap cells have no logic view, so the logic checks take the netlist without them.
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
