set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [file normalize [info script]]] spare_group.tcl]
set group_count $::env(SPARE_GROUPS)

# MACROS AND HALOS
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(buffer|bank)([0-3])\\?/u_macro$} [$inst getName] -> kind lane]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        dict set macros $kind$lane [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
if {[dict size $macros] != 8} {
    utl::error FLW 970 "Spare cells need the eight macros placed, found [dict size $macros]"
}
set core [$block getCoreArea]

# DENSE AREAS
# Groups stand twice as close over the deskew's staging and decision logic,
# which places in the lane 1 and 2 band west of the bank column, and over
# profile control, the register file and the deskew's event counters, which
# place in the east column from the lane 1 band up.
set dense [list \
    [list [$core xMin] [lindex [dict get $macros buffer2] 3] [lindex [dict get $macros bank1] 0] [lindex [dict get $macros buffer1] 1]] \
    [list [lindex [dict get $macros bank0] 2] [lindex [dict get $macros bank1] 1] [$core xMax] [$core yMax]]]

proc in_boxes {x y boxes} {
    foreach box $boxes {
        lassign $box xlo ylo xhi yhi
        if {$x >= $xlo && $x < $xhi && $y >= $ylo && $y < $yhi} { return 1 }
    }
    return 0
}

# STANDARD-CELL AREA
# The rows, which stop at the macro halos, in pieces of 20 um. A piece in a
# dense area weighs twice its area.
set piece [expr {20 * $dbu}]
set pieces {}
set rows_at [dict create]
set plain_area 0.0
set total_weight 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $piece} {
        set width [expr {min($piece, [$box xMax] - $x)}]
        set area [expr {double($width) * [$box dy]}]
        set weight [expr {[in_boxes [expr {$x + $width / 2}] $y $dense] ? 2.0 * $area : $area}]
        lappend pieces [list [expr {$x + $width / 2}] $y $weight]
        set plain_area [expr {$plain_area + $area}]
        set total_weight [expr {$total_weight + $weight}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# TILES
# The weighted area is cut in two across its longer side, in the ratio of the
# groups on each side, until each tile holds one group. Each tile then holds
# the same weight, so a dense tile is half the size of a plain one.
proc cut_tiles {pieces count} {
    if {$count == 1} {
        return [list $pieces]
    }
    set xs [lmap entry $pieces {lindex $entry 0}]
    set ys [lmap entry $pieces {lindex $entry 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $pieces]
    set total 0.0
    foreach entry $sorted { set total [expr {$total + [lindex $entry 2]}] }
    set first [expr {$count / 2}]
    set goal [expr {$total * $first / $count}]
    set sum 0.0
    set cut 0
    foreach entry $sorted {
        if {$sum >= $goal} break
        set sum [expr {$sum + [lindex $entry 2]}]
        incr cut
    }
    concat [cut_tiles [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [cut_tiles [lrange $sorted $cut end] [expr {$count - $first}]]
}

set targets {}
foreach tile [cut_tiles $pieces $group_count] {
    set weight 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $tile {
        lassign $entry x y w
        set weight [expr {$weight + $w}]
        set sum_x [expr {$sum_x + $w * $x}]
        set sum_y [expr {$sum_y + $w * $y}]
    }
    lappend targets [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
}

# Groups are numbered along the data flow, from west to east.
set targets [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $targets]]

# GROUP LAYOUT
# Two rows: the clocked cells with the high tie and one low tie below, the
# logic cells with the other low ties above.
lassign [spare_tie_counts] low_ties high_ties low_pins high_pins
set cells [spare_cells]
set low_names {}
for {set index 0} {$index < $low_ties} {incr index} { lappend low_names tielo$index }
set high_names {}
for {set index 0} {$index < $high_ties} {incr index} { lappend high_names tiehi$index }
set clocked {}
set logic {}
foreach {name master_name} $cells {
    if {[[$db findMaster $master_name] findMTerm CLK] ne "NULL"} {
        lappend clocked $name
    } else {
        lappend logic $name
    }
}
foreach name $low_names { dict set cells $name sg13g2_tielo }
foreach name $high_names { dict set cells $name sg13g2_tiehi }
set bottom_row [concat $high_names [lrange $low_names 0 0] $clocked]
set top_row [concat [lrange $low_names 1 end] $logic]

proc row_width {names cells} {
    set width 0
    foreach name $names {
        incr width [[[ord::get_db] findMaster [dict get $cells $name]] getWidth]
    }
    return $width
}
set group_width [expr {max([row_width $bottom_row $cells], [row_width $top_row $cells])}]

# PLACES
# Each group takes the two free rows nearest its tile's centre, clear of
# the groups placed before it.
set placed {}
set origins {}
foreach target $targets {
    lassign $target target_x target_y
    set candidates {}
    dict for {y segments} $rows_at {
        if {![dict exists $rows_at [expr {$y + $row_height}]]} continue
        foreach segment $segments {
            lassign $segment xlo xhi
            if {$xhi - $xlo < $group_width} continue
            set x [expr {min(max($target_x - $group_width / 2, $xlo), $xhi - $group_width)}]
            set x [expr {$xlo + (($x - $xlo) / $site_width) * $site_width}]
            set distance [expr {hypot($x + $group_width / 2 - $target_x, $y + $row_height - $target_y)}]
            lappend candidates [list $distance $x $y]
        }
    }
    set found 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set covered 0
        foreach segment [dict get $rows_at [expr {$y + $row_height}]] {
            lassign $segment xlo xhi
            if {$xlo <= $x && $x + $group_width <= $xhi} { set covered 1 }
        }
        if {!$covered} continue
        set clear 1
        foreach other $placed {
            lassign $other xlo ylo xhi yhi
            if {$x < $xhi && $x + $group_width > $xlo && $y < $yhi && $y + 2 * $row_height > $ylo} { set clear 0 }
        }
        if {!$clear} continue
        lappend placed [list $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]]
        lappend origins [list $x $y]
        set found 1
        break
    }
    if {!$found} {
        utl::error FLW 971 "No room for a spare group near ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}]) um"
    }
}

# CELLS AND TIES
set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
    utl::error FLW 972 "Spare cells need the nets of clk_core and scan_en"
}
set dense_groups 0
set group 0
foreach origin $origins {
    lassign $origin origin_x origin_y
    set prefix [format spare_%02d $group]
    incr dense_groups [in_boxes [expr {$origin_x + $group_width / 2}] [expr {$origin_y + $row_height}] $dense]

    set insts [dict create]
    foreach row [list $bottom_row $top_row] y [list $origin_y [expr {$origin_y + $row_height}]] {
        set orient [lindex [dict get $rows_at $y] 0 2]
        set x $origin_x
        foreach name $row {
            set master [$db findMaster [dict get $cells $name]]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict set insts $name $inst
            incr x [$master getWidth]
        }
    }

    set low_nets {}
    foreach name $low_names {
        set net [odb::dbNet_create $block ${prefix}_[string map {tie {}} $name]]
        [[dict get $insts $name] findITerm L_LO] connect $net
        lappend low_nets $net
    }
    set high_nets {}
    foreach name $high_names {
        set net [odb::dbNet_create $block ${prefix}_[string map {tie {}} $name]]
        [[dict get $insts $name] findITerm L_HI] connect $net
        lappend high_nets $net
    }

    # Low pins are spread evenly over the low ties, in the order of the group.
    set low_index 0
    set high_index 0
    foreach name [concat $clocked $logic] {
        set inst [dict get $insts $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [spare_pin_use [[$iterm getMTerm] getName]] {
                clock { $iterm connect $clock_net }
                scan_enable { $iterm connect $scan_enable }
                chain {}
                low {
                    $iterm connect [lindex $low_nets [expr {$low_index * $low_ties / $low_pins}]]
                    incr low_index
                }
                high {
                    $iterm connect [lindex $high_nets [expr {$high_index * $high_ties / $high_pins}]]
                    incr high_index
                }
            }
        }
    }

    # Unmarked and unfixed, the spare buffers go with the synthesis buffers
    # before placement, design repair merges the ties and tie repair splits
    # them again. The flops and the gate stay unmarked, because the tree
    # builder stops on a clock pin under dont_touch; their fixed places hold
    # them.
    foreach name [concat $low_names $high_names $logic] {
        [dict get $insts $name] setDoNotTouch 1
    }
    foreach net [concat $low_nets $high_nets] {
        $net setDoNotTouch 1
    }
    incr group
}

set group_area [spare_group_area]
set tile [expr {sqrt($total_weight / $group_count) / $dbu}]
puts [format "Spare cells: %d groups of %d cells, %.0f um2 (%.1f um2 a group), one group per %.0f um2 of standard-cell area, tiles of about %.0f um and %.0f um where dense, %d groups in the dense areas" \
    $group_count [dict size $cells] [expr {$group_count * $group_area}] $group_area \
    [expr {$total_weight / $group_count / $dbu / $dbu}] $tile [expr {$tile / sqrt(2.0)}] $dense_groups]
