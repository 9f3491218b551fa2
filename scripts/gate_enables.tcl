# Run in openroad with the environment of timing_setup.tcl and MODE.

source [file join [file dirname [info script]] timing_setup.tcl]

set report_path [need REPORT]
set mode [need MODE]

# CLOCK GATES
# Every gate's enable must be timed, for setup and hold, against the clock at
# its own clock pin: an untimed enable is an error, not a pass.
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "lib_pin_name == GATE"]
if {[llength $gate_pins] == 0} {
    error "no clock gate found"
}

# A spare clock gate sits on the clk_core tree with its enable on a tie cell
# of its group, so the enable has no path to time. It is listed apart until a
# metal change gives it an enable, and is then timed like the others.
set spare_gates {}
set timed_pins {}
foreach pin $gate_pins {
    set name [get_full_name $pin]
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[string match spare_* $name] && [llength $drivers] == 1
            && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tielo"} {
        lappend spare_gates $name
    } else {
        lappend timed_pins $pin
    }
}
set gate_pins $timed_pins

# In shift and capture the tester holds the functional inputs, and the
# mode's constraints drop their hold checks. An enable without a hold check
# whose every setup path starts at such an input is listed as held; any other
# untimed enable is an error.
proc held_by_tester {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 50 -endpoint_path_count 50]
    if {![llength $paths]} {
        return 0
    }
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        if {![regexp {^(b[0-3]_[a-z]+|s_axi_[a-z]+|rst_n|rst_b[0-3]_n)(\[[0-9]+\])?$} $start]} {
            return 0
        }
    }
    return 1
}

set rows {}
set untimed {}
set held {}
foreach check {max min} {
    set worst 1e9
    set worst_pin ""
    foreach pin $gate_pins {
        set paths [find_timing_paths -to $pin -path_delay $check]
        if {![llength $paths]} {
            if {$check eq "min" && $mode ne "func" && [held_by_tester $pin]} {
                lappend held [get_full_name $pin]
            } else {
                lappend untimed "[get_full_name $pin] ($check)"
            }
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    lappend rows [list [expr {$check eq "max" ? "setup" : "hold"}] $worst $worst_pin]
}
if {[llength $untimed]} {
    error "[llength $untimed] gate enables untimed, such as [lrange $untimed 0 3]"
}

# REPORT
set failures 0
set stream [open $report_path w]
puts $stream "Clock-gate enables, $mode mode, $corner corner ([file tail $layout], [llength $gate_pins] gates, spare gates apart)"
puts $stream ""
puts $stream [format "%-6s %9s  %s" check "slack ns" "worst enable pin"]
puts $stream [string repeat - 72]
foreach row $rows {
    lassign $row check slack pin
    set verdict [expr {$slack < 0 ? "FAIL" : "ok"}]
    if {$slack < 0} {
        incr failures
    }
    puts $stream [format "%-6s %9.3f  %s %s" $check $slack [unescape $pin] $verdict]
}
if {[llength $spare_gates]} {
    puts $stream ""
    puts $stream "Not timed, spare clock gates with the enable tied low:"
    puts $stream "  [llength $spare_gates] gates, [lindex $spare_gates 0] to [lindex $spare_gates end]"
}
if {[llength $held]} {
    puts $stream ""
    puts $stream "Not timed for hold, enables from inputs that the tester holds in this mode:"
    foreach pin $held {
        puts $stream "  [unescape $pin]"
    }
}
puts $stream ""
close $stream

puts [format "gate enables (%s, %s): %d gates, setup %.3f ns, hold %.3f ns (%d held by the tester), %d spare gates tied off, report in %s" \
    $mode $corner [llength $gate_pins] [lindex $rows 0 1] [lindex $rows 1 1] [llength $held] [llength $spare_gates] $report_path]
exit [expr {$failures > 0}]
