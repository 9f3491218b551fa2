# The flow's tie repair gives every tied pin a tie cell of its own, about 250
# for each SRAM. Neighbouring pins of one macro share a tie cell here instead,
# up to the fanout limit and within a short span of its edge. The shared nets
# are marked dont_touch, since the placement's design repair would otherwise
# give each macro pin its own tie cell again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_per_tie 8
set span_limit [expr {20 * $dbu}]

# TIED MACRO PINS
# Each entry: macro, polarity, pin offset along the macro, pin, tie cell.
proc pin_offset {iterm} {
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
    set shape [lindex $box 0]
    return [expr {([$shape xMin] + [$shape xMax]) / 2}]
}

set tied {}
set ties_before 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
        incr ties_before
        continue
    }
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 2} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            set cell_master [[$cell getMaster] getName]
            if {$cell ne $inst && [string match sg13g2_tie* $cell_master]} {
                lappend tied [list [$inst getName] $cell_master [pin_offset $iterm] $iterm $cell]
            }
        }
    }
}

# SHARING
set removed 0
set groups 0
set shared_nets {}
set previous_key ""
set sorted [lsort -index 0 [lsort -index 1 [lsort -integer -index 2 $tied]]]
foreach entry $sorted {
    lassign $entry macro polarity offset iterm cell
    set key "$macro $polarity"
    if {$key ne $previous_key || $count == $pins_per_tie || $offset - $first_offset > $span_limit} {
        set shared_net [$iterm getNet]
        lappend shared_nets $shared_net
        set first_offset $offset
        set count 1
        set previous_key $key
        incr groups
        continue
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $shared_net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old_net
    incr count
    incr removed
}

foreach net $shared_nets {
    $net setDoNotTouch 1
}

puts [format "Tie sharing: %d macro pins on %d tie cells, %d tie cells removed, %d left in the design" \
    [llength $tied] $groups $removed [expr {$ties_before - $removed}]]
