# LIBRARIES AND DESIGN
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]

source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
set ::spef [file rootname $::env(ECO_OUTPUT)].spef

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::spef
    read_spef $::spef
}

# Pins of each signal net with the place of their cells.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $items]
    }
    return $pins
}

# MODES
set ::clock_tree_built 1
set_mode func
source $::env(FUNC_SDC_FILE)
foreach {mode sdc} [list capture $::env(CAPTURE_SDC_FILE) shift $::env(SHIFT_SDC_FILE)] {
    set_mode $mode
    source $sdc
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func

# PATCH
# Fillers leave room for the new cells. Every cell of the layout keeps its
# place: the cells from before are locked while the new ones are legalized.
remove_fillers
set before [net_pins]
global_route -start_incremental

set patch [open $::env(ECO_PATCH)]
set counts [dict create net 0 inst 0 connect 0 remove 0]
set new_cells [dict create]
set new_loads [dict create]
while {[gets $patch line] >= 0} {
    set fields [split $line \t]
    set action [lindex $fields 0]
    dict incr counts $action
    switch $action {
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst {
            lassign $fields action name master_name x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "ECO: no cell $master_name" }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set new_cells $name 1
        }
        connect {
            lassign $fields action name pin net_name
            set inst [$block findInst $name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} { error "ECO: $name or $net_name not found" }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            if {[$iterm isInputSignal] && ![string match eco1_* $net_name]} {
                dict lappend new_loads $net_name [list $name $pin]
            }
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
            if {$inst eq "NULL"} { error "ECO: [lindex $fields 1] not found" }
            odb::dbInst_destroy $inst
        }
        default {
            error "ECO: unparsed patch line $line"
        }
    }
}
close $patch
puts "ECO: patch applied, $counts"

# Nets that the patch left without a pin go.
set emptied 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "ECO: $emptied nets left without pins removed"
global_connect

set old_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
        lappend old_cells $inst
    }
}

set old_places [dict create]
foreach inst $old_cells {
    dict set old_places [$inst getName] "[$inst getLocation] [$inst getOrient]"
}

# Cells of release 1.0 that stand elsewhere than at the start.
proc moved_cells {step} {
    set moved {}
    dict for {name place} $::old_places {
        set inst [[ord::get_db_block] findInst $name]
        if {"[$inst getLocation] [$inst getOrient]" ne $place} {
            lappend moved $name
        }
    }
    puts "ECO: [llength $moved] cells of release 1.0 moved after $step [lrange $moved 0 4]"
    return [llength $moved]
}

proc lock_old_cells {} {
    foreach inst $::old_cells {
        $inst setPlacementStatus LOCKED
    }
}

proc release_old_cells {} {
    foreach inst $::old_cells {
        $inst setPlacementStatus PLACED
    }
}

# New flops and new clock leaf buffers are legalized where the patch put
# them, beside the sinks of their leaf, and held there, so that their clock
# wires stay short: spread with the logic they stood up to 0.3 mm from their
# leaf, and the clock slew reached 280 ps.
lock_old_cells
detailed_placement
set held_new {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} continue
    if {[[$inst getMaster] isSequential] || [string match eco1_clock_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held_new $inst
    }
}
puts "ECO: [llength $held_new] new flops and leaf buffers held beside their leaves"

# The other new cells are spread by the global placer among the locked cells
# at the flow's density, and then legalized. Legalizing alone from the mean
# place of their neighbours moved 154 of 788 cells over twelve rows, where
# the deskew's rows are full, and cost 0.8 ns of setup.
global_placement -incremental -density $::env(PLACE_DENSITY) -skip_io
moved_cells "global placement"
detailed_placement
release_old_cells
foreach inst $held_new {
    $inst setPlacementStatus PLACED
}
moved_cells "legalization"

# TAPS
# A cell of release 1.0 stays as it is, so a net of it whose new loads stand
# far from its driver gets a new buffer beside the driver, which takes those
# loads and which repair can then size and buffer further. Without it a
# small old driver took the wire to the new cells (0.26 pF, 1 ns).
set tap_distance [expr {100 * [$block getDbUnitsPerMicron]}]
set tap_master [$db findMaster $::env(ECO_TAP_CELL)]
set taps 0
dict for {net_name loads} $new_loads {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [dict exists $new_cells [[$driver getInst] getName]]} continue
    set origin [[$driver getInst] getLocation]
    set far {}
    foreach load $loads {
        lassign $load name pin
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] ne $net} continue
        set place [[$iterm getInst] getLocation]
        if {abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1]) > $tap_distance} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} continue
    incr taps
    set tap_net [odb::dbNet_create $block eco1_tap_net_$taps]
    set tap [odb::dbInst_create $block $tap_master eco1_tap_$taps]
    $tap setLocation {*}$origin
    $tap setPlacementStatus PLACED
    dict set new_cells [$tap getName] 1
    [$tap findITerm A] connect $net
    [$tap findITerm X] connect $tap_net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $tap_net
    }
}
global_connect
puts "ECO: $taps nets of release 1.0 tapped for far new loads"
lock_old_cells
detailed_placement
release_old_cells
moved_cells "taps"

# Nets whose pins changed or moved lose their wires, so that the router lays
# them anew; the rest keep theirs.
proc route_changed {before} {
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "ECO: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
    if {[check_antennas]} {
        repair_antennas
        detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
    }
}

route_changed $before
moved_cells "routing"

# REPAIR
# Timing on extracted wires, in every mode at both corners at once. The cells
# of release 1.0 are held, so repair can only add buffers and size the new
# cells, and the new buffers are legalized like the patch. Only ends that
# miss the flow's hold margin are padded: release 1.0 signed off its own.
# The old cells stay locked through the repair, which otherwise shifts
# neighbours to make room for its buffers. Slew, load and fanout of the new
# nets are repaired first.
# Setup is repaired to 0.3 ns. The new nets that cross from the deskew to
# the readers need buffers either way: on a trial patch a target of 0 took
# 325 buffers and left 0.16 ns, a target of 0.3 took 329 and left 0.56 ns.
extract
puts "ECO: after the patch"
report_worst_slack -max
report_worst_slack -min
set before [net_pins]
global_route -start_incremental
foreach inst $old_cells {
    $inst setDoNotTouch 1
}
lock_old_cells
repair_design -verbose
repair_timing -setup_margin 0.3 -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -verbose {*}$::env(ECO_REPAIR_ARGS)
foreach inst $old_cells {
    $inst setDoNotTouch 0
}
moved_cells "repair"
detailed_placement
release_old_cells
route_changed $before

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {[moved_cells "fill"] > 0} {
    error "ECO: cells of release 1.0 moved"
}

extract
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
