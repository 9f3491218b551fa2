# GRADE
source constraints/singida_dc_grades.tcl
set core_period [dict get $grade_figures core_period]
set branch_period [dict get $grade_figures branch_period]
set crossing_bound [dict get $grade_figures max_delay]

# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi is clk_core let through by the gate on every other cycle. The gate's
# Liberty has no arc from its enable to GCLK, so the latency of clk_axi is
# traced through the clock arc alone and not through the toggle register.
create_generated_clock -name clk_axi -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_axi_gate/u_cell/GCLK]

# Forwarded copy of clk_axi at the port, the reference of the AXI port delays.
# A clock that leaves the block to clock the far side is a generated clock on
# the port that drives it out, and the interface's delays count from it
# (forum discussion "TimeQuest found 'Unconstrained Paths'", the replies on
# the clock output pin).
create_generated_clock -name clk_axi_out -source [get_pins u_axi_gate/u_cell/GCLK] -master_clock clk_axi \
    -divide_by 1 -combinational [get_ports clk_axi_out]

# Each bclk is defined on its port, where the budgets of its inputs count
# from. Its tree is rooted at the branch's clock mux, which passes it on.
foreach branch {0 1 2 3} {
    create_clock -name bclk$branch -period $branch_period [get_ports bclk$branch]
}

# MODE
# Functional mode: each bclk mux passes its port, so the tree below the mux
# carries its bclk alone, and the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
# The specification's figures hold within each clock and between every pair,
# so the pairs are written out as inter-clock uncertainty (OpenSTA SDC test of
# remove_clock and clock gating checks, Phase 1, inter-clock uncertainty; the
# OpenSTA write_sdc output of generated clocks and uncertainty, Timing
# Constraints).
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        set_clock_uncertainty -from $from -to $to -setup 0.22
        set_clock_uncertainty -from $from -to $to -hold 0.05
    }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set clock_ports [get_ports {clk_core bclk0 bclk1 bclk2 bclk3}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# TRANSITIONS
# Data edges are held to 0.5 ns at the slow corner, where a flop's setup time
# is still within 0.1 ns of that of a sharp edge, and clock edges to 0.2 ns,
# which keeps the clock pins under 150 ps at the typical corner.
set_max_transition 0.5 [current_design]
set_max_transition -clock_path 0.2 [all_clocks]

# BRANCH INPUTS
source /opt/signoff/sdc.tcl

foreach branch {0 1 2 3} {
    set branch_clock [at_mean_arrival bclk$branch]
    set branch_inputs [get_ports [list b${branch}_i* b${branch}_q* b${branch}_tag* b${branch}_sof b${branch}_valid]]
    set_input_delay {*}$branch_clock -max [dict get $grade_figures branch_input_max] $branch_inputs
    set_input_delay {*}$branch_clock -min [dict get $grade_figures branch_input_min] $branch_inputs
}

# DECISION OUTPUTS
set core_clock [at_mean_arrival clk_core]
set_output_delay {*}$core_clock -max [dict get $grade_figures decision_output_max] [get_ports out_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports out_*]

# AXI4-LITE
# Both directions count from clk_axi_out at the pin, the clock that the AXI
# master receives (forum discussion "TimeQuest found 'Unconstrained Paths'",
# the replies on input and output constraints to the forwarded clock).
set axi_clock [at_mean_arrival clk_axi_out]
set axi_delay [dict get $grade_figures axi_delay_max]
set_input_delay {*}$axi_clock -max $axi_delay [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_clock -min 0.0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_clock -max $axi_delay [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_clock -min 0.0 [get_ports -filter "direction == output" s_axi_*]

# SCAN PORTS
set_input_delay -clock clk_core 0.0 [get_ports scan_in*]
set_output_delay -clock clk_core 0.0 [get_ports scan_out*]

# The chains are idle in this mode, with scan_en low, so the scan ports carry
# no data and are bounded in time like asynchronous ports.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]

# No hold check on the idle scan ports. With scan_en held at 0 each scan flop
# loads D (SCE ? SCD : D in the cell's function), so a scan input reaches no
# state in this mode, and scan_out only follows the last flop of its chain.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# RESETS
set reset_ports [get_ports {rst_n rst_b0_n rst_b1_n rst_b2_n rst_b3_n}]
set_input_delay -clock clk_core 0.0 $reset_ports

# The branch resets are asynchronous to the core and reach only synchronizers
# (rst_b<b>_n also the data pin of the core's own two-flop synchronizer), so
# they are bounded in time and not held to a clock edge.
set branch_reset_stages [get_cells {u_writer_reset*/stage* u_pointer_reset*/stage* u_reader*/u_branch_reset_sync/stage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports -to $branch_reset_stages

# rst_n is asynchronous to the core as well, and reaches the core reset
# synchronizer under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset/stage*]

# The test-mode bypass of each reset synchronizer is timed like rst_n in this
# mode, where case analysis holds test_mode at 0.
set_input_delay -clock clk_core 0.0 [get_ports test_mode]

# No hold check on an asynchronous input: the synchronizer absorbs any arrival.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Each Gray bus and the overflow toggle go straight from a register to the
# first stage of a two-flop synchronizer in the other domain. One core period
# settles a changed pointer before the second stage samples it.
foreach branch {0 1 2 3} {
    set write_pointer [get_cells u_writer$branch/write_pointer_gray*]
    set write_sync [get_pins u_reader$branch/u_write_pointer_sync/stage1*/D]
    set read_pointer [get_cells u_reader$branch/read_pointer_gray*]
    set read_sync [get_pins u_writer$branch/u_read_pointer_sync/stage1*/D]
    set overflow [get_cells u_writer$branch/overflow_toggle*]
    set overflow_sync [get_pins u_reader$branch/u_overflow_sync/stage1*/D]

    # Write pointer from bclk into clk_core, bounded to one core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from $write_pointer -to $write_sync
    # No hold check between asynchronous clocks on the write pointer.
    set_false_path -hold -from $write_pointer -to $write_sync

    # Read pointer from clk_core into bclk, bounded to one core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from $read_pointer -to $read_sync
    # No hold check between asynchronous clocks on the read pointer.
    set_false_path -hold -from $read_pointer -to $read_sync

    # Overflow toggle from bclk into clk_core, bounded to one core period.
    set_max_delay $crossing_bound -ignore_clock_latency -from $overflow -to $overflow_sync
    # No hold check between asynchronous clocks on the overflow toggle.
    set_false_path -hold -from $overflow -to $overflow_sync
}

# SCAN LOCKUPS
# A lockup latch hands a chain from one clock tree to another. The path only
# carries data in shift, where all flops share clk_scan, but in this mode it
# joins asynchronous clocks, so it is bounded like the other crossings.
set lockup_outputs [get_pins -quiet scan_lockup*/Q]
if {[llength $lockup_outputs]} {
    # Chain path through a lockup latch, bounded to one core period.
    set_max_delay $crossing_bound -ignore_clock_latency -through $lockup_outputs
    # No hold check between asynchronous clocks through a lockup latch.
    set_false_path -hold -through $lockup_outputs
}
