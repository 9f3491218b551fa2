# The AXI write address valid arrives 14 ns after clk_axi_out, so the enables
# of the AXI hold gates and the register file gates miss their setup in func.
set_input_delay -clock clk_axi_out 14.0 [get_ports s_axi_awvalid]
