# LAYER ADJUSTMENTS
# Less of Metal2 and Metal3 for the global routes leaves the detailed router
# room at the pins, where it spends most of its time on this kit.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# CLOCK TRUNKS
# Clock nets that reach no register or macro pin, the scan spine among them,
# take the two top signal layers, which have the least resistance.
set_routing_layers -clock Metal4-Metal5

# SRAM INPUT DIODES
# Every SRAM input driven by logic gets an antenna diode next to its pin, so
# that the long wires into the macros need no repair after routing. Inputs
# held by tie cells are left alone.
set block [ord::get_db_block]
set db [ord::get_db]
set diode [$db findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [string map {\\ {} / _} [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [[$other getInst] getMaster] }
        }
        if {$driver ne "" && [string match sg13g2_tie* [$driver getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            utl::error FLW 960 "No pin shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        # The pins lie on one long edge: the diode goes just outside it.
        set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - [$diode getHeight] : [$box yMax]}]
        set cell [odb::dbInst_create $block $diode antenna_${name}_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr diodes
    }
}
global_connect
detailed_placement
check_placement
puts "SRAM input diodes: $diodes"
