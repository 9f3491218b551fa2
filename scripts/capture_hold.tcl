# Run in openroad with the environment of timing_setup.tcl and the capture SDC.

source [file join [file dirname [info script]] timing_setup.tcl]

set report_path [need REPORT]

proc worst_hold {pins} {
    set worst 1e9
    set worst_pin ""
    set worst_object ""
    set untimed {}
    foreach pin $pins {
        set paths [find_timing_paths -to $pin -path_delay min]
        if {![llength $paths]} {
            lappend untimed [get_full_name $pin]
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
            set worst_object $pin
        }
    }
    list $worst $worst_pin $untimed $worst_object
}

# CROSSINGS
# The first stages of the functional mode's synchronizers must be timed for
# hold here, since no other mode does it.
set crossing_groups {}
foreach branch {0 1 2 3} {
    lappend crossing_groups "write pointer $branch" u_reader$branch/u_write_pointer_sync/stage1*/D 9
    lappend crossing_groups "read pointer $branch" u_writer$branch/u_read_pointer_sync/stage1*/D 9
    lappend crossing_groups "overflow $branch" u_reader$branch/u_overflow_sync/stage1*/D 1
}

set crossing_rows {}
set failures 0
set crossing_worst 1e9
foreach {name pattern count} $crossing_groups {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != $count} {
        error "$name: [llength $pins] pins match $pattern, expected $count"
    }
    lassign [worst_hold $pins] worst worst_pin untimed worst_object
    if {[llength $untimed]} {
        error "$name: no hold check reaches [lrange $untimed 0 3]"
    }
    if {$worst < 0} {
        incr failures
    }
    if {$worst < $crossing_worst} {
        set crossing_worst $worst
        set crossing_endpoint $worst_object
    }
    lappend crossing_rows [list $name $count $worst $worst_pin]
}

# WHOLE DESIGN
set worst_path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {![llength $worst_path]} {
    error "no hold check in the design"
}
set worst [get_property [lindex $worst_path 0] slack]
set violators [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
if {$worst < 0} {
    incr failures
}

set stream [open $report_path w]
set clocks [expr {$tree_built ? "propagated clocks" : "ideal clocks"}]
puts $stream "Hold in scan capture at the $corner corner ([file tail $layout], $clocks)"
puts $stream ""
puts $stream [format "worst hold slack %.3f ns, %d endpoints below zero" $worst $violators]
puts $stream ""
puts $stream "Crossings of the functional mode, timed here on clk_scan"
puts $stream ""
puts $stream [format "%-16s %5s %9s  %s" group pins "slack ns" "worst endpoint"]
puts $stream [string repeat - 80]
foreach row $crossing_rows {
    lassign $row name count slack pin
    puts $stream [format "%-16s %5d %9.3f  %s" $name $count $slack $pin]
}
close $stream

# The worst endpoints, the worst paths and the worst crossing path follow the
# tables in the timer's own format.
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report_path
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} >> $report_path
report_checks -path_delay min -to $crossing_endpoint -fields {slew cap fanout} >> $report_path

puts [format "capture hold (%s): worst %.3f ns, %d endpoints below zero, report in %s" $corner $worst $violators $report_path]
exit [expr {$failures > 0}]
