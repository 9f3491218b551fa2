# One spare cell removed from its group.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN)
odb::dbInst_destroy [[ord::get_db_block] findInst spare_13_xor]
write_def $::env(OUT)
