# ----------------------------------------------------------------------------
# scan_swap.tcl    Replace every flop by its scan twin
# ----------------------------------------------------------------------------

# SDFHx* has only QN, like DFFHQNx*, so the swap keeps the polarity of every
# register. SI stays open until the chains are stitched after placement.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
set swapped  0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue

    set name      [$inst getName]
    set scan_cell [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets      {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_cell $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_net
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DHL|^DLL}]]
puts "scan swap: $swapped flops replaced, $left plain flops or latches left"
if {$left} {
    error "scan swap: $left registers have no scan twin"
}
