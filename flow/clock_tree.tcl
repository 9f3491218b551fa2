# The clock trees are built in a session that holds the slow corner alone.
# With both corners loaded, the tree builder balances the branches behind the
# clock gates with the fast corner's delays. The gate and the lightly loaded
# buffer behind it slow down 2.6 times from the fast to the slow corner, and
# the heavily loaded tree above them 2.3 times, so at the slow corner, where
# setup binds, the registers behind a gate land late: 97 of the latest hundred
# clock pins of clk_core were behind gates after the tree, where 58 in a
# hundred registers are. Built here, the latest hundred hold 52. The flow's
# clock tree stage keeps this tree.

# LIBRARIES
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}

# DESIGN
read_db $::env(TREE_INPUT)
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# TREES
source [file join [file dirname [info script]] pre_cts.tcl]
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CLOCK_TREE_ARGS)
estimate_parasitics -placement
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
write_db $::env(TREE_OUTPUT)
