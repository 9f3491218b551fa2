# TIMING
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# CLOCKS
# Arrival at every register clock pin of each clock: the late arrival is the
# slow corner's, the early one the fast corner's. Skew is the spread of the
# late arrivals, insertion the latest of them.
proc summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    format "%6d %7.3f %7.3f %7.3f %7.3f" [llength $values] $low $high \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [expr {$high - $low}]
}

puts [format "%-12s %-6s %-5s %6s %7s %7s %7s %7s" clock sinks edge count min max mean spread]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"]
    set groups [dict create]
    foreach pin $pins {
        if {[lsearch -exact [lmap item [get_property $pin clocks] { get_name $item }] $name] < 0} continue
        set kind [expr {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "flop"}]
        foreach edge {max min} {
            set arrival [get_property $pin arrival_${edge}_rise]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                dict lappend groups "$kind $edge" $arrival
                dict lappend groups "all $edge" $arrival
            }
        }
    }
    foreach group {{flop max} {macro max} {all max} {flop min} {macro min} {all min}} {
        if {[dict exists $groups $group]} {
            lassign $group kind edge
            puts [format "%-12s %-6s %-5s %s" $name $kind [expr {$edge eq "max" ? "late" : "early"}] \
                [summary [dict get $groups $group]]]
        }
    }
}

# CORE RESET
# Release of the core reset at the register pins of its tree, late at the slow
# corner and early at the fast one, as for the clocks.
set reset_pins [get_pins -quiet -of_objects [get_nets -quiet core_reset_level0_*_net] -filter "direction==input"]
foreach edge {max min} {
    set arrivals {}
    foreach pin $reset_pins {
        set arrival [get_property $pin arrival_${edge}_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals]} {
        puts [format "%-12s %-6s %-5s %s" core_reset pins [expr {$edge eq "max" ? "late" : "early"}] [summary $arrivals]]
    }
}

# LIMITS
report_check_types -max_slew -max_capacitance -max_fanout
puts [format "Limit violations: slew %d, capacitance %d, fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

# SIZE
# Filler cells are counted apart.
set instances 0
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        incr fillers
    } else {
        incr instances
    }
}
puts "Instances: $instances and $fillers fillers"
report_design_area
