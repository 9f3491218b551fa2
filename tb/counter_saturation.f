-f rtl/files.f
tb/counter_saturation_tb.sv
