# DELAY CELLS
# Delays at the fast and slow corners with about 10 fF of load.
set ::hold_cells {
    sg13g2_buf_1         0.06 0.16
    sg13g2_dlygate4sd1_1 0.11 0.29
    sg13g2_dlygate4sd2_1 0.15 0.38
    sg13g2_dlygate4sd3_1 0.27 0.66
}

# The tool's repair of what is left takes its own options from the make
# include (HOLD_TOOL_ARGS).
set ::hold_tool_args {}
if {[info exists ::env(HOLD_TOOL_ARGS)]} {
    set ::hold_tool_args $::env(HOLD_TOOL_ARGS)
}

# HOLD AT LOADS
# Delay cells go right in front of each pin that misses hold, so that the
# other loads of its driver keep their timing. The tool's repair buffers at
# the first driver along the path whose failing loads have the setup slack,
# which can be a register output that also starts a late path. An end whose
# own setup slack cannot pay for the delay is left to that repair. An empty
# parasitics option keeps the extracted wires, and new nets go without.
proc repair_hold_at_loads {margin parasitics} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    set left {}
    for {set round 0} {$round < 8} {incr round} {
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
        set ends [dict create]
        foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
                -endpoint_path_count 1] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
        # Every cell of a round is chosen before any goes in, so that the
        # timer is brought up to date once a round and not once a cell.
        set left {}
        set cells {}
        dict for {pin slack} $ends {
            set sta_pin [get_pins -quiet $pin]
            if {![llength $sta_pin]} {
                lappend left $pin
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $sta_pin]]]
            set net [$block findNet [get_full_name [get_nets -of_objects $sta_pin]]]
            if {[$inst isDoNotTouch] || [$net isDoNotTouch]} {
                lappend left $pin
                continue
            }
            set need [expr {$margin - $slack}]
            set setup [get_property $sta_pin slack_max]
            if {![string is double -strict $setup]} {
                set setup 1e9
            }
            set cell ""
            foreach {master fast slow} $::hold_cells {
                if {$setup - $slow < 0.1} break
                set cell $master
                if {$fast >= $need} break
            }
            if {$cell eq ""} {
                lappend left $pin
                continue
            }
            lassign [[$inst findITerm [get_property $sta_pin lib_pin_name]] getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend cells [list $sta_pin $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        foreach item $cells {
            lassign $item sta_pin cell x y
            insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list $x $y] \
                -buffer_name hold_load -net_name hold_load_net
        }
        set count [llength $cells]
        incr inserted $count
        puts [format "Hold at loads, round %d: %d ends under %.3f ns, %d delay cells" $round \
            [dict size $ends] $margin $count]
        if {$count == 0} break
    }
    if {[llength $left]} {
        puts "Hold at loads: [llength $left] ends left to the repair ([join [lrange $left 0 9] {, }])"
    }
    return $inserted
}
