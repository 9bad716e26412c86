# ----------------------------------------------------------------------------
# scan_walk.tcl    Clock roots and chain walks through the netlist
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The port at the root of a flop's clock, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
        set term [$cell findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    error "scan stitch: no clock port found for [$inst getName]"
}

# The next scan input, scan output or partition scan pin on a net, through buffers and inverters
proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop [$cell getName]]
        } elseif {[[$cell getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend found [list block [$cell getName] $pin]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set out [[$cell findITerm Y] getNet]
            if {$out ne "NULL"} { set found [concat $found [chain_loads $out]] }
        }
    }
    return $found
}
