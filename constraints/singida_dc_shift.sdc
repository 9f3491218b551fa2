# GRADE
# The scan period is the same in every grade, but the bound below follows the
# grade, because the specification's max delay holds in all modes alike.
source constraints/singida_dc_grades.tcl
set scan_period 40.0
set crossing_bound [dict get $grade_figures max_delay]

# CLOCKS
# In shift the scan clock enters on clk_core and reaches every flop and SRAM
# clock pin: through the open clk_axi gate and through the bclk muxes.
create_clock -name clk_scan -period $scan_period [get_ports clk_core]

# The open clk_axi gate forwards clk_scan to the clk_axi_out port, where it is
# a generated clock of its own (forum discussion "TimeQuest found
# 'Unconstrained Paths'", the replies on the clock output pin).
create_generated_clock -name clk_axi_out -source [get_ports clk_core] -master_clock clk_scan \
    -divide_by 1 -combinational [get_ports clk_axi_out]

# MODE
# Shift mode: the bclk muxes select clk_core, the gates are open and every
# reset synchronizer passes its raw reset port.
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# The block reset is held inactive during shift, so no domain is reset while
# the chains move.
set_case_analysis 1 [get_ports rst_n]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
# Written for the clock and for the pair, as in the OpenSTA SDC test of
# remove_clock and clock gating checks (Phase 1, inter-clock uncertainty).
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -from [get_clocks clk_scan] -to [get_clocks clk_scan] -setup 0.22
set_clock_uncertainty -from [get_clocks clk_scan] -to [get_clocks clk_scan] -hold 0.05

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# The branch clock ports carry no clock in this mode but keep the strong
# driver of a clock, so they are set after the other inputs.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core bclk0 bclk1 bclk2 bclk3}]
set_load 0.010 [all_outputs]

# TRANSITIONS
# The nets are those of the functional mode, and so are the limits.
set_max_transition 0.5 [current_design]
set_max_transition -clock_path 0.2 [all_clocks]

# SCAN PORTS
source /opt/signoff/sdc.tcl

set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set held_inputs [get_ports {b*_* s_axi_* rst_b*_n} -filter "direction == input"]
set idle_outputs [get_ports {out_* s_axi_*} -filter "direction == output"]
set_input_delay -clock clk_scan 0.0 $held_inputs
set_output_delay -clock clk_scan 0.0 $idle_outputs

# The tester holds the functional inputs, the branch resets among them, while
# the chains move, and nothing outside samples the functional outputs. Their
# paths are bounded in time and not held to a clock edge.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_inputs
set_max_delay $crossing_bound -ignore_clock_latency -to $idle_outputs

# No hold check on held inputs or idle outputs.
set_false_path -hold -from $held_inputs
set_false_path -hold -to $idle_outputs
