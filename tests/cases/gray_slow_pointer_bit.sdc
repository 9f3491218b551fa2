# Slows bit 4 of the branch 0 write pointer by 1.5 ns at its register, so that the bus spread exceeds 1.0 ns.
set_assigned_delay -cell -from [get_pins {u_writer0/write_pointer_gray?4?*/CLK}] -to [get_pins {u_writer0/write_pointer_gray?4?*/Q}] 1.5
