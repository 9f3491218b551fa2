# Delays the bclk0 tree by 2 ns in capture, so that paths from the clk_core tree into it, the read pointer
# among them, miss hold. The pin latency acts on ideal clocks and the mux delay on propagated ones.
set_clock_latency 2.0 [get_pins -of_objects [get_cells u_writer0/*] -filter "is_clock"]
set_assigned_delay -cell -from [get_pins u_bclk_mux0/u_cell/A1] -to [get_pins u_bclk_mux0/u_cell/X] 2.0
