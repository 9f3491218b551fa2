# DESIGN
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    utl::error FLW 990 "Settle rule mapping: $message"
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no cell $name" }
    return $inst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend result $iterm }
    }
    return $result
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "net [$net getName] has no driver"
}

proc driver_of_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "[$inst getName] has no output"
}

proc um {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# NETS OF PROFILE CONTROL
# Registers keep their names from synthesis. Two terms have no register:
# the inverse of valid_clear, which the clear of the snapshot bits reads, and
# slot_end, whose copies are found through the buffers behind its gate.
set next_drop [[[inst_of {u_profile\/next_drop_update$_DFFE_PP0P_}] findITerm Q] getNet]
set clear_inverse [$block findNet _04369_]
if {$clear_inverse eq "NULL" || ![string match sg13g2_inv_* [[[[driver $clear_inverse] getInst] getMaster] getName]]} {
    fail "the inverse of valid_clear (_04369_) is not an inverter's output"
}
# Back from the inverse through buffers and inverters to the OR of the
# lanes' stale edges, with an odd number of inversions.
set net $clear_inverse
set inversions 0
while 1 {
    set cell [[driver $net] getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_or2_* $master]} break
    if {![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
        fail "the inverse of valid_clear leads back to [$cell getName] ($master), not to its OR"
    }
    incr inversions [string match sg13g2_inv_* $master]
    set net [[$cell findITerm A] getNet]
}
if {[$cell getName] ne "_33415_" || $inversions % 2 != 1} {
    fail "_04369_ is not the inverse of valid_clear (reached [$cell getName] after $inversions inversions)"
}

set save_lanes {}
set save_readers {}
for {set lane 0} {$lane < 4} {incr lane} {
    set flop [inst_of "u_profile\\/save_lanes\\\[$lane\\\]\$_DFFE_PP0P_"]
    set net [[$flop findITerm Q] getNet]
    set readers {}
    foreach iterm [loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[string match hold_load* [[$iterm getInst] getName]]} {
            set onward [loads [[[$iterm getInst] findITerm X] getNet]]
            if {[llength $onward] == 1 && [[[lindex $onward 0] getMTerm] getName] eq "SCD"} continue
        }
        lappend readers $iterm
    }
    if {[llength $readers] != 1} {
        fail "save_lanes\[$lane\] has [llength $readers] readers besides the chain: [lmap r $readers {pin_name $r}]"
    }
    lappend save_lanes $net
    lappend save_readers [lindex $readers 0]
}

# Copies of slot_end: the gate's output and every net behind buffers or an
# even number of inverters.
set slot_gate [inst_of _30351_]
if {[[$slot_gate getMaster] getName] ni {sg13g2_nor2b_1 sg13g2_nor2b_2}} {
    fail "slot_end is not the output of _30351_"
}
set slot_copies {}
set pending [list [list [[$slot_gate findITerm Y] getNet] 0]]
while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {!$inverted} { lappend slot_copies $net }
    foreach iterm [loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [[driver_of_inst [$iterm getInst]] getNet]
            lappend pending [list $output [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
    }
}


# Leaves of the core reset tree.
set reset_leaves {}
foreach net [$block getNets] {
    if {[string match core_reset_level0_*_net [$net getName]]} { lappend reset_leaves $net }
}
if {[llength $reset_leaves] == 0} { fail "no leaf of the core reset tree" }

# SPARE GROUPS
# Each group is placed at its first flop.
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group cell]} {
        dict set groups $group $cell $inst
    }
}
proc group_place {group} {
    centre [dict get $::groups $group flop0]
}

proc nearest_group {point {skip {}}} {
    set best ""
    foreach group [dict keys $::groups] {
        if {$group in $skip} continue
        set d [distance $point [group_place $group]]
        if {$best eq "" || $d < $best_distance} {
            set best $group
            set best_distance $d
        }
    }
    return $best
}

# The next state goes into the group nearest the registers that it joins.
set anchors [list [inst_of {u_profile\/next_drop_update$_DFFE_PP0P_}] [[driver $clear_inverse] getInst]]
foreach net $save_lanes { lappend anchors [[driver $net] getInst] }
set sum_x 0
set sum_y 0
foreach inst $anchors {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set anchor [list [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]]
set first [nearest_group $anchor]

# The two save lanes whose readers lie nearest that group are gated there,
# the other two in the group nearest their readers.
set order [lsort -integer -index 1 [lmap lane {0 1 2 3} {
    list $lane [distance [centre [[lindex $save_readers $lane] getInst]] [group_place $first]]
}]]
set near_lanes [lmap entry [lrange $order 0 1] {lindex $entry 0}]
set far_lanes [lmap entry [lrange $order 2 3] {lindex $entry 0}]
set far_point [centre [[lindex $save_readers [lindex $far_lanes 0]] getInst]]
set second [nearest_group $far_point [list $first]]

# CONNECTIONS
# Each row: cell, pin, layout net, and the RTL signal. A net named settle_* is
# made by the ECO.
set cells {}
set pins {}
proc use {group cell implements} {
    set inst [dict get $::groups $group $cell]
    lappend ::cells [list $inst $group $implements]
    return [$inst getName]
}
proc join_pin {cell pin net signal} {
    lappend ::pins [list $cell $pin $net $signal]
}

set sum_changed [use $first flop0 "u_profile.sum_changed"]
set dropped_slot [use $first flop1 "u_profile.dropped_slot"]
set slot_mux [use $first mux "u_profile.dropped_slot next state"]
set end_nand [use $first nand0 "~(slot_end & dropped_slot)"]
set hold_oai [use $first oai "~(sum_changed & ~settle_end)"]
set next_nand [use $first nand1 "u_profile.sum_changed next state"]
set sum_changed_net [[[dict get $groups $first flop0] findITerm Q] getNet]
set dropped_slot_net [[[dict get $groups $first flop1] findITerm Q] getNet]

# slot_end: the copy nearest the group that has room for two more loads
# within the Liberty fanout limit of 8.
set slot_net ""
foreach net $slot_copies {
    if {[llength [loads $net]] > 6} continue
    set d [distance [centre [[driver $net] getInst]] [group_place $first]]
    if {$slot_net eq "" || $d < $slot_distance} {
        set slot_net $net
        set slot_distance $d
    }
}
if {$slot_net eq ""} { fail "no copy of slot_end has room for two loads" }

# Reset: the nearest leaf of the core reset tree with room for one more load,
# for each flop in turn.
set reset_nets {}
foreach flop [list $sum_changed $dropped_slot] {
    set best ""
    foreach net $reset_leaves {
        set extra [llength [lsearch -all $reset_nets $net]]
        if {[llength [loads $net]] + $extra >= 8} continue
        set d [distance [centre [[driver $net] getInst]] [centre [inst_of $flop]]]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { fail "no leaf of the core reset tree has room" }
    lappend reset_nets $best
}

join_pin $sum_changed D settle_sum_changed_next "sum_changed next state"
join_pin $sum_changed RESET_B [[lindex $reset_nets 0] getName] "core reset"
join_pin $dropped_slot D settle_dropped_slot_next "dropped_slot next state"
join_pin $dropped_slot RESET_B [[lindex $reset_nets 1] getName] "core reset"
join_pin $slot_mux S [$slot_net getName] "slot_end"
join_pin $slot_mux A0 [$dropped_slot_net getName] "dropped_slot"
join_pin $slot_mux A1 [$next_drop getName] "next_drop_update"
join_pin $slot_mux X settle_dropped_slot_next "dropped_slot next state"
join_pin $end_nand A [$slot_net getName] "slot_end"
join_pin $end_nand B [$dropped_slot_net getName] "dropped_slot"
join_pin $end_nand Y settle_dropped_slot_end_n "~(slot_end & dropped_slot)"
join_pin $hold_oai A1 settle_dropped_slot_end_n "~(slot_end & dropped_slot)"
join_pin $hold_oai A2 [$next_drop getName] "next_drop_update"
join_pin $hold_oai B1 [$sum_changed_net getName] "sum_changed"
join_pin $hold_oai Y settle_sum_changed_held_n "~(sum_changed & ~settle_end)"
join_pin $next_nand A [$clear_inverse getName] "~valid_clear"
join_pin $next_nand B settle_sum_changed_held_n "~(sum_changed & ~settle_end)"
join_pin $next_nand Y settle_sum_changed_next "sum_changed next state"

# GATE ON SAVE_LANES
# An inverter and a NOR give save_lanes & ~sum_changed; the second group's
# multiplexer gives it alone, its A1 input staying on its tie.
proc gate_lane {group lane inverter nor} {
    set net [lindex $::save_lanes $lane]
    set reader [lindex $::save_readers $lane]
    set inverter [use $group $inverter "~save_lanes\[$lane\]"]
    set nor [use $group $nor "u_profile.settled_lanes\[$lane\]"]
    join_pin $inverter A [$net getName] "save_lanes\[$lane\]"
    join_pin $inverter Y settle_save_lanes_n_$lane "~save_lanes\[$lane\]"
    join_pin $nor A settle_save_lanes_n_$lane "~save_lanes\[$lane\]"
    join_pin $nor B [$::sum_changed_net getName] "sum_changed"
    join_pin $nor Y settle_settled_lanes_$lane "settled_lanes\[$lane\]"
    join_pin [[$reader getInst] getName] [[$reader getMTerm] getName] settle_settled_lanes_$lane "settled_lanes\[$lane\]"
}
gate_lane $first [lindex $near_lanes 0] inv0 nor0
gate_lane $first [lindex $near_lanes 1] inv1 nor1
set lane [lindex $far_lanes 0]
set reader [lindex $save_readers $lane]
set lane_mux [use $second mux "u_profile.settled_lanes\[$lane\]"]
join_pin $lane_mux S [$sum_changed_net getName] "sum_changed"
join_pin $lane_mux A0 [[lindex $save_lanes $lane] getName] "save_lanes\[$lane\]"
join_pin $lane_mux X settle_settled_lanes_$lane "settled_lanes\[$lane\]"
join_pin [[$reader getInst] getName] [[$reader getMTerm] getName] settle_settled_lanes_$lane "settled_lanes\[$lane\]"
gate_lane $second [lindex $far_lanes 1] inv0 nor0

# TABLES
set generated "# Written by make eco2-map (flow/eco_settle_map.tcl) from release 2.0's final layout."
set out [open $::env(ECO_CELLS) w]
puts $out $generated
puts $out "cell\tgroup\tmaster\tx_um\ty_um\timplements"
foreach entry $cells {
    lassign $entry inst group implements
    lassign [$inst getLocation] x y
    puts $out [join [list [$inst getName] $group [[$inst getMaster] getName] [um $x] [um $y] $implements] \t]
}
close $out

set out [open $::env(ECO_PINS) w]
puts $out $generated
puts $out "cell\tpin\told_net\tnew_net\tsignal"
set changed [dict create]
foreach entry $pins {
    lassign $entry cell pin net signal
    set old [[[inst_of $cell] findITerm $pin] getNet]
    set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
    puts $out [join [list $cell $pin $old_name $net $signal] \t]
    if {$old_name ne "-"} { dict set changed $old_name 1 }
    dict set changed $net 1
}
close $out

set out [open $::env(ECO_NETS) w]
foreach net [lsort [dict keys $changed]] { puts $out $net }
close $out
puts "Settle rule mapping: groups $first and $second, [llength $cells] cells, [llength $pins] pins, [dict size $changed] nets changed"

# ROUTER ALLOWANCE
# The router lays the changed nets inside the global-routing cells that
# their pins span and repairs spacing faults only there, so the other nets
# that it can rip up are those with a wire in those cells. Each changed net's
# pins after the change are boxed and the box is widened to whole cells.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc cell_edges {grid value} {
    set low [lindex $grid 0]
    set high [lindex $grid end]
    foreach edge $grid {
        if {$edge <= $value} { set low $edge }
        if {$edge > $value} { set high $edge; break }
    }
    list $low $high
}
set places [dict create]
foreach entry $pins {
    lassign $entry cell pin net signal
    dict lappend places $net [centre [inst_of $cell]]
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set cell [[$iterm getInst] getName]
            set moved 0
            foreach entry $pins {
                if {[lindex $entry 0] eq $cell && [lindex $entry 1] eq [[$iterm getMTerm] getName]} { set moved 1 }
            }
            if {!$moved} { dict lappend places $name [centre [$iterm getInst]] }
        }
    }
}
set boxes {}
set crossed 0
set pitch [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
dict for {name points} $places {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    incr crossed [expr {$span / $pitch + 1}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    lassign [cell_edges $grid_x [tcl::mathfunc::min {*}$xs]] x_low
    lassign [cell_edges $grid_x [tcl::mathfunc::max {*}$xs]] - x_high
    lassign [cell_edges $grid_y [tcl::mathfunc::min {*}$ys]] y_low
    lassign [cell_edges $grid_y [tcl::mathfunc::max {*}$ys]] - y_high
    lappend boxes [list $x_low $y_low $x_high $y_high]
}
set neighbours 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set near 0
    set wire_box [$wire getBBox]
    if {$wire_box eq "NULL"} continue
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {[$wire_box xMax] >= $x_low && [$wire_box xMin] <= $x_high && [$wire_box yMax] >= $y_low && [$wire_box yMin] <= $y_high} {
            set near 1
            break
        }
    }
    if {!$near} continue
    set near 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {!$near && [$shapes next $shape]} {
        if {[$shape isVia]} continue
        foreach box $boxes {
            lassign $box x_low y_low x_high y_high
            if {[$shape xMax] >= $x_low && [$shape xMin] <= $x_high && [$shape yMax] >= $y_low && [$shape yMin] <= $y_high} {
                set near 1
                break
            }
        }
    }
    incr neighbours $near
}
set out [open $::env(ECO_ALLOWANCE) w]
puts $out "changed_nets [dict size $changed]"
puts $out "neighbour_nets $neighbours"
puts $out "routing_cells_crossed $crossed"
close $out
puts "Settle rule mapping: [dict size $changed] changed nets, $neighbours other nets with wires in their routing cells, $crossed routing cells crossed"
