include = "signoff/singida_dc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/singida_dc/synth/singida_dc.v"
def = "build/singida_dc/final/singida_dc.def"
gds = "build/singida_dc/final/singida_dc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/singida_dc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/singida_dc_shift.sdc"]

# PORT DRIVERS AND LOADS
# The specification gives no drivers or loads, so the block is timed with a
# medium buffer on every input, a strong one on the clocks, and 10 fF on
# every output, the load of an abutting block's input register and its wire.
[[timing.port]]
name = ["clk_core", "bclk*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift at 25 MHz: a quarter of the period on each side of a chain.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_2p_256x32_model.sv"]

# DECKS
[decks]
extra_rules = false
