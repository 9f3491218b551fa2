# One tied pin of a spare group given a tie cell of its own, as tie repair
# does where the net is not held.
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]
set pin [[$block findInst spare_03_nand0] findITerm A]
set box [[$pin getInst] getBBox]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] split_tie]
$tie setLocation [$box xMin] [$box yMin]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block split_tie_net]
[$tie findITerm L_LO] connect $net
$pin disconnect
$pin connect $net
write_def $::env(OUT)
