# SPARE GROUP
# The cells of one group, each under its name in the group. The flops are the
# scan flop that the design's flops become, and the gate is the design's own
# clock gate.
proc spare_cells {} {
    return {
        flop0 sg13g2_sdfrbpq_1
        flop1 sg13g2_sdfrbpq_1
        gate sg13g2_slgcp_1
        nand0 sg13g2_nand2_1
        nand1 sg13g2_nand2_1
        nor0 sg13g2_nor2_1
        nor1 sg13g2_nor2_1
        inv0 sg13g2_inv_1
        inv1 sg13g2_inv_1
        aoi sg13g2_a21oi_1
        oai sg13g2_o21ai_1
        mux sg13g2_mux2_1
        xor sg13g2_xor2_1
        buf sg13g2_buf_4
    }
}

# PIN USE
# Every logic input is tied low. The clock pins hang on clk_core, the scan
# pins on the chain and scan_en like every scan flop and clock gate of the
# design, and the flops' reset is held high so that they shift.
proc spare_pin_use {pin} {
    switch $pin {
        CLK { return clock }
        SCD { return chain }
        SCE { return scan_enable }
        RESET_B { return high }
        default { return low }
    }
}

# TIES
# One tie cell holds at most eight pins, the fanout limit of the kit's
# Liberty. Returns the number of low and high ties of one group.
proc spare_tie_counts {} {
    set low 0
    set high 0
    foreach {name master_name} [spare_cells] {
        foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            switch [spare_pin_use [$mterm getName]] {
                low { incr low }
                high { incr high }
            }
        }
    }
    list [expr {($low + 7) / 8}] [expr {($high + 7) / 8}] $low $high
}

# AREA
# Cells and ties of one group, in um2.
proc spare_group_area {} {
    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set masters [dict values [spare_cells]]
    lassign [spare_tie_counts] low_ties high_ties
    lappend masters {*}[lrepeat $low_ties sg13g2_tielo] {*}[lrepeat $high_ties sg13g2_tiehi]
    set area 0.0
    foreach master_name $masters {
        set master [$db findMaster $master_name]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}
