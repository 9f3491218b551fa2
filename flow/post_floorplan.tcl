set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/tie_share.tcl
source $hook_dir/scan_swap.tcl
