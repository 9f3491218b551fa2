# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives: the constraints are read again with the tree in place
# before timing is repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK EDGES
# The tree meets the 0.2 ns clock limit on placement estimates, and global
# routes come out slower. A clock buffer with a load pin over 0.17 ns at the
# slow corner takes the next size now, and what is still over the limit after
# global routing is mended there.
set clock_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach pass {1 2} {
    set resized 0
    foreach inst [get_cells -filter "ref_name=~sg13g2_buf_*"] {
        set output [get_pins -of_objects $inst -filter "direction==output"]
        if {![llength [get_property $output clocks]]} continue
        set slew 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set size [lsearch -exact $clock_sizes [get_property $inst ref_name]]
        if {$slew > 0.17 && $size >= 0 && $size < [llength $clock_sizes] - 1} {
            replace_cell $inst [lindex $clock_sizes [expr {$size + 1}]]
            incr resized
        }
    }
    estimate_parasitics -placement
    puts "Clock buffers sized up for their edges: $resized"
}

proc late_arrival {pin} {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        utl::error FLW 950 "No clock arrives at $pin"
    }
    return $arrival
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc flop_arrivals {clocks} {
    set arrivals {}
    foreach clock $clocks {
        foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] \
                -filter "is_register_clock==1"] {
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        utl::error FLW 951 "No flops on $clocks"
    }
    return $arrivals
}

# Buffers go in front of pins until their clock comes within half a buffer of
# the target.
proc delay_clock_pin {pins target name {master sg13g2_buf_1}} {
    set count 0
    set step 0.06
    while {$count < 16} {
        set before [late_arrival [lindex $pins 0]]
        if {$target - $before < $step / 2.0} break
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
            -buffer_name ${name}_$count -net_name ${name}_$count]
        set_dont_touch $buffer
        estimate_parasitics -placement
        set step [expr {max([late_arrival [lindex $pins 0]] - $before, 0.01)}]
        incr count
    }
    return $count
}

# Clock arrivals at the flops that take the read data of one port, found
# through at most four cells of logic.
proc capture_arrivals {macro port} {
    set pins [get_pins -quiet [get_full_name $macro]/${port}_DOUT*]
    set arrivals {}
    set seen {}
    for {set level 0} {$level <= 4 && [llength $pins]} {incr level} {
        set next {}
        foreach net [get_nets -quiet -of_objects $pins] {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[dict exists $seen $name] || [string match RM_* [get_property $cell ref_name]]} continue
                dict set seen $name 1
                set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
                if {[llength $clock_pins]} {
                    foreach pin $clock_pins {
                        lappend arrivals [late_arrival $pin]
                    }
                } else {
                    lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction==output"]
                }
            }
        }
        set pins $next
    }
    return $arrivals
}

# SRAM CLOCK PINS
# The tree clocks the macros early, which costs hold at their inputs. The
# clock pin of a port that only writes is brought to the mean of the flops of
# its clock, and that of a port that reads to the earliest of the flops that
# take its read data. The read access of 5.6 ns at the slow corner is the
# longest path of the block, and a read clock later than a capture flop comes
# straight off its setup slack.
foreach macro [get_cells -filter "ref_name=~RM_*"] {
    foreach port {A B} {
        set pin_name ${port}_CLK
        set pin [get_full_name $macro]/$pin_name
        set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
        set captures [capture_arrivals $macro $port]
        if {[llength $captures]} {
            set target [tcl::mathfunc::min {*}$captures]
        } else {
            set target [mean [flop_arrivals $clock]]
        }
        set before [late_arrival $pin]
        set name [string map {/ _ \\ {}} [get_full_name $macro]]_[string tolower $pin_name]_delay
        set count [delay_clock_pin $pin $target $name]
        puts [format "Macro clock %s (%s): %.3f to %.3f ns, flops %.3f ns, %d buffers" $pin $clock \
            $before [late_arrival $pin] $target $count]
    }
}

# SCAN SPINE
# In test the bclk muxes pass clk_scan from the clk_core port. Two strong
# buffers at the port drive trunks west along the north edge and down the
# deskew channel, the only north-south way past the macros. One serves the two
# northern lanes, and the other the two southern ones through a repeater
# halfway down the channel. A single trunk left its far leg at 0.21 ns, over
# the 0.2 ns clock limit. A leg buffer in the channel at the height of each
# mux drives that mux. Where a bclk tree still lands after the clk_core flops,
# the clk_core tree is delayed at its root by the largest of these gaps, with
# buf_8 cells because they drive the top of the tree. Each leg then gets
# buffers until its tree lands on the mean of the clk_core flops.
proc spine_buffer {name master x y input} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x [expr {[$core xMin] + round(($x * $dbu - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
    set y [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $output
    return $output
}

proc landing {branch} {
    set mux u_bclk_mux$branch/u_cell
    set tree [expr {[mean [flop_arrivals bclk$branch]] - [late_arrival $mux/A0]}]
    expr {[late_arrival $mux/A1] + $tree}
}

set core [$block getCoreArea]
set port [$block findBTerm clk_core]
set port_box [$port getBBox]
set port_net [$port getNet]
set tree_roots [$port_net getITerms]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set top_y [expr {[$core yMax] / double($dbu) - 10.0}]
set channel_x [expr {([[[$block findInst u_buffer0/u_macro] getBBox] xMax] + \
    [[[$block findInst u_bank0/u_macro] getBBox] xMin]) / 2.0 / $dbu}]

set spine [$block findNet clk_scan_spine]
foreach iterm [$spine getITerms] { $iterm disconnect }
odb::dbNet_destroy $spine
foreach {half branches} {north {0 1} south {2 3}} {
    set trunk [spine_buffer clk_scan_spine_$half sg13g2_buf_16 $port_x $top_y $port_net]
    if {$half eq "south"} {
        set bottom_y [expr {[[[$block findInst u_bclk_mux3/u_cell] getBBox] yMin] / double($dbu)}]
        set trunk [spine_buffer clk_scan_spine_south_repeater sg13g2_buf_16 $channel_x \
            [expr {($top_y + $bottom_y) / 2.0}] $trunk]
    }
    foreach branch $branches {
        set mux [$block findInst u_bclk_mux$branch/u_cell]
        set mux_y [expr {[[$mux getBBox] yMin] / double($dbu)}]
        set leg [spine_buffer clk_scan_spine_leg$branch sg13g2_buf_8 $channel_x $mux_y $trunk]
        [$mux findITerm A1] connect $leg
    }
}

# Clock nets that reach no register or macro pin are routed on the two top
# signal layers (pre_global_route.tcl). Where the tool needs a command of its
# own to estimate the spine so, the make include gives it in CLOCK_TRUNK_TCL.
set_routing_layers -clock Metal4-Metal5
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) ne ""} {
    eval $::env(CLOCK_TRUNK_TCL)
}
estimate_parasitics -placement

set core_mean [mean [flop_arrivals {clk_core clk_axi}]]
set late 0.0
foreach branch {0 1 2 3} {
    set late [expr {max($late, [landing $branch] - $core_mean)}]
}
if {$late > 0.0} {
    set root_pins [lmap iterm $tree_roots { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set root_arrival [late_arrival [lindex $root_pins 0]]
    set count [delay_clock_pin $root_pins [expr {$root_arrival + $late}] clk_core_root_delay sg13g2_buf_8]
    puts [format "clk_core root: %d buffers for %.3f ns" $count $late]
    set core_mean [mean [flop_arrivals {clk_core clk_axi}]]
}
foreach branch {0 1 2 3} {
    set mux u_bclk_mux$branch/u_cell
    set before [landing $branch]
    set count [delay_clock_pin $mux/A1 [expr {[late_arrival $mux/A1] + $core_mean - $before}] clk_scan_leg$branch]
    puts [format "Scan spine to %s: bclk%d leaves at %.3f ns (%.3f before), clk_core flops at %.3f ns, %d buffers" \
        $mux $branch [landing $branch] $before $core_mean $count]
}
set_dont_touch [get_nets clk_scan_spine_*]
set_dont_touch [get_cells clk_scan_spine_*]

# PORT BUFFERS
# Every signal port that switches keeps a buffer of its own. Setup repair
# takes out buffers where that gains time, so the port buffers are held, and a
# port that has lost its buffer gets a new one.
set clock_ports {clk_core bclk0 bclk1 bclk2 bclk3 clk_axi_out}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set buffer ""
    if {[$bterm getIoType] eq "INPUT"} {
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set buffer [[lindex $loads 0] getInst]
        } elseif {[llength $loads]} {
            insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
                -buffer_name port_buffer -net_name port_buffer_net
            set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
            lappend port_buffers [$bterm getName]
        }
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 \
                    && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
    }
    if {$buffer ne ""} {
        $buffer setDoNotTouch 1
    }
}
puts "Port buffers: [llength $port_buffers] new ([join $port_buffers {, }])"

# CORE RESET TREE
source [file join [file dirname [info script]] reset_tree.tcl]

# REPAIR
# Setup first, then hold: delay cells go in front of the pins that miss hold,
# and the tool's repair takes what is left.
source [file join [file dirname [info script]] hold_at_loads.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
repair_hold_at_loads $::env(HOLD_SLACK_MARGIN) -placement
repair_timing_helper -hold {*}$::hold_tool_args
detailed_placement

# TEST MODES
# In scan capture every tree runs on clk_scan, so the crossings, which the
# functional mode leaves without hold checks, are timed as same-edge paths.
# Shift times the chains. Hold in both is repaired in modes of their own, the
# chains with a smaller margin, since each of them has thousands of short
# links. The functional mode comes back with its own scenes beside them, so
# that later repairs and reports see all three.
set test_modes {}
if {[info exists ::env(CAPTURE_SDC_FILE)] && [file exists $::env(CAPTURE_SDC_FILE)]} {
    lappend test_modes capture $::env(CAPTURE_SDC_FILE) $::env(HOLD_SLACK_MARGIN)
}
lappend test_modes shift $::env(SHIFT_SDC_FILE) 0.03
set first 1
foreach {mode sdc margin} $test_modes {
    set_mode $mode
    source $sdc
    if {!$first} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
    set first 0
    estimate_parasitics -placement
    report_worst_slack -min
    repair_hold_at_loads $margin -placement
    repair_timing -hold -hold_margin $margin -verbose {*}$::hold_tool_args
    detailed_placement
}

set_mode func
source $::env(FUNC_SDC_FILE)
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# ELECTRICAL LIMITS
# Hold cells and setup repair can leave slow edges behind them. The stage
# stops if any pin is still over a slew, capacitance or fanout limit.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$violations > 0} {
    utl::error FLW 953 "$violations pins over a slew, capacitance or fanout limit after the clock tree"
}

# GRAY BUSES
# The bits of each pointer bus must reach their synchronizer within 1.0 ns of
# each other at both corners.
set worst_spread 0.0
foreach branch {0 1 2 3} {
    foreach bus [list u_reader$branch/u_write_pointer_sync u_writer$branch/u_read_pointer_sync] {
        set pins [get_pins $bus/stage1*/D]
        foreach kind {max min} {
            set arrivals [lmap pin $pins { get_property $pin arrival_${kind}_rise }]
            set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
            set worst_spread [expr {max($worst_spread, $spread)}]
            puts [format "Gray bus %s (%s): %d bits, spread %.3f ns" $bus $kind [llength $pins] $spread]
        }
    }
}
if {$worst_spread > 1.0} {
    utl::error FLW 952 [format "A Gray bus spreads over %.3f ns" $worst_spread]
}

# The spine and delay buffers join the supply nets.
global_connect

check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
