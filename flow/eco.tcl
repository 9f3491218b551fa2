# LIBRARIES AND DESIGN
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)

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
# The functional mode, scan capture and shift are timed side by side, each in
# scenes of its own, so that one repair sees them all. The wires of changed
# nets go with the repair, so there is one extraction ahead of it.
set ::clock_tree_built 1
set_mode func
source $::env(FUNC_SDC_FILE)
set modes {}
if {[info exists ::env(CAPTURE_SDC_FILE)] && [file exists $::env(CAPTURE_SDC_FILE)]} {
    lappend modes capture $::env(CAPTURE_SDC_FILE)
}
lappend modes shift $::env(SHIFT_SDC_FILE)
foreach {mode sdc} $modes {
    set_mode $mode
    source $sdc
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func

# Case analysis holds scan_en and test_mode in every mode, so the timer
# propagates no slew on their trees. Sign-off judges their slews all the same,
# so the limits are repaired and checked with both inputs free in the
# functional mode. Sign-off's extraction gave slews up to 7% above the
# router's, so the repair keeps a margin of 15% to the slew limit.
proc repair_limits_with_test_inputs_free {} {
    set_mode func
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin 15 -cap_margin 10 -verbose
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# REPAIR
# Fillers leave room for new cells. Setup and hold are repaired on extracted
# wires, hold with delay cells in front of the pins that miss it.
source [file join [file dirname [info script]] hold_at_loads.tcl]
remove_fillers
extract
report_worst_slack -max
report_worst_slack -min
set before [net_pins]
global_route -start_incremental
repair_limits_with_test_inputs_free
repair_timing -setup -setup_margin 0 -verbose
repair_hold_at_loads $::env(HOLD_SLACK_MARGIN) {}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$::hold_tool_args
# The setup and hold repairs may lengthen wires again, so the limits are
# repaired once more on their result.
repair_limits_with_test_inputs_free
detailed_placement

# ROUTING
# Nets whose pins changed or moved lose their wires, so that the router lays
# them anew; the rest keep theirs.
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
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

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
report_worst_slack -max
report_worst_slack -min

# ELECTRICAL LIMITS
# The stage stops if any pin is left over a slew, capacitance or fanout
# limit on the extracted wires, with scan_en and test_mode free.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$violations > 0} {
    utl::error FLW 980 "$violations pins over a slew, capacitance or fanout limit after the routed ECO"
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
