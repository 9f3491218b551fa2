# Run in openroad with LEFS, NETLIST, and SLOW_ and FAST_ LIBS, SPEF and VIEW
# in the environment.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# A warning of the reader (a SPEF net that the netlist lacks, a Liberty
# group that it skips) fails here.
proc without_warnings {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} result]
    set messages [utl::teeStringEnd]
    if {$failed} {
        error $result
    }
    foreach line [split $messages "\n"] {
        if {[string match -nocase *warning* $line]} {
            error "[lindex $command end]: $line"
        }
    }
}

# NETLIST AND PARASITICS
define_corners slow fast
foreach lef [need LEFS] { read_lef $lef }
foreach corner {slow fast} {
    foreach library [need [string toupper $corner]_LIBS] { read_liberty -corner $corner $library }
}
read_verilog [need NETLIST]
link_design singida_dc
puts "netlist: [llength [get_cells *]] instances, [llength [get_nets *]] nets"
foreach corner {slow fast} {
    without_warnings [list read_spef -corner $corner [need [string toupper $corner]_SPEF]]
}
report_parasitic_annotation

# TIMING VIEWS
foreach corner {slow fast} {
    set path [need [string toupper $corner]_VIEW]
    without_warnings [list read_liberty -corner $corner $path]
    set pins [get_lib_pins -quiet singida_dc_$corner/singida_dc/*]
    if {![llength $pins]} {
        error "$path holds no cell singida_dc in a library singida_dc_$corner"
    }
    puts "singida_dc_$corner: [llength $pins] pins and buses"
}
puts "READ VIEWS PASS"
