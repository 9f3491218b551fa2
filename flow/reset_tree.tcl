set block [ord::get_db_block]
set reset_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_fanouts {8 8 4 2}

# RESET NET
# The core reset leaves u_core_reset through its test-mode mux and clears
# every register of clk_core and clk_axi.
set stage2 [$block findInst {u_core_reset/stage2$_DFF_PN0_}]
if {$stage2 eq "NULL"} {
    utl::error FLW 980 "No core reset synchronizer u_core_reset/stage2"
}
set reset_mux ""
foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
        set reset_mux [$iterm getInst]
    }
}
if {$reset_mux eq ""} {
    utl::error FLW 981 "No test-mode mux after u_core_reset/stage2"
}
set reset_net [[$reset_mux findITerm X] getNet]

# OLD BUFFERS
# Placement buffers the net like any other, which left up to 19 buffers in
# series to the far registers. Every buffer in the fanout of the mux goes,
# and the pins behind them are the sinks of the tree.
proc reset_fanout {net} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend buffers $inst
            lassign [reset_fanout [[$inst findITerm X] getNet]] more_buffers more_sinks
            lappend buffers {*}$more_buffers
            lappend sinks {*}$more_sinks
        } elseif {[string match sg13g2_inv* $master]} {
            utl::error FLW 982 "Inverter [$inst getName] in the core reset net"
        } else {
            lappend sinks $iterm
        }
    }
    return [list $buffers $sinks]
}

lassign [reset_fanout $reset_net] old_buffers reset_sinks
foreach sink $reset_sinks { $sink disconnect }
foreach buffer $old_buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
puts [format "Core reset: %d sinks, %d buffers removed" [llength $reset_sinks] [llength $old_buffers]]

# CLUSTERS
# A set of nodes is cut in two across its longer side, the first part taking
# a whole number of clusters, until each part fits one driver.
proc reset_clusters {nodes size} {
    if {[llength $nodes] <= $size} {
        return [list $nodes]
    }
    set xs [lmap node $nodes { lindex $node 1 }]
    set ys [lmap node $nodes { lindex $node 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
    set count [expr {int(ceil([llength $nodes] / double($size)))}]
    set cut [expr {$size * ($count / 2)}]
    concat [reset_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
        [reset_clusters [lrange $sorted $cut end] $size]
}

# A buffer drives the pins of its nodes from the place given.
proc reset_buffer {name master nodes x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    foreach node $nodes { [lindex $node 0] connect $net }
    return [list [$inst findITerm A] [expr {round($x)}] [expr {round($y)}]]
}

proc centre {nodes axis} {
    expr {[tcl::mathop::+ {*}[lmap node $nodes { lindex $node $axis }]] / double([llength $nodes])}
}

# LEVELS
# Level 0 drives the register pins, each buffer from the centre of its
# cluster. Clusters of eight at the two lowest levels, then of four and of
# two, keep the wires of the upper levels short enough for a clean edge, and
# sizes grow with the level.
set nodes {}
foreach sink $reset_sinks {
    lassign [$sink getAvgXY] found x y
    if {!$found} {
        lassign [[$sink getInst] getLocation] x y
    }
    lappend nodes [list $sink $x $y]
}
set level 0
set reset_buffers {}
while {[llength $nodes] > 1} {
    set master [lindex $reset_sizes [expr {min($level, [llength $reset_sizes] - 1)}]]
    set index 0
    set next {}
    set fanout [lindex $reset_fanouts [expr {min($level, [llength $reset_fanouts] - 1)}]]
    foreach cluster [reset_clusters $nodes $fanout] {
        set name core_reset_level${level}_$index
        lappend next [reset_buffer $name $master $cluster [centre $cluster 1] [centre $cluster 2]]
        lappend reset_buffers $name
        incr index
    }
    puts [format "Core reset level %d: %d buffers (%s)" $level [llength $next] $master]
    set nodes $next
    incr level
}

# ROOT
# A strong buffer beside the mux drives the top of the tree, so that the mux
# itself sees a short wire. The synchronizer can be placed far from the
# middle of its registers (800 um in one placement, which left 0.5 ns edges
# at the top of the tree), so repeaters stand on the way, one every 400 um.
lassign [$reset_mux getLocation] mux_x mux_y
lassign [lindex $nodes 0] top_pin top_x top_y
set dbu [$block getDbUnitsPerMicron]
set reach [expr {(abs($top_x - $mux_x) + abs($top_y - $mux_y)) / double($dbu)}]
set repeaters [expr {max(0, int(ceil($reach / 400.0)) - 1)}]
for {set index $repeaters} {$index >= 1} {incr index -1} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set name core_reset_repeater_$index
    set nodes [list [reset_buffer $name [lindex $reset_sizes end] $nodes \
        [expr {$mux_x + $share * ($top_x - $mux_x)}] [expr {$mux_y + $share * ($top_y - $mux_y)}]]]
    lappend reset_buffers $name
}
puts [format "Core reset root: %.0f um to the top of the tree, %d repeaters" $reach $repeaters]
reset_buffer core_reset_root [lindex $reset_sizes end] $nodes $mux_x $mux_y
[[$block findInst core_reset_root] findITerm A] connect $reset_net
lappend reset_buffers core_reset_root

# SIZES
# A buffer with a load pin over 0.3 ns at the slow corner takes the next
# size, to keep the tree well inside the 0.5 ns data limit after routing.
foreach pass {1 2} {
    estimate_parasitics -placement
    foreach name $reset_buffers {
        set master [[[$block findInst $name] getMaster] getName]
        set size [lsearch -exact $reset_sizes $master]
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets ${name}_net] -filter "direction==input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$slew > 0.3 && $size < [llength $reset_sizes] - 1} {
            replace_cell [get_cells $name] [lindex $reset_sizes [expr {$size + 1}]]
        }
    }
}
detailed_placement
set_dont_touch [get_cells $reset_buffers]
set_dont_touch [get_nets [concat [list [$reset_net getName]] [lmap name $reset_buffers { string cat $name _net }]]]
