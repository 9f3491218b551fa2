# Holds a floorplan and a placed layout of singida_dc to the floorplan and scan targets.
# Run in openroad with STAGE (floorplan or placed), DEF, LEFS and FLOW_CONFIG in the environment.

set passed 0
set failed 0

proc result {ok name text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $text"
    } else {
        incr failed
        puts "FAIL $name: $text"
    }
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

# SETTINGS
set settings [dict create]
set stream [open [need FLOW_CONFIG]]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $stream

foreach {key expected} {MAX_ROUTING_LAYER Metal5 MIN_ROUTING_LAYER Metal2} {
    set value [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    result [expr {$value eq $expected}] settings/$key "$value, expected $expected"
}

foreach lef [split [need LEFS]] {
    read_lef $lef
}
read_def [need DEF]
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set stage [need STAGE]

set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist

proc area_um2 {box} {
    set dbu [[ord::get_db] getDbuPerMicron]
    expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

# The floorplan database holds scan flops already, so each counts with the
# area of the plain flop that synthesis gave, and lockup latches not at all.
# Spare cells count apart, with their own area: their flops are scan flops
# from the start.
proc cell_area {block} {
    set dbu [[ord::get_db] getDbuPerMicron]
    set cells 0.0
    set macros 0.0
    set spares 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match scan_lockup* [$inst getName]]} continue
        if {[string match spare_* [$inst getName]]} {
            set spares [expr {$spares + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            continue
        }
        if {[regexp {^sg13g2_sdf(.*)$} $name -> rest]} {
            set plain [[ord::get_db] findMaster sg13g2_df$rest]
            if {$plain ne "NULL"} {
                set master $plain
            }
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    list $cells $macros $spares
}

proc find_inst {block name} {
    foreach inst [$block getInsts] {
        if {[string map {\\ {}} [$inst getName]] eq $name} {
            return $inst
        }
    }
    return NULL
}

# SPARE CELLS
# Groups are named spare_NN_CELL. Each holds the cells of the flow's group and
# its own ties, and every cell is fixed where the flow put it.
source [file join [file dirname [file normalize [info script]]] .. flow spare_group.tcl]
set planned_groups 27
set planned_cells 513
set planned_area 8083.2

# A metal-only change names the spare pins that it uses, with their nets,
# in its mapping table (SPARE_MAP). Those pins are held to their mapped nets
# in place of their ties; every other spare pin keeps the spare rules.
set mapped [dict create]
set used_cells [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set stream [open $::env(SPARE_MAP)]
    set header ""
    while {[gets $stream line] >= 0} {
        if {[string match "#*" $line]} continue
        if {$header eq ""} {
            set header $line
            if {$header ne "cell\tpin\told_net\tnew_net\tsignal"} {
                result 0 spares/mapped "unexpected header in $::env(SPARE_MAP): $header"
                set header unread
                break
            }
            continue
        }
        set fields [split $line \t]
        if {[llength $fields] != 5} {
            result 0 spares/mapped "unparsed line in $::env(SPARE_MAP): $line"
            continue
        }
        lassign $fields cell pin old_net new_net signal
        dict set mapped $cell/$pin $new_net
        if {[string match spare_* $cell]} { dict set used_cells $cell 1 }
    }
    close $stream
    if {[dict size $mapped] == 0} {
        result 0 spares/mapped "$::env(SPARE_MAP) maps no pin"
    }
    set wrong {}
    dict for {pin net} $mapped {
        lassign [split $pin /] cell_name pin_name
        set cell [$block findInst $cell_name]
        set iterm [expr {$cell eq "NULL" ? "NULL" : [$cell findITerm $pin_name]}]
        set actual [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "none" : [[$iterm getNet] getName]}]
        if {$actual ne $net} { lappend wrong "$pin on $actual, mapped to $net" }
    }
    result [expr {[dict size $mapped] > 0 && [llength $wrong] == 0}] spares/mapped \
        "[expr {[dict size $mapped] - [llength $wrong]}] of [dict size $mapped] mapped pins on their nets, [dict size $used_cells] spare cells used [lrange $wrong 0 2]"
}

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group name]} {
        dict set groups $group $name $inst
    }
}
set spare_cells 0
set unfixed {}
dict for {group members} $groups {
    incr spare_cells [dict size $members]
    dict for {name inst} $members {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend unfixed "[$inst getName] [$inst getPlacementStatus]"
        }
    }
}
result [expr {[dict size $groups] == $planned_groups && $spare_cells == $planned_cells}] spares/count \
    "$spare_cells cells in [dict size $groups] groups, planned $planned_cells in $planned_groups"
result [expr {$spare_cells > 0 && [llength $unfixed] == 0}] spares/fixed "[llength $unfixed] spare cells not fixed [lrange $unfixed 0 3]"

lassign [spare_tie_counts] low_ties high_ties
set wanted [dict create]
foreach {name master_name} [spare_cells] { dict set wanted $name $master_name }
for {set index 0} {$index < $low_ties} {incr index} { dict set wanted tielo$index sg13g2_tielo }
for {set index 0} {$index < $high_ties} {incr index} { dict set wanted tiehi$index sg13g2_tiehi }
set odd {}
dict for {group members} $groups {
    set have [dict create]
    dict for {name inst} $members { dict set have $name [[$inst getMaster] getName] }
    if {[lsort -stride 2 [dict get $have]] ne [lsort -stride 2 [dict get $wanted]]} {
        lappend odd spare_$group
    }
}
result [expr {[dict size $groups] > 0 && [llength $odd] == 0}] spares/groups \
    "[llength $odd] of [dict size $groups] groups differ from the group of [dict size $wanted] cells [lrange $odd 0 3]"

# Ties hold their own group's pins only, at most eight each, and stay in the
# group's place: repair neither splits, merges nor moves them.
set loose {}
dict for {group members} $groups {
    set centre_x 0
    set centre_y 0
    dict for {name inst} $members {
        set box [$inst getBBox]
        incr centre_x [expr {([$box xMin] + [$box xMax]) / 2 / [dict size $members]}]
        incr centre_y [expr {([$box yMin] + [$box yMax]) / 2 / [dict size $members]}]
    }
    dict for {name inst} $members {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set use [spare_pin_use [[$iterm getMTerm] getName]]
            if {$use ni {low high}} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $mapped $pin]} continue
            set net [$iterm getNet]
            set driver NULL
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
            }
            set tie_master [expr {$use eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
            if {$driver eq "NULL" || [[$driver getMaster] getName] ne $tie_master \
                    || ![string match spare_${group}_tie* [$driver getName]]} {
                lappend loose "$pin not on a tie of its group"
                continue
            }
            set loads [lsearch -all -inline -not [lmap other [$net getITerms] {$other getInst}] $driver]
            set strangers [lsearch -all -inline -not [lmap load $loads {$load getName}] spare_${group}_*]
            if {[llength $loads] > 8 || [llength $strangers]} {
                lappend loose "[$driver getName] holds [llength $loads] pins, [llength $strangers] outside its group"
            }
            set box [$driver getBBox]
            if {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) > 50 * $dbu || abs(([$box yMin] + [$box yMax]) / 2 - $centre_y) > 50 * $dbu} {
                lappend loose "[$driver getName] stands away from its group"
            }
        }
    }
}
set loose [lsort -unique $loose]
result [expr {[dict size $groups] > 0 && [llength $loose] == 0}] spares/ties "[llength $loose] faults [lrange $loose 0 2]"

# OUTLINE AT FLOORPLAN
# The outline is derived with the spare cells in, so the utilization counts
# them. The tolerance of 0.3 points covers the snapping to rows and sites and
# the floorplan's own tie and size changes, but not the 0.33 points that the
# spare cells add where the derivation leaves them out.
if {$stage eq "floorplan"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result [expr {abs($aspect - 1.8) <= 0.018}] outline/aspect [format "die %.1f x %.1f um, ratio %.3f" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
    lassign [cell_area $block] cells macros spares
    set utilization [expr {100.0 * ($cells + $macros + $spares) / [area_um2 $core]}]
    result [expr {abs($utilization - 53.0) <= 0.3}] outline/utilization \
        [format "%.2f%% at the floorplan with the spare cells in (%.2f%% without), expected 53%%" $utilization \
        [expr {100.0 * ($cells + $macros) / [area_um2 $core]}]]
    set share [expr {100.0 * $spares / $cells}]
    result [expr {abs($spares - $planned_area) <= 0.5 && $share >= 1.4 && $share <= 1.6}] spares/area \
        [format "%.1f um2, planned %.1f um2, %.2f%% of the function's standard-cell area, planned 1.4 to 1.6%%" \
        $spares $planned_area $share]
    puts "floorplan check: $passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# MACROS
set expected_orient {0 MX 1 R0 2 MX 3 R0}
set rows {}
foreach kind {buffer bank} {
    set column {}
    foreach branch {0 1 2 3} {
        set inst [find_inst $block u_${kind}${branch}/u_macro]
        if {$inst eq "NULL"} {
            result 0 macros/u_${kind}${branch} "not found"
            continue
        }
        set orient [$inst getOrient]
        set want [dict get $expected_orient $branch]
        result [expr {$orient eq $want}] macros/u_${kind}${branch}/orient "$orient, expected $want"
        set box [$inst getBBox]
        lappend column [list $branch [$box xMin] [$box yMin] [$box yMax]]
        dict set rows $kind $branch $box
    }
    set xs [lsort -unique [lmap entry $column {lindex $entry 1}]]
    result [expr {[llength $xs] == 1}] macros/${kind}_column "x origins [join $xs {, }] (one column)"
    set ordered [lmap entry [lsort -integer -decreasing -index 2 $column] {lindex $entry 0}]
    result [expr {$ordered eq {0 1 2 3}}] macros/${kind}_order "north to south: $ordered"
}
if {[dict exists $rows buffer 0] && [dict exists $rows bank 0]} {
    set west [[dict get $rows buffer 0] xMax]
    set east [[dict get $rows bank 0] xMin]
    result [expr {$west < $east}] macros/columns "EB column ends at [expr {$west / $dbu}] um, bank column starts at [expr {$east / $dbu}] um"
}

# KEEP-OUTS
set near {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result 0 keepout/[$inst getName] "no halo"
        continue
    }
    set box [$inst getBBox]
    set xlo [expr {[$box xMin] - [$halo xMin]}]
    set ylo [expr {[$box yMin] - [$halo yMin]}]
    set xhi [expr {[$box xMax] + [$halo xMax]}]
    set yhi [expr {[$box yMax] + [$halo yMax]}]
    foreach other [$block getInsts] {
        if {![[$other getMaster] isCore]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > $xlo && [$cell xMin] < $xhi && [$cell yMax] > $ylo && [$cell yMin] < $yhi} {
            lappend near [$other getName]
        }
    }
    result 1 keepout/[$inst getName] "halo [expr {[$halo xMin] / $dbu}] um"
}
result [expr {[llength $near] == 0}] keepout/cells "[llength $near] cells inside a macro halo [lrange $near 0 4]"

# PIN SIDES AND ORDER
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set misplaced {}
set branch_y [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set place [pin_box $bterm]
    if {$place eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $place xlo ylo xhi yhi
    set y [expr {($ylo + $yhi) / 2}]
    if {[regexp {^(?:bclk|rst_b|b)([0-3])} $name -> branch]} {
        set side west
        dict lappend branch_y $branch $y
    } elseif {[string match out_* $name]} {
        set side east
    } else {
        set side north
    }
    switch $side {
        west { set ok [expr {$xlo == [$die xMin]}] }
        east { set ok [expr {$xhi == [$die xMax]}] }
        north { set ok [expr {$yhi == [$die yMax]}] }
    }
    if {!$ok} {
        lappend misplaced "$name not on the $side edge"
    }
}
result [expr {[llength $misplaced] == 0}] pins/sides "[llength $misplaced] misplaced [lrange $misplaced 0 5]"
set order_ok 1
foreach branch {0 1 2} {
    set next [expr {$branch + 1}]
    if {![dict exists $branch_y $branch] || ![dict exists $branch_y $next]} {
        set order_ok 0
        continue
    }
    if {[tcl::mathfunc::min {*}[dict get $branch_y $branch]] <= [tcl::mathfunc::max {*}[dict get $branch_y $next]]} {
        set order_ok 0
    }
}
result $order_ok pins/branch_order "branch pin groups north to south in order 0 to 3"

# BAND DENSITY
# Bands run the full core width between the macro rows; lanes 1 and 2 split at the middle.
if {[dict exists $rows buffer 3]} {
    set top [$core yMax]
    set row0_top [[dict get $rows buffer 0] yMax]
    set row1_bottom [[dict get $rows buffer 1] yMin]
    set row2_top [[dict get $rows buffer 2] yMax]
    set row3_bottom [[dict get $rows buffer 3] yMin]
    set middle [expr {($row1_bottom + $row2_top) / 2}]
    set bands [list 0 [list $row0_top $top] 1 [list $middle $row1_bottom] 2 [list $row2_top $middle] 3 [list [$core yMin] $row3_bottom]]
    set used [dict create 0 0.0 1 0.0 2 0.0 3 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore]} continue
        if {[string match *FILL* [$master getName]] || [string match *fill* [$master getName]]} continue
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict for {band span} $bands {
            lassign $span low high
            if {$y >= $low && $y < $high} {
                dict set used $band [expr {[dict get $used $band] + double([$box getDX]) * [$box getDY]}]
            }
        }
    }
    dict for {band span} $bands {
        lassign $span low high
        set density [expr {100.0 * [dict get $used $band] / (double($high - $low) * [$core dx])}]
        result [expr {$density <= 75.0}] bands/lane$band [format "%.1f%% of the band with the spare cells, limit 75%%" $density]
    }
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers, delay cells and
# lockup latches to the next scan input, and from each flop's output onwards.
proc next_scan_flop {net} {
    set nets [list $net]
    set visited {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                return $inst
            }
            if {[regexp {^sg13g2_(buf|dlygate|dllrq|inv)} $master] && $pin in {A D}} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return NULL
}

set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        result 0 scan/chain$chain "no port scan_in\[$chain\]"
        continue
    }
    set length 0
    set seen {}
    set flop [next_scan_flop [$port getNet]]
    while {$flop ne "NULL" && ![dict exists $seen [$flop getName]]} {
        dict set seen [$flop getName] 1
        incr length
        set output "NULL"
        foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
            }
        }
        set flop [next_scan_flop $output]
    }
    lappend chains $length
    set on_chain [dict merge $on_chain $seen]

    # chain end
    set driver "NULL"
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$out_port ne "NULL"} {
        set net [$out_port getNet]
        for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate|dllrq|inv)} [[$driver getMaster] getName]]} break
            set net "NULL"
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A D}} {
                    set net [$iterm getNet]
                }
            }
        }
    }
    set last [expr {[dict size $seen] ? [lindex [dict keys $seen] end] : ""}]
    set ends_ok [expr {$driver ne "NULL" && [$driver getName] eq $last}]
    result $ends_ok scan/chain$chain/end "last flop $last reaches scan_out\[$chain\]"
    result [expr {![string match *stage1* $last]}] scan/chain$chain/synchronizer "chain ends on $last"
}
# Spare flops count as scan flops, on the chains and in the balance.
set flops 0
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
        if {[string match spare_* [$inst getName]]} {
            lappend spare_flops $inst
        }
    }
}
set stitched [tcl::mathop::+ {*}$chains]
if {$stitched == 0} {
    result 0 scan/stitched "no chain is stitched ($flops scan flops)"
} else {
    set mean [expr {double($stitched) / [llength $chains]}]
    set spread [expr {([tcl::mathfunc::max {*}$chains] - [tcl::mathfunc::min {*}$chains]) / $mean}]
    set used_flops [llength [lmap inst $spare_flops {expr {[dict exists $used_cells [$inst getName]] ? 1 : [continue]}}]]
    result [expr {$stitched == $flops}] scan/stitched \
        "$stitched of $flops scan flops on the chains, [expr {[llength $spare_flops] - $used_flops}] spare flops and $used_flops used ones among them"
    result [expr {$spread <= 0.10}] scan/balance [format "chain lengths %s, spread %.1f%%" [join $chains ,] [expr {100 * $spread}]]
}

# SPARE FLOPS AND GATES
# Every spare flop is on a chain, and every spare flop and clock gate hangs
# on the clk_core tree through buffers and inverters alone.
set off_chain [lmap inst $spare_flops {expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]}}]
result [expr {[llength $spare_flops] > 0 && [llength $off_chain] == 0}] spares/chains \
    "[llength $off_chain] of [llength $spare_flops] spare flops on no chain [lrange $off_chain 0 3]"

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "NULL"} { return "no driver" }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    return "no source"
}
set clocked 0
set off_clock {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    incr clocked
    set source [clock_source $pin]
    if {$source ne "clk_core"} {
        lappend off_clock "[$inst getName] from $source"
    }
}
result [expr {$clocked > 0 && [llength $off_clock] == 0}] spares/clock \
    "[llength $off_clock] of $clocked spare clock pins not on the clk_core tree [lrange $off_clock 0 3]"

# ROUTING LAYERS
# A routed DEF's wires are read through the wire decoder, segment by segment.
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
            lappend high [$net getName]
            break
        }
    }
}
result [expr {[llength $high] == 0}] layers/signals "[llength $high] signal nets above Metal5"
set top2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top2
            }
        }
    }
}
result [expr {$top2 == 0}] layers/supply "$top2 supply shapes on TopMetal2"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
