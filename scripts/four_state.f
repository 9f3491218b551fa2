-f rtl/files.f
scripts/four_state_tb.sv
