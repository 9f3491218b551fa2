rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_2p_256x32.sv
rtl/branch_writer.sv
rtl/branch_reader.sv
rtl/event_counter.sv
rtl/deskew.sv
rtl/equalizer.sv
rtl/profile_ctrl.sv
rtl/combiner.sv
rtl/slicer.sv
rtl/register_file.sv
rtl/axi_slave.sv
rtl/singida_dc.sv
