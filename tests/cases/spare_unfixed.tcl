# One spare cell left free to move.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN)
[[ord::get_db_block] findInst spare_20_buf] setPlacementStatus PLACED
write_def $::env(OUT)
