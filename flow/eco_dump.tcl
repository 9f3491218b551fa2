# The layout's netlist with the place of every cell, for the functional ECO.
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set location [$inst getLocation]
    puts $out "I [$inst getName] [$master getName] [lindex $location 0] [lindex $location 1] [$inst getOrient] [$inst getPlacementStatus] [$master getType]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out "P [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out "B [$bterm getName] [$net getName] [$bterm getIoType]"
}
close $out
