foreach library $::env(VIEWS_LIBS) { read_liberty $library }
read_db $::env(VIEWS_ODB)

# NETLIST
# Fill cells and other masters without a signal pin carry no logic and are left out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} {
            lappend physical_only [$master getName]
        }
    }
}
puts "netlist leaves out: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $::env(VIEWS_VERILOG)

# ABSTRACT
# Every routing layer up to Metal5 is blocked over the whole block. The supply
# pins are the only TopMetal1 shapes, so that layer keeps no obstruction, which
# would cover the pins and stop the top's grid from dropping vias onto them.
set lef_path $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef_path.raw

set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set input [open $lef_path.raw]
set output [open $lef_path w]
set in_obstruction 0
set keep 1
set kept {}
set pin ""
set supply_layers {}
while {[gets $input line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    } elseif {$pin in {VDD VSS} && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        dict lappend supply_layers $pin $layer
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $obstruction_layers}]
        if {$keep} { lappend kept $layer }
    }
    if {!$in_obstruction || $keep} {
        puts $output $line
    }
}
close $input
close $output
file delete $lef_path.raw

if {[lsort $kept] ne [lsort $obstruction_layers]} {
    error "abstract obstructs [lsort $kept], not $obstruction_layers"
}
foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply] || [lsort -unique [dict get $supply_layers $supply]] ne "TopMetal1"} {
        error "abstract has no $supply pin on TopMetal1 alone"
    }
}
puts "abstract obstructions: $kept, supply pins on TopMetal1"
