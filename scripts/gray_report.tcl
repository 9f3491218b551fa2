# Run in openroad with the environment of timing_setup.tcl and the functional SDC.

source [file join [file dirname [info script]] timing_setup.tcl]

set spread_limit 1.0
set delay_limit [dict get $grade_figures max_delay]
set report_path [need REPORT]

proc bit_of {name} {
    if {![regexp {\[([0-9]+)\][^\[]*$} $name -> bit]} {
        error "no bit index in $name"
    }
    return $bit
}

proc pin_arrival {pin kind} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${kind}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "no arrival at [get_full_name $pin]"
    }
    expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
}

# BUSES
# Each bus runs from its Gray register straight to the first stage of the
# synchronizer in the other domain, bit to bit.
set buses {}
foreach branch {0 1 2 3} {
    lappend buses [list "write pointer $branch" "bclk$branch -> clk_core" \
        u_writer$branch/write_pointer_gray* u_reader$branch/u_write_pointer_sync/stage1*/D]
    lappend buses [list "read pointer $branch" "clk_core -> bclk$branch" \
        u_reader$branch/read_pointer_gray* u_writer$branch/u_read_pointer_sync/stage1*/D]
}

set rows {}
set bit_rows {}
set failures 0
foreach bus $buses {
    lassign $bus name crossing launch_pattern capture_pattern
    set launch_cells [get_cells -quiet $launch_pattern]
    set capture_pins [get_pins -quiet $capture_pattern]
    if {[llength $launch_cells] != 9 || [llength $capture_pins] != 9} {
        error "$name: [llength $launch_cells] registers match $launch_pattern and [llength $capture_pins] pins match $capture_pattern, expected 9 each"
    }
    set launch_by_bit [dict create]
    foreach cell $launch_cells {
        dict set launch_by_bit [bit_of [get_full_name $cell]] $cell
    }

    set latest -1e9
    set earliest 1e9
    set longest -1e9
    set worst_slack 1e9
    foreach pin $capture_pins {
        set bit [bit_of [get_property [get_cells -of_objects $pin] full_name]]
        if {![dict exists $launch_by_bit $bit]} {
            error "$name: no register for bit $bit"
        }
        set launch [dict get $launch_by_bit $bit]

        # The bit must come from its own Gray register and from nothing else.
        set paths [find_timing_paths -to $pin -path_delay max -group_path_count 8 -endpoint_path_count 8]
        if {![llength $paths]} {
            error "$name bit $bit: no path reaches [get_full_name $pin]"
        }
        set slack 1e9
        foreach path $paths {
            set start [get_cells -of_objects [get_property $path startpoint]]
            if {[get_full_name $start] ne [get_full_name $launch]} {
                error "$name bit $bit: a path to [get_full_name $pin] starts at [get_full_name $start]"
            }
            set slack [expr {min($slack, [get_property $path slack])}]
        }

        set clock_pin [get_pins -of_objects $launch -filter "is_clock"]
        set late [pin_arrival $pin max]
        set early [pin_arrival $pin min]
        # Ideal clocks reach every register at the edge itself.
        set clock_arrival 0.0
        if {$tree_built} {
            set clock_arrival [get_property $clock_pin arrival_max_rise]
            if {![string is double -strict $clock_arrival] || abs($clock_arrival) > 1e6} {
                error "$name bit $bit: no clock at [get_full_name $clock_pin]"
            }
        }
        set delay [expr {$late - $clock_arrival}]
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
        set longest [expr {max($longest, $delay)}]
        set worst_slack [expr {min($worst_slack, $slack)}]
        lappend bit_rows [list $name $bit $early $late $delay $slack]
    }
    set spread [expr {$latest - $earliest}]
    # The delay bound is the max-delay constraint of the functional SDC, whose
    # slack sign-off judges, so only the spread decides here.
    set ok [expr {$spread <= $spread_limit}]
    if {!$ok} {
        incr failures
    }
    lappend rows [list $name $crossing $earliest $latest $spread $longest $worst_slack [expr {$ok ? "pass" : "FAIL"}]]
}

# REPORT
set clocks [expr {$tree_built ? "propagated clocks" : "ideal clocks"}]
set stream [open $report_path w]
puts $stream "Gray pointer buses at the $corner corner ([file tail $layout], $clocks)"
puts $stream ""
puts $stream "Arrivals count from the launching clock edge at its port, early and late"
puts $stream "with the derates of the constraints. Spread is the latest late arrival"
puts $stream "minus the earliest early arrival over the nine bits, against $spread_limit ns."
puts $stream "Delay runs from the launching register's clock pin to the first stage,"
puts $stream "against $delay_limit ns. Slack is that of the max-delay constraint, which"
puts $stream "sign-off judges. The result column judges the spread."
puts $stream ""
set format "%-16s %-18s %9s %9s %8s %8s %8s  %s"
puts $stream [format $format bus crossing "early ns" "late ns" "spread" "delay" "slack" result]
puts $stream [string repeat - 92]
foreach row $rows {
    lassign $row name crossing earliest latest spread longest slack result
    puts $stream [format "%-16s %-18s %9.3f %9.3f %8.3f %8.3f %8.3f  %s" $name $crossing $earliest $latest $spread $longest $slack $result]
}
puts $stream ""
puts $stream "Bits"
puts $stream ""
set format "%-16s %4s %9s %9s %8s %8s"
puts $stream [format $format bus bit "early ns" "late ns" "delay" "slack"]
puts $stream [string repeat - 60]
foreach row $bit_rows {
    lassign $row name bit early late delay slack
    puts $stream [format "%-16s %4d %9.3f %9.3f %8.3f %8.3f" $name $bit $early $late $delay $slack]
}
close $stream

puts "gray report ($corner): [expr {[llength $rows] - $failures}] of [llength $rows] buses within $spread_limit ns spread, table in $report_path"
exit [expr {$failures > 0}]
