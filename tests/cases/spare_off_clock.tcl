# One spare flop clocked from the bclk0 tree.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq "u_bclk_mux0/u_cell"} {
        set branch_clock [[$inst findITerm X] getNet]
    }
}
set clock_pin [[$block findInst spare_17_flop1] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $branch_clock
write_def $::env(OUT)
