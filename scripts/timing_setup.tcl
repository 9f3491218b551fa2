# Sourced in openroad with DEF (or NETLIST before placement), LEFS, LIBS of one
# corner, CORNER (its name), SDC, PLATFORM_DIR, REPORT, and optionally TREE (1
# once the clock tree is built), SPEF, EXTRA_SDC and GRADE in the environment.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

proc need_file {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    return $path
}

set macro_master RM_IHPSG13_2P_256x32_c2_bm_bist

# GRADE
# The figures of the grade that the constraints read, for the scripts' own
# bounds. An unknown GRADE stops here, before anything is loaded.
source constraints/singida_dc_grades.tcl

# LIBRARIES
# One corner a session, so that no view takes another corner's latency.
set corner [need CORNER]
if {$corner ni {slow fast}} {
    error "CORNER must be slow or fast, not $corner"
}
foreach lib [need LIBS] {
    if {![string match *_${corner}_* [file tail $lib]]} {
        error "$lib is not a $corner corner library"
    }
    read_liberty [need_file $lib]
}

# LAYOUT
foreach lef [need LEFS] {
    read_lef [need_file $lef]
}
set placed [expr {[optional NETLIST] eq ""}]
if {$placed} {
    set layout [need DEF]
    read_def [need_file $layout]
} else {
    set layout [need NETLIST]
    read_verilog [need_file $layout]
    link_design singida_dc
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$layout holds no instances"
}

# CONSTRAINTS
set tree_built [expr {[optional TREE] eq "1"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
# A constraint that matches nothing is only a warning to the timer, and
# fails here.
proc read_constraints {path} {
    utl::teeStringBegin
    read_sdc [need_file $path]
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[string match *WARNING* $line]} {
            error "[file tail $path]: $line"
        }
    }
}
read_constraints [need SDC]
if {[optional EXTRA_SDC] ne ""} {
    read_constraints [optional EXTRA_SDC]
}

# PARASITICS
# A routed layout is extracted with the platform's rules unless sign-off's
# own extraction is given, a placed one is estimated from its placement, and
# a netlist before placement is timed with wires of no load.
proc routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

set parasitics none
if {[optional SPEF] ne ""} {
    read_spef [need_file [optional SPEF]]
    set parasitics [file tail [optional SPEF]]
} elseif {$placed && [routed $block]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [need_file [need PLATFORM_DIR]/IHP_rcx_patterns.rules]
    set extracted [file rootname [need REPORT]].spef
    write_spef $extracted
    read_spef $extracted
    set parasitics extracted
} elseif {$placed} {
    source [need_file [need PLATFORM_DIR]/setRC.tcl]
    estimate_parasitics -placement
    set parasitics estimated
}

# Timing is brought up to date before any pin is asked for its arrival.
report_worst_slack -max
report_worst_slack -min

proc unescape {name} {
    string map {\\ {}} $name
}

puts "timing setup: [file tail $layout], [llength [$block getInsts]] instances, corner $corner, grade $speed_grade, [file tail [need SDC]], clocks [expr {$tree_built ? {propagated} : {ideal}}], parasitics $parasitics"
