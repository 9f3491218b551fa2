# One spare flop of a larger drive than the group's.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN)
[[ord::get_db_block] findInst spare_05_flop0] swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
write_def $::env(OUT)
