set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/tie_share.tcl
source $hook_dir/scan_swap.tcl

# SYNCHRONIZER LINKS
# The wire from a synchronizer's first stage to its second is held from
# repair: a buffer there costs settling time, and the scan stitching takes the
# two stages as a pair.
set block [ord::get_db_block]
set link_count 0
foreach inst [$block getInsts] {
    if {![string match *stage1* [$inst getName]]} continue
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    [$output getNet] setDoNotTouch 1
    incr link_count
}
puts "Synchronizer links held: $link_count"
