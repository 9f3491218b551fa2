# One spare flop taken out of its chain: the next scan input is joined to the
# spare flop's own scan input.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN)
set flop [[ord::get_db_block] findInst spare_10_flop0]
set chain_in [[$flop findITerm SCD] getNet]
foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $chain_in
    }
}
write_def $::env(OUT)
