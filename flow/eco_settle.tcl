# LIBRARIES AND DESIGN
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc fail {message} {
    utl::error FLW 991 "Settle rule ECO: $message"
}

# Each signal net's wire, as its shapes, so that the nets that the router
# changed can be listed afterwards.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        set layer [$shape getTechLayer]
        lappend shapes "[expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
    return [lsort $shapes]
}

set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [wire_shapes $net]
}

# CONNECTIONS
# The mapping table names each pin of a spare cell, or of a reader of the
# gated term, with the net that it joins. A pin leaves its tie or its old
# net, and a net named settle_* is made here.
global_route -start_incremental
set table [open $::env(ECO_PINS)]
while {[gets $table header] >= 0 && [string match "#*" $header]} {}
if {$header ne "cell\tpin\told_net\tnew_net\tsignal"} { fail "unexpected header in $::env(ECO_PINS): $header" }
set changed [dict create]
set rows 0
set held {}
while {[gets $table line] >= 0} {
    lassign [split $line \t] cell pin old_name new_name signal
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { fail "no cell $cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $cell/$pin" }
    set old [$iterm getNet]
    if {($old eq "NULL" && $old_name ne "-") || ($old ne "NULL" && [$old getName] ne $old_name)} {
        fail "$cell/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], the table says $old_name"
    }
    set net [$block findNet $new_name]
    if {$net eq "NULL"} {
        if {![string match settle_* $new_name]} { fail "no net $new_name" }
        set net [odb::dbNet_create $block $new_name]
    }
    # Spare cells, their ties and the reset tree are dont_touch: the flag is
    # lifted for the edit and put back after it.
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set changed $old_name 1
    }
    $iterm connect $net
    foreach object $held { $object setDoNotTouch 1 }
    set held {}
    dict set changed $new_name 1
    incr rows
}
close $table
puts "Settle rule ECO: $rows pins joined, [dict size $changed] nets changed"

# ROUTING
# Only the changed nets lose their wires. The ties keep their cells, and a
# tie left with no load keeps its net with no wire.
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1
if {[check_antennas]} {
    fail "antenna violations on the routed change, which a metal-only change can't mend with diodes"
}

# RIPPED-UP NETS
# Every other net whose wire differs from the input's, with its name.
set out [open [file rootname $::env(ECO_OUTPUT)]_rerouted.txt w]
set others 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $changed $name]} {
        puts $out "changed\t$name"
        continue
    }
    if {![dict exists $before $name] || [dict get $before $name] ne [wire_shapes $net]} {
        puts $out "ripped_up\t$name"
        incr others
    }
}
close $out
puts "Settle rule ECO: [dict size $changed] changed nets routed, $others other nets rerouted by the router"

# TIMING
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_OUTPUT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_nets {settle_*}] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -through [get_nets {settle_*}] -format full_clock_expanded

# ELECTRICAL LIMITS
# With scan_en and test_mode free, as sign-off judges them.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
if {$violations > 0} {
    fail "$violations pins over a slew, capacitance or fanout limit"
}
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
