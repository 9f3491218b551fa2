# Run in openroad with the environment of timing_setup.tcl, TREE=1 and MODE (func or shift).

source [file join [file dirname [info script]] timing_setup.tcl]

set skew_limit 0.6
set insertion_limit 2.7
set mode [need MODE]
set report_path [need REPORT]

if {!$tree_built} {
    error "skew and insertion need a built clock tree (TREE=1 on a database after clock tree synthesis)"
}

# SINKS
# Register clock pins and both clock pins of every SRAM, each once.
set sinks {}
set seen [dict create]
set macros [get_cells -filter "ref_name == $macro_master"]
set macro_pins [concat [get_pins -of_objects $macros -filter "lib_pin_name == A_CLK"] \
    [get_pins -of_objects $macros -filter "lib_pin_name == B_CLK"]]
foreach pin [concat [all_registers -clock_pins] $macro_pins] {
    set name [get_full_name $pin]
    if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend sinks $pin
    }
}
if {[llength $macro_pins] != 16} {
    error "[llength $macro_pins] SRAM clock pins found, expected 16"
}
if {[llength $sinks] < 100} {
    error "only [llength $sinks] clock sinks found"
}
# A spare flop that a metal-only change uses (SPARE_MAP, its mapping table)
# counts as a function flop.
set used_spares [dict create]
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set stream [open $::env(SPARE_MAP)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(spare_\S+)\t} $line -> cell]} { dict set used_spares $cell 1 }
    }
    close $stream
    if {[dict size $used_spares] == 0} {
        error "$::env(SPARE_MAP) names no spare cell"
    }
}
set spare_sinks 0
set used_sinks 0
foreach pin $sinks {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match spare_* $cell]} continue
    if {[dict exists $used_spares $cell]} {
        incr used_sinks
    } else {
        incr spare_sinks
    }
}

# A clock net that still drives more pins than a leaf cluster can hold shows
# that the tree is missing, and its latencies would mean nothing.
set loads [dict create]
foreach pin $sinks {
    dict incr loads [get_full_name [get_nets -of_objects $pin]]
}
set crowded [lsort -integer -decreasing -stride 2 -index 1 $loads]
lassign $crowded crowded_net crowded_count
if {$crowded_count > 32} {
    error "clock net $crowded_net drives $crowded_count sinks, so the clock tree is not built"
}

# TREES
# A sink belongs to the tree of the clock mux, the clk_axi gate or the
# clk_core port that its clock net reaches through buffers, inverters and
# the clock gates that synthesis inferred.
set tree_of_net [dict create]

proc clock_tree {pin} {
    global tree_of_net
    set net [get_nets -of_objects $pin]
    set visited {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set name [get_full_name $net]
        if {[dict exists $tree_of_net $name]} {
            set tree [dict get $tree_of_net $name]
            break
        }
        lappend visited $name
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $port]} {
            set tree [get_full_name $port]
            if {$tree eq "clk_core"} {
                set tree core
            }
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock net $name has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        set cell_name [unescape [get_full_name $cell]]
        if {[regexp {^u_bclk_mux([0-3])/} $cell_name -> branch]} {
            set tree bclk$branch
            break
        }
        if {[string match u_axi_gate/* $cell_name]} {
            set tree axi
            break
        }
        # A buffer or inverter passes its only input, a clock gate its clock pin.
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock"]
        }
        if {[llength $inputs] != 1} {
            error "clock net $name is driven by $cell_name ([get_property $cell ref_name]), which is no buffer, inverter or clock gate"
        }
        set net [get_nets -of_objects $inputs]
    }
    if {![info exists tree]} {
        error "clock net of [get_full_name $pin] has no root within 64 stages"
    }
    foreach name $visited {
        dict set tree_of_net $name $tree
    }
    return $tree
}

# ARRIVALS
# Latency is the late arrival of the rising source edge at the sink, with the
# derates of the constraints, so that skew compares like with like.
set arrivals [dict create]
set unclocked {}
foreach pin $sinks {
    # A sink that no clock reaches reads as infinite.
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict lappend arrivals [clock_tree $pin] [list [get_full_name $pin] $latency]
}
if {[llength $unclocked]} {
    error "[llength $unclocked] sinks see no clock, such as [lrange $unclocked 0 4]"
}

# GROUPS
switch $mode {
    func {
        set groups {
            clk_core {core}
            clk_axi {axi}
            {core domain} {core axi}
            bclk0 {bclk0}
            bclk1 {bclk1}
            bclk2 {bclk2}
            bclk3 {bclk3}
        }
    }
    shift {
        set groups {
            clk_scan {core axi bclk0 bclk1 bclk2 bclk3}
            {clk_scan, core} {core}
            {clk_scan, axi} {axi}
            {clk_scan, bclk0} {bclk0}
            {clk_scan, bclk1} {bclk1}
            {clk_scan, bclk2} {bclk2}
            {clk_scan, bclk3} {bclk3}
        }
    }
    default {
        error "MODE must be func or shift, not $mode"
    }
}

set rows {}
set failures 0
foreach {group trees} $groups {
    set members {}
    foreach tree $trees {
        if {![dict exists $arrivals $tree]} {
            error "$group: no sink on the $tree tree"
        }
        lappend members {*}[dict get $arrivals $tree]
    }
    set ordered [lsort -real -index 1 $members]
    lassign [lindex $ordered 0] first_pin first
    lassign [lindex $ordered end] last_pin last
    set skew [expr {$last - $first}]
    set ok [expr {$skew <= $skew_limit && $last <= $insertion_limit}]
    if {!$ok} {
        incr failures
    }
    lappend rows [list $group [llength $members] $first $last $skew [expr {$ok ? "pass" : "FAIL"}] $first_pin $last_pin]
}

# REPORT
set stream [open $report_path w]
puts $stream "Clock insertion and skew, $mode mode, $corner corner ([file tail $layout])"
puts $stream ""
puts $stream "Sinks are register clock pins and SRAM clock pins, $spare_sinks of them spare flops and $used_sinks of them"
puts $stream "spare flops that a metal-only change uses, counted as function flops. Latency is the late"
puts $stream "arrival of the rising edge from the clock port. Limits: insertion $insertion_limit ns,"
puts $stream "skew $skew_limit ns."
puts $stream ""
set format "%-16s %6s %9s %9s %8s  %-6s %s"
puts $stream [format $format clock sinks "min ns" "max ns" "skew" result "earliest and latest sink"]
puts $stream [string repeat - 100]
foreach row $rows {
    lassign $row group count first last skew result first_pin last_pin
    puts $stream [format "%-16s %6d %9.3f %9.3f %8.3f  %-6s %s, %s" $group $count $first $last $skew $result $first_pin $last_pin]
}
close $stream

puts "clock skew ($mode, $corner): [expr {[llength $rows] - $failures}] of [llength $rows] rows within limits, table in $report_path"
exit [expr {$failures > 0}]
