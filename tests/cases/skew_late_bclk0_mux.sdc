# Adds 3 ns to both inputs of the bclk0 clock mux, so that the bclk0 tree exceeds the insertion limit in both modes.
set_assigned_delay -cell -from [get_pins u_bclk_mux0/u_cell/A0] -to [get_pins u_bclk_mux0/u_cell/X] 3.0
set_assigned_delay -cell -from [get_pins u_bclk_mux0/u_cell/A1] -to [get_pins u_bclk_mux0/u_cell/X] 3.0
