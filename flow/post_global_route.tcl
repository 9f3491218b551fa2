# The flow's own repairs after global routing are skipped
# (SKIP_INCREMENTAL_REPAIR) and made here, so that hold delay goes in front
# of the pins that miss hold, as after the clock tree.
source [file join [file dirname [info script]] hold_at_loads.tcl]

# CLOCK EDGES
# Repair leaves clock nets alone, and a clock wire that detours round a macro
# row can come out slower than the 0.2 ns limit. Its driver takes the next
# size, or, at the largest size, a buffer halfway to the slow pins takes them
# over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_repairs 0
global_route -start_incremental
foreach inst [get_cells -filter "ref_name=~sg13g2_buf_*"] {
    set output [get_pins -of_objects $inst -filter "direction==output"]
    if {![llength [get_property $output clocks]]} continue
    if {[[$block findInst [get_full_name $inst]] isDoNotTouch]} continue
    set slow_pins {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        if {[get_property $pin slew_max] > 0.19} {
            lappend slow_pins $pin
        }
    }
    if {![llength $slow_pins]} continue
    set size [lsearch -exact $clock_sizes [get_property $inst ref_name]]
    if {$size < [llength $clock_sizes] - 1} {
        replace_cell $inst [lindex $clock_sizes [expr {$size + 1}]]
    } else {
        lassign [[$block findInst [get_full_name $inst]] getLocation] x y
        set x [expr {$x / 2.0}]
        set y [expr {$y / 2.0}]
        foreach pin $slow_pins {
            lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] pin_x pin_y
            set x [expr {$x + $pin_x / 2.0 / [llength $slow_pins]}]
            set y [expr {$y + $pin_y / 2.0 / [llength $slow_pins]}]
        }
        set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $slow_pins \
            -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
            -buffer_name clock_repeater -net_name clock_repeater_net]
    }
    incr clock_repairs
}
detailed_placement
global_route -end_incremental
puts "Clock drivers repaired after global routing: $clock_repairs"

# REPAIR
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
repair_hold_at_loads $::env(HOLD_SLACK_MARGIN) -global_routing
repair_timing_helper -hold {*}$::hold_tool_args
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# ELECTRICAL LIMITS
# The stage stops if any pin is left over a slew, capacitance or fanout
# limit.
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$violations > 0} {
    utl::error FLW 970 "$violations pins over a slew, capacitance or fanout limit after global routing"
}
