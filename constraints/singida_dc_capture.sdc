# GRADE
# The scan period is the same in every grade, but the bound below follows the
# grade, because the specification's max delay holds in all modes alike.
source constraints/singida_dc_grades.tcl
set scan_period 40.0
set port_bound [dict get $grade_figures max_delay]

# CLOCKS
# In capture the test clock enters on clk_core, as in shift, and reaches every
# flop and SRAM clock pin: the bclk muxes select clk_core and the clk_axi gate
# is held open by test_mode. Every crossing of the functional mode is then a
# path from clk_scan to clk_scan, launched and captured on the same edge.
create_clock -name clk_scan -period $scan_period [get_ports clk_core]

# The open clk_axi gate forwards clk_scan to the clk_axi_out port. A clock
# that leaves the block is a generated clock on the port that drives it out
# (forum discussion "TimeQuest found 'Unconstrained Paths'", the replies on
# the clock output pin).
create_generated_clock -name clk_axi_out -source [get_ports clk_core] -master_clock clk_scan \
    -divide_by 1 -combinational [get_ports clk_axi_out]

# MODE
# Capture mode: the bclk muxes select clk_core, the clk_axi gate is open and
# every reset synchronizer passes its raw reset port.
set_case_analysis 1 [get_ports test_mode]

# Capture mode: every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
# The specification's figures hold for every clock and every pair. The pair is
# written out as inter-clock uncertainty, as in the OpenSTA SDC test of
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

# TESTER PORTS
set held_inputs [get_ports {b*_* s_axi_* rst_n rst_b*_n scan_in*} -filter "direction == input"]
set strobed_outputs [get_ports {out_* s_axi_* scan_out*} -filter "direction == output"]
set_input_delay -clock clk_scan 0.0 $held_inputs
set_output_delay -clock clk_scan 0.0 $strobed_outputs

# The tester sets the functional inputs, the resets and the chain inputs
# before the capture pulse and holds them through it, and strobes every
# output before the pulse. These port paths are bounded in time and not held
# to the capture edge.
set_max_delay $port_bound -ignore_clock_latency -from $held_inputs
set_max_delay $port_bound -ignore_clock_latency -to $strobed_outputs

# No hold check on inputs held through the pulse or outputs strobed before it.
set_false_path -hold -from $held_inputs
set_false_path -hold -to $strobed_outputs

# SCAN INPUTS
# With scan_en held at 0 by case analysis, each scan flop's next state is
# its D input (SCE ? SCD : D in the cell's function), so nothing at SCD can
# reach a flop in this mode. Every SCE pin is driven by scan_en through its
# buffer tree alone, and the sign-off equivalence proof of the final netlist
# against the synthesized one, which has no scan inputs, holds every
# register's next state with scan_en at 0. The paths into the scan inputs are
# the chains, whose hold the shift mode checks.
set_false_path -hold -to [get_pins */SCD]

# CROSSINGS
# The Gray pointers, the overflow toggles and the lockup latches carry no
# exception in this mode, so that their hold is checked between the bclk
# trees and the clk_core tree. With one clock there are no clock groups,
# unlike the asynchronous groups in the OpenSTA write_sdc output of generated
# clocks and uncertainty (timing constraints).
