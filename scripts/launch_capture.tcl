# Run in openroad with the environment of timing_setup.tcl and the functional SDC.

source [file join [file dirname [info script]] timing_setup.tcl]

set report_path [need REPORT]
set path_count 100

# SETUP PATHS
# One path to each endpoint, worst first, over every path group. The launch
# clock pin is found from the clock port forward along the path's own pins.
# Paths from ports have none and are left out of the table, as are paths
# to output ports and bounded paths, which have no capture clock. The path
# objects are handled at this level and not in a procedure, because the
# timer frees the path end's path with a local copy of it.
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach end $ends {
    if {![$end is_check] || [$end is_path_delay]} continue
    set path [$end path]
    set pins [$path pins]
    set launch_pin ""
    for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
        set pin [lindex $pins $index]
        if {![sta::Pin_is_top_level_port $pin] && [get_property $pin is_register_clock]} {
            set launch_pin $pin
            break
        }
    }
    if {$launch_pin eq ""} continue
    lappend rows [list [get_full_name $launch_pin] [expr {[$end target_clk_delay] * 1e9}] \
        [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
}

# Arrivals are asked for only once every path end is read, because the
# search for an arrival can free the path ends.
set rows [lmap row $rows {
    lassign $row pin capture slack endpoint
    list $pin [get_property [get_pins $pin] arrival_max_rise] $capture $slack $endpoint
}]
set rows [lsort -real -index 3 $rows]
if {[llength $rows] < $path_count} {
    error "only [llength $rows] setup paths launched by a clock pin, fewer than $path_count"
}
set rows [lrange $rows 0 [expr {$path_count - 1}]]

set report [open $report_path w]
puts $report [format "Launch and capture clocks of the %d worst setup paths, corner %s, %s" $path_count $corner [file tail $layout]]
puts $report ""
puts $report [format "%-8s %-8s %-8s %-9s  %s" slack launch capture difference "launch pin -> endpoint"]
set differences {}
foreach row $rows {
    lassign $row pin launch capture slack endpoint
    set difference [expr {$launch - $capture}]
    lappend differences $difference
    puts $report [format "%8.3f %8.3f %8.3f %9.3f  %s -> %s" $slack $launch $capture $difference [unescape $pin] [unescape $endpoint]]
}

# SUMMARY
set sorted [lsort -real $differences]
set mean [expr {[tcl::mathop::+ {*}$differences] / double([llength $differences])}]
set median [expr {([lindex $sorted 49] + [lindex $sorted 50]) / 2.0}]
lassign [lindex $rows 0] worst_pin worst_launch worst_capture worst_slack worst_endpoint
set summary [list \
    [format "worst path: slack %.3f ns, launch %.3f ns at %s, capture %.3f ns at %s" \
        $worst_slack $worst_launch [unescape $worst_pin] $worst_capture [unescape $worst_endpoint]] \
    [format "launch minus capture over %d paths: mean %.3f ns, median %.3f ns, largest %.3f ns, smallest %.3f ns" \
        $path_count $mean $median [lindex $sorted end] [lindex $sorted 0]]]
puts $report ""
foreach line $summary {
    puts $report $line
}
close $report
foreach line $summary {
    puts $line
}
puts "LAUNCH CAPTURE REPORT written: [file tail $report_path]"
