# SCAN SPINE CUT
# The bclk muxes take clk_core only in test. Their clk_core inputs leave the
# net while the trees are built, so that each bclk tree is rooted at its mux
# and clk_core balances none of them. post_cts.tcl drives them again by a
# spine of its own.
set block [ord::get_db_block]
set spine [odb::dbNet_create $block clk_scan_spine]
foreach branch {0 1 2 3} {
    set mux [$block findInst u_bclk_mux$branch/u_cell]
    if {$mux eq "NULL"} {
        utl::error FLW 940 "No clock mux u_bclk_mux$branch/u_cell"
    }
    set input [$mux findITerm A1]
    if {[[$input getNet] getName] ne "clk_core"} {
        utl::error FLW 941 "u_bclk_mux$branch/u_cell/A1 is not on clk_core"
    }
    $input disconnect
    $input connect $spine
}

# SPARE CLOCK PINS
# The tree builder stops on a clock pin under dont_touch (ODB-0370), so the
# spare flops and clock gates must reach it free. Their fixed places hold them.
set held {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [$inst isDoNotTouch]} {
        lappend held [$inst getName]
    }
}
if {[llength $held]} {
    utl::error FLW 942 "Spare cells under dont_touch on the clock tree: [lrange $held 0 4]"
}
