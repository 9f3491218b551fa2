# Runs after global placement, so that chains follow the cells' places.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# The synchronizer links are held from repair, and take their scan wiring
# here before they are held again.
set held_links {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_links $net
        $net setDoNotTouch 0
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK TREES
# A flop belongs to the tree of the clock port or clock mux that its clock pin
# reaches through buffers, inverters and clock gates.
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return [$source getName]
        }
    }
    return unknown
}

# SCAN FLOPS
# A synchronizer's first stage travels with its second stage, so that its
# output reaches no other flop and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 930 "Only $flop_count scan flops for $chain_count chains"
}

set follower [dict create]
foreach inst $flops {
    if {![string match *stage1* [$inst getName]]} continue
    # Placement may have buffered the wire between the stages.
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set reader [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D" && [string match *stage2* [$reader getName]]} {
                dict set follower [$inst getName] $reader
            } elseif {$pin eq "A" && [string match sg13g2_buf* [[$reader getMaster] getName]]} {
                lappend nets [[$reader findITerm X] getNet]
            }
        }
    }
    if {![dict exists $follower [$inst getName]]} {
        utl::error FLW 931 "Synchronizer stage [$inst getName] has no second stage"
    }
}
set followers [dict create]
dict for {first second} $follower { dict set followers [$second getName] 1 }

# A first stage goes beside its second stage. The asynchronous input then
# takes the long wire, which repair may buffer, and the held link between the
# stages stays short.
dict for {first second} $follower {
    set inst [$block findInst $first]
    lassign [$second getLocation] x y
    $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
}

# A unit is a flop, or a first stage with its second stage.
set units_by_tree [dict create]
foreach inst $flops {
    if {[dict exists $followers [$inst getName]]} continue
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
        lappend unit [dict get $follower [$inst getName]]
    }
    lassign [centre $inst] x y
    dict lappend units_by_tree [clock_tree $inst] [list $x $y $unit]
}
set core_tree clk_core
if {![dict exists $units_by_tree $core_tree]} {
    utl::error FLW 932 "No flop on the clk_core tree"
}

# CHAINS
# The clk_core flops are cut into east-west stripes from north to south, one
# stripe a chain. The flops of another tree join the chain whose stripe holds
# their centre, and the stripes are cut so that all chains end up within one
# unit of the same length.
set core_units [lsort -integer -decreasing -index 1 [dict get $units_by_tree $core_tree]]
set all_ys [lsort -integer -decreasing [lmap unit [concat {*}[dict values $units_by_tree]] { lindex $unit 1 }]]
set target [expr {double($flop_count) / $chain_count}]

set guest_units [dict create]
set guest_flops [dict create]
dict for {tree units} $units_by_tree {
    if {$tree eq $core_tree} continue
    set total 0.0
    foreach unit $units { set total [expr {$total + [lindex $unit 1]}] }
    set centre_y [expr {$total / [llength $units]}]
    set above 0
    foreach y $all_ys { if {$y > $centre_y} { incr above } }
    set chain [expr {min($chain_count - 1, int($above / $target))}]
    dict lappend guest_units $chain $tree
    foreach unit $units { dict incr guest_flops $chain [llength [lindex $unit 2]] }
}

set chains {}
set taken 0
set placed_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set guests [expr {[dict exists $guest_flops $chain] ? [dict get $guest_flops $chain] : 0}]
    set goal [expr {round(($chain + 1) * $target) - $placed_flops - $guests}]
    set stripe {}
    set count 0
    while {$taken < [llength $core_units] && ($count < $goal || $chain == $chain_count - 1)} {
        set unit [lindex $core_units $taken]
        lappend stripe $unit
        incr count [llength [lindex $unit 2]]
        incr taken
    }
    if {[llength $stripe] < 2} {
        utl::error FLW 933 "Chain $chain gets too few clk_core flops"
    }
    set stripe [lsort -integer -increasing -index 0 $stripe]

    # A chain starts and ends on clk_core, and takes the flops of another tree
    # after its first clk_core unit, west to east.
    set order [lindex $stripe 0 2]
    if {[dict exists $guest_units $chain]} {
        foreach tree [dict get $guest_units $chain] {
            foreach unit [lsort -integer -increasing -index 0 [dict get $units_by_tree $tree]] {
                lappend order {*}[lindex $unit 2]
            }
        }
    }
    foreach unit [lrange $stripe 1 end] {
        lappend order {*}[lindex $unit 2]
    }
    lappend chains $order
    incr placed_flops [llength $order]
}

# TIE FOR THE LOCKUP RESETS
set tie_high ""
proc tie_high_net {block db} {
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
    set net [odb::dbNet_create $block scan_lockup_tie_high]
    [$tie findITerm L_HI] connect $net
    return [list $tie $net]
}

# STITCHING
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    lappend lengths [llength $order]

    # Scan input: the net behind the port buffer. The unread port had none, so
    # one is placed at the port.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [output_net $block [[lindex $loads 0] getInst] X]
    } elseif {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_in_buffer_$chain]
        [$buffer findITerm A] connect $net
        set box [$port getBBox]
        $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}] \
            [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        set net [output_net $block $buffer X]
    } else {
        utl::error FLW 936 "Port scan_in\[$chain\] already has loads"
    }

    set previous ""
    foreach inst $order {
        if {$previous ne "" && [clock_tree $previous] ne [clock_tree $inst]} {
            # A lockup latch, open while the launching clock is low, holds the
            # bit for half a cycle where the chain changes clock tree.
            if {$tie_high eq ""} {
                set tie_high [tie_high_net $block $db]
                lassign [centre $previous] x y
                [lindex $tie_high 0] setLocation $x $y
                [lindex $tie_high 0] setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect [lindex $tie_high 1]
            lassign [centre $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set net [output_net $block $latch Q]
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $block $inst Q]
        set previous $inst
    }

    # Scan output: the last flop drives the port, or its port buffer, in
    # place of the tie cell that held it low.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    set driver [expr {$old eq "NULL" ? "" : [driver_of $old]}]
    if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        $port disconnect
        $port connect $net
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set driver [driver_of $old]
        if {[llength [$old getITerms]] <= 1 && $driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
        }
    }
}

set mean [expr {double($flop_count) / $chain_count}]
set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "Scan stitch: %d flops in %d chains (%s), spread %.1f%%, %d lockup latches" \
    $flop_count $chain_count [join $lengths ,] $spread $lockups]
if {[tcl::mathop::+ {*}$lengths] != $flop_count} {
    utl::error FLW 934 "Chains hold [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"
}
if {$spread > 10.0} {
    utl::error FLW 935 "Chain lengths differ by more than 10%"
}

foreach net $held_links {
    $net setDoNotTouch 1
}

# The latches and their tie cell join the supply nets.
global_connect

# The constraints are read again for the lockup latches.
read_sdc $::env(FUNC_SDC_FILE)
