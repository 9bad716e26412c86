# ----------------------------------------------------------------------------
# eco1.tcl    Metal-only functional ECO 1 on a routed top: per-lane LMS holds, metal revision 1
# ----------------------------------------------------------------------------

# Builds the change of ECO 1 (the patched Karri-MEQ Interface, section 4.1) from the spare cells of the routed top,
# by query of the database: CTRL bits 5:2 become lms_hold[3:0] (reset 0, read back), lane c's LMS enable
# becomes lms_en and not lms_hold[c], and ID bit 8 moves from its low tie to its high tie. No cell is added,
# removed, moved or resized; only the nets whose pins change are routed again, on M2 to eco1(top_layer).
#
# ECO_DIR    folder that holds eco_start.odb (a copy of the routed top) and takes every result
# ECO_SDC    the top's constraints for both modes (base or revision B)

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scenes.tcl
source $flow_dir/pending.tcl

set eco_dir $::env(ECO_DIR)
set sdc     [file normalize $::env(ECO_SDC)]
if {![info exists eco1(top_layer)]} { set eco1(top_layer) M5 }

# ============================================================================
# Loading
# ============================================================================

set ::clock_tree_built 1
set first_mode [lindex $scene_modes 0]
define_corners {*}[lmap corner $scene_corners { scene_name $first_mode $corner }]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] { read_lef $lef }
foreach corner $scene_corners {
    foreach lib [corner_files $corner] { read_liberty -corner [scene_name $first_mode $corner] $lib }
}
read_db $eco_dir/eco_start.odb
proc read_eco_modes {} {
    foreach mode $::scene_modes {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::sdc
    }
    unset ::SIGNOFF_MODE
}
read_eco_modes
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
foreach mode [lrange $scene_modes 1 end] {
    foreach corner $scene_corners {
        define_scene [scene_name $mode $corner] -mode $mode -liberty [corner_files $corner]
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Start state
# ============================================================================

# Every instance with its master, place and orientation, fill and taps included
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set start_cells [cell_state]

# ============================================================================
# Queries
# ============================================================================

# Instance names keep the netlist's escapes (u_csr.read_data\[2\]$_DFF_P_): they are compared without them,
# by their start, or whole with -exact.
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc find_inst {prefix {how -prefix}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [plain_name $inst]
        if {$how eq "-exact" ? $name eq $prefix : [string first $prefix $name] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco1: [llength $found] instances named $prefix" }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco1: [$inst getName]/$pin has no net" }
    return [$term getNet]
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^INV} [[$inst getMaster] getName] }

# The first cell behind a net that is not a buffer
proc logic_driver {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set term [driver $net]
        if {$term eq ""} { error "eco1: [$net getName] has no driver" }
        set inst [$term getInst]
        if {![is_buffer $inst]} { return $inst }
        set net [pin_net $inst A]
    }
    error "eco1: no logic behind [$net getName]"
}

# Input nets of a cell
proc input_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
    }
    lsort -unique $nets
}

# The same signal through buffers, upstream
proc source_net {net} {
    for {set depth 0} {$depth < 12} {incr depth} {
        set term [driver $net]
        if {$term eq "" || ![is_buffer [$term getInst]]} { return $net }
        set net [pin_net [$term getInst] A]
    }
    error "eco1: no source behind [$net getName]"
}

# Registers in the fan-in cone of a net, to a depth
proc cone_registers {net depth} {
    set term [driver $net]
    if {$term eq ""} { return {} }
    set inst [$term getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return [list [plain_name $inst]] }
    if {$depth == 0} { return {} }
    set found {}
    foreach input [input_nets $inst] { set found [concat $found [cone_registers $input [expr {$depth - 1}]]] }
    lsort -unique $found
}

# The output net of a register's QN, and of an inverter on it: the register's inverted and true values
proc inverter_on {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_inverter $inst]} { return [pin_net $inst Y] }
        if {[is_buffer $inst]} {
            set found [inverter_on [pin_net $inst Y]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# ============================================================================
# The signals that the change reads
# ============================================================================

# CTRL's write enable and its complement: the nets that both CTRL registers' next-state gates read, one the
# inverse of the other.
set lms_en_flop   [find_inst {u_csr.lms_en$_}]
set train_en_flop [find_inst {u_csr.train_en$_}]
set lms_gate   [logic_driver [pin_net $lms_en_flop D]]
set train_gate [logic_driver [pin_net $train_en_flop D]]
set shared {}
foreach net [input_nets $lms_gate] {
    if {$net in [input_nets $train_gate]} { lappend shared $net }
}
set ctrl_write ""
set ctrl_write_n ""
foreach net $shared {
    set inst [logic_driver $net]
    if {![is_inverter $inst]} continue
    set other [pin_net $inst A]
    foreach candidate $shared {
        if {$candidate ne $net && [source_net $candidate] eq [source_net $other]} {
            set ctrl_write $candidate
            set ctrl_write_n $net
        }
    }
}
if {$ctrl_write eq ""} { error "eco1: CTRL write enable not found among [lmap n $shared { $n getName }]" }

# A net's value from the cells' functions, with the given registers' QN values (a dict by plain name)
proc cell_value {master inputs} {
    set name [lindex [split $master _] 0]
    regsub {x[0-9p]+f?$} $name {} kind
    switch -regexp -matchvar match -- $kind {
        {^INV$}                { return [expr {![dict get $inputs A]}] }
        {^(BUF|HB)}            { return [dict get $inputs A] }
        {^(N?)(AND|OR)[2-5]$}  {
            lassign $match - negate op
            set bits [lmap pin [lsort [dict keys $inputs]] { dict get $inputs $pin }]
            set y [expr {$op eq "AND" ? ([lsearch $bits 0] < 0) : ([lsearch $bits 1] >= 0)}]
            return [expr {$negate eq "N" ? !$y : $y}]
        }
        {^XOR2$}               { return [expr {[dict get $inputs A] ^ [dict get $inputs B]}] }
        {^XNOR2$}              { return [expr {!([dict get $inputs A] ^ [dict get $inputs B])}] }
        {^MAJ$}                { return [expr {[dict get $inputs A] + [dict get $inputs B] + [dict get $inputs C] >= 2}] }
        {^(AO|OA)(I?)([1-5]+)$} {
            lassign $match - op invert sizes
            set groups {}
            foreach size [split $sizes {}] letter {A B C D E} {
                if {$size eq ""} break
                set pins [expr {$size == 1 ? [list $letter] : [lmap i [lrange {1 2 3 4 5} 0 [expr {$size - 1}]] { format %s%d $letter $i }]}]
                set bits [lmap pin $pins { dict get $inputs $pin }]
                lappend groups [expr {$op eq "AO" ? ([lsearch $bits 0] < 0) : ([lsearch $bits 1] >= 0)}]
            }
            set y [expr {$op eq "AO" ? ([lsearch $groups 1] >= 0) : ([lsearch $groups 0] < 0)}]
            return [expr {$invert eq "I" ? !$y : $y}]
        }
    }
    error "eco1: no function known for $master"
}

proc net_value {net registers} {
    set term [driver $net]
    if {$term eq ""} { error "eco1: [$net getName] has no driver" }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} { return 0 }
    if {[string match TIEHI* $master]} { return 1 }
    if {[string match SDFH* $master]} {
        set name [plain_name $inst]
        if {![dict exists $registers $name]} { error "eco1: $name outside the evaluated registers" }
        return [dict get $registers $name]
    }
    set inputs [dict create]
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        dict set inputs [[$input getMTerm] getName] [net_value [$input getNet] $registers]
    }
    cell_value $master $inputs
}

# The access address registers 0 to 7, from whose QN outputs the change decodes address 1
set address_registers [lmap i {0 1 2 3 4 5 6 7} { format {u_port_core.access_address[%d]$_DFF_P_} $i }]

# The synchronized core reset, active high: the inverter on the reset register's QN
set reset_flop [find_inst {u_reset.core_reset[2]$_}]
set reset_net  [inverter_on [pin_net $reset_flop QN]]
if {$reset_net eq ""} { error "eco1: no true-polarity copy of the core reset" }

# Of the two, the write enable is the one that is true while the core reset is (every register of its cone
# at QN = 1, the values 0, but the reset register's QN at 0); the other must then be false.
set values [dict create]
foreach name [cone_registers $ctrl_write 8] { dict set values $name 1 }
dict set values [plain_name $reset_flop] 0
if {[net_value $ctrl_write $values] != 1} {
    lassign [list $ctrl_write_n $ctrl_write] ctrl_write ctrl_write_n
}
if {[net_value $ctrl_write $values] != 1 || [net_value $ctrl_write_n $values] != 0} {
    error "eco1: neither of [$ctrl_write getName] and [$ctrl_write_n getName] is the write enable"
}

puts "eco1: CTRL write [$ctrl_write getName], its complement [$ctrl_write_n getName], reset [$reset_net getName]"

# ============================================================================
# Spares
# ============================================================================

# The free spare nearest a place, of any of the masters given
set used_spares {}
proc take_spare {masters x y} {
    set best ""
    set best_d 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [$inst getName] in $::used_spares} continue
        if {[[$inst getMaster] getName] ni $masters} continue
        lassign [$inst getLocation] sx sy
        set d [expr {hypot($sx - $x, $sy - $y)}]
        if {$d < $best_d} { set best_d $d; set best $inst }
    }
    if {$best eq ""} { error "eco1: no free spare of $masters" }
    lappend ::used_spares [$best getName]
    return $best
}

# The cluster nearest a place that still has free cells of every kind asked ({masters count} pairs, where
# masters may list alternatives); its cells are taken and returned in the order asked.
proc take_cluster {needs x y} {
    set clusters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> tag] || [$inst getName] in $::used_spares} continue
        dict lappend clusters $tag $inst
    }
    set ranked {}
    dict for {tag insts} $clusters {
        lassign [[lindex $insts 0] getLocation] cx cy
        lappend ranked [list [expr {hypot($cx - $x, $cy - $y)}] $tag]
    }
    foreach entry [lsort -real -index 0 $ranked] {
        set free [dict get $clusters [lindex $entry 1]]
        set taken {}
        set ok 1
        foreach {masters count} $needs {
            for {set i 0} {$i < $count} {incr i} {
                set pick ""
                foreach inst $free {
                    if {[[$inst getMaster] getName] in $masters && $inst ni $taken} { set pick $inst; break }
                }
                if {$pick eq ""} { set ok 0; break }
                lappend taken $pick
            }
            if {!$ok} break
        }
        if {!$ok} continue
        foreach inst $taken { lappend ::used_spares [$inst getName] }
        return $taken
    }
    error "eco1: no cluster has $needs free"
}

set touched_nets {}
proc touch {net} {
    if {$net ni $::touched_nets} { lappend ::touched_nets $net }
}

# A pin leaves its net (the cluster's tie, or an old net) for another.
# Spares, their ties and the revision ties are held from optimization; the change lifts that where it wires.
proc wire_pin {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {[$term getNet] ne "NULL"} {
        touch [$term getNet]
        [$term getNet] setDoNotTouch 0
        $term disconnect
    }
    $term connect $net
    touch $net
}

# The OR input of an AO21 (B), or both of an AO22's second pair (B1 and B2)
proc wire_or_pins {inst net} {
    if {[string match AO21* [[$inst getMaster] getName]]} {
        wire_pin $inst B $net
    } else {
        wire_pin $inst B1 $net
        wire_pin $inst B2 $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco1: net $name exists" }
    return $net
}

set spare_record {}
proc record_spare {inst function} {
    lappend ::spare_record [list [$inst getName] [[$inst getMaster] getName] $function]
}

# A shared signal reaches the change's spares through one spare AND2x2 or OR2x2 beside its driver, both inputs on the
# signal, so that its own loads see one short branch more and not the wires to every spare.
proc buffer_near_driver {net name} {
    set term [driver $net]
    if {$term eq ""} { error "eco1: [$net getName] has no driver" }
    lassign [[$term getInst] getLocation] x y
    set buffer [take_spare {AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R} $x $y]
    set copy [new_net $name]
    wire_pin $buffer A $net
    wire_pin $buffer B $net
    wire_pin $buffer Y $copy
    record_spare $buffer "buffer of [$net getName] for the change's loads"
    return $copy
}

# A net that must reach a far place is repeated on the way: past 60 um, spares with both inputs on the wire
# (OR2x2 or AND2x2) stand at even steps along the straight line.
proc carry {net x0 y0 x1 y1 name} {
    set steps [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / (60.0 * $::dbu))) - 1}]
    for {set i 1} {$i <= $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / ($steps + 1)}]
        set y [expr {$y0 + ($y1 - $y0) * $i / ($steps + 1)}]
        set repeater [take_spare {OR2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R} $x $y]
        set out [new_net ${name}_r$i]
        if {[string match AO* [[$repeater getMaster] getName]]} {
            wire_pin $repeater A1 $net
            wire_pin $repeater A2 $net
        } else {
            wire_pin $repeater A $net
            wire_pin $repeater B $net
        }
        wire_pin $repeater Y $out
        record_spare $repeater "repeater $i of $steps of [$net getName]"
        set net $out
    }
    return $net
}

# The clk tree's leaf of the ordinary register nearest a place (rp_clk's leaves are another domain)
proc nearest_leaf {x y} {
    set best ""
    set best_d 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} continue
        lassign [$inst getLocation] ix iy
        set d [expr {hypot($ix - $x, $iy - $y)}]
        if {$d < $best_d} { set best_d $d; set best $net }
    }
    if {$best eq ""} { error "eco1: no clock leaf near ($x, $y)" }
    return $best
}

# ============================================================================
# The change
# ============================================================================

# The touched nets' guides keep to M2 up to eco1(top_layer), so that the layers above keep every shape.
set_routing_layers -signal M2-$eco1(top_layer) -clock M4-$eco1(top_layer)
global_route -start_incremental

# The change's home: the mean place of the four read-data registers that it extends
set home_x 0
set home_y 0
for {set bit 2} {$bit < 6} {incr bit} {
    lassign [[find_inst [format {u_csr.read_data[%d]$_} $bit]] getLocation] x y
    set home_x [expr {$home_x + $x / 4}]
    set home_y [expr {$home_y + $y / 4}]
}

# The read-back gates go in series with the read-data registers' late inputs, so they are taken first,
# each the nearest free OR2x2, AO21 or AO22 to its register (an AO's B inputs, the fast ones, take the late
# base value; an OR2x2 takes it on A and the AND of address 1 and the held value, made nearby, on B).
for {set k 0} {$k < 4} {incr k} {
    lassign [[find_inst [format {u_csr.read_data[%d]$_} [expr {$k + 2}]]] getLocation] rx ry
    set readback($k) [take_spare {OR2x2_ASAP7_75t_R AO21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R} $rx $ry]
}

# Two spares beside the enable's driver share the four hold registers' SE pins, two each. One spare for all
# four drove 29 fF across the die with a 228 ps edge and missed setup by 29.5 ps (run G17).
set ctrl_write_copy [dict create]
foreach pair {0 1} {
    dict set ctrl_write_copy $pair [buffer_near_driver $ctrl_write eco1_ctrl_write_$pair]
}

# Address 1 decoded from the access address registers' QN (the complements of the bits): bit 0 set, bits 1
# to 7 clear. An AO22 whose B inputs stay on their tie, or an AO21 whose B does, serves as an AND2; the
# AND2x2 spares stay for the drives and repeaters.
set ax 0
set ay 0
set address_qn {}
foreach name $address_registers {
    set inst [find_inst $name -exact]
    lassign [$inst getLocation] x y
    set ax [expr {$ax + $x / 8}]
    set ay [expr {$ay + $y / 8}]
    lappend address_qn [pin_net $inst QN]
}
proc spare_and {a b name x y} {
    set gate [take_spare {AO22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R} $x $y]
    set net [new_net $name]
    wire_pin $gate A1 $a
    wire_pin $gate A2 $b
    wire_pin $gate Y $net
    record_spare $gate "address 1 decode: $name"
    return $net
}
set bit7 [new_net eco1_address_bit7]
set inv7 [take_spare INVx1_ASAP7_75t_R $ax $ay]
wire_pin $inv7 A [lindex $address_qn 7]
wire_pin $inv7 Y $bit7
record_spare $inv7 "address 1 decode: address bit 7"
set low [new_net eco1_address_b0_not_b7]
set nor0 [take_spare NOR2x1_ASAP7_75t_R $ax $ay]
wire_pin $nor0 A [lindex $address_qn 0]
wire_pin $nor0 B $bit7
wire_pin $nor0 Y $low
record_spare $nor0 "address 1 decode: bit 0 set, bit 7 clear"
# The address nets lie on the read path, the slowest of the block: each first gate stands between the two
# registers that it reads, so that their nets gain short branches only.
proc between {a b} {
    lassign [[[driver $a] getInst] getLocation] x1 y1
    lassign [[[driver $b] getInst] getLocation] x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}
set p1 [spare_and [lindex $address_qn 1] [lindex $address_qn 2] eco1_address_b12 {*}[between [lindex $address_qn 1] [lindex $address_qn 2]]]
set p2 [spare_and [lindex $address_qn 3] [lindex $address_qn 4] eco1_address_b34 {*}[between [lindex $address_qn 3] [lindex $address_qn 4]]]
set p3 [spare_and [lindex $address_qn 5] [lindex $address_qn 6] eco1_address_b56 {*}[between [lindex $address_qn 5] [lindex $address_qn 6]]]
set q1 [spare_and $p1 $p2 eco1_address_b1234 $ax $ay]
set q2 [spare_and $p3 $low eco1_address_b0567 $ax $ay]
set final_and [take_spare AND2x2_ASAP7_75t_R $home_x $home_y]
set address_one_copy [new_net eco1_address_one]
wire_pin $final_and A $q1
wire_pin $final_and B $q2
wire_pin $final_and Y $address_one_copy
record_spare $final_and "address 1 decode: eco1_address_one, beside the read-data registers"


# The decode is evaluated through its cells for all 256 addresses.
for {set address 0} {$address < 256} {incr address} {
    set values [dict create]
    foreach name $address_registers i {0 1 2 3 4 5 6 7} { dict set values $name [expr {!(($address >> $i) & 1)}] }
    if {[net_value $address_one_copy $values] != ($address == 1)} { error "eco1: the decode of address 1 fails at $address" }
}
puts "eco1: address 1 decoded from the access address registers, checked over all 256 addresses"
# The reset register's QN (not reset) is earlier than the true reset behind its inverter.
set reset_n_copy [buffer_near_driver [pin_net $reset_flop QN] eco1_reset_n]
lassign [[[driver $reset_n_copy] getInst] getLocation] qx qy

# The bits whose lanes lie farthest from the register block take their spares first.
foreach k {3 0 2 1} {
    set bit [expr {$k + 2}]
    set read_flop [find_inst [format {u_csr.read_data[%d]$_} $bit]]
    set data_flop [find_inst [format {u_port_core.access_data[%d]$_} $bit]]
    lassign [$read_flop getLocation] rx ry
    set lane [find_inst u_lane$k -exact]
    set lane_term [$lane findITerm cfg_lms_en]
    set lane_net [$lane_term getNet]
    set lane_box [$lane_term getBBox]
    set lx [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
    set ly [expr {([$lane_box yMin] + [$lane_box yMax]) / 2}]

    # The hold register and its next-state gates from one cluster, the nearest to the read-data register of
    # its bit that has them free; the register takes that register's clock leaf.
    # The hold register stands in the cluster nearest the point a quarter of the way from the read-data
    # register of its bit to its lane's pin: the late CTRL write enable has the shorter share. The
    # flop's own scan mux is the enable mux: SE takes that enable (true under reset too), SI the written
    # value and D the held value. The flop is then on no scan chain (its SE is no longer the scan enable).
    # It takes the clock leaf of the nearest ordinary register.
    set px [expr {$rx + 0.25 * ($lx - $rx)}]
    set py [expr {$ry + 0.25 * ($ly - $ry)}]
    lassign [take_cluster {SDFHx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 1} $px $py] flop inv
    lassign [$flop getLocation] fx fy
    set hold_n   [new_net eco1_lms_hold_n_$k]
    set hold     [new_net eco1_lms_hold_$k]
    set data     [new_net eco1_lms_hold_d_$k]
    set leaf     [nearest_leaf $fx $fy]
    wire_pin $flop CLK $leaf
    set enable [dict get $ctrl_write_copy [expr {$k % 2}]]
    lassign [[[driver $enable] getInst] getLocation] ex ey
    wire_pin $flop SE [carry $enable $ex $ey $fx $fy eco1_ctrl_write_$k]
    wire_pin $flop D $hold
    wire_pin $flop QN $hold_n
    record_spare $flop "lms_hold\[$k\] register: SE the CTRL write enable, SI the written value, D the held value;\
        QN its complement; clocked from [$leaf getName]"

    wire_pin $inv A $hold_n
    wire_pin $inv Y $hold
    record_spare $inv "lms_hold\[$k\], true value"

    # Written value: not reset and write_data[bit], made beside the flop from the reset register's QN and
    # the data bit, the base's inverter on the access register's QN where it has one, else a spare's.
    set data_bit [inverter_on [pin_net $data_flop QN]]
    if {$data_bit eq ""} {
        lassign [$data_flop getLocation] dx dy
        set data_inv [take_spare INVx1_ASAP7_75t_R $dx $dy]
        set data_bit [new_net eco1_write_data_$bit]
        wire_pin $data_inv A [pin_net $data_flop QN]
        wire_pin $data_inv Y $data_bit
        record_spare $data_inv "write_data\[$bit\]"
    }
    lassign [[[driver $data_bit] getInst] getLocation] dx dy
    set gate [take_spare {AO22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AND2x2_ASAP7_75t_R} $fx $fy]
    set gate_pins [expr {[string match AND2* [[$gate getMaster] getName]] ? {A B} : {A1 A2}}]
    wire_pin $gate [lindex $gate_pins 0] [carry $reset_n_copy $qx $qy $fx $fy eco1_reset_n_$k]
    wire_pin $gate [lindex $gate_pins 1] [carry $data_bit $dx $dy $fx $fy eco1_write_data_$k]
    wire_pin $gate Y $data
    record_spare $gate "write_data\[$bit\] and not reset"
    wire_pin $flop SI $data


    # Read-back: CTRL reads lms_hold[k] at bit k + 2, which the base left at 0 for address 1
    set old_read [pin_net $read_flop D]
    set read [new_net eco1_read_data_$bit]
    set ao $readback($k)
    # The true value goes to the gate that reads it, repeated on the way.
    if {[string match OR2* [[$ao getMaster] getName]]} {
        lassign [$ao getLocation] ox oy
        set term_and [take_spare {AO22x1_ASAP7_75t_R AO21x1_ASAP7_75t_R AND2x2_ASAP7_75t_R} $ox $oy]
        lassign [$term_and getLocation] tx ty
        set hold_far [carry $hold $fx $fy $tx $ty eco1_lms_hold_read_$k]
        set term [new_net eco1_read_term_$bit]
        if {[string match AND2* [[$term_and getMaster] getName]]} {
            wire_pin $term_and A $address_one_copy
            wire_pin $term_and B $hold_far
        } else {
            wire_pin $term_and A1 $address_one_copy
            wire_pin $term_and A2 $hold_far
        }
        wire_pin $term_and Y $term
        record_spare $term_and "read_data\[$bit\]: address 1 and lms_hold\[$k\]"
        wire_pin $ao A $old_read
        wire_pin $ao B $term
    } else {
        lassign [$ao getLocation] bx by
        set hold_far [carry $hold $fx $fy $bx $by eco1_lms_hold_read_$k]
        wire_pin $ao A1 $address_one_copy
        wire_pin $ao A2 $hold_far
        wire_or_pins $ao $old_read
    }
    wire_pin $ao Y $read
    wire_pin $read_flop D $read
    record_spare $ao "read_data\[$bit\] next state: base value or lms_hold\[$k\] at address 1"

    # The lane's enable, beside its pin: the base's enable there and not the held value, whose complement
    # is repeated on the way past 60 um.
    set and [take_spare AND2x2_ASAP7_75t_R $lx $ly]
    lassign [$and getLocation] gx gy
    set gated [new_net eco1_lane_lms_en_$k]
    wire_pin $and A $lane_net
    wire_pin $and B [carry $hold_n $fx $fy $gx $gy eco1_lms_hold_n_lane_$k]
    wire_pin $and Y $gated
    wire_pin $lane cfg_lms_en $gated
    record_spare $and "u_lane$k cfg_lms_en: lms_en and not lms_hold\[$k\]"
}

# Metal revision 1: ID bit 8 moves from its low tie to its high tie.
set low  [find_inst {u_csr.u_metal_rev.g_bit[0].u_low} -exact]
set high [find_inst {u_csr.u_metal_rev.g_bit[0].u_high} -exact]
set low_net  [pin_net $low L]
set high_term [$high findITerm H]
set high_net [$high_term getNet]
if {$high_net eq "NULL"} {
    set high_net [new_net eco1_metal_revision_0]
    $high_term connect $high_net
}
touch $low_net
touch $high_net
foreach item [list $low $high $low_net $high_net] { $item setDoNotTouch 0 }
foreach term [$low_net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    $term disconnect
    [$inst findITerm $pin] connect $high_net
}
puts "eco1: ID bit 8 from [$low_net getName] to [$high_net getName]"

# Only the touched nets lose their wires.
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "eco1: [llength $used_spares] spares used, [llength $touched_nets] nets to route"

# ============================================================================
# Detailed route
# ============================================================================

file delete $eco_dir/eco_route.drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $route(top_layer) \
    -output_drc $eco_dir/eco_route.drc.rpt -verbose 1

# ============================================================================
# Checks
# ============================================================================

set drc_report $eco_dir/eco_route.drc.rpt
source $hooks_dir/route_check.tcl
set report [open $drc_report]
set text [read $report]
close $report
set violations [regexp -all -line {^violation type:} $text]
if {!$violations && [string trim $text] ne ""} { error "eco1: router check report not parsed" }
set antennas [check_antennas -report_file $eco_dir/eco_route.antenna.rpt]
foreach {name value} [list antennas $antennas wiring $wiring] {
    if {![string is integer -strict $value]} { error "eco1: $name count not parsed: $value" }
}

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# Every instance keeps its master, place and orientation; none comes or goes.
set final_cells [cell_state]
set cell_changes {}
dict for {name state} $start_cells {
    if {![dict exists $final_cells $name]} { lappend cell_changes "$name removed"; continue }
    if {[dict get $final_cells $name] ne $state} { lappend cell_changes "$name changed" }
}
dict for {name state} $final_cells {
    if {![dict exists $start_cells $name]} { lappend cell_changes "$name added" }
}

set failures {}
set slack_misses {}
if {$violations > 0}          { lappend failures "$violations router DRC violations" }
if {$antennas > 0}            { lappend failures "$antennas antenna violations" }
if {$wiring > 0}              { lappend failures "$wiring wiring faults" }
if {[llength $unrouted]}      { lappend failures "[llength $unrouted] unrouted nets: [lrange $unrouted 0 9]" }
if {[llength $cell_changes]}  { lappend failures "cells changed: [lrange $cell_changes 0 9]" }

# ============================================================================
# Records
# ============================================================================

set out [open $eco_dir/eco1_spares.csv w]
puts $out "# eco1.tcl wrote this record: the spare cells that the change uses"
puts $out "instance,cell,function,connections"
foreach entry $spare_record {
    lassign $entry name master function
    set inst [$block findInst $name]
    set connections [lmap term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        format %s=%s [[$term getMTerm] getName] [expr {[$term getNet] eq "NULL" ? "-" : [[$term getNet] getName]}]
    }]
    puts $out [format "%s,%s,\"%s\",%s" $name $master $function [join $connections " "]]
}
close $out

set out [open $eco_dir/eco1_nets.txt w]
puts $out "# eco1.tcl wrote this list: the nets whose pins changed, routed again"
foreach net [lsort [lmap net $touched_nets { $net getName }]] { puts $out $net }
close $out

# ============================================================================
# Outputs
# ============================================================================

set routed_name $eco_dir/eco_routed
write_db  $routed_name.odb
write_def $routed_name.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                             FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $routed_name.v

source $hooks_dir/extract_timing.tcl
set timing [scene_figures]
dict for {name value} $timing {
    if {![string is double -strict $value]} { lappend failures "unparsed figure $name: $value" ; continue }
    if {([string match setup_wns_* $name] || [string match hold_wns_* $name]) && $value < 0} {
        lappend slack_misses $name $value
    }
}

# The change's own paths: into and out of the new registers, and into the lanes' enables
set hold_flops [lmap name $used_spares { if {![string match *sdfh* $name]} continue; set name }]
report_checks -path_delay max -scenes [scene_name func SS] \
    -to [get_pins [concat {*}[lmap f $hold_flops { list $f/D $f/SI $f/SE }]]] \
    -group_path_count 12 -endpoint_path_count 1 -fields {cap slew} -digits 1 > $eco_dir/eco1.setup_paths.txt
report_checks -path_delay min -scenes [scene_name func FF] -to [get_pins [lmap f $hold_flops { format %s/D $f }]] \
    -group_path_count 4 -endpoint_path_count 1 -digits 1 > $eco_dir/eco1.hold_paths.txt
report_checks -path_delay max -scenes [scene_name func SS] -from [get_pins [lmap f $hold_flops { format %s/CLK $f }]] \
    -group_path_count 12 -endpoint_path_count 1 -format end > $eco_dir/eco1.from_hold_ends.txt
report_checks -path_delay min -scenes [scene_name func FF] -from [get_pins [lmap f $hold_flops { format %s/CLK $f }]] \
    -group_path_count 12 -endpoint_path_count 1 -format end > $eco_dir/eco1.from_hold_hold_ends.txt
report_checks -path_delay max -scenes [scene_name func SS] \
    -to [get_pins [concat {u_lane0/cfg_lms_en u_lane1/cfg_lms_en u_lane2/cfg_lms_en u_lane3/cfg_lms_en} \
                     [lmap bit {2 3 4 5 8} { format {u_csr.read_data[%d]$_DFF_P_/D} $bit }]]] \
    -group_path_count 9 -endpoint_path_count 1 -fields {cap slew} -digits 1 > $eco_dir/eco1.changed_paths.txt
report_checks -path_delay max -scenes [scene_name func SS] -group_path_count 20 -format end > $eco_dir/eco1.setup_ends.txt
report_checks -path_delay min -scenes [scene_name func FF] -group_path_count 5 -digits 1 > $eco_dir/eco1.worst_hold.txt
report_check_types -max_slew -max_capacitance -violators > $eco_dir/eco1.electrical.txt

set figures [dict merge $timing [dict create \
    spares_used [llength $used_spares] nets_routed [llength $touched_nets] \
    cells_changed [llength $cell_changes] drc $violations antennas $antennas wiring $wiring \
    unrouted [llength $unrouted]]]
set metrics [open $eco_dir/eco1.metrics w]
dict for {name value} $figures {
    puts $metrics [format "%-20s %s" $name $value]
    puts [format "eco1: %-20s %s" $name $value]
}
close $metrics

# A slack miss that signoff/pending lists under flow_<folder>_<figure>, with a figure no better than the
# measured one, is reported as open and the results are written, as the flow gate's are; any other miss, and
# every other failure, stops the run.
set rows [pending_rows $root_dir/signoff/pending]
foreach {name value} $slack_misses {
    lassign [slack_verdict $rows flow_[file tail $eco_dir]_$name $value] verdict reason
    if {$verdict eq "open"} {
        puts "eco1: open $name $reason"
    } else {
        lappend failures "[lindex [split $name _] 0] misses at $name: $reason"
    }
}
if {[llength $failures]} {
    error "eco1: [join $failures {; }]"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_final.spef
foreach extension {odb def v} {
    file rename -force $routed_name.$extension $eco_dir/6_final.$extension
}
